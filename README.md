# Houdan-HSYNC

HSYNC is a burst header synchronizer for the return link of a satellite
ground gateway. It takes channelized samples of up to 40 MF-TDMA carriers
(2 Msym/s, two samples a symbol) on an AXI4-Stream input, finds the 32-symbol
unique word at the start of each burst with two sample lanes of segment
correlators, tracks each carrier's header period, and reports every
detection on a 64-bit AXI4-Stream output. One engine serves all carriers in
turns of 64 samples and swaps each carrier's context in and out of seven
SRAMs. The block is a flat hard macro in IHP SG13G2.

Two products come from the one RTL. `hsync` (releases 1.0 to 3.0) holds 40
carriers in seven 256x64 SRAMs, at 137.5 MHz and from release 2.0 on at
160 MHz; release 3.0 is its compact derivative. `hsync64` (release 4.0,
HSYNC64) holds up to 64 carriers of 2.5 Msps (1.25 Msym/s) in seven 512x64
SRAMs at the specification's 137.5 MHz, for a chip whose channelizer splits
the same stream into more, narrower carriers. The define `HSYNC64` selects
it; without it the RTL builds the logic of 2.2.

<img src="doc/images/hsync64_routed.png" alt="Routed layout of HSYNC64, release 4.0" width="560">

The routed layout of release 4.0, `hsync64` (2154.72 x 1436.40 um): SRAMs 0
and 1 (north edge) and 2 and 3 face south, SRAM 4 and SRAMs 5 and 6 (south
edge) face north, with 565 um streets between the SRAMs of a row. Channels
CN and CS hold only the read-data registers of SRAMs 0, 1 and 5. Samples
enter at the west, reports leave at the east, and the BIST bus and scan
ports sit in the south gap. `doc/images/hsync64_placed.png` shows the
placement and `doc/images/hsync64_congestion.png` the placed cells by unit
with the global route's estimated overflow. The pictures of release 3.0
are `doc/images/hsync_routed.png` and `doc/images/hsync_congestion.png`.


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
| 4.0 | 772ddf7 | *Run 22: release 4.0, HSYNC64* | SIGNOFF PASS at level hsync64 (137.5 MHz) | SIGNOFF PASS |

Releases are named by commit and run record. A clone of this repository
carries no release tags.

Release 4.0 is HSYNC64, a new product beside `hsync` and not a drop-in for
it. The function, report latency (8 cycles), turn (42 cycles) and BIST rule
are those of 2.2 for 64 carriers: every 6-bit carrier is in range, so the
carrier error cannot occur, and `bist_addr` has 9 bits for the 512 rows
(*HSYNC interface*, section HSYNC64). The RTL takes the variant from the
define, with every width that holds a carrier, a count or a row following it
(*HSYNC design review*, entries D3 and D4). The die is 2154.72 x 1436.40 um
(3,095,040 um2, 3:2), sized by the plan's rule at 56% starting utilization,
with the SRAM rows of 2.x, the closed channels of 3.0 and the pins of 2.x
and `bist_addr[8]` placed by rule (`flow/pins_hsync64.tsv`). The SRAM clock
pins run about 1.0 ns ahead of the registers at slow, which the slower
512-row read needs (*HSYNC specification*, section Release 4.0, HSYNC64;
*HSYNC integration notes*, section Release 4.0, HSYNC64). The cell and every
view are named `hsync64`.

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

`make releases` builds releases 1.0 to 3.0 again from the files of their
own commits. `make release12` extracts commit 45c206d into
`build/release12/`, whose Makefile builds 1.1 from cfbe10d, which builds 1.0
from 56b68bf in turn, and it stops unless the three final DEFs equal those of
runs 11 to 13 (`runs/11_release_def.sha256` to `runs/13_release_def.sha256`).
`make release20` builds 2.0 from 5d6a72f and compares its final DEF with run
15's (`runs/15_release_def.sha256`), and `make release22` extracts de14b5b,
whose `make eco-metal` builds 2.1 from 9313099 and the metal-only ECO on it,
and compares both final DEFs with runs 17 and 18
(`runs/17_release_def.sha256`, `runs/18_release_def.sha256`, 629898770303).
`make release30` builds 3.0 from 5dbbef0 at level `hsync_compact` and
compares its final DEF with run 20's (`runs/20_release_def.sha256`,
e46fc463613e). Each release is signed off as it was released by its own
commit's `make signoff`: check out the commit and run it there. At this
commit `signoff/hsync_160.toml` and `signoff/hsync.toml` sign off the 2.2
rebuild that `make release22` leaves, `signoff/hsync_compact.toml` the 3.0
rebuild of `make release30`, and `signoff/hsync64.toml` release 4.0. `make
rtl-equivalence` proves that the head's RTL without the define builds the
logic of 2.2's RTL.

