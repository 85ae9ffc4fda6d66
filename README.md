# Houdan-HSYNC

HSYNC is a burst header synchronizer for the return link of a satellite
ground gateway. It takes channelized samples of up to 40 MF-TDMA carriers
(2 Msym/s, two samples a symbol) on an AXI4-Stream input, finds the 32-symbol
unique word at the start of each burst with two sample lanes of segment
correlators, tracks each carrier's header period, and reports every
detection on a 64-bit AXI4-Stream output. One engine serves all carriers in
turns of 64 samples and swaps each carrier's context in and out of seven
256x64 SRAMs. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz,
and from release 2.0 on it closes at 160 MHz too. Release 3.0 is a compact
derivative: the function of 2.2 at 160 MHz on a die of 85% of the 2.x area,
for a chip that places two macros and must cost less.

<img src="doc/images/hsync_routed.png" alt="Routed layout of HSYNC 3.0" width="560">

The routed layout of release 3.0 (1732.80 x 1156.68 um): SRAMs 0 and 1
(north edge) and 2 and 3 face south, SRAM 4 and SRAMs 5 and 6 (south edge)
face north, with 143 um streets between the SRAMs of a row. Channels CN and
CS hold only the read-data registers of SRAMs 0, 1 and 5. Samples enter at
the west, reports leave at the east, and the BIST bus and scan ports sit in
the south gap. `doc/images/hsync_congestion.png` shows the placed cells by
unit with the global route's estimated overflow (`make congestion-map`).


## Releases

| Version | Commit | Run record | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 56b68bf | *Run 11: release 1.0, commit 56b68bf* | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | cfbe10d | *Run 12: release 1.1, an ECO on the 1.0 layout* | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | 45c206d | *Run 13: release 1.2, a metal-only ECO on the 1.1 layout* | SIGNOFF PASS | SIGNOFF PASS |
| 2.0 | 5d6a72f | *Run 15: release 2.0, the 160 MHz speed grade* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |
| 2.1 | 9313099 | *Run 17: release 2.1, power recovery* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |
| 2.2 | de14b5b | *Run 18: release 2.2, the fix of design review entry E3 as a metal-only ECO* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |
| 3.0 | 5dbbef0 | *Run 20: release 3.0, the compact derivative* | SIGNOFF PASS at level hsync_compact (160 MHz) | SIGNOFF PASS |

Releases are named by commit and run record. A clone of this repository
carries no release tags.

Release 3.0 is release 2.2 on a smaller outline, and not a drop-in for 2.x.
The RTL, function, 160 MHz clock, port budgets, report latency (8 cycles),
turn (42 cycles) and the BIST rule of 2.2 stay. The die is 1732.80 x
1156.68 um (2,004,295 um2, 85.0% of 2.x, 3:2 within 0.2%), sized by the
plan's rule from the goal at a starting utilization of 0.661, and the pins
keep their names, layers, sizes, edges and order at positions placed by rule
(`flow/pins_compact.tsv`). The floorplan keeps the four SRAM rows of 2.x and
closes the two SRAM channels to all logic but the read-data registers, whose
buses would otherwise cross the 143 um north street twice (*HSYNC
specification*, section Release 3.0, the compact derivative; *HSYNC design
review*, section Release 3.0). The chip takes every hand-off view and a full
mask set again (*HSYNC integration notes*, section Release 3.0). Release 2.2
stays released, and `make release22` builds it from its commit.

Release 2.2 is release 2.1 with the fault of design review entry E3 fixed,
and a drop-in for it. In 2.1 a `bist_en` pulse that had fallen again by the
cycle in which the swap engine called off a started packet still let that
packet's first beat in, and a grant that followed left the rest of the
packet on the port. In 2.2 the engine's call-off also holds TREADY low in
the next cycle, so the chip may raise and lower `bist_en` in any cycle and
no packet is split by a grant (*HSYNC interface*, section BIST). The change
is a metal-only ECO on the 2.1 layout, rebuilt from its commit: one spare
or2 wired in, no cell added, removed, moved or resized, and only Metal1,
Via1, Metal2, Via2 and Metal3 changed (*HSYNC specification*, section
Release 2.2, fix of design review entry E3). The LEF, SDC files and scan
order are those of 2.1; the GDS, netlists and SPEF are new, and the Liberty
views differ by under 2 ps (*HSYNC integration notes*, section Release 2.2
for the chip).

