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
and SRAMs 5 and 6 (south edge) face north. Samples enter at the west, reports
leave at the east, and the BIST bus and scan ports sit in the south gap.

## Targets and results

Figures come from the run record *Run 11: release 1.0, commit 56b68bf*,
the release run of that commit: `make signoff` in a fresh clone beside the
locked limits, with an empty build folder. Its layout is that of run 09,
byte for byte. The verdict is **SIGNOFF PASS**, and the design is signed
off.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup at 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.723 ns (func), +22.59 ns (shift) | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.062 ns (fast, both modes), +0.266 ns (slow) | sign-off `slack` | met |
| Port budgets (2.9, 3.3 and 3.6 ns) | as locked | all constrained, port-register skew 0.079 ns | sign-off `sdc`, `clocks` | met |
| Outline | 3:2 at 56% starting utilization, frozen at RTL freeze | die 1873.44 x 1258.74 um (2,358,174 um2), core 1853.28 x 1236.06 um, 0.5596 | sign-off `goals`, `make targets`, `make check-floorplan` | met |
| Pin edges, SRAM rows and orientation | as planned | as planned | `make check-floorplan` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.050% (0.60 mV) with the TopMetal1 pins fed; 0.092% (1.11 mV) fed only under TopMetal2 straps every 400 um | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every rule met on Metal1 to TopMetal1, Activ and GatPoly; TopMetal2 0% | the kit's density deck in run 10, same layout | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan | 8 chains of 721 and 722 flops, every flop shifts and sits at its position | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 161,763 um2 (estimate), worst read-path slack +0.808 ns | sign-off `slack` report, `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 31,978 without buffers and ties, 33,804 synthesized, 45,866 placed | sign-off `size` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent | sign-off `mutants`, `make mutant-proofs` | met |
| Power on the workload | not limited | 44.8 mW | sign-off `power` | recorded |

The block's sign-off does not judge density. The kit's density rules are
chip rules (TM2.c, for one, is a minimum over the whole chip), and TopMetal2
is the chip's, so the chip's density run covers the block. The figures by
layer come from the density deck of run 10, whose layout run 11 repeats,
and are given in the *HSYNC integration notes*, section Metal fill.

## Release

Release 1.0 is commit 56b68bf, tagged `v1.0`. Run 11 ran both release steps
on it, one after the other, in a fresh clone beside the locked limits with
an empty build folder:

| Step | Verdict |
|---|---|
| `make signoff` | SIGNOFF PASS: 30 checks passed, and the project's own checks passed |
| `signoff run signoff/hsync.toml --release` | SIGNOFF PASS: 30 checks passed |

The release run leaves out the kit's extra DRC rules, as sign-off does for a
release of over 10,000 cells; they passed in the `make signoff` step. Every
spoiled-input check then failed its spoiled input in the same clone, as it
must. The table above holds the figures of this run.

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

The [HSYNC integration notes](doc/integration.rst) give what a chip needs of
them.

## Known limits

Each is explained in the *HSYNC integration notes*, section Not checked,
unless another place is named.

* TopMetal2 density is the chip's to meet over the block, and Metal2 clears
  its 35% minimum by only 0.30 points (section Metal fill).
* Sign-off's extraction does not count the metal fill. The flow's does, and
  reads 0.065 ns less setup slack with it. About 0.05 ns of the flow's
  pessimism against sign-off was not traced.
* Hold at the fast corner, 0.062 ns, is the flow's 0.04 ns margin plus what
  repair overshot.
* Sign-off counts one mutant as a survivor (`rtl/hsync_swap.sv` line 486).
  `make mutant-proofs` proves it equivalent from reset.
* The slow-sink bench run catches the detector's hold mutant through one
  detection, so a regenerated workload case could lose it.
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of sign-off's
  19,430 compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance. It
  runs in OpenROAD, because the layout tool reads another drop than sign-off
  there (*Tools*, section Drop under a chip grid).
* No chip has read the hand-off views yet.

## Build and test

The test command is `bash .ci/run`. It installs pytest where it is missing
and runs `make ci`: the lock, design, bench, coverage and mutant checks of
sign-off, the reference model's tests, the forced hold, the flow through
placement with its constraint and floorplan checks, equivalence of the
placed netlist, `signoff run --early`, and the mutant proofs and bench runs.

`make signoff` rebuilds every stage from a clean checkout to GDS, with metal
and Activ fill, runs `signoff run signoff/hsync.toml`, the project's own
checks (scan shift with every flop's position, four-state run, forced hold,
targets), the hand-off views and their check, the drop under a chip grid and
the mutant proofs. Every own check has a `-bad` target that must fail on a
spoiled input. `make views` writes the hand-off files into `build/views/`.

The project needs these installed tools:

* `signoff`, the sign-off command. Only SIGNOFF PASS from it is signed off.
* The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps
  each one runs. Everything that names them lives in `tools/`.
* OpenROAD (pictures, the drop under a chip grid), KLayout (GDS merge, Activ
  fill), Verilator, Python 3 with pytest, and the ihp-sg13g2 kit in
  `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

Build output goes to `build/`.

## Documents

| Document | Content |
|---|---|
| [HSYNC specification](doc/plan.rst) | processing, pipeline, history file, context rows and swap schedule, hold, BIST, clocking, floorplan and sizes |
| [HSYNC interface](doc/interface.rst) | ports, packets, reports, detection rules, ordering, BIST and reset, as seen at the ports |
| [HSYNC design review](doc/design_review.rst) | faults found in the plan and at closure, their fixes and the check that covers each |
| [HSYNC integration notes](doc/integration.rst) | outline, pins, supplies, clock, budgets, scan, hand-off views, fill and density |
| [Run records](runs/) | the table of layout runs and a record of each run that decided something |
| [Tools](tools/README.rst) | tool versions, which tool runs each step, and where a tool failed |

The RTL is in `rtl/`, the testbenches in `tb/`, the reference model in
`model/`, constraints in `constraints/`, the layout scripts in `flow/`, and
the sign-off configuration with the locked limits in `signoff/`.
