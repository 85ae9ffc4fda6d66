include = "signoff/hsync.limits.toml"
design = "design.json"
patience = 3

# Release 2.2 at the specification's 137.5 MHz: the layout of the 160 MHz speed grade
# (signoff/hsync_160.toml), rebuilt from 2.2's own commit by make release22, timed at 7.27 ns.
# synth is the netlist of the 2.2 RTL at 6.25 ns from 3.0's tree (make release30).
[files]
synth = "build/release30/tree/build/synth/hsync.v"
def = "build/release22/tree/build/eco_metal/final.def"
gds = "build/release22/tree/build/eco_metal/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Targets of a metal-only ECO: every cell of 2.1, spares, fillers and the clock tree included,
# stays as it is.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO changes wires and vias on Metal1 to Metal3 (its tree's build/eco_metal/layers.rpt), Metal1 by the
# enclosures of new and removed Via1 cuts on the cells' pins. Via3 and the layers above keep
# their wires, vias and fill.
[frozen]
start = "build/release22/tree/build/release21/tree/build/flow/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 is a metal-only fix of the 2.1 layout, made with its spare cells"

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
