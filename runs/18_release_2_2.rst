Run 18: release 2.2, the fix of design review entry E3 as a metal-only ECO
===========================================================================

Release 2.2 is commit de14b5b: release 2.1 with the fault of design review
entry E3 fixed by one spare cell and new wires on Metal1 to Metal3 of the 2.1
layout. A fresh clone beside the locked limits, with an empty build folder,
ran the release steps one after the other.

* ``make signoff`` (106 min): ``make release21`` rebuilt 2.1 from commit
  9313099 to the final DEF of run 17 (856adb4c8fa4), the ECO stage ran on it,
  and sign-off passed the one layout at 160 MHz (31 passed, the power goal
  and the four goals of a metal-only change included) and at 137.5 MHz (31
  passed); then every own check, the BIST runs on the RTL, on the 2.1 RTL and
  on both final netlists among them.
* ``signoff run signoff/hsync_160.toml --release`` (8 min): SIGNOFF PASS, 31
  passed; release mode left out the kit's extra DRC rules, which both full
  sign-offs ran.
* The spoiled-input targets of the checks, views, floorplan, chip grid and
  hold each failed their input, as they must (``make signoff`` itself ran
  those of the pins, spares, ECO fill, clock tree, density, mutant proofs,
  power and power breakdown).
* ``make -C build/release21/tree views`` wrote the 2.1 views, and
  ``scripts/compare_liberty.py`` and ``cmp`` compared them with the 2.2 views.
* ``make releases`` (14 min): releases 1.0, 1.1, 1.2 and 2.0 rebuilt from
  their commits, with final DEFs equal to those of runs 11, 12, 13 and 15
  (a3bbcae923db, 992d42634a99, 32a2b34fa62d, 53f7fed3ff8d); 2.1 stood
  already built and checked by ``make signoff``.

The final DEF of 2.2 is 629898770303, equal to the development build's.

The fault and its tests
-----------------------

In 2.1 a ``bist_en`` pulse that had fallen again by the cycle in which the
swap engine called off a started packet let TREADY rise in the next cycle,
so the called-off packet's first beat came in, and a grant that followed left
the rest of the packet on the port. A reading of the RTL widened the entry:
every packet that goes straight to the consume state (configuration,
readback, reserved, and turns of unconfigured or out-of-range carriers) has
TREADY enabled from its first cycle, so a pulse in its start cycle or the
next does the same.

The interface and the specification were written first, with the outcome of
each case by the cycle of the pulse (*HSYNC interface*, section BIST). Then
came the BIST testbench, ``tb/hsync_bist_tb.sv``, with ten runs that check at
the ports only, so that the same runs serve the RTL and a netlist. Each
sweeps the pulse over the window from the cycle in which the packet's first
beat is offered to the cycle in which it is taken, with three cycles either
side, at lengths 1, 2, 3 and held until the grant. The window is measured on
an undisturbed trial of the same traffic first. The runs cover live turns
with cleared and valid contexts, configuration, readback and reserved
packets, turns of unconfigured and out-of-range carriers, back-to-back turns,
a full report buffer in the window, pulses during a grant, pulses in the
cycles of the first and last beats, and a reset in the window with an access
in the first cycle after it. No packet may be split by a grant, no beat may
be taken under ``bist_ready``, and every report must be the interface's.

On the 2.1 RTL and on the 2.1 final netlist eight runs fail, with the same
line and cycle in both, and the gate testbench's ``called_off_open`` fails
too. On the 2.2 RTL and on the 2.2 final netlist all ten pass::

    2.1 RTL (make bist-tests-21) and 2.1 final netlist (make bist-netlist-21)
    turn_window: FAIL BENCH FAIL test=turn_window cycle=2337: s_axis_tready high 2 cycles
      after bist_en with the first beat of the turn of carrier 5 (32 beats) waiting
    config_window: FAIL BENCH FAIL test=config_window cycle=829: ... the configuration of carrier 5
    readback_window: FAIL ... cycle=1151: ... the readback of carrier 5 (1 beat) waiting
    unconfigured_window: FAIL ... cycle=974: ... the turn of carrier 39 (32 beats) waiting
    keep_path: FAIL ... cycle=2841      back_to_back: FAIL ... cycle=3329
    hold_window: FAIL ... cycle=353     grant_pulse: FAIL ... cycle=263
    first_last_beat: BENCH PASS         reset_window: BENCH PASS
    called_off_open (gate testbench, 2.1 RTL): Assertion failed in
      hsync_gate_tb.dut.u_input.queue_empty_between
    2.2 RTL (make bist-tests), 2.2 final netlist (make bist-netlist), make gate-tests:
      every run BENCH PASS

