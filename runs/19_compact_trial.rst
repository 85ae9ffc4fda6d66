Run 19: the compact derivative, trial and closure
=================================================

Release 3.0 lays the 2.2 RTL out at 160 MHz on a die of 85% of the 2.x area
(*HSYNC specification*, section Release 3.0, the compact derivative). The
outline came first, from the goal: 3568 sites by 300 rows, a die of
1732.80 x 1156.68 um (2,004,295 um2) and a starting utilization of 0.661 on
the 2.2 netlist, which the floorplan stage reported before any placement. We
then placed the netlist on that outline with scan flops, clock gates, 5% OCV
and 0.22 ns of uncertainty in, estimated congestion by a global route after
each placement, read the hot tiles and the nets that crossed row N2, and put
the fix of each finding into the next step. The specification's section on
the derivative, with its track counts, was committed after these trial
placements (dd24134), not before them.

Trial
-----

Each step is a placement and a congestion estimate of the flow as it stood
(``make place congestion``). Nets across row N2 were counted on the placed
DEF: a net with a pin above row N2 and one below it. The estimate counts
overflow against the capacity left by the router's layer cuts.

====  =============================================  ================  ============  ======  ======
Step  Change                                         Overflow          Tightest      Across  Placed
                                                     (tracks)          tile          N2      WNS
====  =============================================  ================  ============  ======  ======
T1    2.x rules on the compact outline: CN and CS    15,890            205%          703     -0.85
      80 um at 20% with free 30 um strips,
      read-data registers moved after placement
T2    CN and the north street soft-blocked with      9,896             not kept      469     -1.78
      their strips, south street at 20%, a
      further Metal2 cut of 0.3 in the streets
T3    read-data registers in their strips before     5,090             CS mouth      271     -1.64
      global placement
T4    CN and CS 50 um and closed, SRAM 5's           993               127%          258     -0.50
      registers in CS's strip
T5    the streets' Metal2 cut taken out, routing     445               96%           259     -0.50
      obstructions beside rows N1 and N2
====  =============================================  ================  ============  ======  ======

T1 put lane and history file logic into CN's free strip (703 nets across row
N2 against 285 counted in the netlist), and the north street's tiles were
1,891 and 1,096 tracks over. In T2 the capture registers, placed in the band
and moved to their strips afterwards, had left their read-data buffers south
of row N2, so each bit crossed the street twice::

    net1583 rebuffer1583/X (82, 809)  ->  u_sram0.read_data[5]/D (168, 1005)

T3 placed the 192 read-data registers of SRAMs 0, 1 and 5 under their
``A_DOUT`` pins before global placement, and the north street left the worst
tiles. The hot spot moved to the mouth of CS and the south street corner east
of SRAM 4 (297 tracks at x 800 to 900 um, y 200 to 300 um), and lane 1's
magnitude adder, placed inside CS at 20% and spread over 200 um, missed by
1.64 ns at placement. Run on, T3 met setup after the tree (+0.088 ns) but its
global route had 10,971 tracks over and -7.9 ns after slew repair on detoured
routes. T4 narrowed CN and CS to 50 um, closed both to logic, and gave the
band 554 um (496 before). Its tightest tile, 127%, was the 10 um die margin
east of SRAM 3, where SRAM 1's routes skirted row N2.

Two settings of T2 to T4 did not do what they were set for. The further
Metal2 cut in the streets was meant to leave the street more of Metal2 than
elsewhere, but the router's region adjustment takes capacity away on top of
the layer's cut: on T4's placement the estimate was 993 tracks with it and
890 without. A region adjustment of the die margins changed nothing, since a
10 um strip holds no whole gcell. T5 takes both out and puts routing
obstructions on Metal2 to Metal4 in the margins beside rows N1 and N2. With
the margins beside rows S1 and S2 closed as well, SRAM 5's routes went to the
mouth of CS (106%, estimate 1,520 tracks), so those stay open.

Worst placed path of each class on T5 (``scripts/path_classes.py``, slow
corner, ideal clocks, SRAM clock pins 0.8 ns early):

=====================  =======  =====  ====================================================
Class                  Slack    Depth  Startpoint to endpoint
=====================  =======  =====  ====================================================
report_ready           -0.512   18/5   ``m_axis_tready`` to ``u_report.m_axis_tdata[23]``
lock_current           -0.223   39/30  ``u_swap.s6_beat[1]`` to ``u_lock.current[8]``
sram_read              +0.100   2/0    SRAM 2 to ``u_sram2.read_data[24]``
noise_average          +0.130   30/29  ``u_detector.average[8]`` to ``[18]``
sample_stream          +0.195   8/4    ``s_axis_tvalid`` to ``u_input.skid_tlast``
history_read, metric   +0.225   26/19  ``u_history.pointer[18]`` to
                                       ``g_lane[0].u_combiner.metric[12]``
sram_inputs            +0.486   15/3   ``u_report.hold`` to SRAM 1
=====================  =======  =====  ====================================================

The two misses are the classes that 2.0's trial also read as its worst (the
report output register behind ``m_axis_tready`` and the lock tracker), before
any repair. They were within the aim of -0.31 ns but for the first, which the
tree stage's repair closes, so no RTL change was needed.

