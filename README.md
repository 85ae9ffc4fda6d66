# Houdan-HSYNC

HSYNC is a burst header synchronizer for the return link of a satellite ground gateway. It takes
channelized samples of up to 40 MF-TDMA carriers (2 Msym/s, two samples a symbol) on an
AXI4-Stream input, finds the 32-symbol unique word at the start of each burst with two sample
lanes of segment correlators, tracks each carrier's header period, and reports every detection
on a 64-bit AXI4-Stream output. One engine serves all carriers in turns of 64 samples and swaps
each carrier's context in and out of seven SRAMs. The block is a flat hard macro in IHP SG13G2.

Two products come from the one RTL. The define `HSYNC64` selects `hsync64`, a new product beside
`hsync` and not a drop-in for it, for a chip that splits the same stream into more, narrower
carriers. Without the define the RTL builds the logic of 2.2 with the TREADY repair.

| Product | Releases | Carriers | SRAMs | Layout level and clock |
|---|---|---|---|---|
| `hsync` | 1.0 to 3.0 | 40 of 4 Msps | seven 256x64 | `hsync_160`, the 2.x outline, laid out at 160 MHz and signed off at 160 MHz and, as level `hsync`, at 137.5 MHz (releases 1.0 to 1.2 used this outline at 137.5 MHz only); `hsync_compact`, the 3.0 outline, at 160 MHz |
| `hsync64` | 4.0, 4.1 | 64 of 2.5 Msps (1.25 Msym/s) | seven 512x64 | `hsync64` at the specification's 137.5 MHz |

<img src="doc/images/hsync64_routed.png" alt="Routed layout of HSYNC64, release 4.1" width="480">

Release 4.1, `hsync64`, routed (2154.72 x 1436.40 um): seven SRAMs in four rows around the logic,
samples in at the west, reports out at the east, the BIST bus and scan ports in the south gap.

Release 4.1 is release 4.0 with the TREADY repair: a source that offers a packet's last beat only
in every other cycle (for example a source at half the clock rate) gets it in. Every earlier
release, 1.0 to 4.0 of both products, carries the fault: its input stops for good on such a
source (*HSYNC design review*, entry E4). The 40-carrier `hsync` was not laid out again. Its
RTL at the head (without the define) carries the repair and is proved equal to 2.2's RTL with
`eco/tready_accept.patch`, but no layout of it has been made or signed off.

## Targets and results