The 2.1 builds of the BIST testbench leave the RTL's assertions out, so that
each failure is the testbench's own, as on a netlist.

The change
----------

One term joins the input of the ``s_axis_tready`` register in
``hsync_input``: ``!packet_abort``, the engine's call-off, which is formed
from registers alone (the request, the beat count, ``in_packet`` and the
front state). It keeps TREADY low in the cycle after a call-off whatever
``bist_en`` does then. In the states that can be reached it equals blocking
TREADY while the request is high and no beat has come, but the netlist
change taps the call-off net itself, so the RTL is written in that form and
equivalence needs no invariant. ``eco/bist_call_off.patch`` keeps the change
against the 2.1 RTL, and ``make eco-patch-check`` applies it and compares.

``make bist-mutants`` catches seven mutants of the term, each by a named run
and message: the term left out, ``bist_en`` on an untouched packet in its
place, the packet start in its place, the call-off a cycle late, the
untouched packet alone, the term inverted, and the term joined by an or. An
eighth, the term taken only with ``advance`` high, cannot differ, since the
register's input is already low whenever ``advance`` is, and ``make
bist-mutant-proof`` proves it equal from reset.

The ECO
-------

``make release21`` built the 2.1 layout from commit 9313099. Its final DEF
equals run 17's (``runs/17_release_def.sha256``, 856adb4c8fa4), and the ECO
stage checks that again before it starts. ``flow/eco_metal.tcl`` finds by
query the register and the a221oi at its input, the o21ai and nor2 of the
term that registers alone feed, and the call-off net (the inverter after the
nand4 that takes the BIST request and the "no beat yet" net, whose fan-in
must be exactly the request, ``in_packet``, the six ``port_count`` and three
``front`` registers). It wires the nearest free ``or2`` between the nor2's
second input and the call-off net::

    Metal-only ECO of hsync on the 2.1 layout

    spare cells used                   1
    cells added, removed, moved        0
    nets rerouted                      2
    nets that keep wires, new branch   1
    new nets                           1
    layers of the touched nets         Metal2-Metal3
    fill shapes taken out              225
    router DRC violations              0
    antenna violations                 0
    wiring faults                      0

    Spare cells used
      spare                cluster  master          output net           function
      spare_c16_or2_0      c16      sg13g2_or2_1    tready_hold          _01342_ or packet_abort, into _29498_/B

    Nets tapped and pins moved
      _00728_ (packet_abort, from _28883_) to spare_c16_or2_0/B
      _01342_ to spare_c16_or2_0/A
      _29498_/B from _01342_ to tready_hold

    Nets routed anew
      _01342_
      spare_c16_low_1
      tready_hold
    Nets with a new branch
      _00728_

.. image:: ../doc/images/hsync_eco_metal_region.png
   :width: 600
   :alt: The spare or2 of cluster c16 in use, boxed in red, with its new wires

The region of the change (``make eco-pictures``): the spare in use boxed in
red, the other spares of cluster c16 in blue, the new wires in colour, and
the cells of 2.1 in grey.

