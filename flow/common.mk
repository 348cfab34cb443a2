export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export WORK_HOME = $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))

# sources
SOURCE_ROOT = $(PROJECT_ROOT)
include $(FLOW_ROOT)/sources.mk
export SYNTH_HDL_FRONTEND = slang

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 853

# floorplan, from the generated outline, macro and pin placement
-include $(FLOORPLAN_DIR)/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/tapcell.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/pin_place.tcl

# placement
# Buffers added by the placer and the resizer get their supplies here, since the flow itself
# connects them only in its final report.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/scripts/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/global_connect.tcl

# clock tree and routing
export MIN_ROUTING_LAYER = M2
export HOLD_SLACK_MARGIN = 10
