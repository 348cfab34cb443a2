source $::env(FLOORPLAN_DIR)/pins.tcl
