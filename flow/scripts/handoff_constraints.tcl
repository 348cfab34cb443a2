# SIGNOFF_MODE selects the mode as sign-off does, which leaves out the free scan_en of the flow.
# Both corners are loaded, because each port budget then counts from the register nearest the
# mean clock arrival at SS and FF alike.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SOURCE)/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_VIEW)
