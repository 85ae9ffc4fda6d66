Run 06: clean rebuild and sign-off
==================================

This run checked that the committed files alone rebuild the signed-off
layout. A fresh clone of commit cc60b90 ran ``make signoff
SIGNOFF_FLAGS=--record`` with an empty build folder: synthesis, every layout
stage to GDS, the full sign-off, and the project's own checks on the final
layout. The commit also moved the flow from run-time copies of the SRAM
views to the kit's own views (the flow platform's copies write the A_DOUT
capacitance limit in farads) and ran the back end at 8 threads instead of 6.

::

    PASS  slack        39 of 39 items passed, 101 s
    PASS  lvs          10 of 10 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1260 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable only because the clone had no locked limits
beside it. The netlist, outline and every figure of the flow and of
sign-off equal those of run 05, and ``runs/signoff.csv`` came out
unchanged. The stages took about one minute to GDS, sign-off 22 minutes,
most of it DRC.

===============================  ========  ========
Figure                           Run 05    Run 06
===============================  ========  ========
Setup slack, func, slow (ns)     0.645     0.645
Hold slack, fast (ns)            0.061     0.061
Cell area (um2)                  730,476   730,476
Overflow against adjusted cap.   2,676     2,676
DRC markers                      0         0
===============================  ========  ========

The own checks passed: the scan shift simulation through all eight chains,
the four-state run (no control output unknown from the first cycle of
reset), and the targets report (starting utilization 0.5596, core 1.4993
wide to 1 tall, history file 166,061 um2 with +0.936 ns worst read-path
slack at the slow corner, on the flow's extraction).

Not run here: the kit's density rules, metal fill, and the hand-off views.
