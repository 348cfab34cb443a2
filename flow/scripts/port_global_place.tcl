source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
global_connect
