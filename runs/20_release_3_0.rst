Run 20: release 3.0, the compact derivative
===========================================

Release 3.0 is commit 5dbbef0: the 2.2 RTL laid out at 160 MHz on a 3:2 die of
1732.80 x 1156.68 um (2,004,295 um2, 85.0% of 2.x), with the floorplan,
pins, fill and clock tree of run 19. A fresh clone beside the locked limits,
with an empty build folder, ran the release steps one after the other.

* ``make signoff`` (79 min): the flow laid the 2.2 RTL out at level
  ``hsync_compact`` to a final DEF of e46fc463613e, equal to the development
  build's, and ``signoff run signoff/hsync_compact.toml`` passed it (30
  passed, both goals and the record included); then every own check: the
  flow against sign-off (all 20 worst endpoints within 30 ps or 5%), the
  port slacks by class, the floorplan and pins checks and the pin table
  against its rule, the spare, fill and clock tree checks with their spoils,
  the RTL patches, scan shift, the four-state run, the forced hold, the
  targets, the views and their check, the drop under a chip grid, density by
  layer, the mutant proofs and the readback, detection, gate and call-off
  mutants, the flow's power report and the breakdown, the gate and BIST
  testbenches on the RTL, on the 2.1 RTL (where the E3 runs must fail) and on
  the final netlist, and the gate runs on a spoiled netlist. Every spoiled
  input failed as it must.
* ``signoff run signoff/hsync_compact.toml --release`` (10 min): SIGNOFF
  PASS, 30 passed; release mode left out the kit's extra DRC rules, which the
  full run ran.
* The spoiled-input targets of the checks, views, chip grid and hold each
  failed their input, as they must.
* ``make releases`` (25 min), in the clone of the run before (259f0a6, whose
  release rules are those of 5dbbef0): releases 1.0, 1.1, 1.2 and 2.0 from
  their commits and 2.2 from de14b5b with 2.1 inside it, with final DEFs
  equal to those of runs 11, 12, 13, 15, 17 and 18 (a3bbcae923db,
  992d42634a99, 32a2b34fa62d, 53f7fed3ff8d, 856adb4c8fa4, 629898770303);
  ``release22-check-bad`` stopped on a spoiled checksum, as it must.

Three earlier release runs were stopped before their verdicts: on dd24134,
because the route settings of run 19's step T4 were found not to work and the
layout changed to T5; on 048ae7f, to add the gate testbench on the final
netlist and the database's utilization to the release; and on 6dcce1d, when
``make density`` found Metal2 and Metal3 under the kit's 35% (run 19,
section Density). A fourth, on 259f0a6, ended in SIGNOFF PASS in both modes
and passed every own check, but its ``make signoff`` printed "Nothing to be
done for 'correlation'": the rewrite of the floorplan check's rules had taken
out the correlation rule, so the flow was never compared with sign-off there.
5dbbef0 puts the rule back and adds ``make port-slacks``; its layout is the
same DEF (e46fc463613e). Only its figures stand here, and those of ``make
releases``, which ran in the 259f0a6 clone.

Sign-off
--------

