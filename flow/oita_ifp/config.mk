export DESIGN_NAME = oita_ifp
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))

export SDC_FILE = $(TOP_SDC)

# partition views, written from the routed ifp_port
PARTITION_DIR = $(PROJECT_ROOT)/build/flow/ifp_port/results/asap7/ifp_port/base
export SYNTH_BLACKBOXES = ifp_port
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/scripts/synth_blackboxes.tcl
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(PARTITION_DIR)/ifp_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export PARTITION_SLOW_LIBS = $(PARTITION_DIR)/ifp_port_slow.lib
export PARTITION_FAST_LIBS = $(PARTITION_DIR)/ifp_port_fast.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/ifp_port/results/asap7/ifp_port/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export POST_TAPCELL_TCL = $(FLOW_ROOT)/scripts/clock_cells.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_top.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
# The placement stages read the constraints again, so that an edit to them takes
# effect without a new synthesis.
export TOP_CONSTRAINTS = $(TOP_SDC)
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/top_constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/scripts/top_constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/top_place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/top_global_place.tcl

# Inflation gains about 0.1% a round once the congestion estimate is near 1.1, so
# the routability loop stops there.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.12

# Each stage's metrics report takes about four minutes at this size, and the hooks report
# the slack that the stages are judged by.
export SKIP_REPORT_METRICS = 1

# clock tree
# Timing is repaired after the tree in POST_CTS_TCL, once the port delays count from the
# registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_top_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_top_repair.tcl

# routing
export MAX_ROUTING_LAYER = M7
