# Plain flops become scan flops here by odb, because scan_replace fails on this kit. SI is tied to the
# flop's own output until the chains are stitched by location, so that no input floats.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }

  # reset synchronizer outputs stay out of the chains
  set data [[$inst findITerm D] getNet]
  if {[string match DFFASRHQN* [driver_master $data]]} {
    continue
  }
  lappend flops [list $inst $drive $vt]
}

foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}
utl::report "Swapped [llength $flops] flops to scan flops"