Release 2.1 is release 2.0 with its power cut by 20%, and a drop-in for it:
the same function, report latency (8 cycles), turn (42 cycles), outline,
pins, straps and scan chains. Five clock gates in the RTL stop the swap
engine's and the BIST bus's registers in the cycles where they loaded or held
for nothing, and the clock tree is built for its slew limit, with the SRAMs on
a tree of their own (*HSYNC specification*, section Release 2.1, power
recovery; *Run 16: where the power of release 2.0 goes, and the changes of
2.1*). The layout is new, so the chip takes every hand-off view again. The
testbench written for the new gates found a fault of the input unit that
every release since 1.0 has (design review entry E3): a one-cycle `bist_en`
pulse can call off a started turn and still take its first beat. 2.1 keeps
2.0's function, so the fault stays there, and the *HSYNC integration notes*
give the rule that avoids it on 2.1 and earlier.

Release 2.0 is a 160 MHz speed grade of 1.2 and a drop-in for it: the RTL
of 1.2, implemented again by the flow at 6.25 ns, on the same outline and
with every pin of the same name, layer, size and place. It is signed off at
160 MHz (`signoff/hsync_160.toml`) and, on the same layout, at the
specification's 137.5 MHz (`signoff/hsync.toml`). The function, the report
latency of 8 cycles and the turn of 42 cycles are those of 1.2, since the
trial at 6.25 ns called for no RTL change (*HSYNC specification*, section
Release 2.0, the 160 MHz speed grade). The chip gets new timing views and
constraints; the abstract, pins and supplies are those of 1.2. The flow
places 486 spare cells in 27 clusters.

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

`make releases` builds releases 1.0 to 2.2 again from the files of their
own commits. `make release12` extracts commit 45c206d into
`build/release12/`, whose Makefile builds 1.1 from cfbe10d, which builds 1.0
from 56b68bf in turn, and it stops unless the three final DEFs equal those of
runs 11 to 13 (`runs/11_release_def.sha256` to `runs/13_release_def.sha256`).
`make release20` builds 2.0 from 5d6a72f and compares its final DEF with run
15's (`runs/15_release_def.sha256`), and `make release22` extracts de14b5b,
whose `make eco-metal` builds 2.1 from 9313099 and the metal-only ECO on it,
and compares both final DEFs with runs 17 and 18
(`runs/17_release_def.sha256`, `runs/18_release_def.sha256`, 629898770303).
Each release is signed off as it was released by its own commit's `make
signoff`: check out the commit and run it there. At this commit
`signoff/hsync_160.toml` and `signoff/hsync.toml` sign off the 2.2 rebuild
that `make release22` leaves, and `signoff/hsync_compact.toml` release 3.0.

## Targets and results

Figures of 3.0 come from the run record *Run 20: release 3.0, the compact
derivative*, the release run of commit 5dbbef0: `make signoff` in a fresh clone
beside the locked limits, with an empty build folder, which lays the 2.2 RTL
out at level `hsync_compact` and runs `signoff run
signoff/hsync_compact.toml` on it. Its verdict is **SIGNOFF PASS** with both
goals met (power at most 46.5 mW, die at most 2,004,448 um2), and release 3.0
is signed off. The 2.2 column is that of run 18.

| Target | Specification | 3.0 at 160 MHz | 2.2 at 160 MHz | Source | Status |
|---|---|---|---|---|---|
| Die area | a 3:2 outline of at most 2,004,448 um2 (85% of 2.x) | 1732.80 x 1156.68 um, 2,004,295 um2, aspect 1.498 | 1873.44 x 1258.74 um, 2,358,174 um2 | sign-off `goals`; `make check-floorplan`, `targets` | met |
| Starting and final utilization | the plan's rule; cells and SRAMs over the core | 0.661 and 0.719 (core 1,942,134 um2) | 0.560 and 0.610 | `make targets`, floorplan report | met |
| Power on the workload | 46.5 mW at 160 MHz (typical corner) | 41.14 mW | 41.34 mW | sign-off `power`, `goals` | met |
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.191 ns (func), +23.29 ns (shift) | +0.347 ns, +23.70 ns | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.050 ns (fast), +0.211 ns (slow), both modes | +0.100 ns, +0.318 ns | sign-off `slack` | met |
| Flow against sign-off at the 20 worst endpoints | within 30 ps or 5% of the path | setup 0.001 to 0.048 ns pessimistic (mean 0.024), hold within 4 ps, all within | 0.000 to 0.081 ns | `make correlation` | met |
| Port budgets (2.9, 3.3 and 3.6 ns, absolute) | as locked | all constrained, port-register skew 0.113 ns | 0.139 ns | sign-off `sdc`, `clocks`, `slack` | met |
| Pins | names, layers, sizes, edges and order of 2.x; new positions | 280 signal pins as in the rule's table, order of 2.x on every edge | as 1.2 | `make pins-check`, `pins-rule-check` | met |
| Congestion | no tile over the worst of 1.0 (109%) | tightest tile 94% after the tree, no real overflow, no router violation | 109% (1.0) | run 19 | met |
| Clock tree | clock-pin slew 150 ps at typical; SRAMs 0.8 ns early | 70 ps; skew 0.24 ns, insertion 1.68 ns at slow; SRAM advance 0.82 to 0.85 ns, set by one delay buffer | 69 ps; 0.25 ns, 1.64 ns; 0.85 to 0.88 ns | sign-off `clocks`, `make clock-tree` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | the same | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.045% (0.54 mV) with the TopMetal1 pins fed; 0.085% under a 400 um chip grid | 0.041%, 0.078% | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | the same | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every window and slit rule met; Metal2 36.47%, Metal3 35.48% (the thinnest margin, +0.48 points), TopMetal2 0% (TM2.c, the chip's) | Metal2 38.10% | `make density` | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan, shift at 20 MHz | 8 chains of 721 and 722 flops, every flop shifts and sits at its position; 2 street crossings | the same chains, stitched by column | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40 | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 154,877 um2 (estimate); worst read path +0.113 ns in the flow, +0.191 ns at sign-off (the block's worst path) | 154,454 um2, +0.347 ns | `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 46,631 placed cells, 450 of them spare; 34,049 synthesized | 46,099, 540 spare | sign-off `size` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | the same | sign-off `coverage` | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (the draw of 2.2, whose two survivors are proved equivalent); 17 of 17 gate and 7 of 7 call-off mutants caught, an eighth proved equivalent | the same | sign-off `mutants`, `make mutant-proofs`, `gate-mutants`, `bist-mutants` | met |

