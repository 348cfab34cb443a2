# Row pieces under 5 um, cut off by macros' halos in narrow gaps, are dropped, because they are
# too short for a tap and would only take fill without one.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
tapcell \
  -distance 25 \
  -row_min_width 5 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows
# Rows beside macros that are shorter than the tap pitch get no tap from tapcell, so each one that
# has none gets a tap at its start.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::report "Added $added taps in short rows"
