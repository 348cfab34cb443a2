export DESIGN_NAME = ifp_port
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PORT_RTL))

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
# SLVT tree buffers, because the partition's clock latency is most of the top's rx budget and
# sets the top's balance point. On the placement of run 16 they took the core flops from 292 to
# 207 ps and the rx flops from 197 to 163 ps at the estimate, against the stock RVT tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_port_repair.tcl

# routing
export MAX_ROUTING_LAYER = M5
