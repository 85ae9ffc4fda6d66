include = "signoff/hsync_compact.limits.toml"
design = "design_160.json"
patience = 3

# Release 3.0, the compact derivative: the 2.2 RTL at 160 MHz laid out by the flow on its own
# outline (flow/level_hsync_compact.tcl), rebuilt from 3.0's own commit by make release30. Nothing
# is frozen against an earlier layout.
[files]
synth = "build/release30/tree/build/synth/hsync.v"
def = "build/release30/tree/build/flow/final.def"
gds = "build/release30/tree/build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's density rules are not run here. They are chip rules (TM2.c is a minimum over the
# whole chip), and the block leaves TopMetal2 to the chip, so the chip's density run covers the
# block. make density runs them on the final layout (signoff/hsync_density.toml).

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "6.25" }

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
