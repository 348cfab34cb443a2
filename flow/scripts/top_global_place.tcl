source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# scan input buffers
# Stitching connects the scan inputs after the flow has buffered its ports, so each one gets
# its buffer here, at its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set inst [odb::dbInst_create $block $buffer_master scan_in_buffer_$scan_buffers]
  set buffered [odb::dbNet_create $block scan_in_buffered_$scan_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
  incr scan_buffers
}
global_connect
utl::report "Buffered $scan_buffers scan inputs"
