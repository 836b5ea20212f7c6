kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lnk_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lnk_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "rec_in_*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "lnk_ready"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "lnk_data*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "lnk_valid"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "lnk_last"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ui_per_kcycle"
min = 8000

# outline fixed at RTL freeze: 508 x 250 um, about 2:1 west to east
[[goal]]
figure = "die_area_um2"
min = 126900
max = 127100