## Targets and results

Figures of 4.0 come from the run record *Run 22: release 4.0, HSYNC64*, the
release run of commit 772ddf7: `make signoff` in a fresh clone beside the
locked limits, with an empty build folder, which lays the HSYNC64 RTL out at
level `hsync64` and runs `signoff run signoff/hsync64.toml` on it. Its
verdict is **SIGNOFF PASS** with the goal met (die at most 3,150,000 um2),
and release 4.0 is signed off. The 2.2 column is release 2.2 at the
specification's 137.5 MHz (run 18, `signoff/hsync.toml`); figures of 3.0 are
in *Run 20: release 3.0, the compact derivative*.

| Target | Specification | 4.0 at 137.5 MHz | 2.2 at 137.5 MHz | Source | Status |
|---|---|---|---|---|---|
| Die area | a 3:2 outline by the plan's rule, at most 3,150,000 um2 | 2154.72 x 1436.40 um, 3,095,040 um2, aspect 1.500 | 1873.44 x 1258.74 um, 2,358,174 um2 | sign-off `goals`; `make check-floorplan`, `targets` | met |
| Starting and final utilization | 56% by the plan's rule; cells and SRAMs over the core | 0.560 and 0.597 (core 3,017,670 um2) | 0.560 and 0.610 | `make targets`, floorplan report | met |
| Power on the workload | no bound at this level (typical corner) | 36.46 mW, 64 carriers at 2.5 Msps | 35.54 mW, 40 carriers at 4 Msps | sign-off `power` | reported |
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.555 ns (func), +21.66 ns (shift) | +1.367 ns | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.073 ns (fast), +0.308 ns (slow), both modes | +0.100 ns, +0.318 ns | sign-off `slack` | met |
| SRAM read (design review D1, D2) | capture at the end of cycle c + 1 | SRAM clock 1.024 to 1.057 ns ahead at slow; worst read +0.651 ns after the tree | 0.848 to 0.881 ns ahead | `cts.rpt`, `make clock-tree` | met |
| Flow against sign-off at the 20 worst endpoints | within 30 ps or 5% of the path | setup 0.000 to 0.102 ns pessimistic (mean 0.070), hold within 3 ps, all within | 0.000 to 0.081 ns | `make correlation` | met |
| Port budgets (2.9, 3.3 and 3.6 ns, absolute) | as locked | all constrained, port-register skew 0.087 ns | 0.139 ns | sign-off `sdc`, `clocks`, `slack` | met |
| Pins | names, layers, sizes, edges and order of 2.x, with `bist_addr[8]` | 281 signal pins as in the rule's table | 280, as 1.2 | `make pins-check`, `pins-rule-check` | met |
| Congestion | no tile over the worst of 1.0 (109%) | tightest tile 95% at placement; after the tree 497 edges over the router's cut capacity, all with free tracks; no router violation | 109% (1.0) | run 21 | met |
| Clock tree | clock-pin slew 150 ps at typical | 73 ps; skew 0.19 ns, insertion 1.93 ns at slow | 69 ps; 0.25 ns, 1.64 ns | sign-off `clocks`, `make clock-tree` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | the same | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.464% (5.57 mV) with the TopMetal1 pins fed; 0.470% under a 400 um chip grid | 0.041%, 0.078% | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | the same | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every window and slit rule met; Metal2 44.98%, Metal3 43.86%, Activ 36.28% (the thinnest margin, +1.28 points), TopMetal2 0% (TM2.c, the chip's) | Metal2 38.10%, Metal3 38.64% | `make density` | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan, shift at 20 MHz | 8 chains of 728 and 729 flops, every flop shifts and sits at its position; 2 street crossings | 721 and 722 | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | 42 | bench workload run | met |
| Sustained carriers | 64 at 2.5 Msps (32 per lane) | 64 | 40 at 4 Msps | bench workload run | met |
| Report latency | 11 cycles at most | 8 | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 154,571 um2 (estimate); worst read path +0.534 ns in the flow | 154,454 um2 | `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 46,631 placed cells, 504 of them spare; 34,220 synthesized | 46,099, 540 spare; 34,049 | sign-off `size` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | the same | sign-off `coverage` | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 (the two survivors of 2.2, proved equivalent by `make mutant-proofs`) | 28 of 30, 20 of 20 | sign-off `mutants`, `make mutant-proofs` | met |

Power by group at 137.5 MHz (sign-off, mW; 2.2 from `signoff/hsync.toml` on
the 2.2 rebuild of `make releases`, run 22):

| Group | 4.0 | 2.2 |
|---|---|---|
| Sequential (registers with their clock pins) | 17.28 | 17.29 |
| Clock (tree buffers and gates) | 6.44 | 6.03 |
| Combinational | 9.73 | 9.75 |
| Macro (seven SRAMs) | 3.01 | 2.47 |
| Internal | 23.73 | 23.14 |
| Switching | 12.71 | 12.40 |
| Leakage | 0.012 | 0.011 |
| Total | 36.46 | 35.54 |

`make power-breakdown` splits the power by unit and by clock gate; *Run 22*
has the table.

Spare cells: 504 in 28 clusters, placed by the flow by the 1.1 rule on the
new core; the *HSYNC integration notes*, section Release 4.0, HSYNC64, give
the grid.

The block's sign-off does not judge density. The kit's density rules are
chip rules (TM2.c, for one, is a minimum over the whole chip), and TopMetal2
is the chip's, so the chip's density run covers the block. `make density`
runs them on the final layout (`signoff/hsync_density.toml`) and fails on
anything but TM2.c.

`make views` writes the hand-off files of the level's cell into
`build/views/`; for release 4.0 the cell is `hsync64`:

| File | Content |
|---|---|
| `hsync64.gds` | the final layout with cells, SRAMs and fill, top cell `hsync64` |
| `hsync64.lef` | abstract: pins with antenna figures, VDD and VSS on TopMetal1, Metal1 to TopMetal1 blocked |
| `hsync64_slow.lib`, `hsync64_typ.lib`, `hsync64_fast.lib` | timing models by corner, each written in a session of its own |
| `hsync64.v`, `hsync64_sim.v` | final netlist with and without supplies |
| `hsync64.spef` | parasitics of the final layout, nominal |
| `hsync64.sdc`, `hsync64_shift.sdc` | the block's constraints in modes func (7.27 ns) and shift (50 ns) |
| `hsync64_scan.txt` | the order of every scan chain |

The names differ from those of `hsync` (releases 1.0 to 3.0), so a chip
library can hold `hsync` and `hsync64` side by side. The [HSYNC integration
notes](doc/integration.rst) give what a chip needs of them.

## Closed and open

Closed in 4.0: HSYNC64 at level `hsync64`, signed off with the die goal;
the RTL parameterized by the memory variant, with the 40-carrier build
proved equal to 2.2's RTL (`make rtl-equivalence`, design review D3); the
model, cases and every testbench parameterized by the variant, with HSYNC64
cases and the BIST runs over rows 256 to 511 and a read every cycle (D4);
the capture kept at cycle c + 1 on a tree that gives the SRAMs about 1.0 ns
of lead at slow (D1, D2); one flow for all levels, with top, SRAM, period,
design and defines as the level's settings; the outline by the plan's rule
and the pins by rule with `bist_addr[8]`; views named after the cell; the
fill pass that keeps out of the clock nets' via pads; release 3.0 rebuilt
from its commit in `make releases`.

Open, and each explained in the *HSYNC integration notes*, section Not
checked, unless another place is named:

* The first version of the specification's section on 4.0 planned the 80 um
  channels of 2.x and a 1.15 ns advance; the trial ran 3.0's closed 50 um
  channels and 1.05 ns, met every bar at its first step, and kept them. No
  second trial compared the two (run 21).
* Design review D2 estimated that the read needs about 1.05 ns of lead. The
  built tree gave 1.0 ns and the read had 0.65 ns to spare, so the estimate
  was pessimistic; the capture decision rests on the built tree (run 21).
* The static drop is 0.46%, ten times that of 2.x and under the 3% limit.
  Its worst cell stands in channel CN, where the rails reach the straps only
  at the channel's ends (*HSYNC integration notes*, section Release 4.0).
* HSYNC64 is signed off at 137.5 MHz only. No power bound is set at this
  level, so its 36.46 mW is reported and not judged.
* The gate testbench on the final netlist takes its stimulus guard, the
  swap engine's call-off, from a copy of the RTL beside the netlist, since a
  flat netlist has no `u_swap`.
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
  reset on HSYNC64. A third, `advance` stuck at 1 in the capture enable
  (line 700), was set aside by sign-off's rule for reads that no output
  uses; an earlier mutant check with `--only` on the development tree
  counted it as a survivor, and it has no proof of its own.
* Design review entry R3, two detections in a beat, rests on a carrier at
  factor 1.0 on a constant sample, an artificial worst case.
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of
  sign-off's compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance.
* No chip has read the hand-off views of 2.1, 2.2, 3.0 or 4.0.

## Build and test

The test command is `bash .ci/run`. It installs pytest where it is missing
and runs `make ci`: the lock, design, bench, coverage and mutant checks of
sign-off at the default level (`signoff/hsync64.toml`), the reference
model's tests, the forced hold, the flow through placement at level
`hsync64` with its constraint and floorplan checks, equivalence of the
placed netlist, `signoff run --early`, the mutant proofs and bench runs, and
the check that the pin table is the rule's output.

`make signoff` lays the HSYNC64 RTL out at level `hsync64` and runs `signoff
run signoff/hsync64.toml` on the result (the die goal included). Then come
the flow's slack beside sign-off's, the port slacks by class, and the
project's own checks: the floorplan against the level's outline, the pins
against the rule's table and 2.x's order, the spare cells and the fill stage
on spoiled copies, the RTL patches of `eco/` against the 1.0, 1.1, 2.1 and
2.2 RTL, the proof that the head's 40-carrier build equals 2.2's RTL, the
clock tree at every corner and mode, scan shift with every flop's position,
the four-state run, the forced hold, the targets, the hand-off views and
their check, the drop under a chip grid, the density by layer, the mutant
proofs, the mutants of the readback and detection gates, of the 2.1 clock
gates and of the 2.2 call-off term, the flow's power report and the
breakdown by unit, the gate testbench, and the BIST testbench on the RTL, on
the 2.1 RTL (where the runs of E3 must fail) and on the final netlist. Every
own check has a `-bad` target or a spoiled input that it must fail on. `make
views` writes the hand-off files into `build/views/`, and `make releases`
builds releases 1.0 to 3.0 from their commits. `make LEVEL=hsync_compact
...` or `LEVEL=hsync_160` lays the 40-carrier `hsync` out on the outline of
3.0 or 2.x instead, and `DESIGN=design_hsync64.json tb/run.sh` runs the
HSYNC64 testbench alone.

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
| [HSYNC specification](doc/plan.rst) | processing, pipeline, history file, context rows and swap schedule, hold, BIST, clocking, floorplan and sizes, and each release's derivation |
| [HSYNC interface](doc/interface.rst) | ports, packets, reports, detection rules, ordering, BIST and reset, as seen at the ports |
| [HSYNC design review](doc/design_review.rst) | faults found in the plan and at closure, their fixes and the check that covers each |
| [HSYNC integration notes](doc/integration.rst) | outline, pins, supplies, clock, budgets, scan, hand-off views, fill and density |
| [Run records](runs/) | the table of layout runs and a record of each run that decided something |
| [Tools](tools/README.rst) | tool versions, which tool runs each step, and where a tool failed |

The RTL is in `rtl/`, the testbenches in `tb/`, the reference model in
`model/`, constraints in `constraints/`, the layout scripts in `flow/`, and
the sign-off configuration with the locked limits in `signoff/`.