Figures of 4.1 come from *Run 24: release 4.1, the TREADY repair*, the release run of commit
85c54fa (SIGNOFF PASS at level `hsync64`, die goal met), unless the Run column names another run.
Figures of 4.0 are from run 23 (equal to run 22's), of 2.2 from run 18 at 137.5 MHz and of 3.0
from run 20 at 160 MHz. An empty cell holds the figure on its left.

| Target | Specification | 4.1 at 137.5 MHz | Run | 4.0 at 137.5 MHz | 2.2 at 137.5 MHz | 3.0 at 160 MHz | Check | Status |
|---|---|---|---|---|---|---|---|---|
| Die area | a 3:2 outline by the plan's rule, at most 3,150,000 um2 | 2154.72 x 1436.40 um, 3,095,040 um2, aspect 1.500 | 24 | | 1873.44 x 1258.74 um, 2,358,174 um2 | 1732.80 x 1156.68 um, 2,004,295 um2 | sign-off `goals`; `make check-floorplan`, `targets` | met |
| Starting and final utilization | 56% by the plan's rule; cells and SRAMs over the core | 0.560 and 0.596 (core 3,017,670 um2) | 24 | 0.560 and 0.597 | 0.560 and 0.610 | 0.661 and 0.719 | `make targets`, floorplan report | met |
| Power on the workload | no bound at this level (typical corner) | 36.24 mW, 64 carriers at 2.5 Msps | 24 | 36.46 mW | 35.54 mW, 40 carriers at 4 Msps | 41.14 mW (goal 46.5 mW) | sign-off `power` | reported |
| Setup, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.574 ns (func), +22.65 ns (shift) | 24 | +0.555 ns, +21.66 ns | +1.367 ns | +0.191 ns | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.079 ns (fast), +0.235 ns (slow), both modes | 24 | +0.073 ns, +0.308 ns | +0.100 ns, +0.318 ns | +0.050 ns (fast) | sign-off `slack` | met |
| SRAM read (design review D1, D2) | capture at the end of cycle c + 1 | SRAM clock 1.073 to 1.096 ns ahead at slow; worst read +0.651 ns after the tree (run 21) | 24 | 1.024 to 1.057 ns ahead | 0.848 to 0.881 ns ahead | 0.815 to 0.849 ns ahead | `cts.rpt`, `make clock-tree` | met |
| Flow against sign-off at the 20 worst endpoints | within 30 ps or 5% of the path | setup 0.096 ns pessimistic to 0.015 ns optimistic (mean 0.007 pessimistic), hold within 4 ps, all within | 24 | 0.000 to 0.102 ns pessimistic (mean 0.070), hold within 3 ps | 0.000 to 0.081 ns (mean 0.044), hold within 6 ps | 0.001 to 0.048 ns (mean 0.024), hold within 4 ps | `make correlation` | met |
| Port budgets (2.9, 3.3 and 3.6 ns, absolute) | as locked | all constrained, port-register skew 0.122 ns | 24 | 0.087 ns | 0.139 ns | 0.113 ns | sign-off `sdc`, `clocks`, `slack` | met |
| Pins | names, layers, sizes, edges and order of 2.x, with `bist_addr[8]` | 281 signal pins as in the rule's table | 24 | | 280, as 1.2 | 280, placed by rule | `make pins-check`, `pins-rule-check` | met |
| Congestion | no tile over the worst of 1.0 (109%) | tightest tile 98% at placement; after the tree 513 tracks over the router's cut capacity, none over the real; no router violation | 24 | 536 tracks over the cut capacity, none over the real (tightest tile 95% at placement, run 21) | 933 tracks over the cut capacity, none over the real (2.1's route, run 17) | tightest tile 94% (run 19); 790 tracks over the cut capacity, none over the real | the router's global and detailed route | met |
| Clock tree | clock-pin slew 150 ps at typical | 75 ps; register skew 0.239 ns, insertion 1.837 ns at slow | 24 | 73 ps; 0.187 ns, 1.934 ns | 69 ps; 0.241 ns, 1.600 ns | 70 ps; 0.242 ns, 1.676 ns | sign-off `clocks`, `make clock-tree` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | 24 | | | | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.110% (1.32 mV, VSS) with the TopMetal1 pins fed; 0.135% under a 400 um chip grid | 24 | 0.464% (5.57 mV, VDD), 0.470% | 0.041%, 0.078% (at 160 MHz) | 0.045%, 0.085% | sign-off `ir`, `make chip-grid-ir` | met |
| DRC and LVS | no marker | no marker of the main and extra rules, LVS clean | 24 | | | | sign-off `drc`, `lvs` | met |
| Density | the kit's rules, which are chip rules | every window and slit rule met; Metal2 45.08%, Metal3 43.70%, Activ 36.29% (the thinnest margin, +1.29 points), TopMetal2 0% (TM2.c, the chip's) | 24 | Metal2 44.98%, Metal3 43.86%, Activ 36.28% | Metal2 38.10%, Metal3 38.64% | Metal2 36.47%, Metal3 35.48% (the thinnest margin, +0.48 points) | `make density` | not judged by the block's sign-off; left to the chip |
| Scan | 8 chains, full scan, shift at 20 MHz | 8 chains of 728 and 729 flops, every flop shifts and sits at its position; 2 street crossings | 24 | | 721 and 722 | 721 and 722 | `make scan-check` | met |
| Bench workload | turn of 48 cycles at most; 64 carriers at 2.5 Msps (32 per lane); report latency of 11 cycles at most | turn 42 cycles, 64 carriers, latency 8 cycles | 24 | | 40 carriers at 4 Msps | 40 carriers at 4 Msps | bench workload run | met |
| Source offering every other cycle (*HSYNC interface*, section Ports) | every beat taken | every beat of readbacks, configurations and turns taken, in even and odd cycles | 24 | the input stops at the packet's last beat | as 4.0 | as 4.0 | bench alternate run | met in 4.1 only |
| History file | no macro, no timing exception | flops, 153,340 um2 (estimate); worst read path +0.463 ns in the flow | 24 | 154,571 um2; +0.534 ns | 154,454 um2; +0.247 ns at 160 MHz | 154,877 um2; +0.113 ns | `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 45,959 placed cells, 504 of them spare; 34,261 synthesized | 24 | 46,631, 504 spare; 34,220 | 46,099, 540 spare; 34,049 | 46,631, 450 spare; 34,049 | sign-off `size` | met |
| Coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | 99.5% and 99.0%; 28 of 30, 18 of 20 (four survivors: lines 530 and 271 of `hsync_swap.sv` proved equivalent by `make mutant-proofs`; two on the repaired line 135 of `hsync_input.sv` not settled; mutant 18 set aside by sign-off's rule, its proof undecided) | 24 | 99.5% and 99.0%; 28 of 30, 20 of 20 | | met, no figures in run 20 | sign-off `coverage`, `mutants`; `make mutant-proofs` | met |

## Releases

| Version | Commit | Product, level | Clock | Run record | `make signoff` | `signoff run --release` |
|---|---|---|---|---|---|---|
| 1.0 | 56b68bf | `hsync`, `hsync` | 137.5 MHz | [Run 11: release 1.0, commit 56b68bf](runs/11_release.rst) | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | cfbe10d | `hsync`, `hsync` | 137.5 MHz | [Run 12: release 1.1, an ECO on the 1.0 layout](runs/12_release_1_1.rst) | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | 45c206d | `hsync`, `hsync` | 137.5 MHz | [Run 13: release 1.2, a metal-only ECO on the 1.1 layout](runs/13_release_1_2.rst) | SIGNOFF PASS | SIGNOFF PASS |
| 2.0 | 5d6a72f | `hsync`, `hsync_160` and `hsync` | 160 and 137.5 MHz | [Run 15: release 2.0, the 160 MHz speed grade](runs/15_release_2_0.rst) | SIGNOFF PASS at both | SIGNOFF PASS |
| 2.1 | 9313099 | `hsync`, `hsync_160` and `hsync` | 160 and 137.5 MHz | [Run 17: release 2.1, power recovery](runs/17_release_2_1.rst) | SIGNOFF PASS at both | SIGNOFF PASS |
| 2.2 | de14b5b | `hsync`, `hsync_160` and `hsync` | 160 and 137.5 MHz | [Run 18: release 2.2, the fix of design review entry E3 as a metal-only ECO](runs/18_release_2_2.rst) | SIGNOFF PASS at both | SIGNOFF PASS |
| 3.0 | 5dbbef0 | `hsync`, `hsync_compact` | 160 MHz | [Run 20: release 3.0, the compact derivative](runs/20_release_3_0.rst) | SIGNOFF PASS | SIGNOFF PASS |
| 4.0 | 772ddf7 | `hsync64`, `hsync64` | 137.5 MHz | [Run 22: release 4.0, HSYNC64](runs/22_release_4_0.rst) | SIGNOFF PASS | SIGNOFF PASS |
| 4.1 | 85c54fa | `hsync64`, `hsync64` | 137.5 MHz | [Run 24: release 4.1, the TREADY repair](runs/24_release_4_1.rst) | SIGNOFF PASS | SIGNOFF PASS |

Every release up to 4.0 carries the fault of *HSYNC design review*, entry E4: its input stops
for good on a source that offers a packet's last beat only in every other cycle. The
`alternate` run of the head's bench fails on the RTL of 1.0, 1.1, 1.2 (and so 2.0), 2.1, 2.2
(and so 3.0) and 4.0, and on 4.0's synthesized and final netlists. Release 4.1 repairs it for `hsync64`. No release of
the 40-carrier `hsync` has the repair, and its levels `hsync`, `hsync_160` and `hsync_compact`
were not laid out again.

A release is named by its commit and run record, since a clone carries no release tags. Commits
after 85c54fa change documents and run records only. *HSYNC release notes* give what each release
changed and how `make releases` builds 1.0 to 4.0 again. The RTL patches in `eco/` stay in the
tree for that, outside the layout and CI: `readback_zero.patch` applies to 56b68bf (1.0),
`detect_off.patch` to cfbe10d (1.1), `bist_call_off.patch` to 9313099 (2.1) and
`tready_accept.patch` to de14b5b (2.2) and 772ddf7 (4.0).

## Open

Each item is explained in *HSYNC integration notes*, section Not checked, unless another place is named.

* No second trial compared 2.x's 80 um channels and the 1.15 ns advance first planned for 4.0 with the closed 50 um channels and 1.05 ns that were kept (run 21).
* The built tree gave the read 1.0 ns of lead and 0.65 ns to spare, so design review D2's estimate of 1.05 ns was pessimistic, and the capture rests on the built tree (run 21).
* The 40-carrier `hsync` has the TREADY repair in its RTL only: no layout of it was made, and releases 1.0 to 3.0 keep the fault (*HSYNC design review*, entry E4).
* The static drop fell from 0.46% (4.0, worst cell in channel CN) to 0.11% (4.1, worst cell at SRAM 6), and the change was not traced.
* HSYNC64 is signed off at 137.5 MHz only, and its 36.24 mW is reported and not judged, since no power bound is set at this level.
* The BIST testbench's hold runs reach every cycle of a packet's window but the sixth and seventh of a turn's context load, in which no report is written, and its row check sees only the fields that zero samples set.
* The flow's power report counts the registers' clock-pin energy about half as sign-off does (*Tools*, section Power report), and neither power figure counts glitches.
* Sign-off's extraction does not count the metal fill, and the flow's final timing leaves it out for that reason.
* Two mutants (`rtl/hsync_swap.sv` lines 530 and 271) survive sign-off's draw and are proved equivalent at both variants by `make mutant-proofs`. A third, `advance` stuck at 1 in the capture enable of SRAM 0 (line 700), has no proof: `make mutant-proof-capture` ends undecided at both variants and is listed in `tb/pending`, and no bench run can catch it.
* Two mutants on the repaired room term (`rtl/hsync_input.sv` line 135) survive. Mutant 92 is reasoned equivalent, and `make mutant-proof-room` ends undecided and is listed in `tb/pending`. Mutant 104 raises `s_axis_tready` one cycle late after a hold at a turn's load step 7, by reasoning, which no bench run reaches; the bench's check of TREADY's return after a hold catches mutant 24 in the stall run.
* The `alternate` run's even and odd phases meet TREADY the same way except just after a reset, and its wait limit of 27 cycles is three over the longest wait seen.
* Design review entry R3, two detections in a beat, rests on a carrier at factor 1.0 on a constant sample, an artificial worst case (*HSYNC design review*, section First review).
* Equivalence holds with `scan_en` and `test_mode` low, and 22 of sign-off's compare points rest on random simulation.
* The history file's area is an estimate by cone in a flat netlist (*HSYNC integration notes*, section History file).
* TopMetal2 density is the chip's to meet over the block (*HSYNC integration notes*, section Metal fill), and the drop under a chip grid leaves out the chip's TopMetal2 resistance.
* No chip has read the hand-off views of 2.1, 2.2, 3.0, 4.0 or 4.1.

## Build and test

The test command is `bash .ci/run`, which installs pytest where it is missing and runs `make ci`:
sign-off's lock, design, bench, coverage and mutant checks at the default level (`hsync64`), the
model's tests, the forced hold, the flow through placement with its constraint and floorplan
checks, equivalence of the placed netlist, `signoff run --early`, the mutant proofs and bench
runs, and the check that the pin table is the rule's output.

`make signoff` lays the HSYNC64 RTL out at level `hsync64`, runs `signoff run
signoff/hsync64.toml` on it (the die goal included), and then the project's own checks, each with
a spoiled input that it must fail on (*HSYNC release notes*, section Release runs). `make
mutant-proof-capture` and `make mutant-proof-room`, the proofs of mutants 18 and 92, end
undecided and are run on their own. `make views` writes the hand-off files of the level's cell into `build/views/`, and `make releases` builds
releases 1.0 to 4.0 from their commits. `make LEVEL=hsync_compact ...` or `LEVEL=hsync_160` lays
the 40-carrier `hsync` out on the outline of 3.0 or 2.x, and `DESIGN=design_hsync64.json
tb/run.sh` runs the HSYNC64 testbench alone. Build output goes to `build/`.

The project needs these installed tools:

* `signoff`, the sign-off command. Only SIGNOFF PASS from it is signed off.
* The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their versions and the steps each one runs. Everything that names them lives in `tools/`.
* OpenROAD (pictures, the drop under a chip grid), KLayout (GDS merge, Activ fill), Verilator, Python 3 with pytest, and the ihp-sg13g2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Documents

| Document | Content |
|---|---|
| [HSYNC specification](doc/plan.rst) | processing, pipeline, history file, context rows and swap schedule, hold, BIST, clocking, floorplan and sizes, and each release's derivation |
| [HSYNC interface](doc/interface.rst) | ports, packets, reports, detection rules, ordering, BIST and reset, as seen at the ports |
| [HSYNC design review](doc/design_review.rst) | faults found in the plan and at closure, their fixes and the check that covers each |
| [HSYNC integration notes](doc/integration.rst) | outline, pins, supplies, clock, budgets, scan, hand-off views, fill and density |
| [HSYNC release notes](doc/releases.rst) | what each release changed and why, its figures beside the one before, and how the releases are built and signed off again |
| [Run records](runs/) | the table of layout runs and a record of each run that decided something |
| [Tools](tools/README.rst) | tool versions, which tool runs each step, and where a tool failed |

The RTL is in `rtl/`, the testbenches in `tb/`, the reference model in `model/`, constraints in
`constraints/`, layout scripts in `flow/`, and sign-off's settings and locked limits in `signoff/`.
