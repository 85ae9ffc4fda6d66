# The kit's density rules on the final layout of hsync, run by make density beside the sign-off.
# They are chip rules, and the block leaves TopMetal2 to the chip, so TM2.c (a minimum over the
# whole chip) fails here by design and the chip's own density run covers it.
include = "signoff/hsync_compact.limits.toml"
name = "hsync-density"
design = "design_160.json"
patience = 3

[files]
synth = "build/synth/hsync.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The main and extra rules run in the sign-off itself, so this run takes the density rules and
# the main ones alone.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]
