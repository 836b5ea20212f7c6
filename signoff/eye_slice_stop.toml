include = "signoff/eye_slice.limits.toml"
design = "designs/eye_slice_stop.json"

[files]
synth = "build/flow/eye_slice/results/asap7/eye_slice/stop/1_2_yosys.v"
odb = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.odb"
gds = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.gds"

# the slice boundary splits each register-to-register path at the top in half
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the plan gives every slice the test controls, but the slice has no synchronizer for test_mode to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses reset synchronizers, and the slice has none, since its reset comes from the top already synchronized"

# scan flops replace the plain flops after the floorplan, and the chains are stitched after a first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout, so only the functional mode is compared with the RTL"

[[mode]]
name = "func"
sdc = ["flow/eye_slice/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eye_slice/constraints.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/stop/rtl/lib/fakeregfile_128x64.sv"]

# the physical ECO starts from the base revision's routed slice, whose outline and clock tree stay
[frozen]
start = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.odb"
keep = ["outline", "clock_tree"]
except = ["*upd_saturated*", "*stop_write*"]
reason = "the two new flops of the stop hang on existing leaf nets of the clock tree, which adds them as sinks"

# the change's own bound, at most 200 cells added or moved in the slice
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
