include = "signoff/skomer_eye.common.toml"
design = "designs/skomer_eye_stop.json"

[files]
synth = "build/flow/skomer_eye/results/asap7/skomer_eye/stop/1_2_yosys.v"
odb = "build/flow/skomer_eye/results/asap7/skomer_eye/stop/6_final.odb"
gds = "build/flow/skomer_eye/results/asap7/skomer_eye/stop/6_final.gds"

[[macro]]
name = "eye_slice"
lef = "build/flow/eye_slice/results/asap7/eye_slice/stop/eye_slice.lef"
gds = "build/flow/eye_slice/results/asap7/eye_slice/stop/6_final.gds"
lib = { slow = "build/flow/eye_slice/results/asap7/eye_slice/stop/eye_slice_slow.lib", typical = "build/flow/eye_slice/results/asap7/eye_slice/stop/eye_slice_typical.lib", fast = "build/flow/eye_slice/results/asap7/eye_slice/stop/eye_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/stop/rtl/lib/fakeregfile_128x64.sv"]

# the physical ECO starts from the base revision's routed top, whose outline, clock trees and pins stay
[frozen]
start = "build/flow/skomer_eye/results/asap7/skomer_eye/base/6_final.odb"
keep = ["outline", "clock_tree", "ports", "pins", "pin_order"]
except = ["*stop_hold*", "*beat_data*58*"]
reason = "the stop register and the packer's header bit 58, which the base netlist holds at zero, hang on existing leaf nets of the clock tree, which adds them as sinks"

# the change's own bound, at most 60 cells added or moved at the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 60
