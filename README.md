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

The routed layout of release 1.2: SRAMs 0 and 1 (north edge) and 2 and 3
face south, SRAM 4 and SRAMs 5 and 6 (south edge) face north. Samples enter
at the west, reports leave at the east, and the BIST bus and scan ports sit
in the south gap. `doc/images/hsync_eco_metal_region.png` shows the spare
cells that the metal-only ECO of 1.2 put in use and its new wires, and
`doc/images/hsync_eco.png` the cells that the ECO of 1.1 added.

## Releases

| Version | Commit | Run record | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 56b68bf | *Run 11: release 1.0, commit 56b68bf* | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | cfbe10d | *Run 12: release 1.1, an ECO on the 1.0 layout* | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | 45c206d | *Run 13: release 1.2, a metal-only ECO on the 1.1 layout* | SIGNOFF PASS | SIGNOFF PASS |

Releases are named by commit and run record. A clone of this repository
carries no release tags.

Release 1.2 is a metal-only ECO on the signed-off 1.1 layout. A carrier
whose detection factor is below 1.0 (F < 256) no longer detects, so one
misconfigured carrier can no longer fill the report buffer and hold back all
40 (*HSYNC interface*, section Detection). Nine of the 468 spare cells were
wired in; no cell was added, removed, moved or resized, and only Metal1 to
Metal5 and Via1 to Via4 changed (*HSYNC specification*, section Metal-only
ECO of release 1.2). The same round moved the 1.1 cone's input from SRAM 6's
capture flop to its buffered copy.

Release 1.1 is a functional ECO on the signed-off 1.0 layout. A readback of
a carrier whose configuration valid flag is 0 gives four reports with a zero
payload (*HSYNC interface*, section Readback), where 1.0 gave the SRAM's old
contents. It kept every cell of 1.0 in its place and size, removed 434 gates
of the old logic, and added 622 cells of the new and 468 spare cells
(*HSYNC specification*, sections ECO of release 1.1 and Spare cells).

`make eco` builds the 1.1 layout again from the files of commit cfbe10d
(`git archive` into `build/release11/`), whose own Makefile builds the 1.0
layout from commit 56b68bf in turn; it stops unless both final DEFs equal
those of runs 11 and 12 (`runs/11_release_def.sha256`,
`runs/12_release_def.sha256`). `make eco-metal` runs the metal-only ECO on
that layout. To build release 1.0 or 1.1 as it was released, check out its
commit and run `make signoff` there.

## Targets and results

Figures come from the run record *Run 13: release 1.2, a metal-only ECO on
the 1.1 layout*, the release run of commit 45c206d: `make signoff` in a
fresh clone beside the locked limits, with an empty build folder. The
verdicts above are both **SIGNOFF PASS**, and release 1.2 is signed off.