Power by group at 160 MHz (sign-off, mW):

| Group | 3.0 | 2.2 |
|---|---|---|
| Sequential (registers with their clock pins) | 20.11 | 20.11 |
| Clock (tree buffers and gates) | 6.94 | 7.01 |
| Combinational | 11.21 | 11.35 |
| Macro (seven SRAMs) | 2.88 | 2.87 |
| Internal | 26.89 | 26.91 |
| Switching | 14.24 | 14.42 |
| Leakage | 0.011 | 0.011 |
| Total | 41.14 | 41.34 |

`make power-breakdown` splits the power by unit and by clock gate; *Run 20*
has the table.

Spare cells: 450 in 25 clusters, placed by the flow by the 1.1 rule on the
new core (540 in 30 clusters in 2.1 and 2.2); the *HSYNC integration notes*,
section Release 3.0, list them by cluster.

The block's sign-off does not judge density. The kit's density rules are
chip rules (TM2.c, for one, is a minimum over the whole chip), and TopMetal2
is the chip's, so the chip's density run covers the block. `make density`
runs them on the final layout (`signoff/hsync_density.toml`) and fails on
anything but TM2.c.

`make views` writes the hand-off files into `build/views/`:

| File | Content |
|---|---|
| `hsync.gds` | the final layout with cells, SRAMs and fill, top cell `hsync` |
| `hsync.lef` | abstract: pins with antenna figures, VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked |
| `hsync_slow.lib`, `hsync_typ.lib`, `hsync_fast.lib` | timing models by corner, each written in a session of its own |
| `hsync.v`, `hsync_sim.v` | final netlist with and without supplies |
| `hsync.spef` | parasitics of the final layout, nominal |
| `hsync.sdc`, `hsync_shift.sdc` | the block's constraints in modes func (6.25 ns) and shift (50 ns) |
| `hsync_scan.txt` | the order of every scan chain |

The cell and file names are those of 2.2, so a chip library holds one of
2.2 and 3.0. The [HSYNC integration notes](doc/integration.rst) give what a
chip needs of them.

## Closed and open

