export DESIGN_NAME = ifp_port
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PORT_SDC)
export PORT_CONSTRAINTS = $(PORT_SDC)

# typical corner, for the top's power figures only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn_port.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/port_global_place.tcl

# clock tree
# Timing is repaired after the tree in POST_CTS_TCL, once the port delays count from the
# registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_port_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_port_repair.tcl

# routing
export MAX_ROUTING_LAYER = M5
