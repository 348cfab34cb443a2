# hold margin across the partition boundaries
# A partition's Liberty view has one clock-to-output arc, its late arrival, which the top also
# takes as the early launch, and its input checks carry neither the partition's own OCV nor the
# slew of the clock that the top delivers to its pins. Flat timing of run 21 found hold on those
# paths 14 to 18 ps worse than the views at SS and 10 to 13 ps worse at FF. Hold is therefore
# repaired with an early derate of 0.90 on the partitions' arcs, which follows the error with
# the length of the arc, and 15 ps more hold uncertainty at their clock pins.
set_timing_derate -early -cell_delay 0.90 [get_cells {u_port0 u_port1 u_port2 u_port3}]
set_clock_uncertainty -hold 23.0 [get_pins {u_port*/core_clk u_port*/rx_clk}]
