Run 17: release 2.1, power recovery
===================================

Release 2.1 is commit 9313099: the RTL with the five clock gates of run 16,
the clock tree for the slew limit, and the sign-off record of the new layout.
A fresh clone beside the locked limits, with an empty build folder, ran the
release steps one after the other. The final DEF was 856adb4c8fa4, equal to
the development build's and to that of the layout signed off in run 16.

* ``make signoff`` (96 min): SIGNOFF PASS at 160 MHz (30 passed, the power
  goal included) and at 137.5 MHz (30 passed), then every own check.
* ``signoff run signoff/hsync_160.toml --release`` (8 min): SIGNOFF PASS, 30
  passed.
* The spoiled-input targets of the checks, views, fill, floorplan, chip grid
  and hold each failed their input, as they must.
* ``make releases`` (13 min): releases 1.0, 1.1, 1.2 and 2.0 rebuilt from
  their commits, with final DEFs equal to those of runs 11, 12, 13 and 15
  (a3bbcae923db, 992d42634a99, 32a2b34fa62d, 53f7fed3ff8d).

A first release run, on commit bc41308, failed. Its sign-off at 160 MHz
passed every check but ``record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail measured: 7 recorded figures were not measured: clock_power_mw,
            combinational_power_mw, internal_power_mw, leakage_power_mw, macro_power_mw and 2 more

We had added the seven power groups to ``runs/signoff.csv`` by hand after the
``--record`` runs, so that the file would hold them too. A check with ``--only
power,record`` had passed, because a partial run leaves the ``measured`` item
out; the full run requires every recorded figure to be one of its main
figures. Commit 9313099 takes the group rows out again, and the groups stand
in the README and below.

Sign-off
--------

Excerpts of the release run's reports:

::

    signoff run signoff/hsync_160.toml (build/signoff-full.log)
    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  goals        6 of 6 items passed
          power_mw 41.341 (at most 46.5)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsync_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=41.341 period_ns=6.25 setup_slack_ns=0.34686 hold_slack_ns=0.10039
    signoff run signoff/hsync.toml (build/signoff-137.log), the same layout at 7.27 ns
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=35.542 period_ns=7.27 setup_slack_ns=1.3669 hold_slack_ns=0.10039

Figures against release 2.0
---------------------------

Both columns are sign-off's, from this run and from run 15.

====================================  ======================  ======================
Figure                                2.1                     2.0
====================================  ======================  ======================
power at 160 MHz                      41.34 mW                51.70 mW
power at 137.5 MHz                    35.54 mW                44.45 mW
setup slack at 160 MHz (func, slow)   +0.347 ns               +0.235 ns
hold slack (fast)                     +0.100 ns               +0.090 ns
setup slack at 137.5 MHz              +1.367 ns               +1.255 ns
worst path at 160 MHz                 history read port into  ``rst_n`` recovery
                                      the combiner metric
static drop at 160 MHz (VDD)          0.041%                  0.048%
cell area                             745,065 um2             758,497 um2
placed cells (spares)                 46,099 (540)            46,698 (486)
synthesized cells                     34,018                  33,920
clock tree buffers, gates             2,305, 80               2,422, 75
clock-pin slew at typical             69 ps                   52 ps
register skew at slow                 0.252 ns                0.157 ns
wire length                           3.70 m                  3.63 m
Metal2 density                        38.10%                  38.25%
history file area, read path          154,454 um2, +0.347 ns  163,592 um2, +0.305 ns
====================================  ======================  ======================

Power by group at 160 MHz, in mW:

=============  ======  ======  =======
Group          2.1     2.0     Change
=============  ======  ======  =======
sequential     20.11   25.76   -5.65
clock          7.01    11.69   -4.68
combinational  11.35   11.37   -0.02
macro          2.87    2.88    -0.01
internal       26.91   35.51   -8.60
switching      14.42   16.18   -1.76
leakage        0.011   0.011   0
total          41.34   51.70   -10.36
=============  ======  ======  =======

At 137.5 MHz: sequential 17.29, clock 6.03, combinational 9.75, macro 2.47,
internal 23.14, switching 12.39 and leakage 0.011 mW.

By unit (``make power-breakdown`` on each run's sign-off table, the unit's own
cells with the logic that drives it; its clock network in the second pair of
columns):

=====================  ======  ======  =========  =========
Unit                   2.1     2.0     2.1 clock  2.0 clock
=====================  ======  ======  =========  =========
lane 0                 9.44    9.35    1.41       1.77
lane 1                 9.51    9.60    1.44       1.64
swap engine            2.72    7.42    0.43       2.27
history file           4.79    4.85    0.79       1.09
SRAM units (seven)     4.04    4.11    0.37       0.32
detector               1.21    1.18    0.10       0.09
input unit             1.00    0.97    0.22       0.22
lock tracker           0.44    0.44    0.09       0.03
report unit            0.36    0.33    0.09       0.08
combiners (two)        0.62    0.63    0.10       0.13
BIST bus               0.18    1.12    0.01       0.20
reset synchronizer     0.01    0.01    0.01       0
shared clock trunk                     1.95       3.85
=====================  ======  ======  =========  =========

The clock network of 2.1 is 2,305 tree buffers of 6.71 mW (2.97 mW on the free
clock, 3.74 mW behind gates), 80 gates of 0.30 mW and, in the flow's count,
5.67 mW in the registers' clock pins.

The layout
----------

``doc/images/hsync_routed.png`` shows the routed 2.1 layout. Flow against
sign-off at the 20 worst setup endpoints: 0.000 to 0.081 ns pessimistic, mean
0.044 ns, all within 30 ps or 5% of the path (``make correlation``). The
drop under a chip grid is 0.93 mV at most (TopMetal2 every 400 um, through
the vias), against 1.29 mV in 2.0.

Not checked
-----------

* The gate testbench's run ``called_off_open`` fails, the listed miss of
  ``tb/pending`` (design review entry E3). ``make signoff`` requires it to
  fail and the other two runs to pass.
* The flow's power report counts the registers' clock-pin energy about half as
  sign-off does (run 16); which reading of the Liberty tables is right was not
  checked against a third tool. Neither figure counts glitches.
* The ``--release`` run left out the kit's extra DRC rules ("this is a release
  of over 10,000 cells"); both full sign-offs of ``make signoff`` ran them.
* After the first release run had failed, its script went on in the deleted
  clone while the second clone started. Its ``--release`` run wrote a partial
  ``signoff-release`` folder into the new build folder, which was removed
  before the second run reached that step; its other steps found no Makefile
  and ended at once. The figures here come from the second run alone.
* The tree trials of run 16 ran at four threads; the committed flow runs at
  eight, and its tree was judged from this run and the development build,
  which gave the same final DEF.
