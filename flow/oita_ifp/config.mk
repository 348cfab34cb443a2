export DESIGN_NAME = oita_ifp
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(TOP_SDC)

# partition views, from the abstract of the placed ifp_port
PARTITION_DIR = $(PROJECT_ROOT)/build/flow/ifp_port/results/asap7/ifp_port/base
export SYNTH_BLACKBOXES = ifp_port
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/scripts/synth_blackboxes.tcl
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(PARTITION_DIR)/ifp_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export PARTITION_SLOW_LIBS = $(PARTITION_DIR)/ifp_port_slow.lib
export PARTITION_FAST_LIBS = $(PARTITION_DIR)/ifp_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export POST_TAPCELL_TCL = $(FLOW_ROOT)/scripts/clock_cells.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_top.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement and routing
export PLACE_DENSITY = 0.62
export MAX_ROUTING_LAYER = M7