Three nets were routed again and one gained a branch. Everything touched was
held to Metal2 and Metal3 by a layer range, and the call-off net kept its
wires. The router moved two untouched nets on Metal2 and Metal3 to make room.
By the comparison of the two final DEFs (``build/eco_metal/layers.rpt``)::

    layer       wire added   removed  vias added  removed  patches  fill added  removed  changed
                      (um)      (um)
    On a metal layer the vias are those whose enclosures lie on it, from the cuts below and above.
    Cont               0.0       0.0           0        0        0           0        0  no
    Metal1             0.0       0.0           5        4        0           0        0  yes
    Via1               0.0       0.0           5        4        0           0        0  yes
    Metal2           224.7      36.8          28       11        4           5       27  yes
    Via2               0.0       0.0          23        7        0           0        0  yes
    Metal3           213.2      43.7          23        7        0           3       11  yes
    Via3               0.0       0.0           0        0        0           0        0  no
    Metal4             0.0       0.0           0        0        0           0        0  no
    Via4               0.0       0.0           0        0        0           0        0  no
    Metal5             0.0       0.0           0        0        0           0        0  no
    TopVia1            0.0       0.0           0        0        0           0        0  no
    TopMetal1          0.0       0.0           0        0        0           0        0  no
    TopVia2            0.0       0.0           0        0        0           0        0  no
    TopMetal2          0.0       0.0           0        0        0           0        0  no

    layers changed: Metal1 Via1 Metal2 Via2 Metal3
    layers unchanged: Cont Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
    nets with other wires or vias: 6
      new nets: 1
      nets the ECO rerouted: 3
      other nets, moved by the router: 2 (_12193_ u_lock.current\[39\])
    sections equal: COMPONENTS PINS SPECIALNETS
    sections changed: none

On a metal layer the via counts are the enclosures of the cuts below and
above it, so Metal1 changes only by the Via1 cuts on the or2's and the
tapped cells' pins. The masks of the spin are Metal1, Via1, Metal2, Via2 and
Metal3. Fill came out of 225 windows on Metal1 to Metal3 and was laid again
in them. Sign-off's ``frozen`` check found no change in the base layers, the
placement, pins, pin order, outline and clock tree, or in Via3 to TopMetal2.

Two other forms of the change were routed first, each from the same 2.1
database in under a minute:

============================================  =======  ====================================
Form                                          Spares   Layers changed
============================================  =======  ====================================
nand2 (request, port_count zero) and and2     2        Metal1 to Metal4, Via1 to Via3: the
into the o21ai's input                                 three nets routed again had each a
                                                       piece on Metal4
a21oi and inverter into the nor2's second     2        Metal1 to Metal4, Via1 to Via3: the
input, tapped nets left free to any layer              router took Metal4 for the branches
or2 with the call-off net into the nor2,      1        Metal1 to Metal3, Via1 and Via2
every touched net on Metal2 and Metal3
============================================  =======  ====================================

The first two forms tapped nets that have wire on Metal4, which a layer range
below it routes anew, and in the first the router also moved an untouched net
onto Metal4. The call-off net has no wire above Metal3, and its branch fits
on Metal2 and Metal3.

Timing through the change, on the flow's extraction with the fill, against
the 2.1 layout (``build/eco_metal/eco_metal_timing.rpt``, ns)::

    Worst slack of the paths through the changed nets and beside them, on extracted wires (ns)
    paths                  corner check       2.1      2.2
    request_to_tready      slow   setup      none    2.786
    request_to_tready      fast   setup      none    4.835
    request_to_tready      slow   hold       none    2.613
    request_to_tready      fast   hold       none    0.927
    call_off_to_tready     slow   setup      none    1.976
    call_off_to_tready     fast   setup      none    4.543
    call_off_to_tready     slow   hold       none    2.464
    call_off_to_tready     fast   hold       none    0.875
    call_off               slow   setup     1.248    1.079
    call_off               fast   setup     4.226    4.162
    call_off               slow   hold      1.295    1.400
    call_off               fast   hold      0.484    0.521
    call_off_to_flag_gate  slow   setup     2.288    2.134
    call_off_to_flag_gate  fast   setup     4.616    4.563
    call_off_to_flag_gate  slow   hold      2.200    2.304
    call_off_to_flag_gate  fast   hold      0.810    0.845
    ready_term             slow   setup     2.322    1.522
    ready_term             fast   setup     4.641    4.376
    ready_term             slow   hold      1.632    1.634
    ready_term             fast   hold      0.581    0.581
    blocked_term           slow   setup     2.322    1.522
    blocked_term           fast   setup     4.641    4.376
    blocked_term           slow   hold      1.668    2.176
    blocked_term           fast   hold      0.592    0.761
    tready_input           slow   setup     1.064    1.064
    tready_input           fast   setup     1.944    1.944
    tready_input           slow   hold      0.581    0.581
    tready_input           fast   hold      0.218    0.218
    s_axis_tready_output   slow   setup     1.136    1.134
    s_axis_tready_output   fast   setup     2.401    2.401
    s_axis_tready_output   slow   hold      1.419    1.420
    s_axis_tready_output   fast   hold      0.477    0.477
    bist_en_input          slow   setup     0.551    0.551
    bist_en_input          fast   setup     1.702    1.702
    bist_en_input          slow   hold      0.393    0.393
    bist_en_input          fast   hold      0.135    0.135

    New nets at the slow corner
    net                  driver                wire (um)  load (pF)  slew (ns)
    tready_hold          spare_c16_or2_0           155.3     0.0358      0.235

