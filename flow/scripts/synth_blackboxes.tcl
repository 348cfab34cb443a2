# Black-box instances keep the parameters that the front end elaborated, and the netlist reader of
# OpenROAD cannot parse a parameter list, so they are removed here.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
