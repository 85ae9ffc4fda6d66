Run 13: release 1.2, a metal-only ECO on the 1.1 layout
=======================================================

Release 1.2 changes one behaviour: a carrier whose detection factor is below
1.0 (F < 256) no longer detects. In 1.1 such a carrier, once warm, detected
on almost every beat of noise, and with a slow report sink its reports filled
the report buffer and held back all 40 carriers. We made the change as a
metal-only ECO on the signed-off 1.1 layout with nine of its spare cells, and
moved in the same round one input of the 1.1 cone from SRAM 6's capture flop
to its buffered copy. Commit 45c206d is release 1.2. A fresh clone of it,
beside the locked limits and with an empty build folder, ran ``make signoff``
and then ``signoff run signoff/hsync.toml --release`` on the layout that this
built.

::

    make signoff
    release 1.0: final DEF equal to runs/11_release_def.sha256, a3bbcae923db
    release 1.1: final DEF equal to runs/12_release_def.sha256, 992d42634a99
    spares 468 after final, none missing, moved or resized, 9 in use as the ECO lists them
    PASS  frozen       10 of 10 items passed, 216 s
    PASS  lvs          10 of 10 items passed, 495 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 31 passed; not applicable: rebuilt, levels, faults

::

    signoff run signoff/hsync.toml --release
    PASS  frozen       10 of 10 items passed, 190 s
    PASS  drc          3 of 3 items passed, 455 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 468 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 31 passed; not applicable: rebuilt, levels, faults

Both verdicts are SIGNOFF PASS, and release 1.2 is made from this commit.
``make signoff`` then ran the project's own checks, and each passed: the
flow against sign-off, the spare cells on spoiled copies, the RTL patches of
``eco/`` against the 1.0 and 1.1 RTL, scan shift with every flop's position,
the four-state run, the forced hold, the targets, the views, the drop under
a chip grid, the density by layer and its spoiled runs, the mutant proofs
and controls, and the mutants of the readback and detection gates. The
final DEF of the clone equals that of the working folder byte for byte
(sha256 32a2b34fa62d). A first release run, on commit f4f205e, had stopped
in the sign-off (section Not run). CI in a fresh clone of 45c206d with an
empty HOME printed "ci: 11 passed, 0 failed" after 217 s.

The change
----------

In ``hsync_detector`` both detected bits are gated by the OR of factor bits
[15:8]; ``eco/detect_off.patch`` keeps it against the 1.1 RTL. The slow-sink
run plays a new case, ``low_factor``, before the workload: carriers at F = 0,
255 and 256 are configured in mid-traffic among four locked burst carriers
and take the same samples, with a sink that takes one report in 64 cycles.
The F = 256 carrier reports and locks, and the other two give no detection
report and stay in SEARCH. The case fails on the 1.1 RTL and passes on the
new one:

::

    1.1 RTL:  BENCH FAIL test=slowsink case=low_factor cycle=3392: report 21: expected
              2300556c010ff900 (detection carrier 35 sample 5598209 metric 1022 lock 1),
              got 2100556c010ff900 (detection carrier 33 sample 5598209 metric 1022 lock 1)
    1.2 RTL:  BENCH PASS

The cases with a factor-zero carrier were generated again from the model.
The workload keeps carrier 13 at F = 0, now silent, and still carries 40
carriers (turn 42 cycles, latency 8). Design review entry R3, two detections
in a beat, now rests on carrier 17 at F = 256 on a constant sample. ``make
detect-mutants`` catches the five mutants of the gate (removed, inverted,
widened to bit 7, bit 8 alone, one lane left ungated) in the slow-sink run.
Coverage stays at 99.5% of lines and 99.0% of branches. The sign-off draw
caught 29 of 30 and 20 of 20 in control logic; its own proof settled the
line-262 survivor of 1.1 this time, so the extra mutant comes from the proof
finishing and not from a better test, and the draw holds no mutant of the
new gate.

The ECO
-------

``make eco`` built the 1.1 layout again from the files of commit cfbe10d,
whose own Makefile built 1.0 from 56b68bf:

::

    release 1.0: final DEF equal to runs/11_release_def.sha256, a3bbcae923db
    release 1.1: final DEF equal to runs/12_release_def.sha256, 992d42634a99

