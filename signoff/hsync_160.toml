include = "signoff/hsync_160.limits.toml"
design = "design_160.json"
patience = 3

# Release 2.1, the 160 MHz speed grade with power recovered, built from its RTL by the flow
[files]
synth = "build/synth/hsync.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# workload power of release 2.1, at least 10% under release 2.0's 51.7 mW
[[goal]]
figure = "power_mw"
max = 46.5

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
