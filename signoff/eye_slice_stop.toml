include = "signoff/eye_slice.common.toml"
design = "designs/eye_slice_stop.json"

[files]
synth = "build/flow/eye_slice/results/asap7/eye_slice/stop/1_2_yosys.v"
odb = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.odb"
gds = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/stop/rtl/lib/fakeregfile_128x64.sv"]

# a metal-only change on the base revision's routed slice, which keeps every cell in its place and the tree as it is
[frozen]
start = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.odb"
keep = ["base_layers", "placement", "outline", "clock_tree"]

# the change's own bound, at most 150 nets routed again in the slice, blocking nets included
[[goal]]
figure = "eco_nets"
value = "nets_rerouted"
max = 150

[[extra_bench]]
top = "eye_slice_tb"
files = ["build/stop/tb_unit/eye_slice_tb.sv"]
plusargs = ["+test=random", "+test=sweep_meets_update", "+test=clear_reread", "+test=sweep_traffic", "+test=stop_reads"]
