# Houdan-HSYNC

HSYNC is a burst header synchronizer for the return link of a satellite
ground gateway. It takes channelized samples of up to 40 MF-TDMA carriers
(2 Msym/s, two samples a symbol) on an AXI4-Stream input, finds the 32-symbol
unique word at the start of each burst with two sample lanes of segment
correlators, tracks each carrier's header period, and reports every
detection on a 64-bit AXI4-Stream output. One engine serves all carriers in
turns of 64 samples and swaps each carrier's context in and out of seven
256x64 SRAMs. The block is a flat hard macro in IHP SG13G2 at 137.5 MHz,
and from release 2.0 on it closes at 160 MHz too. Release 2.1 draws 41.3 mW
on the workload at 160 MHz, 20% under 2.0, and release 2.2 fixes a fault of
the BIST hand-over on the 2.1 layout by a change of Metal1 to Metal3 alone.

<img src="doc/images/hsync_routed.png" alt="Routed layout of HSYNC" width="560">

The routed layout of release 2.1, which 2.2 keeps but for one spare cell
and its wires: SRAMs 0 and 1 (north edge) and 2 and 3 face south, SRAM 4 and
SRAMs 5 and 6 (south edge) face north. Samples enter at the west, reports
leave at the east, and the BIST bus and scan ports sit in the south gap.

<img src="doc/images/hsync_eco_metal_region.png" alt="The region of the 2.2 ECO" width="560">

The region of the metal-only ECO of release 2.2 (x 1344 to 1505 um, y 385
to 509 um): the spare or2 in use boxed in red, the other spares of its
cluster in blue, and the new wires in colour (`make eco-pictures`, which
also draws the whole block in `hsync_eco_metal.png`). `hsync_eco.png` shows
the cells that the ECO of 1.1 added; the pictures of the 1.2 ECO stand in
its commit.

## Releases

| Version | Commit | Run record | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 56b68bf | *Run 11: release 1.0, commit 56b68bf* | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | cfbe10d | *Run 12: release 1.1, an ECO on the 1.0 layout* | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | 45c206d | *Run 13: release 1.2, a metal-only ECO on the 1.1 layout* | SIGNOFF PASS | SIGNOFF PASS |
| 2.0 | 5d6a72f | *Run 15: release 2.0, the 160 MHz speed grade* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |
| 2.1 | 9313099 | *Run 17: release 2.1, power recovery* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |
| 2.2 | de14b5b | *Run 18: release 2.2, the fix of design review entry E3 as a metal-only ECO* | SIGNOFF PASS at 160 and 137.5 MHz | SIGNOFF PASS |

Releases are named by commit and run record. A clone of this repository
carries no release tags.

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

`make releases` builds releases 1.0 to 2.1 again from the files of their
own commits. `make release12` extracts commit 45c206d into
`build/release12/`, whose Makefile builds 1.1 from cfbe10d, which builds 1.0
from 56b68bf in turn, and it stops unless the three final DEFs equal those of
runs 11 to 13 (`runs/11_release_def.sha256` to `runs/13_release_def.sha256`).
`make release20` builds 2.0 from 5d6a72f and compares its final DEF with run
15's (`runs/15_release_def.sha256`), and `make release21` builds 2.1 from
9313099 against run 17's (`runs/17_release_def.sha256`), which is also the
start of the 2.2 ECO. To sign off an earlier release as it was
released, check out its commit and run `make signoff` there.

## Targets and results

Figures come from the run record *Run 18: release 2.2, the fix of design
review entry E3 as a metal-only ECO*, the release run of commit
de14b5b: `make signoff` in a fresh clone beside the locked limits, with
an empty build folder, which builds the 2.1 layout from its commit, runs the
metal-only ECO on it and signs the one layout off at 160 MHz and at
137.5 MHz. The 2.1 column is that of run 17. Both verdicts of 2.2 are
**SIGNOFF PASS**, the power goal of 46.5 mW and the goals of a metal-only
change included, and release 2.2 is signed off.