The or2 and 155 um of new wire lie on paths that registers alone start, and
those keep at least 1.52 ns of setup slack at the slow corner (the nor2's
input, ``ready_term`` and ``blocked_term``). The call-off net's other paths,
among them the flag clock gate's enable, lost 0.17 ns to the new branch and
keep 1.08 ns. No hold slack in the table fell. The ``s_axis_tready`` output path
and the ``bist_en`` input path are within 2 ps of 2.1, and so is every other
port path: the Liberty views of ``make views`` differ from 2.1's only in the
``clk`` to ``s_axis_tready`` arc of the slow view, 1.5 to 1.8 ps later, and
every other table lies within 1 ps (``scripts/compare_liberty.py``, which
was seen to flag a table spoiled by 50 ps). The LEF, both SDC files and the
scan order are equal to 2.1's byte for byte.

Sign-off
--------

Excerpts of the release run's reports::

    signoff run signoff/hsync_160.toml (build/signoff-full.log)
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed
          base_layers, placement, pins, pin_order, outline, clock_tree: 0 changes
          layer/Via3 ... layer/TopMetal2: 0 changes; nets_rerouted 7
    PASS  mutants      2 of 2 items passed
          all: 28 of 30 caught; control: 20 of 20
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  goals        10 of 10 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
          power_mw 41.342 (at most 46.5)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsync_160: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=41.342 period_ns=6.25 setup_slack_ns=0.34686 hold_slack_ns=0.10039
    signoff run signoff/hsync.toml (build/signoff-137.log), the same layout at 7.27 ns
    PASS  drc          3 of 3 items passed, 1363 s
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsync: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=35.543 period_ns=7.27 setup_slack_ns=1.3669 hold_slack_ns=0.10039
    signoff run signoff/hsync_160.toml --release (build/signoff-release.log)
    PASS  frozen       14 of 14 items passed, 191 s
    PASS  drc          3 of 3 items passed, 487 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS hsync_160: 31 passed; not applicable: rebuilt, levels, faults

