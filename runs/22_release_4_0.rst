Run 22: release 4.0, HSYNC64
============================

Release 4.0 is commit 772ddf7: HSYNC64, the 2.2 function for 64 carriers
with seven 512x64 SRAMs at 137.5 MHz, laid out at level ``hsync64`` on a 3:2
die of 2154.72 x 1436.40 um (3,095,040 um2) with the floorplan, pins, fill
and clock tree of run 21. A fresh clone beside the locked limits, with an
empty build folder, ran the release steps one after the other.

* ``make signoff`` (75 min): the flow laid the HSYNC64 RTL out at level
  ``hsync64`` to a final DEF of 97046b3b963e, equal to the development
  build's (run 21), and ``signoff run signoff/hsync64.toml`` passed it (30
  passed, the die and bench goals and the record included); then every own
  check at level ``hsync64``: the flow against sign-off (all 20 worst
  endpoints within 30 ps or 5%), the port slacks by class, the floorplan and
  pins checks and the pin table against its rule, the spare, fill and clock
  tree checks with their spoils, the RTL patches against 1.0, 1.1, 2.1 and
  2.2, the proof that the head's 40-carrier build equals 2.2's RTL with its
  spoil, scan shift, the four-state run, the forced hold, the targets, the
  views and their check, the drop under a chip grid, density by layer, the
  mutant proofs and the readback, detection, gate and call-off mutants, the
  flow's power report and the breakdown, the gate and BIST testbenches on the
  RTL, on the 2.1 RTL (where the E3 runs must fail) and on the final
  netlist, and the gate runs on a spoiled netlist. Every spoiled input failed
  as it must, and the log has no "Nothing to be done".
* ``signoff run signoff/hsync64.toml --release`` (10 min): SIGNOFF
  PASS, 30 passed; release mode left out the kit's extra DRC rules, which the
  full run ran.
* The spoiled-input targets of the checks, views, chip grid and hold each
  failed their input, as they must.
* ``make releases`` (28 min), in a clean clone of af5806c, whose release
  rules and checksums are those of 772ddf7: releases 1.0, 1.1, 1.2 and 2.0
  from their commits, 2.2 from de14b5b with 2.1 inside it, and 3.0 from
  5dbbef0 at level ``hsync_compact``, with final DEFs equal to those of runs
  11, 12, 13, 15, 17, 18 and 20 (a3bbcae923db, 992d42634a99, 32a2b34fa62d,
  53f7fed3ff8d, 856adb4c8fa4, 629898770303, e46fc463613e);
  ``release22-check-bad`` stopped on a spoiled checksum, as it must.

No release run came before this one. The development layout (run 21) went
through every step of ``make signoff`` first, and its three failures were
mended before 772ddf7 (section Not checked).

Sign-off
--------

Excerpts of the release run's reports::

    signoff run signoff/hsync64.toml (build/signoff-full.log)
    PASS  bench        15 of 15 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  clocks       10 of 10 items passed, 168 s
    PASS  power        3 of 3 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  lvs          10 of 10 items passed, 476 s
    PASS  drc          3 of 3 items passed, 1331 s
    PASS  goals        4 of 4 items passed, 0 s
          bench_turn_cycles_max 42 (at most 48), bench_sustained_carriers 64 (at least 64),
          bench_report_latency_max 8 (at most 11), die_area_um2 3.095e+06 (at most 3.15e+06)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=36.46 period_ns=7.27 setup_slack_ns=0.55549 hold_slack_ns=0.072627
    signoff run signoff/hsync64.toml --release (build/signoff-release.log)
    PASS  drc          3 of 3 items passed, 564 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync64: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's mutant draw at level ``hsync64`` left the two survivors of 2.2,
``rtl/hsync_swap.sv`` lines 530 and 271, which ``make mutant-proofs`` proves
equal to the design from reset on the HSYNC64 RTL, and set a third aside
(line 700, ``advance`` stuck at 1 in the capture enable) by its rule for reads
that no output uses: 28 of 30, and 20 of 20 in control logic. Lines 99.5% and
branches 99.0%.

HSYNC64 beside release 2.2 at 137.5 MHz
---------------------------------------

The 2.2 column is the 2.2 layout (run 18, which kept 2.1's placement and
tree) timed at 7.27 ns by ``signoff/hsync.toml``; its layout figures do not
depend on the period.

=========================================  ======================  ======================
Figure                                     4.0                     2.2 at 137.5 MHz
=========================================  ======================  ======================
die                                        2154.72 x 1436.40 um,   1873.44 x 1258.74 um,
                                           3,095,040 um2           2,358,174 um2
core                                       2134.56 x 1413.72 um,   1853.28 x 1236.06 um,
                                           3,017,670 um2           2,290,765 um2
starting utilization                       0.560                   0.560
utilization of the final layout            0.597                   0.610
SRAM area                                  1,050,717 um2           652,264 um2
standard-cell area                         750,512 um2             745,065 um2
placed cells (spares)                      46,631 (504)            46,099 (540)
synthesized cells                          34,220                  34,049
buffers outside the tree, hold buffers     7,019, 196              6,579, 174
clock tree buffers and gates               2,352                   2,385
wire, Metal2 / 3 / 4 / 5                   604 / 1,146 / 988 /     628 / 1,107 / 931 /
                                           1,127 mm                1,037 mm
