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

Figures come from run 08 (`runs/08_clean_rebuild.rst`): `make signoff` from a
fresh clone of commit 3af3dad, with the layout of run 07
(`runs/07_channels_scan_slew.rst`) and the frozen RTL of commit 7fbed3d.
The verdict of that run is **SIGNOFF PASS**: the design is signed off.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Setup at 137.5 MHz, slow corner, 5% OCV, 0.22 ns uncertainty | slack >= 0 | +0.468 ns (func), +22.87 ns (shift) | sign-off `slack` | met |
| Hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.028 ns (fast, both modes), +0.194 ns (slow) | sign-off `slack` | met |
| Port budgets (2.9, 3.3 and 3.6 ns) | as locked | all constrained, port-register skew 0.048 ns | sign-off `sdc`, `clocks` | met |
| Outline | 3:2 at 56% starting utilization | core 1853.28 x 1236.06 um (1.4993), die 1873.44 x 1258.74 um, 0.5596 | `make targets`, sign-off `placement` | met |
| Pin edges, SRAM rows and orientation | as planned | as planned | `make check-floorplan` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off `routing` | met |
| Static IR drop | 3% per rail | 0.04% (0.53 mV) with the TopMetal1 pins as ideal sources | sign-off `ir` | met |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off `drc`, `lvs` | met |
| Scan | 8 chains, full scan | 8 chains of 721 and 722 flops, all shift correctly | `make scan-check` | met |
| Turn length | 48 cycles at most | 42 | bench workload run | met |
| Sustained carriers at 4 Msps | 40 (20 per lane) | 40 | bench workload run | met |
| Report latency | 11 cycles at most | 8 | bench workload run | met |
| History file | no macro, no timing exception | flops, 161,248 um2 (estimate), worst read-path slack +0.496 ns at sign-off (+0.730 ns on the flow's extraction) | sign-off `slack` report, `make targets` | met |
| Cells | about 31,000 (limit 62,000) | 31,978 without buffers and ties, 33,804 synthesized | sign-off `size` | met |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| Power on the workload | not limited | 45.4 mW | sign-off `power` | recorded |

What is open, with the reasons, is listed below. None of it is a miss of a
check: `signoff/pending` is empty.

* Hold at the fast corner has only 28 ps to spare, on `bist_sel[2]` into its
  input register, against 51 ps in the flow's own timing. The cause of the
  difference was not found.
* The setup slack fell from 0.645 ns (run 06) to 0.468 ns when the channel
  blockages moved the last gates of the SRAM 0 write path below the north
  street, where two small inverters drive the SRAM pins.
* The kit's density rules were not run, and the GDS has no metal fill.
* The IR-drop figure is the block's own drop from its TopMetal1 pins. The
  chip's grid adds its own share, which is not known here.
* Two mutants survive, in `rtl/hsync_swap.sv` line 486 and
  `rtl/hsync_detector.sv` line 110. By reasoning neither can change an
  output, but neither is proved.
* Equivalence is proved with `scan_en` and `test_mode` low. The test-mode
  reset bypass is exercised only by the scan shift simulation.
* The history file's area counts its registers and clock gates exactly and
  its logic by cone, which is an estimate in a flat netlist.
* The slew and scan-hop figures of run 07 come from the flow's own reports.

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

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
full `signoff run signoff/hsync.toml`, and runs the project's own checks:
the scan shift simulation through all eight chains, the four-state
simulation after reset, and the utilization, outline and history-file
figures. It then writes the hand-off views (`make views`: LEF, Liberty for
the slow, typical and fast corners, netlists, SPEF, SDC and GDS in
`build/views/`) and checks them against the netlist and each other. Each of
those checks has a `-bad` target that runs it on a broken input and expects
it to fail. [doc/integration.rst](doc/integration.rst) gives what a chip
needs to place, supply, clock and time the block, and the history file's
area and read-path slack.

The project needs these installed tools:

* `signoff`, the sign-off command. Only SIGNOFF PASS from it is signed off.
* The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the steps
  each one runs. Everything that names them lives in `tools/`.
* OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 with pytest,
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
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the scan and four-state testbenches |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | stimulus and expected reports written by `model/make_cases.py` |
| `tests/faults/` | deliberate faults for the project's own checks |
| `constraints/` | the SDC for modes func and shift |
| `flow/` | one layout script per stage, in OpenROAD's commands |
| `scripts/` | floorplan, scan and target checks, GDS merge |
| `signoff/` | sign-off configuration, the locked limits, and pending items |
| `tools/` | make include, synthesis script and notes of the tools |
