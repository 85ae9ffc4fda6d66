Run 12: release 1.1, an ECO on the 1.0 layout
==============================================

Release 1.1 changes one behaviour: a readback of a carrier whose configuration
valid flag is 0 gives four reports with a zero payload, where 1.0 gave the
SRAM's old contents. We made it as a functional ECO on the signed-off 1.0
layout and added spare cells in the same round. Commit cfbe10d is
release 1.1. A fresh clone of it, beside the locked limits and with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/hsync.toml --release`` on the layout that this built.

::

    make signoff
    base: final DEF equal to run 11's, a3bbcae923db
    spares 468 after final, none missing, moved or resized
    PASS  frozen       6 of 6 items passed, 200 s
    PASS  drc          3 of 3 items passed, 1427 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 31 passed; not applicable: rebuilt, levels, faults

::

    signoff run signoff/hsync.toml --release
    PASS  frozen       6 of 6 items passed, 256 s
    PASS  lvs          10 of 10 items passed, 560 s
    PASS  drc          3 of 3 items passed, 593 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 31 passed; not applicable: rebuilt, levels, faults

Both verdicts are SIGNOFF PASS, and release 1.1 is made from this commit. The
final DEF of the clone equals that of the working folder byte for byte
(sha256 992d42634a99), so the density run and the ``--record`` run below,
made there, hold for the release layout. ``record`` found all 18 recorded
figures within 2% of ``runs/signoff.csv``. The project's own checks after
sign-off passed: the spare cells on spoiled copies, the RTL patch of ``eco/``
against the 1.0 RTL, the scan shift with every flop's position, the
four-state run, the forced hold, the targets, the views, the drop under a
chip grid, the mutant proofs and controls, and the readback gate's mutants.
A first release run, on commit 0a6ec40, had stopped at the views check,
which counted the 26 spare flops as scan flops off the chains, and the
chip-grid drop then took the 1.0 DEF that sign-off also lists for the layout
it signed off. Both checks were corrected (commits 9da5ef8 and cfbe10d).

The change
----------

In ``hsync_swap`` the 48-bit readback payload is gated by the carrier's
configuration flag, the one change to rtl/ since the freeze at 7fbed3d. The
new readback case (run by the config run after reset, back to back after a
second reset, and after a BIST pattern in every SRAM row) fails on the 1.0
RTL and passes on the new one:

::

    1.0 RTL:  BENCH FAIL test=readback case=readback cycle=3672: report 650: expected
              5000000000000000 (readback carrier 16 word 0 payload 000000000000), got
              5000000a5a5000c8 (readback carrier 16 word 0 payload 000a5a5000c8)
    1.1 RTL:  BENCH PASS

``make readback-mutants`` catches the four mutants of the gate (removed, on
the context flag, inverted, upper half ungated). The sign-off draw of the new
RTL leaves a second survivor, ``front == FRONT_CONSUME`` stuck at 1 at
``hsync_swap.sv`` line 262, which cannot change an output. ``make
mutant-proofs`` proves it equal in 24 s with a hints file of its own, and
``make mutant-proofs-bad`` has the bist run catch its control (the term stuck
at 0, which keeps ``bist_ready`` low) and the equivalence check refute it. Coverage stays at
99.5% of lines and 99.0% of branches, and the draw catches 28 of 30 mutants
(29 in 1.0) and 20 of 20 in control logic.

The ECO
-------

``make base`` built the 1.0 layout again from the files of commit 56b68bf,
and its final DEF equals run 11's (checksum a3bbcae923db). ``make eco`` then
ran these steps on it.

The patch finder first compared structure, and two synthesis runs of RTL
that differs in one gate gave 5,325 register inputs of different structure.
Comparing values over 4096 random patterns instead gave exactly the 384
inputs that the change reaches: the data inputs of the report buffer's seven
entries and its output register, 48 bits each. The layout tool's own netlist
update was also tried, and it turned the 5,775 scan flops back into plain
flops (*Tools*, section ECO), so it was not used.

The cones of those inputs were copied into the base: 314 gates, stopping at
base nets of equal values. The sweep then removed 434 gates and buffers of
the old cones. The first placement repair, aimed at the flow's usual 0.05 ns,
left 0.202 ns of routed setup slack into the changed registers, against
0.605 ns in 1.0, because the copied cone puts the gate ten levels before the
register. Aiming the repair at 0.6 ns, with the base cells dont_touch, gave
0.277 ns with no more cells. Hold was left to the rounds after routing, which
were not needed.

::

    ECO of hsync on the 1.0 layout

    changed register inputs            384
    cells added, spares included       1090
    spare cells                        468
    cells removed by the sweep         434
    base cells removed                 434
    base cells resized                 0
    fillers taken out                  1462
    nets routed anew                   1407
    new nets                           752
    router DRC violations              0
    antenna violations                 0

    Repair rounds on extracted parasitics, SRAM hold uncertainty 0.09 ns
    round    setup ns    hold ns    cells
    0           0.277      0.061    46529

    Worst slack into the changed registers (ns)
    check                   1.0        ECO
    setup slow            0.605      0.277
    setup fast            2.522      2.409
    hold slow             0.607      0.643
    hold fast             0.216      0.226