| Target | Specification | Measured (1.2) | 1.1 | Source | Status |
|---|---|---|---|---|---|
| Setup at 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.332 ns (func), +22.60 ns (shift) | +0.332 ns, +22.60 ns | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.062 ns (fast, both modes), +0.263 ns (slow) | +0.062 ns, +0.263 ns | sign-off `slack` | met |
| Flow against sign-off at the 20 worst endpoints | within 30 ps or 5% of the path | setup 0.12 to 0.16 ns pessimistic, all within 5%; hold within 5 ps | setup 0.12 to 0.16 ns pessimistic, within 5% | `make correlation` | met |
| Port budgets (2.9, 3.3 and 3.6 ns) | as locked | all constrained, port-register skew 0.079 ns; worst output `scan_out[5]` +1.335 ns | 0.079 ns; +0.949 ns | sign-off `sdc`, `clocks`, `slack` | met |
| Outline | 3:2 at 56% starting utilization, frozen at RTL freeze | die 1873.44 x 1258.74 um, core 1853.28 x 1236.06 um, 0.5596 | the same | sign-off `goals`, `frozen`, `make targets` | met |
| Frozen 1.1 layout | no cell added, removed, moved or resized; base layers, placement, pins, pin order, outline, clock tree and the layers above Metal5 kept | 0 added, 0 removed, 0 moved, 0 resized; nothing excepted; 32 nets rerouted by sign-off's count | | sign-off `frozen`, `goals` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2; the ECO changed Metal1 to Metal5 and Via1 to Via4 | the same | sign-off `routing`, `build/eco_metal/layers.rpt` | met |
| Static IR drop | 3% per rail | 0.050% (0.59 mV) with the TopMetal1 pins fed | 0.050% | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | the same | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every window and slit rule met; Metal2 35.26%, TopMetal2 0% (TM2.c, the chip's) | Metal2 35.27% | `make density` | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan | 8 chains of 721 and 722 flops, every flop shifts and sits at its position; spare flops on no chain | the same | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40, one carrier at F = 0 | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 161,763 um2 (estimate), worst read-path slack +0.529 ns in the flow | +0.529 ns in the flow | `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 31,865 without buffers and ties, 33,863 synthesized; 46,522 placed cells, 468 of them spare, 9 of those in use | 31,788, 33,719, 46,522 | sign-off `size`, ECO report | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | 99.5%, 99.0% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent | 28 of 30, 20 of 20 | sign-off `mutants`, `make mutant-proofs` | met |
| Power on the workload | not limited | 44.6 mW | 45.0 mW | sign-off `power` | recorded |

Spare cells: 468 in 26 clusters (338 gates and flops, 130 ties), 5,567 um2.
Release 1.2 uses 9 of them (clusters c07, c15 and c16), and 329 gates and
flops stand free; the *HSYNC integration notes*, section Spare cells, list
them by cluster. The cell area of 755,233 um2 includes every spare.

The block's sign-off does not judge density. The kit's density rules are
chip rules (TM2.c, for one, is a minimum over the whole chip), and TopMetal2
is the chip's, so the chip's density run covers the block. `make density`
runs them on the final layout (`signoff/hsync_density.toml`) and fails on
anything but TM2.c; the figures by layer are in the *HSYNC integration
notes*, section Metal fill.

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

## Closed and open

Closed in 1.2: a factor below 1.0 (F < 256) turns detection off for its
carrier, with its bench case (the slow-sink run's `low_factor`, which fails
on the 1.1 RTL and passes on the new one) and the gate's five mutants caught
(`make detect-mutants`); the metal-only ECO stage (`make eco-metal`) on the
1.1 layout rebuilt from its commit, with both checksums checked, nine spares
in use and none added, removed, moved or resized, and a report of the spares
used, the nets rerouted, the wire and layers changed and the slack against
1.1; the 1.1 cone's input moved onto the buffered copy of SRAM 6's capture
register, which gave `scan_out[5]` back 0.39 ns; the spare count that knows
the spares in use (`make spares-bad` sees it fail); density by layer from a
committed configuration (`make density`, `make density-bad`); and sign-off
of the metal-only layout with `[frozen]` keeping the base layers and the
layers above Metal5.

Open, and each explained in the *HSYNC integration notes*, section Not
checked, unless another place is named:

* TopMetal2 density is the chip's to meet over the block, and Metal2 clears
  its 35% minimum by only 0.26 points (section Metal fill).
* A metal-only spin of 1.1 needs nine masks, Metal1 to Metal5 and Via1 to
  Via4: the ECO's removed wires lie on Metal4 and Metal5, and Metal1 changes
  by the enclosures of Via1 cuts on cell pins.
* The router moved 5 untouched nets of 1.1 to make way for the new wires
  (`build/eco_metal/layers.rpt`).
* The setup cost of the 1.1 ECO stays: 0.723 ns in 1.0, 0.332 ns since 1.1,
  on the report-word paths that it changed, and the history read path lost
  0.15 ns in the flow to coupling from its new wires (section History file).
* Sign-off's extraction does not count the metal fill, and the flow reads
  0.12 to 0.16 ns less setup slack than sign-off at its worst endpoints.
* Hold at the fast corner, 0.062 ns, is the flow's 0.04 ns margin plus what
  repair overshot.
* Sign-off counts one mutant as a survivor (`rtl/hsync_swap.sv` line 487);
  `make mutant-proofs` proves it and the line-262 survivor of 1.1 equivalent
  from reset. Sign-off's draw holds no mutant of the new detection gate, so
  only `make detect-mutants` covers it.
* Design review entry R3, two detections in a beat, now rests on a carrier
  at factor 1.0 on a constant sample, an artificial worst case.
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of sign-off's
  19,430 compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance. It
  runs in OpenROAD, because the layout tool reads another drop than sign-off
  there (*Tools*, section Drop under a chip grid).
* No spare flop has been used yet, and no chip has read the hand-off views.

## Build and test

The test command is `bash .ci/run`. It installs pytest where it is missing
and runs `make ci`: the lock, design, bench, coverage and mutant checks of
sign-off, the reference model's tests, the forced hold, the flow through
placement with its constraint and floorplan checks, equivalence of the
placed netlist, `signoff run --early`, and the mutant proofs and bench runs.

`make signoff` rebuilds the 1.1 layout from its commit (and with it the 1.0
layout from its own) and checks both against runs 11 and 12, runs the
metal-only ECO of 1.2 on it through fill and GDS, runs `signoff run
signoff/hsync.toml` on the ECO layout with the flow's slack beside it, and
then the project's own checks: the spare cells on spoiled copies, the RTL
patches of `eco/` against the 1.0 and 1.1 RTL, scan shift with every flop's
position, the four-state run, the forced hold, the targets, the hand-off
views and their check, the drop under a chip grid, the density by layer, the
mutant proofs and the mutants of the readback and detection gates. Every own
check has a `-bad` target or a spoiled input that it must fail on. `make
views` writes the hand-off files into `build/views/`. The CI flow through
placement (`make ci`) builds the 1.2 RTL with the flow's own stages, not
with the ECOs.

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
