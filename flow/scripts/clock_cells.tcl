# The clock roots are hand-instantiated cells. They are placed here by script and fixed, so that
# the two branches of the core mux match and every rx test mux sits at its partition's rx_clk pin.
source $::env(FLOORPLAN_DIR)/clocks.tcl

# Supplies are connected first, because global_connect later skips dont_touch cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]

# PLL and select port buffers
# The glitch-free mux clocks its enable flops from the PLL ports, so each port gets a matched
# buffer ahead of both the flop and the gate, placed mirrored beside the pins. The mux itself
# sits at the die centre, equally far from the four partitions' clock pins.
proc port_buffer {block port cell} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  return $inst
}

set buffers {}
foreach port {core_hi_clk core_lo_clk} {
  dict set buffers $port [port_buffer $block $port BUFx4f_ASAP7_75t_R]
}
set select_buffer [port_buffer $block core_clk_sel BUFx2_ASAP7_75t_R]
global_connect

# occupied sites by row
set ::occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the row segment at y nearest x
proc row_at {x y} {
  set best ""
  set distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set away [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$best eq "" || $away < $distance} {
      set best $row
      set distance $away
    }
  }
  if {$best eq ""} {
    utl::error FLW 2 "no row at [expr {$y / 1000.0}] um for a clock cell"
  }
  return $best
}

proc free_at {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $::occupied [$box yMin]]} {
    foreach span [dict get $::occupied [$box yMin]] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# puts a cell on the free site nearest x in the row at y, trying the given side first
proc place_cell {inst x y direction} {
  set site_width $::site_width
  set row [row_at $x $y]
  set origin [[$row getBBox] xMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
  set candidates {}
  for {set step 0} {$step < 2000} {incr step} {
    lappend candidates [expr {$x + $direction * $step * $site_width}] [expr {$x - $direction * $step * $site_width}]
  }
  foreach candidate $candidates {
    if {[free_at $row $candidate $width]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $candidate [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      dict lappend ::occupied [[$row getBBox] yMin] [list $candidate [expr {$candidate + $width}]]
      return
    }
  }
  utl::error FLW 3 "no free site for [$inst getName]"
}

# the cells of the wrapper whose output drives a net
proc wrapper_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      set prefix [string range $name 0 [string last . $name]]
      set cells {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
          lappend cells $inst
        }
      }
      return $cells
    }
  }
  return {}
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifp_port"} {
    lappend partitions $inst
  }
}

# core mux: _hi and _lo twins mirrored about the centre, the rest on the centre line
lassign $clock_mux_location centre_x base_y
set centre [expr {round($centre_x * $dbu)}]
set gap [expr {round(0.5 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_cells [wrapper_cells [[[lindex $partitions 0] findITerm core_clk] getNet]]
set pairs {}
set singles {}
foreach inst $core_cells {
  set leaf [lindex [split [$inst getName] .] end]
  if {[string match *_hi* $leaf]} {
    dict set pairs $leaf hi $inst
  } elseif {[string match *_lo* $leaf]} {
    dict set pairs [string map {_lo _hi} $leaf] lo $inst
  } else {
    lappend singles $inst
  }
}
set level 0
foreach leaf [lsort [dict keys $pairs]] {
  set y [expr {round($base_y * $dbu) + $level * $row_height}]
  if {[dict exists $pairs $leaf hi]} {
    set inst [dict get $pairs $leaf hi]
    place_cell $inst [expr {$centre - $gap - [[$inst getMaster] getWidth]}] $y -1
  }
  if {[dict exists $pairs $leaf lo]} {
    place_cell [dict get $pairs $leaf lo] [expr {$centre + $gap}] $y 1
  }
  incr level
}
set level 0
foreach inst $singles {
  set y [expr {round($base_y * $dbu) + $level * $row_height}]
  place_cell $inst [expr {$centre - [[$inst getMaster] getWidth] / 2}] $y 1
  incr level
}
utl::report "Placed [llength $core_cells] core clock mux cells"

# rx test muxes beside each partition's rx_clk pin, outside its west edge
foreach partition $partitions {
  set pin [$partition findITerm rx_clk]
  set cells [wrapper_cells [$pin getNet]]
  set edge [[$partition getBBox] xMin]
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set x [expr {$edge - round(3.0 * $dbu)}]
  foreach inst $cells {
    place_cell $inst [expr {$x - [[$inst getMaster] getWidth]}] $y -1
  }
  utl::report "Placed [llength $cells] rx clock cells beside [$partition getName]/rx_clk"
}

# PLL and select port buffers at their pins, mirrored about the pins' centre
lassign $clock_pin_location pin_x pin_y
set pin_centre [expr {round($pin_x * $dbu)}]
set pin_row [expr {round(1.08 * $dbu)}]
foreach {port side} {core_hi_clk -1 core_lo_clk 1} {
  set inst [dict get $buffers $port]
  set width [[$inst getMaster] getWidth]
  if {$side < 0} {
    place_cell $inst [expr {$pin_centre - $gap - $width}] $pin_row -1
  } else {
    place_cell $inst [expr {$pin_centre + $gap}] $pin_row 1
  }
}
place_cell $select_buffer $pin_centre [expr {$pin_row + $row_height}] 1
utl::report "Placed the PLL and select port buffers"

# The select net runs from its port buffer to the enable synchronizers at the mux, all of them
# dont_touch, and the resizer stops on a net whose loads it cannot move (RSZ-3006). The net is
# left to the port buffer alone, and sign-off checks its slew.
[$block findNet core_clk_sel_buffered] setDoNotTouch 1