Clock tree, route and closure
-----------------------------

The SRAM tree's latency is now set: after both trees, buffers go in ahead of
its driver while the advance at the slow corner is over 0.04 ns above the
planned 0.8 ns. Its depth alone gave 0.86 ns after the tree on T4 and 0.93 to
0.97 ns on the final layout. A first form put the buffer on the tree's root
net, which then drove the whole tree from a ``buf_2``; the advance fell to
0.48 ns and the stage stopped on its own check, as it must. Ahead of the
driver one buffer brought it to 0.750 ns.

=============================  ==========  ==========  ======  ============
Stage, T5                      setup (ns)  hold (ns)   cells   area (um2)
=============================  ==========  ==========  ======  ============
placed                         -0.51       +0.11
clock tree, after repair       +0.371      +0.036      44,861  732,190
global route, after repair     +0.064      +0.075      46,579  743,381
final, flow                    +0.143      +0.051      46,638  743,824
=============================  ==========  ==========  ======  ============

The global route after the tree had 790 tracks over the cut capacity and none
over the real one, with the tightest tile at 94% (x 922 to 950 um, y 749 to
778 um). In the north street 42 edges ran over the cut capacity (at most 143%,
38 tracks) and in the south gap and street 30 (at most 156%, 20 tracks), all
with free tracks. Detailed routing left no violation, antenna or wiring fault.
The worst tile of the 1.0 layouts, 109% (runs 05 and 07), is the bar, and no
tile of T5 reaches it.

The scan stitching put all 128 read-data registers of SRAMs 0 and 1 into one
loop of chain 3: 2 street crossings, where stitching by column gave 52.

Own checks run on this layout in the development build (they run again in
the release run): clock tree at 3 corners and 2 modes and its 6 spoils, spare
spoils, fill spoils, floorplan and its spoils, pins against the table and
against 2.x's order and their spoils, views and their check, scan shift,
four-state run, targets, hold in every swap cycle, and the BIST sweep on the
final netlist. All passed, and every spoil failed as it must.

::

    check_floorplan: all passed
    pin_table: 280 signal pins of the DEF against 280 of flow/pins_release12.tsv,
      names, directions, layers, sizes, edges and order equal
    PASS SRAM advance    0.816 to 0.851 ns over 7 SRAMs, limits 0.650 to 0.950 ns
    SCAN PASS: 8 chains, 10172 shift edges, longest chain 722, 5775 flops in place
    targets: all passed

A development sign-off of T4 was stopped when the layout changed to T5, and
its partial figures are not used. The full sign-off of T5 in the development
build passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the new level yet::

    PASS  slack        39 of 39 items passed, 112 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hsync_compact: run once with --record, and commit it
    figures: ... die_area_um2=2.0043e+06 ... power_mw=41.136 period_ns=6.25
             setup_slack_ns=0.19095 hold_slack_ns=0.049776
    SIGNOFF FAIL hsync_compact (not signed off): 29 passed; failed: record

The row was then written by a run with ``--record --only
size,routing,power,slack`` on the same layout (commit 048ae7f), and the
release run of run 20 signs it off. Flow against sign-off at the 20 worst
endpoints (``make correlation``): setup 0.001 to 0.048 ns pessimistic (mean
0.024 ns), hold within 4 ps, all within 30 ps or 5% of the path.

Density
-------

``make density`` on T5 failed on Metal2 and Metal3, besides TM2.c, which
belongs to the chip::

    Metal2          32.52   35.00   60.00  -2.48
    Metal3          34.35   35.00   60.00  -0.65
    FAULT rule/M2.j failed, where only rule/TM2.c may
    FAULT rule/M3.j failed, where only rule/TM2.c may

The fill of 2.x took 21.7% of the die on Metal2, much of it in the wide
channels and streets and the sparse east of the band; on the compact die it
took 13.6%. A scratch copy of the fill stage on T5's routed database tried
the changes one at a time (fill share of the die on Metal2 and Metal3):

=========================================================  =======  =======
Fill stage                                                 Metal2   Metal3
=========================================================  =======  =======
2.x rules: standing shapes, 0.5 um apart, 0.6 um to wires  13.60%   9.69%
0.42 um apart                                              13.34%   8.94%
shapes lying as well as standing                           13.94%   9.87%
and 0.45 um to wires                                       17.58%   10.84%
and 0.42 um to wires                                       17.80%   11.74%
=========================================================  =======  =======

At 0.45 um the full check warned of fill inside the 0.56 um spacing of the
clock nets' non-default rule at 342 places (DRT-9801, which stops the flow).
The fill stage now takes out every fill shape within 0.6 um of a wire of such
a net (871 shapes), and keeps 0.45 um elsewhere, just over the kit's 0.42.
``make density`` then passed with Metal2 at 36.47% and Metal3 at 35.48%
(design review, entry C6). The fill change moves no cell or wire, and
sign-off's extraction leaves fill out, so the timing figures above stand.

Pictures
--------

``doc/images/hsync_congestion.png`` (``make congestion-map``) shows T5's
placement by unit with the estimate's overflow in red, and
``doc/images/hsync_placed.png`` the placed layout.
