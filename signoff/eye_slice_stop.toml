include = "signoff/eye_slice.common.toml"
design = "designs/eye_slice_stop.json"

[files]
synth = "build/flow/eye_slice/results/asap7/eye_slice/stop/1_2_yosys.v"
odb = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.odb"
gds = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/stop/rtl/lib/fakeregfile_128x64.sv"]

# the physical ECO starts from the base revision's routed slice, whose outline and clock tree stay
[frozen]
start = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.odb"
keep = ["outline", "clock_tree"]
except = ["*upd_saturated*", "*stop_write*", "*result_saturated*"]
reason = "the stop's new flops hang on existing leaf nets of the clock tree, which adds them as sinks: the output and input registers, and the four banks' flags, which the base layout lost as unread logic"

# the change's own bound, at most 200 cells added or moved in the slice
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
