# Block transfer engine: limits from the specification

kind = "block"
kit = "asap7"

# planned size 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.5
fakeram7_256x34 = 2.0

# clocks: the divided clock comes first, so that its own period binds;
# in shift mode every clock gate is open and only core_clk runs
[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets, by interface
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["desc_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

# north-edge test and phase pins
[[timing.port]]
name = ["scan_in*", "scan_out*", "ctrl_phase"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every port, 40% of the shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_line_rate_pct"
min = 99.0

# put latency: a host read's line leaves within eight cycles, without contention
[[goal]]
figure = "bench_put_latency_cycles"
max = 8

# full rate also holds for 256-byte puts behind a long put whose acknowledgments return late
[[goal]]
figure = "bench_line_rate_late_ack_pct"
min = 99.0

# outline fixed at RTL freeze: 273.24 x 136.62 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 37331

# full rate also holds when the network acknowledges packets in any order: 256-byte puts, reads at 48 cycles,
# each packet acknowledged on its own 20 to 60 cycles after it leaves, acknowledgments delivered in any order
[[goal]]
figure = "bench_line_rate_any_order_pct"
min = 99.0

# and when the acknowledgments spread wider: the same workload with each packet acknowledged on its own 1 to 300
# cycles after it leaves, acknowledgments delivered in any order
[[goal]]
figure = "bench_line_rate_any_order_wide_pct"
min = 99.0

# and when software posts descriptors back to back: 256-byte puts offered on every cycle that desc_ready allows,
# round robin over the sixteen queues, with one queue a descriptor ahead of the others
[[goal]]
figure = "bench_line_rate_post_burst_pct"
min = 99.0

# and when puts and gets share the descriptor stream: 256-byte transfers as in line_rate, one in sixteen a get chosen
# at random, and half of them gets; put packets and get requests together, the lower of the two mixes
[[goal]]
figure = "bench_line_rate_mixed_pct"
min = 99.0

# and when the transfers cross a local page: 256-byte transfers as in line_rate but at local page offset 0xF80 (and
# 0xFC0), each on a page of its own, so that each makes two segments of 4 reads and 4 packets in all, half of them
# gets; put packets and get requests together, the lowest of the mixes
[[goal]]
figure = "bench_line_rate_mixed_pages_pct"
min = 99.0
