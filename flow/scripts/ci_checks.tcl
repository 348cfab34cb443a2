source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set failures 0

# constraints that match nothing
# The committed SDC is read again here, because the flow's own copy keeps only what matched.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
if {$unmatched > 0} {
  utl::report "FAIL $unmatched warnings of constraint objects that match nothing"
  incr failures
} else {
  utl::report "pass every constraint matches"
}

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set listing [file join $::env(REPORTS_DIR) unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $listing
set unconstrained 0
set stream [open $listing]
foreach line [split [read $stream] \n] {
  if {[string match "  *" $line]} {
    incr unconstrained
  }
}
close $stream
if {$unconstrained > 0} {
  utl::report "FAIL $unconstrained unconstrained endpoints, listed in $listing"
  incr failures
} else {
  utl::report "pass no unconstrained endpoint"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::report "FAIL macro $name is not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX MY}} {
    utl::report "FAIL macro $name is rotated ([$inst getOrient])"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::report "FAIL macro $name lies outside the die"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    utl::report "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::report "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
utl::report "checked [llength $macros] macros"

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr floating
      if {$floating <= 5} {
        utl::report "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 0} {
  utl::report "FAIL $floating supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    utl::report "FAIL supply grid $net: $message"
    incr failures
  }
}
if {$floating == 0} {
  utl::report "pass every supply pin is connected"
}

if {$failures > 0} {
  utl::error FLW 1 "$failures flow checks failed"
}
utl::report "flow checks passed"
