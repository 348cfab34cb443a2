# The committed SDC is read again with WRITE_VIEWS set, so that the clock ports have no driving
# cell, because write_timing_model would add that driver to every arc of the view.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $::env(ABSTRACT_SOURCE)]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
