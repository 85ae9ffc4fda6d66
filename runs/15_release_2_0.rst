Run 15: release 2.0, the 160 MHz speed grade
============================================

Release 2.0 is the 1.2 design closed at 160 MHz, a drop-in for the 1.2
macro with the same outline and pins (*Run 14: the 160 MHz speed grade,
trial and closure*). Commit 5d6a72f is release 2.0. A fresh clone of it,
beside the locked limits and with an empty build folder, ran ``make
signoff`` and then ``signoff run signoff/hsync_160.toml --release`` on the
layout that this built, and then every spoiled-input target that ``make
signoff`` does not run itself.

::

    make signoff
    spares 486 after final, none missing, moved or resized, 0 in use as listed
    signoff run signoff/hsync_160.toml
    PASS  slack        39 of 39 items passed, 100 s
    PASS  lvs          10 of 10 items passed, 453 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=51.697 period_ns=6.25 setup_slack_ns=0.23498 hold_slack_ns=0.089833
    SIGNOFF PASS hsync_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/hsync.toml
    PASS  slack        39 of 39 items passed, 86 s
    PASS  lvs          10 of 10 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=44.446 period_ns=7.27 setup_slack_ns=1.255 hold_slack_ns=0.089833
    SIGNOFF PASS hsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff run signoff/hsync_160.toml --release
    PASS  slack        39 of 39 items passed, 97 s
    PASS  lvs          10 of 10 items passed, 424 s
    PASS  drc          3 of 3 items passed, 506 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

All three verdicts are SIGNOFF PASS, and release 2.0 is made from this
commit. ``make signoff`` (85 minutes) then ran the project's own checks, and
each passed:

::

    correlate_timing: 0 endpoints over the aim, 0 absent from the flow's list
    gap flow minus sign-off: mean -0.054, least -0.080, most -0.001 ns      (setup, slow)
    gap flow minus sign-off: mean 0.000, least -0.003, most 0.003 ns        (hold, fast)
    pin_table: 282 pins of the DEF against 282 of the table, every pin and the die equal
    spares 486 after final, none missing, moved or resized, 0 in use as listed
    eco-patch-check: the 1.0 RTL with eco/readback_zero.patch eco/detect_off.patch, and the 1.1 RTL with the last, equal rtl
    SCAN PASS: 8 chains, 10172 shift edges, longest chain 722, 5775 flops in place after 10 loads
    XCHECK PASS: 750 cycles, control outputs known from the first cycle of reset
    HOLD PASS
    history file, cell area (um2)                        163592
    history read path, worst setup slack at slow (ns)    0.228
    targets: all passed
    views: all passed
    TM2 every 400 um, 10 um wide       vias     1.046   1.288    1.288   0.1073  VSS _34416_ (1245.1, 200.0)
    Metal2          38.25   35.00   60.00  +3.25

The clock tree check passed at every corner and mode, and the spoiled-input
targets of ``make signoff`` failed their inputs, as they must: pins, spares,
clock tree, density, the mutant proofs and bench controls, and the mutants
of the readback and detection gates. After the release run the clone ran
``make checks-bad CHECKS_STAGE=final``, ``views-check-bad``, ``fill-bad``,
``check-floorplan-bad``, ``chip-grid-ir-bad`` and ``hold-check-bad``, and
each saw its check fail on the spoiled input. The history read path's slack
of 0.228 ns is the flow's, on its extraction with fill; sign-off times the
same endpoint at +0.305 ns.

The final DEF of the clone equals that of the development build of run 14
byte for byte (sha256 53f7fed3ff8d), so every figure of run 14's closure
holds for the release. The GDS differs only in its header's date.

Against release 1.2
-------------------

==========================================  ===============  ===============  ===============
Figure                                      2.0, 160 MHz     2.0, 137.5 MHz   1.2 (run 13)
==========================================  ===============  ===============  ===============
period (ns)                                 6.25             7.27             7.27
setup slack, slow, func (ns)                +0.235           +1.255           +0.332
hold slack, fast (ns)                       +0.090           +0.090           +0.062
workload power (mW)                         51.7             44.4             44.6
static drop, worst rail                     0.048%           0.041%           0.050%
cells without buffers and ties              32,848           32,848           31,865
placed cells, spares included               46,698           46,698           46,522
spare cells, clusters                       486, 27          486, 27          468, 26
cell area (um2)                             758,497          758,497          755,233
wire length (m)                             3.63             3.63             not recorded
Metal2 density                              38.25%           38.25%           35.26%
flow against sign-off, setup, 20 worst      -0.001 to        not compared     -0.12 to
                                            -0.080 ns                         -0.16 ns
report latency, turn (cycles)               8, 42            8, 42            8, 42
==========================================  ===============  ===============  ===============

Not run
-------

CI in a fresh clone of fede3a8, which differs from 5d6a72f only in the run
record, the run table and the tools notes, with an empty HOME printed "ci: 11
passed, 0 failed" after 216 s (3 min 36 s).

The kit's extra DRC rules ran in both full sign-offs and not in the release
run, which leaves them out at this size. The flow was compared with sign-off
in mode func only, at the slow corner for setup and the fast corner for hold.
No test patterns were generated, and no chip has read the hand-off views.
