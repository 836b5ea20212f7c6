include = "signoff/skomer_eye.limits.toml"
design = "design.json"

[files]
synth = "build/flow/skomer_eye/results/asap7/skomer_eye/base/1_2_yosys.v"
odb = "build/flow/skomer_eye/results/asap7/skomer_eye/base/6_final.odb"
gds = "build/flow/skomer_eye/results/asap7/skomer_eye/base/6_final.gds"

# scan, test controls and resets sit half a cycle outside, like the slice's ports
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_pct = [0.0, 50.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "smp_in_*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "rec_in_*"
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "lnk_ready"
modes = ["shift"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
output_ns = [0.0, 0.9]

[[mode]]
name = "func"
sdc = ["flow/skomer_eye/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/skomer_eye/constraints.sdc"]

[[macro]]
name = "eye_slice"
lef = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice.lef"
gds = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.gds"
lib = { slow = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_slow.lib", typical = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_typical.lib", fast = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/fakeregfile_128x64.sv"]
