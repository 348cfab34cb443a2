# faulty on purpose: the input of one leaf buffer of the top's core tree is held at 0, so the
# registers behind it get no core clock edge, which flat timing must report
set leaf ""
foreach pin [get_pins -hierarchical clkbuf_leaf_*/A] {
  if {![string match u_port* [get_full_name $pin]]} {
    set leaf $pin
    break
  }
}
if {$leaf eq ""} {
  error "no leaf buffer of the top's core tree"
}
puts "holding [get_full_name $leaf] at 0"
set_case_analysis 0 $leaf
