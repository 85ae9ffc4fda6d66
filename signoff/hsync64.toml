include = "signoff/hsync64.limits.toml"
design = "design_hsync64.json"
patience = 3

# HSYNC64, the 64-carrier derivative: the RTL under HSYNC64 with seven 512x64 SRAMs at 137.5 MHz,
# laid out by the flow on its own outline (flow/level_hsync64.tcl).
[files]
synth = "build/synth/hsync64.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's density rules are chip rules and are not run here, as at level hsync_compact.

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "7.27" }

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