By the ECO's count 1,407 base nets have other wires than in 1.0, and
sign-off counts 2,639 rerouted nets. Only some of them connect to new cells:
the router moved the others to make way. The new wires also run beside some
untouched nets. The history
file's read path, whose cells and wires are those of 1.0, lost 0.15 ns in the
flow (0.680 to 0.529 ns): ``net1961`` on it extracts at 31.8 fF in sign-off
against 21.5 fF in 1.0, with its wire unchanged.

The copied cone takes register outputs at their flops, so SRAM 6's capture
register ``u_sram6.read_data[19]``, which in 1.0 drove one buffer, now also
drives a gate of the new cone over 84 fF of new wire. Its output path to
``scan_out[5]`` fell from 1.400 to 0.949 ns of setup slack at sign-off. The
path still meets its budget, and repair did not act on it. A later ECO should
let the patch finder take such inputs from the buffered copies of register
outputs.

Sign-off
--------

The configuration reads the ECO layout and the netlist of the new RTL. Its
``[frozen]`` table starts from the 1.0 DEF and keeps placement, pins, pin
order, outline and the clock tree. It excepts the 434 swept gates and the 26
spare flops, which the tree check counts as new sinks though their clock
pins are tied low. Two goals of the ECO require no base cell moved or
resized.

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 434 changes
            note: clock_tree: frozen.except allows 26 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 22 of 19430 compare points rest on 20000 random cycles

=================================  =====================  =====================
Figure                             1.0, run 11            1.1, run 12
=================================  =====================  =====================
Setup slack, slow, func            +0.723 ns              +0.332 ns
Setup slack, slow, shift           +22.59 ns              +22.60 ns
Hold slack, fast (both modes)      +0.062 ns              +0.062 ns
Hold slack, slow                   +0.266 ns              +0.263 ns
Flow against sign-off, setup       -0.04 to -0.20 ns      -0.12 to -0.16 ns
Router DRC, DRC, LVS               0, 0 markers, clean    0, 0 markers, clean
Cells, of them spare               45,866, none           46,522, 468
Cell area                          746,751 um2            755,233 um2
Cells added, removed, resized                             1,090, 434, 0
Cells moved                                               0
Nets rerouted, sign-off's count                           2,639
Wire length                        3.637 m                3.780 m
Power on the workload              44.8 mW                45.0 mW
IR drop, pins fed (VDD, VSS)       0.394 mV, 0.598 mV     0.404 mV, 0.598 mV
Metal2 density                     35.30% (run 10)        35.27%
=================================  =====================  =====================

``runs/signoff.csv`` holds the figures of a ``--record`` run of the same
layout in the working folder, before the release commit. ``record`` in the
release run compared them.

Spare cells
-----------

468 spare cells in 26 clusters, 338 gates and flops and 130 ties, 5,567 um2,
are placed with every base cell locked. A count after the ECO stage, the fill
and the finish found all 468 in place each time:

::

    spares 468 after 9_route, none missing, moved or resized
    spares 468 after 10_fill, none missing, moved or resized
    spares 468 after final, none missing, moved or resized

.. image:: ../doc/images/hsync_eco_region.png
   :width: 900

The region that holds most of the new cells (red), from the swap engine to
the report buffer, with the spare clusters (blue) near the control units.

Spoiled inputs
--------------

After both runs the same clone ran the spoiled-input checks. Each failed its
spoiled input, as it must, and so passed:

=============================  ==============================================================
Target                         Spoiled input
=============================  ==============================================================
``spares-bad``                 a spare moved by a site, one resized, one removed, one added
``eco-patch-check``            run once by hand on a copy of rtl/ with the gate on the
                               context flag; it failed on the difference (working folder)
``views-check-bad``            LEF pin turned round and one left out, LEF a site wider,
                               arcs missing from the typical model, slow model as the fast
                               one, a scan order with a flop missing
``checks-bad``                 scan netlists cut, looped and with two flops swapped; RTL
                               without a reset; square die; SRAM enables running in a hold
``fill-bad``                   fill across a strap, too close to one, and on TopMetal2
``chip-grid-ir-bad``           sources off the net, a grid that crosses no strap, a short
                               power table, a sign-off report of another layout
``check-floorplan-bad``        SRAM 3 turned, a pin on the wrong edge, the die a site wider
``mutant-proofs-bad``          two mutants of line 487, refuted after 617 and 693 s of 900 s,
                               and the control of line 262, refuted after 13 s
``mutant-tests-bad``           the detector's hold mutants, caught by the slow-sink run
``readback-mutants``           four mutants of the readback gate, caught by the config run
=============================  ==============================================================

Not run
-------

* The kit's extra DRC rules in the release run, which sign-off leaves out of
  a release of over 10,000 cells. They ran in the ``make signoff`` part and
  passed.
* The density deck ran once on the 1.1 layout as its own step (a copy of the
  configuration with density on, the ``drc`` group only), not in the release
  run. Only TM2.c failed there, which is the chip's.
* No fix has used a spare cell yet, and the views were not read by a chip.
