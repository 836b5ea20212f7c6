include = "signoff/skomer_eye.common.toml"
design = "design.json"

[files]
synth = "build/flow/skomer_eye/results/asap7/skomer_eye/base/1_2_yosys.v"
odb = "build/flow/skomer_eye/results/asap7/skomer_eye/base/6_final.odb"
gds = "build/flow/skomer_eye/results/asap7/skomer_eye/base/6_final.gds"

[[macro]]
name = "eye_slice"
lef = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice.lef"
gds = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.gds"
lib = { slow = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_slow.lib", typical = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_typical.lib", fast = "build/flow/eye_slice/results/asap7/eye_slice/base/eye_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/fakeregfile_128x64.sv"]
