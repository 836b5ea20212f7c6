include = "signoff/eye_slice.common.toml"
design = "designs/eye_slice.json"

[files]
synth = "build/flow/eye_slice/results/asap7/eye_slice/base/1_2_yosys.v"
odb = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.odb"
gds = "build/flow/eye_slice/results/asap7/eye_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "eye_slice_tb"
files = ["tb_unit/eye_slice_tb.sv"]
plusargs = ["+test=random", "+test=sweep_meets_update", "+test=clear_reread", "+test=sweep_traffic"]
