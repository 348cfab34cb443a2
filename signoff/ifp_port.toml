include = "signoff/ifp_port.limits.toml"
design = "designs/ifp_port.json"

[files]
synth = "build/flow/ifp_port/results/asap7/ifp_port/base/1_2_yosys.v"
odb = "build/flow/ifp_port/results/asap7/ifp_port/eco/6_final.odb"
gds = "build/flow/ifp_port/results/asap7/ifp_port/eco/6_final.gds"

[[mode]]
name = "func_25g"
sdc = ["constraints/ifp_port.sdc"]

[[mode]]
name = "func_10g"
sdc = ["constraints/ifp_port.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ifp_port.sdc"]

# the outside of the partition gets 65% of each period, both ways
[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# receive FIFO
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func_25g", "func_10g"]
reason = "raw MAC reset, asserted asynchronously in both domains and released through a synchronizer in each"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_25g", "func_10g"]
reason = "registered core reset, synchronized into the receive domain so that the writer is held while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.writer_held"]
reason = "Gray write pointer and writer hold flag, each a register, into two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.read_pointer[3]"]
reason = "Gray read pointer into two flops on rx_clk. Synthesis merges its top bit with the equal top bit of the binary pointer."

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].stored_data", "u_rx_fifo.g_entry[*].stored_frame"]
reason = "FIFO entries, written on rx_clk through each entry's clock gate and read on core_clk only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after synthesis"

[power]
workload = "test=workload"

# partition bench of the configuration word bus, whose end marker the top ignores
[[extra_bench]]
top = "ifp_port_config_tb"
files = ["tb/ifp_port_config_tb.sv"]
plusargs = ["+test=config"]

# partition bench of the slots: stale responses, learning fixed when the header is captured, and receive
# resets at every phase of a 10G receive cycle
[[extra_bench]]
top = "ifp_port_slots_tb"
files = ["tb/ifp_port_slots_tb.sv"]
plusargs = ["+test=generation", "+test=learning", "+test=abort"]

# SRAM models for the top-level bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
