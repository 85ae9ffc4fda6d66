Run 10: release candidate, commit ce81edd
=========================================

Commit ce81edd was put forward as release 1.0. A fresh clone of it, beside the
locked limits and with an empty build folder, ran ``make signoff`` and then
``signoff run signoff/hsync.toml --release`` on the layout that this built.
The same clone then ran the spoiled-input checks: ``make views-check-bad``,
``make checks-bad CHECKS_STAGE=final``, ``make fill-bad``, ``make
chip-grid-ir-bad`` and ``make check-floorplan-bad``.

::

    make signoff
    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hsync (not signed off): 29 passed; open: drc; not applicable: frozen,
    rebuilt, levels, faults

    signoff run signoff/hsync.toml --release
    FAIL  drc          3 of 4 items passed, 506 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL hsync (not signed off): 29 passed; failed: drc; not applicable: frozen,
    rebuilt, levels, faults

The release bars allow no open item, so the pending TopMetal2 density item
fails the release, and release 1.0 is not made. Every other check passed in
both runs. The final DEF is identical, byte for byte, to run 09's, and every
sign-off figure equals run 09's (``record`` compared all 18 recorded figures).
The project's own checks after sign-off passed as in run 09: scan shift with
every flop's position, the four-state run, the forced hold, the targets, the
views with the scan order, the drop under a chip grid and the mutant proofs
and bench runs with their controls.

Each spoiled-input check failed its spoiled input, as it must, and so passed:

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
=============================  ==============================================================

Not run: the kit's extra DRC rules in the release run, which sign-off leaves
out of a release of over 10,000 cells. They ran in the ``make signoff`` part
of this run and in run 09, and passed.
