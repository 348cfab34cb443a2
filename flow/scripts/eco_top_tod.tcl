# The last step on the routed top, kept as the flow variant eco4: the leaf buffer of the tod
# registers takes its LVT twin.
# The tod registers have a leaf of their own (eco_top.tcl), fed from the tree net whose arrival
# lies nearest the mean top flop's less one leaf stage. On the third pass's layout sign-off found
# tod_q[1] 42.68 ps after the mean register at SS in 25G, over the port skew limit of 42.667 ps
# (run 24). The leaf, a BUFx24 in RVT driving the 48 registers, took 69.2 ps at SS; its LVT twin
# takes 55.9 ps and its SLVT twin 48.4 ps on the same wires (a trial in one session on the third
# pass's layout and parasitics). The LVT twin keeps 9 ps of the 22.6 ps of hold that sign-off
# found on the paths that the tod registers launch at SS; the SLVT twin would leave 1.6 ps.
# The kit's VT twins draw the same size and pin shapes, so every wire stays as routed.
read_db $::env(ECO_SOURCE)
set leaf [[ord::get_db_block] findInst tod_clock_leaf]
if {$leaf eq "NULL"} {
  utl::error FLW 32 "no tod_clock_leaf in $::env(ECO_SOURCE)"
}
set twin [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
utl::report "tod_clock_leaf: [[$leaf getMaster] getName] to [$twin getName]"
$leaf swapMaster $twin
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(ECO_SOURCE)] 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