Excerpts of the release run's reports::

    signoff run signoff/hsync_compact.toml (build/signoff-full.log)
    PASS  slack        39 of 39 items passed, 98 s
    PASS  clocks       10 of 10 items passed, 175 s
    PASS  power        3 of 3 items passed, 276 s
    PASS  lvs          10 of 10 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=2.0043e+06 core_area_um2=1.9421e+06 cell_area_um2=7.4382e+05
             wire_length_um=3.4976e+06 power_mw=41.136 period_ns=6.25
             setup_slack_ns=0.19095 hold_slack_ns=0.049776
    SIGNOFF PASS hsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    goals in report.json: power_mw 41.136 (at most 46.5), die_area_um2 2.0043e+06 (at most 2.0044e+06)
    signoff run signoff/hsync_compact.toml --release (build/signoff-release.log)
    PASS  drc          3 of 3 items passed, 574 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS hsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, from the same run::

    check_floorplan: all passed
    pin_table: 280 signal pins of the DEF against 280 of flow/pins_release12.tsv,
      names, directions, layers, sizes, edges and order equal
    PASS SRAM advance    0.815 to 0.849 ns over 7 SRAMs, limits 0.650 to 0.950 ns
    SCAN PASS: 8 chains, 10172 shift edges, longest chain 722, 5775 flops in place after 10 loads
    XCHECK PASS: 750 cycles, control outputs known from the first cycle of reset
    targets: all passed
    views: all passed
    Metal2 36.47  Metal3 35.48 (make density; only TM2.c, the chip's, fails)
    bist-netlist: 10 of 10 BENCH PASS; gate-netlist: 3 of 3 BENCH PASS

Figures against release 2.2
---------------------------

Both columns are sign-off's (``report.json``), from this run and from run 18,
but for the utilization and history file (``make targets``), the SRAM advance
(``make clock-tree``) and the density (``make density``), which are the
project's own.

=========================================  ======================  ======================
Figure                                     3.0                     2.2
=========================================  ======================  ======================
die                                        1732.80 x 1156.68 um,   1873.44 x 1258.74 um,
                                           2,004,295 um2           2,358,174 um2
core                                       1712.64 x 1134.00 um,   1853.28 x 1236.06 um,
                                           1,942,134 um2           2,290,765 um2
starting utilization                       0.661                   0.560
utilization of the final layout            0.719                   0.610
standard-cell area                         743,824 um2             745,065 um2
placed cells (spares)                      46,631 (450)            46,099 (540)
synthesized cells                          34,049                  34,049
buffers outside the tree, hold buffers     7,217, 121              6,579, 174
clock tree buffers and gates               2,366                   2,385
wire, Metal2 / 3 / 4 / 5                   594 / 1,099 / 860 /     628 / 1,107 / 931 /
                                           944 mm                  1,037 mm
wire, all                                  3.50 m                  3.70 m
global route overflow (cut capacity)       790 tracks, none real   933 tracks, none real
setup slack at 160 MHz (func, slow)        +0.191 ns               +0.347 ns
worst setup path                           history read port into  the same
                                           ``g_lane[0].u_combiner
                                           .metric[11]``
hold slack (fast)                          +0.050 ns               +0.100 ns
register skew, insertion delay at slow     0.242 ns, 1.676 ns      0.241 ns, 1.600 ns
port-register skew                         0.113 ns                0.139 ns
SRAM advance at slow                       0.815 to 0.849 ns       0.85 to 0.88 ns
clock-pin slew at typical                  70 ps                   69 ps
static drop at 160 MHz (VDD)               0.045%                  0.041%
history file area, read path (flow)        154,877 um2, +0.113 ns  154,454 um2, +0.247 ns
Metal2 / Metal3 density                    36.47% / 35.48%         38.10% / 38.64%
=========================================  ======================  ======================

The buffer and hold counts are by instance name in the final DEF (``hold*``
for hold repair; buffers and delay cells of every other name outside the
clock tree). The global route figure of 2.2 is that of the 2.1 layout
(run 17), which the ECO kept.

Power by group at 160 MHz, in mW:

=============  ======  ======
Group          3.0     2.2
=============  ======  ======
sequential     20.11   20.11
clock          6.94    7.01
combinational  11.21   11.35
macro          2.88    2.87
internal       26.89   26.91
switching      14.24   14.42
leakage        0.011   0.011
total          41.14   41.34
=============  ======  ======

By unit (``make power-breakdown`` on sign-off's table; the 2.2 column is run
17's table of 2.1, which the 2.2 ECO moved by under 0.001 mW in all), in mW:

=====================  ======  ======
Unit                   3.0     2.2
=====================  ======  ======
lane 0                 9.42    9.44
lane 1                 9.42    9.51
swap engine            2.70    2.72
history file           4.83    4.79
SRAM units (seven)     4.10    4.04
detector               1.17    1.21
input unit             0.95    1.00
lock tracker           0.43    0.44
report unit            0.34    0.36
combiners (two)        0.65    0.62
BIST bus               0.18    0.18
clock tree             6.64    6.71
clock gates            0.30    0.30
=====================  ======  ======

The units' own figures hold the repair and logic cells that the breakdown's
walk assigns to them, without their clock network.

The layout
----------

``doc/images/hsync_routed.png`` shows the routed 3.0 layout and
``doc/images/hsync_congestion.png`` its placement by unit with the
congestion estimate. Flow against sign-off at the 20 worst setup endpoints
(``make correlation``): 0.001 to 0.048 ns pessimistic, mean 0.024 ns, hold
within 4 ps, all within 30 ps or 5% of the path. The drop under a chip grid is
1.01 mV at most (TopMetal2 every 400 um, through the vias), against 0.93 mV
in 2.2.

Not checked
-----------

* The specification's section on 3.0 was committed after the trial
  placements of run 19, not before them.
* 3.0 is signed off at its level, 160 MHz. No run timed it at 137.5 MHz.
* Two route settings of the trial did not work as meant and were taken out
  (design review C1.4, C1.5). 42 edges of the north street and 30 of the
  south gap run over the router's cut capacity, all with free tracks.
* Placement density and padding stayed as in 2.x (C5), since the trial's map
  called for no padding; none was tried.
* Metal3 density has 0.48 points over the kit's 35%, with fill 0.45 um from
  wires against the kit's minimum of 0.42.
* The gate testbench on the netlist reads the call-off it guards its
  called_off run with from a copy of the RTL beside the netlist, since the
  flat netlist has no ``u_swap``; the outputs it checks are the netlist's.
* The port slacks by class (``make port-slacks``) are timed in OpenROAD on
  sign-off's parasitics and constraints; sign-off itself reports only the
  worst of each check.
* Four release runs came before this one (above); only this one's figures
  and the ``make releases`` of the fourth are used.
* The figures of 2.2 come from run 18's sign-off report and run 17's tables,
  not from a new run.