Closed in 3.0: the die goal of 2,004,448 um2 and the power goal, both judged
by sign-off's `goals`; the outline, pin table, channel widths, blockages and
density as settings of the level (`flow/level_hsync_compact.tcl`), with the
floorplan, targets and pins checks holding each level to its own outline
(design review C2); pins placed by rule and checked against 2.x's names,
layers, sizes, edges and order (C3, `make pins-check`, `pins-rule-check`);
the channels closed to all but the read-data registers, which now stand in
their strips before placement, and routing obstructions beside rows N1 and
N2 (C1, C1.1 to C1.5); one scan loop north of row N2 (C4, 52 street
crossings down to 2); the SRAM tree's latency set against the registers'
(C5); metal fill that meets the kit's density rules on the smaller die (C6,
`make density`); the gate testbench on the final netlist (`make
gate-netlist`, with `-bad`); the 2.2 release rebuilt from its commit in `make
releases`.

Open, and each explained in the *HSYNC integration notes*, section Not
checked, unless another place is named:

* The specification's section on 3.0, with its track counts, was committed
  after the trial placements of run 19, not before them (run 19).
* Two route settings of the trial did not work as meant and were taken out
  (design review C1.4, C1.5). The tightest tile stays at 94% after the tree,
  and 42 edges of the north street and 30 of the south gap run over the
  router's cut capacity, all with free tracks (run 19).
* Density and padding stayed as in 2.x (design review C5): the trial's map
  showed no hot spot in the history file that called for padding, so none
  was tried.
* Metal3 density is 35.48% against the kit's 35%, with fill 0.45 um from
  wires (design review C6); a denser layout would need the fill closer still.
* 3.0 is signed off at 160 MHz only; `signoff/hsync.toml` (137.5 MHz)
  names release 2.2 (run 20).
* The gate testbench on the final netlist takes its stimulus guard, the
  swap engine's call-off, from a copy of the RTL beside the netlist, since a
  flat netlist has no `u_swap` (run 20).
* The BIST testbench checks at the ports only. Its run with a full report
  buffer can start the hold only in the cycle in which the turn's TREADY
  would rise, so it covers the end of the window and not its first cycles,
  and its reset run does not offer the packet that the reset cut off again.
* The flow's power report counts the registers' clock-pin energy about half
  as sign-off does (*Tools*, section Power report). Neither power figure
  counts glitches: the activity comes from simulations without delays.
* TopMetal2 density is the chip's to meet over the block.
* Sign-off's extraction does not count the metal fill; the flow's final
  timing leaves it out for that reason.
* Sign-off counts two mutants as survivors in its draw (`rtl/hsync_swap.sv`
  lines 530 and 271); `make mutant-proofs` proves each equivalent from
  reset. Sign-off's draw holds no mutant of the detection gate of 1.2, of
  the 2.1 gates or of the 2.2 term, so `make detect-mutants`, `gate-mutants`
  and `bist-mutants` cover them.
* Design review entry R3, two detections in a beat, rests on a carrier at
  factor 1.0 on a constant sample, an artificial worst case.
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of sign-off's
  compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance.
* No chip has read the hand-off views of 2.1, 2.2 or 3.0.

## Build and test

The test command is `bash .ci/run`. It installs pytest where it is missing
and runs `make ci`: the lock, design, bench, coverage and mutant checks of
sign-off (`signoff/hsync_compact.toml`), the reference model's tests, the
forced hold, the flow through placement at the compact level with its
constraint and floorplan checks, equivalence of the placed netlist, `signoff
run --early`, the mutant proofs and bench runs, and the check that the pin
table is the rule's output.

`make signoff` lays the 2.2 RTL out at level `hsync_compact` and runs
`signoff run signoff/hsync_compact.toml` on the result (both goals
included). Then come the flow's slack beside sign-off's, the port slacks by
class, and the project's own checks: the floorplan against the level's outline, the pins against the
rule's table and 2.x's order, the spare cells and the fill stage on spoiled
copies, the clock tree at every corner and mode, the RTL patches of `eco/`
against the 1.0, 1.1 and 2.1 RTL, scan shift with every flop's position, the
four-state run, the forced hold, the targets, the hand-off views and their
check, the drop under a chip grid, the density by layer, the mutant proofs,
the mutants of the readback and detection gates, of the 2.1 clock gates and
of the 2.2 call-off term, the flow's power report and the breakdown by unit,
the gate testbench, and the BIST testbench on the RTL, on the 2.1 RTL (where
the runs of E3 must fail) and on the final netlist. Every own check has a
`-bad` target or a spoiled input that it must fail on. `make views` writes
the hand-off files into `build/views/`, and `make releases` builds releases
1.0 to 2.2 from their commits. `make LEVEL=hsync_160 ...` lays the current
RTL out on the 2.x outline instead.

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
