Run 14: the 160 MHz speed grade, trial and closure
==================================================

Release 2.0 closes the 1.2 RTL at 160 MHz (6.25 ns) on the 1.2 outline, with
every pin where 1.2 has it. We ran the 1.2 RTL through the flow at the new
period first, read the worst paths by class, and then ran it on to routing and
sign-off. No class needed an RTL change. The runs that followed fixed the
layout's own faults: the pins had moved, the spares were missing, the flow
read less slack than sign-off, a repair inverter was left without loads, and
Metal2 density stood close to its minimum.

Trial at 6.25 ns
----------------

The trial ran the tree of commit 6c6155b (the 1.2 RTL, the 1.x flow) with
the period set to 6.25 ns in the flow's settings and the constraints, as
committed in 4951ead and 58c6fac before their pin and spare changes. The
floorplan, SRAM places, channels and settings were those of 1.2, with scan
flops, clock gates, 5% OCV and 0.22 ns uncertainty in. The pin placer put the
pins in 1.2's regions.

::

    synthesized netlist: 33,920 cells, 32,848 without buffers and ties,
                         worst slack -0.92 ns on the synthesis estimate
    placed timing:       wns max -0.02, worst slack min 0.10

Worst placed path of each class, at the slow corner with ideal clocks and the
SRAM clock pins 0.8 ns early (``scripts/path_classes.py`` on the placed timing
report; depth counts the cells after the launching register, then those that
are not buffers or inverters):

=====================================  =======  =====  =========================================
Class                                  Slack    Depth  Startpoint to endpoint
=====================================  =======  =====  =========================================
lock tracker, current count            -0.018   35/29  ``u_lock.current[29]`` to ``[18]``
combiner metric, history read port     +0.645   24/19  ``u_history.pointer[9]`` to
                                                       ``g_lane[0].u_combiner.metric[12]``
``m_axis_tready`` into report output   +0.353   13/4   to ``u_report.m_axis_tdata[18]``
SRAM data and control inputs           +0.900   11/3   ``u_report.hold`` to SRAM 1
SRAM read data                         +0.310   2/0    SRAM 2 to ``read_data[27]``
noise average                          +0.409   30/26  ``u_detector.average[2]`` to ``[19]``
=====================================  =======  =====  =========================================

Every class lay inside the aim of -0.31 ns (5% of the period). The lock
tracker applies the tracker rules to the beat's two samples in turn, each with
32-bit distance sums on the expected index, which makes it the deepest path;
the combiner's path is a 24-to-1 AND-OR read and a four-input 14-bit sum.
Both are within what the library carries in 6.25 ns at this depth, so we left
the RTL alone and ran the trial on:

=============================  ==========  ==========  ======
Stage                          setup (ns)  hold (ns)   cells
=============================  ==========  ==========  ======
placed                         -0.02       +0.10
clock tree                     +0.058      +0.060      44,992
global route, after repair     +0.024      +0.053      46,909
final, flow                    +0.066      +0.052      46,979
sign-off, slack only           +0.141      +0.050
=============================  ==========  ==========  ======

Setup is at the slow corner and hold at the fast one, the flow's on its
estimates up to global route and on its extraction with fill at the end.

Sign-off's worst setup endpoint was the reset synchronizer, bounded by
``set_max_delay`` from ``rst_n``; in the clock group it was
``u_report.hold`` at +0.243 ns and the combiner's ``metric[12]`` at
+0.275 ns. The lock tracker's paths were not among its 20 worst.

Faults of the trial layout
--------------------------

Pins. ``scripts/pin_table.py`` compared the trial's DEF with a table of the
1.2 layout's pins (``flow/pins_release12.tsv``, written by the same script
from the 1.2 final DEF, sha256 32a2b34fa62d). The die, VDD and VSS, and
every pin's size, direction and use were equal, but 271 of the 280 signal
pins had moved along their own edge, by 0.84 to 218 um, and 58 had changed
layer, since the pin placer places pins afresh for each netlist:

::

    FAIL layer bist_addr[0]: Metal2 in the table, Metal4 in the DEF at (1038.14 0 1038.34 0.72)
    FAIL moved rst_n: (952.7 1258.02 952.9 1258.74) in the table, (954.62 1258.02 954.82 1258.74) in the DEF, by (1.92 0) um
    pin_table: 282 pins of the DEF against 282 of the table, 329 failed

The floorplan now places every signal pin from the table (commit 58c6fac),
and ``make pins-check`` passes: "282 pins of the DEF against 282 of the
table, every pin and the die equal". ``make pins-check-bad`` moves one pin by
a track, puts one on another layer and leaves one out, and the check fails on
each.

Spare cells. The trial had none. The detailed placement stage now adds them by
the rule of 1.1, legalizes and locks them, and every later stage counts them
(58c6fac). On the 2.0 placement the rule gives 27 clusters, 18 on the grid
and 9 near the control units, 486 cells of 5,780.7 um2; 1.1 had 26 clusters
and 468 cells, since its control units drew one point fewer.

Flow against sign-off. On the trial layout the flow read 0.006 to 0.129 ns
less setup slack than sign-off at sign-off's 20 worst endpoints, 0.076 ns on
average, and five endpoints were over the aim of 30 ps or 5% of the path.
Swapping one ingredient at a time into the flow's timing session showed the
cause, in ps of slack:

