# Termite-WOC write-ordering converter: the specification's limits for the flat block.
kind = "block"
kit = "asap7"

# The first estimate was about 50,000 cells. The first full-size synthesis gave
# 136,755 logic cells at 40 streams, and that is now the planned size. The
# setting stays at 100,000, so the bar of 1.5 times it still holds the netlist.
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# Longest bound on the asynchronous reset input.
max_delay_ns = 1.0

# Fabric clock, 1.0 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the same clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: the fabric router abuts the block
[[timing.port]]
name = ["gpu0_*", "gpu1_*", "fence0_*", "fence1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East edge: the link controller sits across a channel
[[timing.port]]
name = ["link0_*", "link1_*", "host0_*", "host1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# North edge: AHB-Lite from the distant configuration fabric, clock, reset and scan
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full activity, for the IR-drop estimate
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 2.5

# Sustained throughput: two sectors per cycle in and out (64 GB/s at 1.0 GHz)
[[goal]]
figure = "bench_in_sectors_per_cycle"
min = 2.0

[[goal]]
figure = "bench_out_sectors_per_cycle"
min = 2.0

# Uncontended relaxed write, west edge to east edge, worst bank
[[goal]]
figure = "bench_edge_latency_max_cycles"
max = 9

# Read latency equal for all eight banks, measured at the ports
[[goal]]
figure = "bench_bank_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: 321.2 x 201.4 um die, aspect 1.6, at 53%
# starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 64600
max = 64710