The sign-off's ``nets_rerouted`` counts seven nets: the four that the ECO
touched, the new net, and the two that the router moved. Its mutant draw for
2.2 leaves two survivors, ``rtl/hsync_swap.sv`` lines 530 and 271 (the
``FRONT_CONSUME`` term of ``packet_abort``, a survivor of 1.1's draw too);
``make mutant-proofs`` proves both equal to the design from reset.

Figures against release 2.1
---------------------------

The ECO left every figure of run 17 that sign-off reports within its last
digit, but for the wire length and the cells of the new synthesis.

=============================================  =====================  =====================
Figure                                         2.2, run 18            2.1, run 17
=============================================  =====================  =====================
Setup slack, func, slow, 160 MHz (ns)          +0.347                 +0.347
Setup slack at 137.5 MHz (ns)                  +1.367                 +1.367
Hold slack, fast and slow (ns)                 +0.100, +0.318         +0.100, +0.318
Power at 160 MHz (mW)                          41.342                 41.341
Sequential, clock, combinational, macro (mW)   20.11, 7.01, 11.35,    20.11, 7.01, 11.35,
                                               2.87                   2.87
Power at 137.5 MHz (mW)                        35.543                 35.542
Static drop, pins fed; 400 um chip grid        0.041%; 0.078%         0.041%; 0.078%
Metal2 and Metal3 density                      38.10%, 38.64%         38.10%, 38.63%
Cells placed; spares free, in use              46,099; 539, 1         46,099; 540, 0
Wire length (um)                               3,704,040              3,703,680
Cells synthesized from the RTL                 34,049                 34,018
Register skew, slow; SRAM advance (ns)         0.252; 0.848 to 0.881  0.252; 0.848 to 0.881
Flow against sign-off, 20 worst ends (ns)      setup 0.000 to 0.081   setup 0.000 to 0.081
                                               (mean 0.044), hold     (mean 0.044), hold
                                               within 0.006           within 0.006
=============================================  =====================  =====================

The or2 switches with the call-off and the nor2's term, and its wire adds
about 0.4 uW. The 31 cells more in the synthesis of the 2.2 RTL are the
equivalence reference of sign-off, not the layout, whose cells are those of
2.1 one for one.

Not run, and weaknesses
-----------------------

* The router moved two untouched nets, ``_12193_`` and ``u_lock.current[39]``,
  on Metal2 and Metal3 to make room for the new wire. They lie on the changed
  masks, and sign-off's ``nets_rerouted`` counts them.
* Sign-off's mutation figure is 28 of 30 (93.3%), below 2.1's 29 of 30. The
  draw for the 2.2 RTL took ``front == FRONT_CONSUME`` stuck at 1 in
  ``packet_abort`` (line 271), which no test can catch, since a started
  packet is only ever at load, turn or consume; ``make mutant-proofs``
  proves it equal from reset, as it did for 1.1. The 20 of 20 in control
  logic, coverage (99.5% and 99.0%), the bench, forced hold, four-state run
  and the gate, detection and readback mutants are at 2.1's figures.
* The eighth mutant of the new term is proved equivalent, not caught; the
  other seven are caught.
* The ECO's slack table is the flow's, on its own extraction with the fill.
  Sign-off timed the whole layout, so every path of the change is in its
  ``slack`` check, but it reports no table by path against 2.1.
* ``scripts/compare_liberty.py`` compares the tables of the timing arcs. It
  does not compare pin capacitances or the other attributes of the views.
* The BIST testbench checks at the ports only. Its run with a full report
  buffer can start the hold only in the cycle in which the turn's TREADY would
  rise, so it covers the end of the window and not its first cycles. Its
  reset run does not offer the packet that the reset cut off again, and its
  first- and last-beat run has no pulse of three cycles. The counts that show
  that call-offs, keep-path call-offs and dropped pulses really happen in the
  runs came from a probe with hierarchical references during development,
  which is not in the repository.
* One of its checks rests on a reading of the interface: a started packet
  takes one beat a cycle while its beats are offered, but for the one cycle
  after a first beat taken with ``bist_en`` high and the cycles of a hold.
* The 2.1 builds of the BIST testbench leave the RTL's assertions out, so
  that a failure there is the testbench's own. With them in, 2.1's
  ``queue_empty_between`` assertion fires first whenever a live turn is
  called off.
* In 2.1 the stray beat often gives no wrong report, because the engine
  restarts the packet under its own TUSER. The exception found is a one-beat
  live turn, which restarts after its context load and reports the carrier of
  the next packet.
* The flow's fill stage of a fresh layout (``flow/fill.tcl``, ``make
  fill-bad``) was not run: 2.2 takes its fill from 2.1 and the ECO's own fill
  stage, which ``make eco-fill-bad`` spoils.
* ``build/flow``, a fresh layout of the 2.2 RTL, was built only through
  placement, by CI. It is not the release.
* The commits after the release commit de14b5b add the tools notes, these
  documents, ``make release21-check-bad`` (the DEF check against a spoiled checksum,
  which ``make signoff`` now runs; it was run on the development build, where
  it failed as it must), and ``runs/signoff.csv`` recorded by sign-off with
  ``--only size,routing,power,slack`` on the development build, whose final
  DEF equals the release run's. The release run's ``record`` check passed
  against the file as it stood before.
* ``duplicates`` lists the testbench's port list beside the other testbenches'
  and the spoil procedure of ``scripts/eco_fill_spoil.tcl`` beside
  ``scripts/fill_spoil.tcl``; they were left as they are.
* No chip has read the 2.2 views.
