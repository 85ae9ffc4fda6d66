Run 11: release 1.0, commit 56b68bf
===================================

Commit 56b68bf is release 1.0. A fresh clone of it, beside the locked limits
and with an empty build folder, ran ``make signoff`` and then ``signoff run
signoff/hsync.toml --release`` on the layout that this built. The RTL is the
frozen one of commit 7fbed3d, and the flow is that of run 09.

Since run 10 the block's sign-off no longer runs the kit's density rules.
They are chip rules: the global ones, TM2.c among them, hold over the whole
chip, and the block leaves TopMetal2 to the chip. The chip's density run
covers the block, and the integration notes give the block's figures by
layer from run 10's density deck. Nothing else in the layout changed: the
final DEF is identical to run 09's and run 10's byte for byte, and the GDS
has the same cells and shapes as run 10's (KLayout's layout comparison).

::

    make signoff
    PASS  drc          3 of 3 items passed, 1559 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff run signoff/hsync.toml --release
    PASS  lvs          10 of 10 items passed, 566 s
    PASS  drc          3 of 3 items passed, 568 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both verdicts are SIGNOFF PASS, and the release is made from this commit.
A clone of the repository carries no release tag, so release 1.0 is named by
this commit and this record. ``record`` found every one of the 18 recorded figures within
2% of ``runs/signoff.csv``, so that file, written in run 09, stands. The
project's own checks after sign-off passed: the scan shift simulation with
every flop's position, the four-state run after reset, the forced hold, the
targets, the views with the scan order, the drop under a chip grid and the
mutant proofs and bench runs with their controls.

Figures
-------

===============================  ===================================
Figure                           Run 11
===============================  ===================================
Setup slack, slow, func          +0.723 ns
Setup slack, slow, shift         +22.59 ns
Hold slack, fast (both modes)    +0.062 ns
Hold slack, slow                 +0.266 ns
Overflow, adjusted / real        859 / 0
Router DRC, DRC, LVS             0, 0 markers, clean
Cell area                        746,751 um2 (45,866 cells)
Power on the workload            44.8 mW
IR drop, pins fed (VDD, VSS)     0.394 mV, 0.598 mV
Drop under TopMetal2 every 400   1.11 mV (0.092%)
===============================  ===================================

Mutant proof controls
---------------------

The controls of ``make mutant-proofs-bad`` changed in this release. In run
10 the check accepted its one control (load_active stuck at 0 in lane 0)
whether eqcheck refuted it or ended undecided, so it could pass on a
time-out alone.
Now two controls of the same line (``hsync_swap.sv`` line 486) must each end
NOT-EQUIVALENT with a trace, within a budget of 900 s. The workload run
catches both as well.

::

    tail_load_late: the workload run failed, as it must:
    BENCH FAIL test=workload case=workload cycle=11530: report 1: expected 02e1ac35ee37d500 ...
    mutant proof: eqcheck ended with 1 after 602 s (only 0 is a proof)
    mutant-proofs-bad: eqcheck refuted tail_load_late, as it must:
    the designs differ at u_sram4.u_macro.A_DIN[63] in frame 456
    tail_load_active_low: the workload run failed, as it must:
    BENCH FAIL test=workload case=workload cycle=12113: report 3: expected 0d7c9ab7c2075500 ...
    mutant proof: eqcheck ended with 1 after 684 s (only 0 is a proof)
    mutant-proofs-bad: eqcheck refuted tail_load_active_low, as it must:
    the designs differ at u_sram0.u_macro.A_DIN[63] in frame 726

The proof of the surviving mutant passed in 35 s. The controls' traces came
after 602 and 684 s of their 900 s, so a slower machine could run out of
budget; the check then fails rather than pass.

Spoiled inputs
--------------

After both runs the same clone ran the spoiled-input checks. Each failed its
spoiled input, as it must, and so passed:

=============================  ==============================================================
Target                         Spoiled input
=============================  ==============================================================
``views-check-bad``            LEF pin turned round and one left out, LEF a site wider,
                               arcs missing from the typical model, slow model as the fast
                               one, a scan order with a flop missing
``checks-bad``                 scan netlists cut, looped and with two flops swapped; RTL
                               without a reset; square die; SRAM enables running in a hold
``fill-bad``                   fill across a strap, too close to one, and on TopMetal2
``chip-grid-ir-bad``           sources off the net, a grid that crosses no strap, a short
                               power table, a sign-off report of another layout
``check-floorplan-bad``        SRAM 3 turned, a pin on the wrong edge, the die a site wider
``mutant-proofs-bad``          two mutants of the survivor's line, as above
``mutant-tests-bad``           the detector's hold mutants, caught by the slow-sink run
=============================  ==============================================================

Not run
-------

* The kit's density rules, which the block's sign-off no longer runs. Their
  figures for this layout are those of run 10.
* The kit's extra DRC rules in the release run, which sign-off leaves out of
  a release of over 10,000 cells. They ran in the ``make signoff`` part of
  this run and passed.
* The hand-off views were not read by a chip.
