kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: 55 x 205 um, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 11270
max = 11280