=======================================  =======  ==========  ==========  ============
Endpoint                                 Gap      Metal fill  Extraction  Other
=======================================  =======  ==========  ==========  ============
``u_reset_sync.stage2`` RESET_B          -75.4    -73.6       -0.4        -1.4
``u_report.g_entry[5]`` gate, GATE       -106.6   -77.8       -27.3       -1.5
``g_lane[0].u_combiner.metric[12]``      -128.8   -47.9       -80.9       0.0
``u_report.m_axis_tdata[36]``            -55.3    -26.1       -27.4       -1.8
=======================================  =======  ==========  ==========  ============

The flow's extraction counted the metal fill (260,468 shapes, 3.7% of the
nominal capacitance, 28% on the clk port's net), and sign-off's extraction
does not. The fill moved the port budgets' reference arrival by 54 ps and the
clock arrivals by 50 to 70 ps. The rest is the two extraction engines: with
the fill left out, the flow's reads 14% more capacitance than sign-off's on
nets under 2 fF, which adds up on deep paths of small nets. Sign-off's
Liberty files, the order of reading the constraints and the parasitics, and
one corner against two in the session each moved the slack by 2 ps or less.

The final stage now times its figures and endpoint slacks on an extraction
without the fill, as sign-off does, and keeps the slack with fill beside them
in ``final.rpt`` (commit 38a43e6). On the trial layout that took the mean gap
to -0.035 ns and no endpoint over the aim. The extraction part is left: only
a second extractor in the flow would close it, and here it costs no cells,
because setup was met when the flow first extracted, and the route stage's
repair rounds added hold buffers alone (222 cells).

A dangling inverter. The first layout with pins and spares left one repair
inverter, ``rebuffer137``, driving a net without loads, which the clock tree
check found as a driver without parasitics. The sweep after stitching took
loadless ties and buffers only; it now takes inverters too (commit 356e6e7).

Metal2 density. The fill stage filled the core alone and kept 5 um from the
SRAMs on Metal1 to Metal4. On the trial layout Metal2 stood at 35.05% of the
die against the kit's global minimum of 35%: 10.28 points from the SRAMs'
own metal, 6.11 from routing and the grid, 18.66 from fill, none from the
cells. The 10 um band between core and die edge held 0.9% Metal2, and the
SRAM halos 4.8%. Fill now covers the whole die less 0.6 um, and keeps 0.6 um
from each SRAM's box, which holds all of the macro's metal (commit fa23efd).
On the trial layout Metal2 rose to 38.01% and no other density rule came
closer to its limit than the Metal2 window at (800, 0), at 27.30% against
25%.

Closure
-------

The layout with all five fixes was built at commit fa23efd; the commits
up to 486af33 changed only the CI and floorplan checks, which build nothing.
Both full sign-offs of it passed, each with every check but ``record``, which
they wrote (``--record``) into ``runs/signoff.csv``:

::

    signoff run signoff/hsync_160.toml --record
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=51.697 period_ns=6.25 setup_slack_ns=0.23498 hold_slack_ns=0.089833
    SIGNOFF PASS hsync_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/hsync.toml --record
    figures: ... power_mw=44.446 period_ns=7.27 setup_slack_ns=1.255 hold_slack_ns=0.089833
    SIGNOFF PASS hsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst path of each class on the final layout, from the flow's extraction
without fill at the slow corner with the clock tree propagated
(``build/flow/final_timing.rpt``), against the placed trial:

=====================================  =========  =========  =====
Class                                  Trial      Final      Depth
=====================================  =========  =========  =====
lock tracker, current count            -0.018     +0.265     37/27
combiner metric, history read port     +0.645     +0.252     24/21
``m_axis_tready`` into report output   +0.353     +0.386     10/4
SRAM data and control inputs           +0.900     +0.714     14/2
SRAM read data                         +0.310     +0.252     1/0
noise average                          +0.409     +0.590     27/25
=====================================  =========  =========  =====

The placed figures have ideal clocks and the final ones the built tree, so
the classes that end at flops far down the tree lose slack between the two.
Sign-off's 20 worst setup endpoints at 160 MHz are the reset synchronizer
(+0.235 ns, ``set_max_delay`` from ``rst_n``), SRAM 5's capture registers
(+0.254 ns), the correlators' adder trees (+0.289 ns), the combiner's metric
(+0.305 ns) and the lock tracker's current count (+0.344 ns).

``make correlation`` on this layout, flow against sign-off at sign-off's 20
worst endpoints: setup 0.001 to 0.080 ns pessimistic (mean 0.054), all
within 30 ps or 5% of the path, with the reset and SRAM read paths within
2 ps; hold at the fast corner within 3 ps. With the fill the flow reads
+0.166 ns of setup, against +0.233 ns without.

``make density``: Metal2 38.25% (margin 3.25 points), Metal3 39.06%,
Metal1 45.65%, Metal4 45.67%, Metal5 51.74%, TopMetal1 38.45%, Activ 39.51%,
and only TM2.c failing, as expected. ``make clock-tree``: register skew
0.157 ns and SRAM advance 0.776 to 0.900 ns at the slow corner, clock-pin
slew 0.053 ns at the typical corner, every register and SRAM reached, in both
modes. ``make pins-check``: every pin and the die equal to 1.2. The spare
count after every stage from placement on: 486 spares, none missing, moved,
resized or in use.

The CI placement check listed the 27 spare flops as unclocked, and the
floorplan check counted them as scan flops off the chains; both now leave
exactly the spare flops out (commits b4a6479 and 486af33). With one lock
tracker register's clock disconnected in a scratch copy, the CI check still
failed on that pin.

Not run
-------

The trial's sign-off ran only the slack, electrical and clock checks. The
extraction residual was compared on four endpoints stage by stage and on the
20 worst through ``make correlation``, at the slow corner for setup and the
fast corner for hold, in mode func only.
