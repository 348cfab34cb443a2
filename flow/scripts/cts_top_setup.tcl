source $::env(FLOW_ROOT)/scripts/top_constraints.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed high, so it is built
# against M5 (19 ohm/um) to avoid a deeper tree than the routed clock needs.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on its macro tree with the partitions, about 150 ps
# ahead of the top flops. Their clock pins are disconnected here and joined to the register
# tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach name {clk wclk rclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::report "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# tree roots
# The mux cells are fixed and dont_touch, so trees are built only from the core mux output and
# from each rx test mux output, never on the PLL and scan nets ahead of them.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ifp_port"} {
    lappend roots [[[$inst findITerm core_clk] getNet] getName] [[[$inst findITerm rx_clk] getNet] getName]
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[lsort -unique $roots]}"

# The tree builder buffers the long PLL, MAC and scan clock nets ahead of the muxes too, and stops
# at a dont_touch load. The mux cells are released for the tree step and held again after it.
set ::clock_cells_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::clock_cells_held [$inst getName]
    $inst setDoNotTouch 0
  }
}
