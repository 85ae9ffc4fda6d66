# Houdan-HSYNC

HSYNC is a burst header synchronizer for the return link of a satellite
ground gateway. It takes channelized samples of up to 40 MF-TDMA carriers
(2 Msym/s, two samples a symbol) on an AXI4-Stream input, finds the 32-symbol
unique word at the start of each burst with two sample lanes of segment
correlators, tracks each carrier's header period, and reports every
detection on a 64-bit AXI4-Stream output. One engine serves all carriers in
turns of 64 samples and swaps each carrier's context in and out of seven
256x64 SRAMs. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz.

<img src="doc/images/hsync_routed.png" alt="Routed layout of HSYNC" width="560">

The routed layout: SRAMs 0 and 1 (north edge) and 2 and 3 face south, SRAM 4
and SRAMs 5 and 6 (south edge) face north. The logic fills the main band
and the south street, while channels CN and CS and the north street carry
the SRAM buses and the capture registers. Samples enter at the west, reports
leave at the east, and the BIST bus and scan ports sit in the south gap.

## Targets and results

Figures come from run 09 (`runs/09_closure.rst`): `make signoff` from a fresh
clone of commit 9e61792, beside the locked limits, with the frozen RTL of
commit 7fbed3d. The verdict of that run is **SIGNOFF OPEN**: every check
passed, `lock` and the die-area goal among them, except the kit's global
TopMetal2 density rule, which stands in `signoff/pending`. The design is
therefore not signed off. TopMetal2 is left free for the chip, so the block
cannot meet that rule on its own (see below).

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup at 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.723 ns (func), +22.59 ns (shift) | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.062 ns (fast, both modes), +0.266 ns (slow) | sign-off `slack` | met |
| Port budgets (2.9, 3.3 and 3.6 ns) | as locked | all constrained, port-register skew 0.079 ns | sign-off `sdc`, `clocks` | met |
| Outline | 3:2 at 56% starting utilization, frozen at RTL freeze | die 1873.44 x 1258.74 um (2,358,174 um2, goal 2,358,000 to 2,358,200), core 1853.28 x 1236.06 um, 0.5596 | sign-off `goals`, `make targets`, `make check-floorplan` | met |
| Pin edges, SRAM rows and orientation | as planned | as planned | `make check-floorplan` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.050% (0.60 mV) with the TopMetal1 pins fed; 0.092% (1.11 mV) fed only under TopMetal2 straps every 400 um | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | sign-off `drc`, `lvs` | met |
| Density | the kit's rules | all met but TopMetal2's global 25% (0%, TopMetal2 kept free) | sign-off `drc` | open |
| Scan | 8 chains, full scan | 8 chains of 721 and 722 flops, every flop shifts and sits at its position | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 161,763 um2 (estimate), worst read-path slack +0.808 ns at sign-off (+0.680 ns on the flow's extraction with fill) | sign-off `slack` report, `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 31,978 without buffers and ties, 33,804 synthesized, 45,866 placed | sign-off `size` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent | sign-off `mutants`, `make mutant-proofs` | met |
| Power on the workload | not limited | 44.8 mW | sign-off `power` | recorded |
| Flow against sign-off | | all 40 worst endpoints within 30 ps or 5% of their delay | `make correlation` | recorded |

What is open or was not checked, with the reasons:

* The kit's global TopMetal2 density (TM2.c, at least 25%) is not met. The
  block keeps TopMetal2 free for the chip's grid and routing, as its
  integration notes require, so it has no TopMetal2 shape. The chip's
  TopMetal2 over the block must bring the figure up. The item stands in
  `signoff/pending`, and it keeps the verdict at SIGNOFF OPEN.
* Sign-off's extraction does not count the metal fill, so its timing is that
  of the block without fill. The flow's extraction does, and reads 0.065 ns
  less setup slack with it. The flow reads setup 0.04 to 0.20 ns worse than
  sign-off; the last 0.05 ns of that gap, which was there before fill too,
  was not traced.
* Metal2 meets its 35% density with 0.3 points to spare.
* The hold figure of the last stages, 0.062 ns at fast, is the flow's margin
  of 0.04 ns plus what repair overshot, and it lies between scan flops.
* Of the two mutants that survived the bench in run 08, the one in
  `rtl/hsync_detector.sv` line 110 was not equivalent: the new bench run
  `test=slowsink` catches it. The one in `rtl/hsync_swap.sv` line 486 is
  proved equivalent by `make mutant-proofs` (the equivalence checker, from
  reset, with a proved invariant on the load step), and sign-off still
  counts it as a survivor, since its own analysis leaves it undecided.
  `make mutant-proofs-bad` shows the same proof failing on a mutant of the
  same line that changes the reports.
* The slowsink run catches the detector mutant through one detection
  (report 545 of the workload case), so a new workload case could lose it.
* Equivalence is proved with `scan_en` and `test_mode` low, and sign-off's
  equivalence rests 22 of its 19,430 compare points on 20,000 random cycles.
  The test-mode reset bypass is exercised only by the scan shift simulation.
* The history file's area counts its registers and clock gates exactly and
  its logic by cone, which is an estimate in a flat netlist.
* The drop under a chip grid leaves out the chip's own TopMetal2
  resistance, and four offsets of the grid may miss its worst by a few
  percent.
* The duplicates tool lists the seven explicit SRAM instances in
  `rtl/hsync.sv`, the port hookups that the testbenches repeat, the supply
  connections that `flow/pdn.tcl` and `flow/fill.tcl` both make, and the
  session set-up of the timing scripts.

## Release

Release 1.0 is not made. Commit ce81edd was put forward as release 1.0, and
run 10 (`runs/10_release_candidate.rst`) ran both release steps on it, one
after the other in a fresh clone beside the locked limits:

| Step | Verdict |
|---|---|
| `make signoff` | SIGNOFF OPEN: 29 checks passed, `drc` open on TM2.c alone |
| `signoff run signoff/hsync.toml --release` | SIGNOFF FAIL: 29 checks passed, `drc` failed on TM2.c alone |

The release bars allow no open item, and the kit's global TopMetal2 density
(TM2.c) is open for as long as the block keeps TopMetal2 free for the chip.
Either the chip's TopMetal2 over the block is accepted as meeting that rule,
which sign-off cannot be told for IHP, or the block carries TopMetal2 fill,
which the integration notes and the plan rule out. Everything else that the
release asks for is in place, and run 10 reproduced run 09's final DEF
byte for byte and every one of its sign-off figures, so the table of
targets above stands for the candidate too. The spoiled-input checks of the
views, the own checks, the fill, the chip-grid drop and the floorplan all
failed their spoiled inputs on the candidate, as they must.

`make views` writes the hand-off files into `build/views/`:

| File | Content |
|---|---|
| `hsync.gds` | the final layout with cells, SRAMs and fill, top cell `hsync` |
| `hsync.lef` | abstract: pins with antenna figures, VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked |
| `hsync_slow.lib`, `hsync_typ.lib`, `hsync_fast.lib` | timing models by corner, each written in a session of its own |
| `hsync.v`, `hsync_sim.v` | final netlist with and without supplies |
| `hsync.spef` | parasitics of the final layout, nominal |
| `hsync.sdc`, `hsync_shift.sdc` | the block's constraints in modes func and shift |
| `hsync_scan.txt` | the order of every scan chain |

[doc/integration.rst](doc/integration.rst) gives what a chip needs of them.
Closed for the candidate: timing in both modes at all three corners,
electrical limits, clocks, LVS, DRC with the main rules, every density rule
but TopMetal2's, antennas, IR drop, the bench, coverage, mutants,
equivalence, crossings, the project's own checks with their spoiled
inputs, and the views with their check. The known limits are those listed
under the table of targets.

## Build and test

The test command is `bash .ci/run`, which installs pytest where it is
missing and runs `make ci`:

| Step | What it runs |
|---|---|
| `ci-signoff` | `signoff run signoff/hsync.toml --only lock,design,bench,coverage,mutants` |
| `ci-model` | the reference model's own tests (`python3 -m pytest model`) |
| `hold-check`, `hold-check-bad` | a hold forced at every cycle of the swap schedule must lose no report, and must fail on a copy whose SRAM enables run during a hold |
| `ci-checks` | the flow through placement; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `check-floorplan`, `check-floorplan-bad` | the placed design and the flow settings against the floorplan and scan targets, and the same check on a spoiled placement, which must fail |
| `equivalence` | the placed, scan-stitched netlist proved equal to the RTL |
| `early` | `signoff run --early` on the placed DEF |
| `mutant-proofs`, `mutant-tests` | the equivalent survivor of the mutant draw proved equal to the RTL, and the bench run that catches the other |

`make signoff` rebuilds every stage from a clean checkout to GDS, with metal
and Activ fill, runs the full `signoff run signoff/hsync.toml`, and runs the
project's own checks: the scan shift simulation through all eight chains
with every flop's position, the four-state simulation after reset, the
forced hold, and the utilization, outline and history-file figures. It then
writes the hand-off views (`make views`: LEF, Liberty for the slow, typical
and fast corners, netlists, SPEF, SDC, scan order and GDS in
`build/views/`) and checks them against the netlist and each other, solves
the block's drop under a chip TopMetal2 grid (`make chip-grid-ir`), and runs
the mutant proofs and bench runs with their controls. `make correlation`
compares the flow's slack with sign-off's at the worst endpoints, and
`make sram-inputs` lists the slowest stages into SRAMs 0 to 3. Each of
those checks has a `-bad` target that runs it on a broken input and expects
it to fail. [doc/integration.rst](doc/integration.rst) gives what a chip
needs to place, supply, clock and time the block, and the history file's
area and read-path slack.

The project needs these installed tools:

* `signoff`, the sign-off command. Only SIGNOFF PASS from it is signed off.
* The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps
  each one runs. Everything that names them lives in `tools/`.
* OpenROAD (pictures, the drop under a chip grid), KLayout (GDS merge, Activ
  fill), Verilator, Python 3 with pytest,
  and the ihp-sg13g2 kit in `$PDK_ROOT` with the OpenROAD flow's platform
  files in `$FLOW_HOME`.

Build output goes to `build/`.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: processing, pipeline, history file, context rows and swap schedule, hold, BIST, clocking, floorplan and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, packets, reports, exact detection rules, ordering, BIST and reset, as seen at the ports |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the run that covers each |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supplies, clock, budgets, scan and hand-off views |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something, the release candidate's among them |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the scan and four-state testbenches |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | stimulus and expected reports written by `model/make_cases.py` |
| `tests/faults/` | deliberate faults for the project's own checks |
| `tests/mutants/` | the surviving mutants of the sign-off draw and their controls, as patches |
| `constraints/` | the SDC for modes func and shift |
| `flow/` | one layout script per stage, in OpenROAD's commands |
| `scripts/` | floorplan, scan, target and view checks, GDS merge and Activ fill, timing and supply reports |
| `signoff/` | sign-off configuration, the locked limits, and pending items |
| `tools/` | make include, synthesis script and notes of the tools |
