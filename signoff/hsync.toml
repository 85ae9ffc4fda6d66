include = "signoff/hsync.limits.toml"
design = "design.json"
patience = 3

# Release 3.0 at the specification's 137.5 MHz: the layout of the compact derivative
# (signoff/hsync_compact.toml), timed at 7.27 ns.
[files]
synth = "build/synth/hsync.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's density rules are not run here. They are chip rules (TM2.c is a minimum over the
# whole chip), and the block leaves TopMetal2 to the chip, so the chip's density run covers the
# block. make density runs them on the final layout (signoff/hsync_density.toml).

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset directly"
