# Oita-IFP port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

[timing]
max_delay_ns = 0.853333

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func_25g"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_10g"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func_25g"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func_10g"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline from 58% starting utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3560.0
