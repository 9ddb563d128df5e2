kind = "block"
kit = "asap7"
cells = 110000  # twice the estimate of 55,000, which holds the 256-bit flit buffers and output FIFOs

[limits]
ir_drop_pct = 2.2  # the partitions take 0.8 of the 3% budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "adp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_cycles_per_flit"
max = 9.0

[[goal]]
figure = "bench_decode_latency_cycles"
max = 34

[[goal]]
figure = "bench_replay_latency_cycles"
max = 8

# the outline fixed at RTL freeze, 628.128 by 209.52 um
[[goal]]
figure = "die_area_um2"
max = 131606