| Target | Specification | 2.2 at 160 MHz | 2.2 at 137.5 MHz | 2.1 at 160 MHz | Source | Status |
|---|---|---|---|---|---|---|
| BIST hand-over | a packet is never split by a grant; `bist_en` in any cycle (interface, section BIST) | 10 of 10 BIST runs pass on the RTL and on the final netlist; 3 of 3 gate runs | | 8 of 10 and `called_off_open` fail (E3) | `make bist-tests`, `bist-netlist`, `gate-tests` | met |
| Metal-only change | no cell added, removed, moved or resized; [frozen] against the 2.1 DEF | 0, 0, 0, 0; one spare in use; Metal1 to Metal3 and Via1, Via2 changed, all else as 2.1 | the same | | sign-off `frozen`, `goals`; `build/eco_metal/layers.rpt` | met |
| Power on the workload | 46.5 mW at 160 MHz from 2.1 (typical corner) | 41.3 mW | 35.5 mW | 41.3 mW (35.5 at 137.5) | sign-off `power`, `goals` | met |
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.347 ns (func), +23.70 ns (shift) | +1.367 ns | +0.347 ns | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.100 ns (fast), +0.318 ns (slow), both modes | the same | +0.100 ns, +0.318 ns | sign-off `slack` | met |
| Flow against sign-off at the 20 worst endpoints | within 30 ps or 5% of the path | setup 0.000 to 0.081 ns pessimistic (mean 0.044), hold within 6 ps, all within | | 0.000 to 0.081 ns, mean 0.044 | `make correlation` | met |
| Port budgets (2.9, 3.3 and 3.6 ns, absolute) | as locked | all constrained, port-register skew 0.139 ns; `s_axis_tready` and `bist_en` paths within 2 ps of 2.1 | the same | 0.139 ns | sign-off `sdc`, `clocks`, `slack`; ECO report | met |
| Outline and pins | die 1873.44 x 1258.74 um; a drop-in for 1.2, 2.0 and 2.1 | the same die; all 282 pins as in 1.2; LEF equal to 2.1's | the same | the same | sign-off `frozen`, `goals`, `make pins-check` | met |
| Clock tree | clock-pin slew 150 ps at typical; SRAMs 0.8 ns early | that of 2.1: 69 ps; skew 0.25 ns, insertion 1.64 ns mean at slow; SRAM advance 0.85 to 0.88 ns | the same | the same | sign-off `clocks`, `frozen`, `make clock-tree` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | the same | the same | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.041% (0.49 mV) with the TopMetal1 pins fed; 0.078% under a 400 um chip grid | 0.035% | 0.041%, 0.078% | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | the same | the same | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every window and slit rule met; Metal2 38.10%, TopMetal2 0% (TM2.c, the chip's) | the same | Metal2 38.10% | `make density` | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan, shift at 20 MHz | those of 2.1: 8 chains of 721 and 722 flops, every flop shifts and sits at its position; spare flops on no chain | the same | the same | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | 42 | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40 | 40 | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | 8 | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 154,454 um2 (estimate); worst read path +0.247 ns in the flow, +0.347 ns at sign-off (the block's worst path) | | the same | `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 46,099 placed cells as in 2.1, 540 of them spare and one in use; 34,049 synthesized from the 2.2 RTL | the same | 34,018 synthesized | sign-off `size`, `frozen` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | the same | 99.5%, 99.0% | sign-off `coverage` | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20; both survivors proved equivalent (the redraw for the 2.2 RTL took one more equivalent mutant, so the figure is below 2.1's); 17 of 17 gate and 7 of 7 call-off mutants caught, an eighth proved equivalent | the same | 29 of 30, 20 of 20 | sign-off `mutants`, `make mutant-proofs`, `gate-mutants`, `bist-mutants` | met |

Power by group at 160 MHz (sign-off, mW). The ECO's or2 and wires moved
the total by under 0.001 mW:

| Group | 2.2 | 2.1 | 2.0 |
|---|---|---|---|
| Sequential (registers with their clock pins) | 20.11 | 20.11 | 25.76 |
| Clock (tree buffers and gates) | 7.01 | 7.01 | 11.69 |
| Combinational | 11.35 | 11.35 | 11.37 |
| Macro (seven SRAMs) | 2.87 | 2.87 | 2.88 |
| Internal | 26.91 | 26.91 | 35.51 |
| Switching | 14.42 | 14.42 | 16.18 |
| Leakage | 0.011 | 0.011 | 0.011 |
| Total | 41.34 | 41.34 | 51.70 |

At 137.5 MHz the groups of 2.2 are 17.29, 6.03, 9.75 and 2.47 mW (35.54 in
all), as in 2.1.
`make power-breakdown` splits the power by unit and by clock gate. In 2.1
the swap engine fell from 7.42 to 2.72 mW and the BIST bus from 1.12 to
0.18 mW, and *Run 17* has the table by unit against run 15.

Spare cells: 540 in 30 clusters, placed by the flow of 2.1 by the 1.1 rule.
Release 2.2 uses one, the or2 of cluster c16, so 539 are left (486 in 27
clusters in 2.0); the *HSYNC integration notes*, section Spare cells, list
them by cluster.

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
| `hsync.sdc`, `hsync_shift.sdc` | the block's constraints in modes func (6.25 ns) and shift (50 ns) |
| `hsync_scan.txt` | the order of every scan chain |

The [HSYNC integration notes](doc/integration.rst) give what a chip needs of
them.

## Closed and open

Closed in 2.2: design review entry E3, with the interface's rule for
`bist_en` in any cycle of a packet's start, the BIST testbench that fails on
2.1 and passes on 2.2 on the RTL and on the final netlists (`make
bist-tests`, `bist-tests-21`, `bist-netlist`, `bist-netlist-21`), the gate
testbench whole (its row has left `tb/pending`), and the mutants of the new
term (`make bist-mutants`, `bist-mutant-proof`); the metal-only ECO stage
back in the flow (`make eco-metal`, with `make eco-fill-bad` and the spare
count of each stage), on the 2.1 layout rebuilt from its commit and checked
against run 17's DEF; `make releases`, which now builds 2.1 too.

Closed in 2.1: the power target of 46.5 mW at 160 MHz, met at 41.3 mW
(sign-off's `goals` judges it); the power split by group, unit and clock
gate with a script that stops on an instance it cannot assign (`make
power-breakdown`, with `-bad`); the flow's own power report on the workload at
placement, global route and the final layout (`make power-placed`,
`power-grt`, `power-final`, with `power-bad`); the five clock gates, each with
its specification, the locked bench, coverage and draw as in 2.0, and 17
mutants of their enables all caught (`make gate-mutants`); the clock tree built
for the slew limit, with the SRAMs on their own tree, which also took the
`rst_n` recovery path off its knife edge; the pins, grid, scan chains and
spare rule of 2.0.

Open, and each explained in the *HSYNC integration notes*, section Not
checked, unless another place is named:

* Releases 2.1 and earlier keep design review entry E3; the integration
  notes give the rule that avoids it there.
* The BIST testbench checks at the ports only. Its run with a full report
  buffer can start the hold only in the cycle in which the turn's TREADY
  would rise, so it covers the end of the window and not its first cycles,
  and its reset run does not offer the packet that the reset cut off again.
* The ECO's router moved two untouched nets on Metal2 and Metal3 to make
  room; they are among the nets of the new masks (run 18).
* The flow's power report counts the registers' clock-pin energy about half
  as sign-off does, so it reads 15% under sign-off on 2.0 and a cut in
  clock-pin power shows twice as large at sign-off (*Tools*, section Power
  report). Which reading of the Liberty tables is right was reasoned, not
  checked against a third tool.
* Neither power figure counts glitches: the activity comes from simulations
  without delays.
* TopMetal2 density is the chip's to meet over the block (section Metal
  fill).
* Sign-off's extraction does not count the metal fill; the flow's final
  timing leaves it out for that reason, and with it the flow reads less
  setup slack.
* The flow still reads up to 0.08 ns less setup slack than sign-off on deep
  paths of small nets (two extraction engines).
* The spare rule gives 30 clusters on the 2.1 placement (27 in 2.0, 26 in
  1.1), because the control units draw their clusters from the placement.
* Sign-off counts two mutants as survivors in its draw for 2.2
  (`rtl/hsync_swap.sv` lines 530 and 271); `make mutant-proofs` proves each
  equivalent from reset. Sign-off's draw holds no mutant of the detection
  gate of 1.2, of the 2.1 gates or of the 2.2 term, so `make
  detect-mutants`, `gate-mutants` and `bist-mutants` cover them.
* Design review entry R3, two detections in a beat, rests on a carrier at
  factor 1.0 on a constant sample, an artificial worst case.
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of sign-off's
  compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance. It
  runs in OpenROAD, because the layout tool reads another drop than sign-off
  there (*Tools*, section Drop under a chip grid).
* No chip has read the hand-off views of 2.1 or 2.2.

## Build and test

The test command is `bash .ci/run`. It installs pytest where it is missing
and runs `make ci`: the lock, design, bench, coverage and mutant checks of
sign-off (`signoff/hsync_160.toml`), the reference model's tests, the forced
hold, the flow through placement at 6.25 ns with its constraint and
floorplan checks, equivalence of the placed netlist, `signoff run --early`,
and the mutant proofs and bench runs.

`make signoff` builds the 2.1 layout from its commit and checks its DEF
against run 17's, runs the metal-only ECO of 2.2 on it, and runs `signoff
run signoff/hsync_160.toml` on the result (the power goal and the goals of a
metal-only change included) and `signoff run signoff/hsync.toml` on the same
layout at 137.5 MHz. Then come the flow's slack beside sign-off's and the
project's own checks: the pins against 1.2, the spare cells on spoiled
copies, the ECO's fill stage on a spoiled fill, the clock tree at every
corner and mode, the RTL patches of `eco/` against the 1.0, 1.1 and 2.1 RTL,
scan shift with every flop's position, the four-state run, the forced hold,
the targets, the hand-off views and their check, the drop under a chip grid,
the density by layer, the mutant proofs, the mutants of the readback and
detection gates, of the 2.1 clock gates and of the 2.2 call-off term, the
flow's power report and the breakdown by unit, the gate testbench, and the
BIST testbench on the RTL, on the 2.1 RTL (where the runs of E3 must fail),
and on the final netlists of 2.2 and 2.1 (where they must fail again). Every
own check has a `-bad` target or a spoiled input that it must fail on.
`make views` writes the hand-off files into `build/views/`, and `make
releases` builds releases 1.0 to 2.1 from their commits.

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
