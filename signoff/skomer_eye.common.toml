include = "signoff/skomer_eye.limits.toml"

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

# scan flops replace the plain flops after the floorplan, and the chains are stitched after a first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout, so only the functional mode is compared with the RTL"

# clock-domain crossings between clk and lnk_clk
[[crossing]]
scheme = "synchroniser"
from = ["buffer.read_count[4]", "buffer.read_gray", "buffer.write_count[4]", "buffer.write_gray", "link.trailer_toggle"]
reason = "the readout FIFO's Gray pointers, whose top bit synthesis shares with the binary count, and the trailer toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first", "core_reset_sync.q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["link_reset_sync.first", "link_reset_sync.q"]
modes = ["func"]
reason = "lnk_rst_n is asserted asynchronously and released through a two-stage synchronizer on lnk_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.q", "link_reset_sync.q"]
modes = ["func"]
reason = "each domain's reset release reaches the other domain through a two-stage synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["buffer.slot[*].stored"]
to = ["link.lnk_data", "link.lnk_last"]
reason = "FIFO words stay in their entry from the write until the read pointer passes them, and are read only once the synchronized write pointer shows them"

[[mode]]
name = "func"
sdc = ["flow/skomer_eye/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/skomer_eye/constraints.sdc"]