``make eco-metal`` then ran the metal-only ECO on it:

::

    Metal-only ECO of hsync on the 1.1 layout

    spare cells used                   9
    cells added, removed, moved        0
    nets rerouted, touched             17
    new nets                           9
    fill shapes taken out              1505
    router DRC violations              0
    antenna violations                 0
    wiring faults                      0

=================  =======  ==============  ============================  ==============================
Spare              Cluster  Cell            Output net                    Function
=================  =======  ==============  ============================  ==============================
spare_c16_nor2_0   c16      sg13g2_nor2_1   detect_factor_15_14_zero      F[15] nor F[14]
spare_c16_nor2_1   c16      sg13g2_nor2_1   detect_factor_13_12_zero      F[13] nor F[12]
spare_c16_inv_0    c16      sg13g2_inv_1    detect_factor_10              F[10] from its inverted copy
spare_c07_nor2_0   c07      sg13g2_nor2_1   detect_factor_11_10_zero      F[11] nor F[10]
spare_c07_nor2_1   c07      sg13g2_nor2_1   detect_factor_9_8_zero        F[9] nor F[8]
spare_c16_nand2_0  c16      sg13g2_nand2_1  detect_factor_15_12           F[15:12] not zero
spare_c16_nand2_1  c16      sg13g2_nand2_1  detect_factor_11_8            F[11:8] not zero
spare_c15_inv_0    c15      sg13g2_inv_1    detect_warmup_0_n             not warmup[0]
spare_c15_o21ai_0  c15      sg13g2_o21ai_1  detect_blocked                warmup[0] or F < 256
=================  =======  ==============  ============================  ==============================

The rerouted nets are the factor bits 8, 9 and 11 to 15, ``warmup[0]``, the
inverted copy of F[10], SRAM 6's capture net and its buffered copy, and six
tie nets of clusters c07, c15 and c16, each routed again without the inputs
that left it. By the comparison of the two final DEFs
(``build/eco_metal/layers.rpt``) 31 nets have other wires or vias: those 17,
the 9 new nets, and 5 untouched nets of 1.1 that the router moved to make
way (``_01197_``, ``_01225_``, ``_11425_``, ``net12822``, ``net13858``).
The cells, pins and supply wires are equal in both DEFs. The changed layers
are the masks of a metal-only spin:

::

    layer       wire added   removed  vias added  removed  patches  fill added  removed  changed
                      (um)      (um)
    Metal1             0.0       0.0          36       27        0           0        0  yes
    Via1               0.0       0.0          36       27        0           0        0  yes
    Metal2           411.5     194.5         118       66       25          11       34  yes
    Via2               0.0       0.0          82       39        0           0        0  yes
    Metal3          1311.7     458.9         135       64        8          34       90  yes
    Via3               0.0       0.0          53       25        0           0        0  yes
    Metal4          1414.5     508.6          79       41        4          14       36  yes
    Via4               0.0       0.0          26       16        0           0        0  yes
    Metal5           635.8     454.0          26       16        0           4       15  yes
    TopVia1            0.0       0.0           0        0        0           0        0  no
    TopMetal1          0.0       0.0           0        0        0           0        0  no

    layers changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    layers unchanged: Cont TopVia1 TopMetal1 TopVia2 TopMetal2

On a metal layer the via counts are the enclosures of the cuts below and
above it, so Metal1 changes only by the Via1 cuts on the spares' and the tie
cells' pins. The ECO added 3.77 mm of wire and removed 1.62 mm, and the
final DEF's fill has 112 shapes fewer than 1.1's (258,058). The fill came
out in 1,505 windows, 1,459 along the touched nets' global routes and 46
next to the new metal after routing, and was laid again in each of them.

The warm gate ``_43995_``, the NOR2 that forms warm and the beat, was
found as the one cell with ``warmup[0]`` on an input in the fan-in of both
detection registers, and its ``warmup[0]`` pin moved to ``detect_blocked``. The 1.1
cone's gate ``eco_184`` moved from ``u_sram6.read_data[19]`` to ``net11117``,
the output of the register's 1.0 buffer. No logic was left dead.

