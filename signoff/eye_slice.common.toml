include = "signoff/eye_slice.limits.toml"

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
