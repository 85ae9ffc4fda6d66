Run 23: hand-off of release 4.0, a release run of the head
==========================================================

Release 4.0 (772ddf7, run 22) is signed off, and its layout stays as it is.
The work that followed changed only the testbenches, the model, the mutant
proofs and the documents, so this run shows that the head still builds the
released layout and views and passes every check, old and new. A fresh clone
of commit d1e0964 beside the locked limits, with an empty build folder, ran
the release steps one after the other.

* ``make signoff`` (88 min): the flow laid the HSYNC64 RTL out at level
  ``hsync64`` to a final DEF of 97046b3b963e, that of release 4.0, and
  ``signoff run signoff/hsync64.toml`` passed it (30 passed, the die and
  bench goals and the record included). Then every own check at level
  ``hsync64``, as in run 22, with the new ones: the mutant proofs at both
  variants, the BIST testbench's new runs on the RTL of both variants, on the
  2.1 RTL and on the final netlist, its planted faults, and the check of the
  gate testbench's guard on a planted fault. Every spoiled input failed as it
  must, and the log has no "Nothing to be done".
* ``signoff run signoff/hsync64.toml --release`` (9 min): SIGNOFF PASS, 30
  passed.
* The spoiled-input targets of the checks, views, chip grid and hold each
  failed their input, as they must.
* ``make mutant-proof-capture`` (9 min), the proof of sign-off's mutant 18,
  ended without an answer at both variants (exit 2), as in its trials. It is
  the one miss of this run, listed in ``tb/pending``.

``make releases`` was not run again, since no release rule or checksum
changed after run 22.

Sign-off
--------

Excerpts of the release run's reports::

    signoff run signoff/hsync64.toml (build/signoff-full.log)
    PASS  bench        15 of 15 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  slack        39 of 39 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 352 s
            note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a
            RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 1509 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=36.46 period_ns=7.27 setup_slack_ns=0.55549 hold_slack_ns=0.072627
    signoff run signoff/hsync64.toml --release (build/signoff-release.log)
    SIGNOFF PASS hsync64: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of sign-off equals run 22's: setup +0.555 ns, hold +0.073 ns,
36.46 mW, lines 99.5% and branches 99.0%, 28 of 30 mutants and 20 of 20 in
control logic. So ``runs/signoff.csv`` was not recorded again. The flow
against sign-off at the 20 worst endpoints, the clock arrivals and the
density by layer are also run 22's (setup 0.000 to 0.102 ns pessimistic,
mean 0.070 ns; Activ 36.28%).

The hand-off views
------------------

``make views`` wrote the same files as release 4.0's run. The LEF, the three
Liberty views, both netlists, the SPEF, both SDC files and the scan order are
equal to run 22's byte for byte. The GDS differs only in the dates of its
218 library and cell header records: with those dates blanked both streams
give the same sha256 (68bd818e5824), and a copy with one bit flipped gives
another. So release 4.0 stays commit 772ddf7, and a chip that took its views
needs nothing new.

========================  ============
File                      sha256
========================  ============
``hsync64.lef``           a307ae2c07e4
``hsync64_slow.lib``      2ec64bef3899
``hsync64_typ.lib``       b5102360370e
``hsync64_fast.lib``      a9c8c4640dc7
``hsync64.v``             846da3ef60ad
``hsync64_sim.v``         e7862182415c
``hsync64.spef``          e6b6fcfb7349
``hsync64.sdc``           dd7a70aa03e9
``hsync64_shift.sdc``     8e3a46b290fe
``hsync64_scan.txt``      0b1fb40cf92d
========================  ============

The new checks
--------------

The BIST testbench's new runs, on the RTL and on the final netlist (the
simulator, 4 threads)::

    hold_start_turn: BENCH PASS (2248 ms)        netlist 22880 ms
    hold_start_config: BENCH PASS (1284 ms)      netlist 9697 ms
    hold_start_load: BENCH PASS (1741 ms)        netlist 15736 ms
    reset_reoffer: BENCH PASS (39 ms)            netlist 840 ms

On the 2.1 RTL the three hold runs fail by entry E3, as they must::

    hold_start_load: FAIL BENCH FAIL test=hold_start_load cycle=271669: s_axis_tready high
    2 cycles after bist_en with the first beat of the turn of carrier 5 (32 beats) waiting

and each planted fault of ``make bist-faults`` fails only runs that read rows
back, for example::

    hold_start_load: FAIL BENCH FAIL test=hold_start_load cycle=154111: report: expected
    030000093e01f500, got 050000003e01f500 (... 32 beats ahead with samples from beat 22 ...)

The gate testbench on the final netlist took its guard from the netlist's
own registers::

    gate_netlist_top: 22 ports, 6 outputs from the netlist; in_packet from
    \u_input.in_packet$_DFFE_PP0P_; s0_valid from \u_input.s0_valid$_DFFE_PP0P_

and failed with the guard read as 0 ("no bist_en pulse came while a turn had
started without a beat") and on a netlist without the register ("0 instances
named \u_input.in_packet$... in hsync64, not one"). The mutant proofs took 20
and 18 s at ``hsync64`` and 18 and 15 s at ``hsync``, at 8 threads. The proof
of mutant 18::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
    share at 277 s; no-proof no relation between the registers was found

Not checked
-----------

* Mutant 18 has no proof and no test can catch it (*HSYNC integration
  notes*, section Not checked).
* The hold runs reach every cycle of a packet's window but the sixth and
  seventh of a turn's context load, where no report is written; that this
  cannot happen is reasoned from the engine's schedule.
* The release run's commit, d1e0964, is not the head: the commits after it
  change documents only (this record, the README, the release notes and
  the tools notes).
* ``bist-netlist-21``, the BIST runs on a 2.1 netlist, was not run.
* No chip has read the hand-off views.