Two faults were found on the way and fixed before the release run. A first
layout took F[10] straight from its register, which then drove nine loads,
one over the library's fanout limit, and sign-off's ``electrical`` check
failed on it. The stage now re-forms F[10] through a spare inverter from the
inverter that the multiplier already takes it from. The next layout passed
everything in sign-off but ``drc``, which found 47 fill markers (M2Fil.c to
M5Fil.c: fill within 0.42 um of new wires). The router keeps only each
layer's own spacing to fill, so the fill that the ECO left beside its new
metal was too close. The stage now takes out, after routing, every fill shape
closer to the new metal than the fill rules' 0.6 um, and lays fill again in
its outline. On the release layout that took out 46 such shapes.

A trial while the stage was written kept the touched nets on Metal2 and
Metal3 (``set_net_routing``). It routed, but the removed wires of the
rerouted nets lie on Metal4 and Metal5 anyway, so the masks would be the
same, and the router moved more untouched nets to make way. The stage routes
on Metal2 to Metal5.

Timing
------

Slack through the changed pins, from the stage's report on extracted wires
(the flow's own timing), against the 1.1 layout timed the same way:

::

    pin                              corner check       1.1      1.2
    _43995_/B                        slow   setup     5.148    3.384
    _43995_/B                        fast   setup     6.339    5.719
    _43995_/B                        slow   hold      0.928    1.351
    _43995_/B                        fast   hold      0.315    0.457
    eco_184/A1                       slow   setup     3.795    3.766
    eco_184/A1                       fast   setup     5.856    5.839
    eco_184/A1                       slow   hold      1.781    1.807
    eco_184/A1                       fast   hold      0.608    0.623
    scan_out[5]                      slow   setup     0.729    1.123

The warm gate's path now starts at the factor registers and runs through
four spares, so its setup slack fell from 5.15 to 3.38 ns; its hold slack
rose. The longest new net, F[9] nor F[8] from c07 to c16, is 149 um at
0.58 ns of slew from a NOR2, within the limits of sign-off's ``electrical``
check, so no spare inverter pair was needed to drive it. Moving
``eco_184`` onto the buffer took about 80 fF off the capture flop's output,
and sign-off's output slack at ``scan_out[5]`` went from 0.949 ns in 1.1 to
1.335 ns (1.400 ns in 1.0).

Sign-off
--------

The configuration reads the metal-only layout and the netlist of the new
RTL. Its ``[frozen]`` table starts from the rebuilt 1.1 DEF, keeps the base
layers, placement, pins, pin order, outline and clock tree, and the four
layers above Metal5, and excepts nothing. Four goals require no cell added,
removed, moved or resized.

::

    PASS  frozen       10 of 10 items passed
            pass base_layers: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal1: 0 changes
    PASS  goals        9 of 9 items passed
            pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 22 of 19430 compare points rest on 20000 random cycles

Sign-off counts 32 rerouted nets where the DEF comparison finds 31 nets
with other wires or vias, 9 of them new. ``make correlation`` found the
flow's setup slack 0.117 to 0.160 ns below sign-off's at the 20 worst
endpoints, all within 5% of their paths, and hold within 5 ps.

=================================  =====================  =====================
Figure                             1.1, run 12            1.2, run 13
=================================  =====================  =====================
Setup slack, slow, func            +0.332 ns              +0.332 ns
Setup slack, slow, shift           +22.60 ns              +22.60 ns
Hold slack, fast (both modes)      +0.062 ns              +0.062 ns
Hold slack, slow                   +0.263 ns              +0.263 ns
Output setup, ``scan_out[5]``      +0.949 ns              +1.335 ns
Flow against sign-off, setup       -0.12 to -0.16 ns      -0.12 to -0.16 ns
Router DRC, DRC, LVS               0, 0 markers, clean    0, 0 markers, clean
Cells, of them spare, in use       46,522, 468, none      46,522, 468, 9
Cell area                          755,233 um2            755,233 um2
Cells added, removed, resized      1,090, 434, 0          0, 0, 0
Cells moved                        0                      0
Nets rerouted, sign-off's count    2,639                  32
Wire length                        3.780 m                3.782 m
Power on the workload              45.0 mW                44.6 mW
IR drop, pins fed (VDD, VSS)       0.404 mV, 0.598 mV     0.403 mV, 0.594 mV
Metal2 density                     35.27%                 35.26%
=================================  =====================  =====================

The power is lower because the workload's carrier at F = 0 no longer
reports. ``runs/signoff.csv`` holds the figures of a ``--record`` run in the
working folder, on the layout before the fill clearance, whose figures do not
count fill; ``record`` in the release run compared them.

Density
-------

``make density`` ran the kit's density rules and the main rules on the
release layout (``signoff/hsync_density.toml``). Only TM2.c failed, which is
the chip's, and every window and slit rule passed:

::

    layer       density %   min %   max %  margin to min
    Activ           39.49   35.00   55.00  +4.49
    GatPoly         19.86   15.00          +4.86
    Metal1          42.14   35.00   60.00  +7.14
    Metal2          35.26   35.00   60.00  +0.26
    Metal3          36.01   35.00   60.00  +1.01
    Metal4          43.27   35.00   60.00  +8.27
    Metal5          49.36   35.00   60.00  +14.36
    TopMetal1       37.78   25.00   70.00  +12.78

    failed rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    expected: rule/TM2.c alone fails, since TopMetal2 belongs to the chip

Metal2 lost 0.01 points against 1.1 (35.27%): the fill laid again beside the
new wires keeps 0.6 um from them. The same density run's main rules found no
fill marker, where the layout before the fill clearance had 47.

.. image:: ../doc/images/hsync_eco_metal_region.png
   :width: 900

The region of the change: the nine spares in use ringed in red in clusters
c15 (left), c16 (upper right) and c07 (lower right), the other spares blue,
new nets dark red and rerouted nets of 1.1 orange. The long orange loop in
the lower left is ``net11117``, which now also reaches ``eco_184``.

Spoiled inputs
--------------

After both runs the same clone ran the spoiled-input checks. Each failed its
spoiled input, as it must, and so passed:

=============================  ==============================================================
Target                         Spoiled input
=============================  ==============================================================
``spares-bad``                 a spare moved by a site, one resized, a free spare put in use,
                               one removed, one added
``eco-patch-check``            run once by hand on a copy of rtl/ with the detection gate
                               removed; it failed on the difference (working folder)
``density-bad``                a density run with another rule failing, and one with TM2.c
                               passing
``views-check-bad``            LEF pin turned round and one left out, LEF a site wider,
                               arcs missing from the typical model, slow model as the fast
                               one, a scan order with a flop missing
``checks-bad``                 scan netlists cut, looped and with two flops swapped; RTL
                               without a reset; square die; SRAM enables running in a hold
``fill-bad``                   fill across a strap, too close to one, and on TopMetal2
``chip-grid-ir-bad``           sources off the net, a grid that crosses no strap, a short
                               power table, a sign-off report of another layout
``check-floorplan-bad``        SRAM 3 turned, a pin on the wrong edge, the die a site wider
``mutant-proofs-bad``          two mutants of line 487, refuted after 582 and 649 s of 900 s,
                               and the control of line 262, refuted after 12 s
``mutant-tests-bad``           the detector's hold mutants, caught by the slow-sink run
``readback-mutants``           four mutants of the readback gate, caught by the config run
``detect-mutants``             five mutants of the detection gate, caught by the slow-sink run
=============================  ==============================================================

Not run
-------

* The kit's extra DRC rules in the release run, which sign-off leaves out of
  a release of over 10,000 cells. They ran in the ``make signoff`` part and
  passed.
* No repair ran after the ECO, by design: a metal-only fix may only choose
  other spares or other routes.
* The trial that kept the touched nets on Metal2 and Metal3 was not kept,
  and its figures are not recorded.
* No spare flop was used, and no chip has read the views.
* ``runs/runs.csv`` gives no overflow for run 13: the ECO's incremental
  global route printed no overflow figure, where that of 1.1 reported one.
* A first release run, on commit f4f205e, stopped in ``make signoff``:
  sign-off's ``equiv``, ``gatesim``, ``size`` and ``record`` found no
  ``build/synth/hsync.v``, since the metal-only ECO builds no netlist and
  nothing else asked for one. Every other check of that run passed, ``drc``
  with the extra rules included. Commit 45c206d makes the full sign-off
  depend on the netlist.
