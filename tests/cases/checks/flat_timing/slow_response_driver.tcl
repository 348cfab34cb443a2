# faulty on purpose: the cell that drives the start-of-frame response into partition 0 is made
# 400 times slower, which costs more than a period at either rate
set others [[lindex [get_pins u_port0/srsp_valid] 0] connected_pin_iterator]
while {[$others has_next]} {
  set other [$others next]
  if {![$other is_hierarchical] && [$other is_driver]} {
    set_timing_derate -late -cell_delay 400.0 [$other instance]
  }
}
$others finish
