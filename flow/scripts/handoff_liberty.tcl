# The constraints are read with WRITE_VIEWS set, so that the clock ports have no driving cell, and
# with one corner loaded, because with several the fast view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SOURCE)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) $::env(HANDOFF_VIEW)
