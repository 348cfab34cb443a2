# Oita-IFP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.853333

# clocks
[[timing.clock]]
name = ["core_hi_clk"]
modes = ["func_25g", "func_10g", "scan_shift"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["core_lo_clk"]
modes = ["func_25g", "func_10g", "scan_shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func_25g"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func_10g", "scan_shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_25g", "func_10g", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: MAC inputs
[[timing.port]]
name = ["rx_*"]
modes = ["func_25g"]
input_ns = [0.0, 1.152]

[[timing.port]]
name = ["rx_*"]
modes = ["func_10g"]
input_ns = [0.0, 2.88]

# east: queue manager outputs
[[timing.port]]
name = ["tx_*"]
modes = ["func_25g"]
output_ns = [0.0, 0.341]

[[timing.port]]
name = ["tx_*"]
modes = ["func_10g"]
output_ns = [0.0, 0.512]

# north: time of day
[[timing.port]]
name = ["tod*"]
modes = ["func_25g"]
input_ns = [0.0, 0.427]

[[timing.port]]
name = ["tod*"]
modes = ["func_10g"]
input_ns = [0.0, 0.64]

# every port in scan shift, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_frame_interval_cycles"
max = 16.0

# outline from 53% starting utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 74400.0