wire, all                                  3.87 m                  3.70 m
global route overflow (cut capacity)       536 tracks, none real   933 tracks, none real
setup slack (func, slow)                   +0.555 ns               +1.367 ns
worst setup path                           ``u_swap.turns[1]`` to  the history read port
                                           ``u_report.m_axis_      into a combiner
                                           tdata[9]``              metric
hold slack (fast)                          +0.073 ns               +0.100 ns
register skew, insertion delay at slow     0.187 ns, 1.934 ns      0.241 ns, 1.600 ns
port-register skew                         0.087 ns                0.139 ns
SRAM advance at slow                       1.024 to 1.057 ns       0.85 to 0.88 ns
clock-pin slew at typical                  73 ps                   69 ps
static drop (VDD)                          0.464%                  0.041% (at 160 MHz)
history file area, read path (flow)        154,571 um2, +0.534 ns  154,454 um2
Metal2 / Metal3 density                    44.98% / 43.86%         38.10% / 38.64%
=========================================  ======================  ======================

The buffer and hold counts are by instance name in the final DEF, as in run
20. The worst SRAM read after the tree had +0.651 ns (run 21).

Power by group at 137.5 MHz, in mW (4.0 on the 64-carrier workload at
2.5 Msps, 2.2 on the 40-carrier workload at 4 Msps):

=============  ======  ======
Group          4.0     2.2
=============  ======  ======
sequential     17.28   17.29
clock          6.44    6.03
combinational  9.73    9.75
macro          3.01    2.47
internal       23.73   23.14
switching      12.71   12.40
leakage        0.012   0.011
total          36.46   35.54
=============  ======  ======

By unit (``make power-breakdown`` on sign-off's table), in mW. The 2.2
breakdown was made at 160 MHz only (run 17), so this table has no 2.2 column.

=====================  ======
Unit                   4.0
=====================  ======
lane 0                 8.05
lane 1                 8.33
swap engine            2.34
history file           4.12
SRAM units (seven)     4.01
detector               1.00
input unit             0.83
lock tracker           0.36
report unit            0.30
combiners (two)        0.53
BIST bus               0.16
clock tree             6.18
clock gates            0.26
=====================  ======

The units' own figures hold the repair and logic cells that the breakdown's
walk assigns to them, without their clock network. The lanes take less than
at 160 MHz in 2.2 (9.4 mW each) because the clock is slower; the 64-carrier
workload at 2.5 Msps brings the same beats a second as the 40-carrier one at
4 Msps.

The layout
----------

``doc/images/hsync64_routed.png`` shows the routed layout,
``doc/images/hsync64_placed.png`` the placement and
``doc/images/hsync64_congestion.png`` the placement by unit with the
congestion estimate. Flow against sign-off at the 20 worst setup endpoints
(``make correlation``): 0.000 to 0.102 ns pessimistic, mean 0.070 ns, hold
within 3 ps, all within 30 ps or 5% of the path. The drop under a chip grid is
5.64 mV at most (TopMetal2 every 400 um, through the vias). Density by layer:
Metal2 44.98%, Metal3 43.86%, Activ 36.28% (the thinnest margin, +1.28
points); TM2.c alone fails, as it must, since TopMetal2 is the chip's.

Not checked
-----------

* ``make releases`` ran in the clone of af5806c, whose release rules, sums
  and checksums are those of 772ddf7 (the commits between them change the
  density rule, the power spoil, the cross-commit equivalence script and
  documents). ``signoff/hsync.toml`` and ``signoff/hsync_compact.toml`` ran
  there with ``--only bench,size,placement,routing,power,slack,constrained,
  exceptions`` on the rebuilt 2.2 and 3.0 layouts and gave the figures of runs
  18 and 20 (setup +1.367 ns and +0.191 ns, 35.54 and 41.14 mW); neither ran
  in full, so neither is a new sign-off of those releases.
* The figures of ``runs/signoff.csv`` for level ``hsync64`` were recorded on
  the development layout of run 21 with ``--only``; the release run's layout
  is the same DEF (97046b3b963e), and its record check passed.
* The development layout went through every step of ``make signoff`` first.
  Three own checks failed there and were mended before the release commit:
  ``make density`` named the 40-carrier configuration, ``make power-bad``
  expected the 6.25 ns period in its message, and the fill stage stopped on
  fill inside the clock rule's spacing beside a via (run 21).
* No second trial compared 2.x's 80 um channels with 3.0's closed 50 um ones,
  and no padding or density trial was run.
* HSYNC64 is signed off at 137.5 MHz only, and no power bound applies to it.
* The unit breakdown of 2.2 at 137.5 MHz was not made.
* The static drop of 0.46% was not traced beyond its worst cell in CN.
* Mutant 18 of sign-off's draw (line 700) was set aside by rule and has no
  proof of its own; an earlier mutant check with ``--only`` on the
  development tree had counted it as a survivor.
* The gate testbench on the final netlist reads its stimulus guard from an
  RTL copy beside the netlist, as in 3.0.
* No chip has read the hand-off views.
