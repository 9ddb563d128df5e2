kind = "block"
kit = "asap7"
cells = 54000  # twice the estimate of 27,000; synthesis gives about 46,800 with four solvers

[limits]
ir_drop_pct = 0.8  # the top takes 2.2 of the 3% budget

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 2.0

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

# the outline fixed at RTL freeze, 148.176 by 108 um, for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16004
