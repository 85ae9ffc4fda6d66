# The kit's density rules on the final layout of hsync64, run by make density beside the sign-off.
# They are chip rules, and the block leaves TopMetal2 to the chip, so TM2.c (a minimum over the
# whole chip) fails here by design and the chip's own density run covers it.
include = "signoff/hsync64.limits.toml"
name = "hsync64-density"
design = "design_hsync64.json"
patience = 3

[files]
synth = "build/synth/hsync64.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The main and extra rules run in the sign-off itself, so this run takes the density rules and
# the main ones alone.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]
vars = { HSYNC_FUNC_PERIOD = "7.27" }
