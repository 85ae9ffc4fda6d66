Run 24: release 4.1, the TREADY repair
======================================

Release 4.1 is commit 85c54fa: HSYNC64 with the input unit's TREADY repaired
(*HSYNC design review*, entry E4), laid out again at level ``hsync64`` by the
flow of 4.0 with no change to the floorplan, pins, constraints or settings.
This record covers the fault, the repair, the new bench run, the development
build of the repaired RTL and the release run of 85c54fa.

The fault
---------

A source that offers a packet's last beat only in every other cycle never got
it in. The TREADY register's input counted a raised TREADY as a taken beat::

    port_full = (packet_type != PACKET_RESERVED)
             && ({1'b0, port_count} + 7'(tready) > {1'b0, length_last});

With every beat but the last taken and TREADY high, a cycle without an offer
made ``port_full`` true, so TREADY fell, and in the next cycle it rose again.
TREADY toggled until the beat met it, and the packet's start fixed its phase
so that a source offering every other cycle always met it low. The input then
stopped for good, behind a readback, a configuration or a turn alike. The
queue's ``room`` term counted TREADY the same way (``!tready``) while S0
waited for the engine. Every release since 1.0 has both terms: the alternate
run below fails on the RTL of 1.0, 1.1, 1.2, 2.1, 2.2 and 4.0 (2.0 has the
RTL of 1.2, and 3.0 that of 2.2).

The repair
----------

Both terms take the accept instead (commit e228db0, and
``eco/tready_accept.patch``)::

    port_full = (packet_type != PACKET_RESERVED)
             && (port_count > length_last || (accept && port_count == length_last));
    room      = !s0_valid || (skid_valid ? (leave && !accept) : (leave || !accept));

``port_full`` compares registers and ANDs in the accept, so
``s_axis_tvalid`` now reaches the TREADY register through a few gates. The
sample stream's worst input setup slack went from 1.062 to 1.036 ns at slow,
against its 2.9 ns budget. The 40-carrier build without the define is proved
equal to 2.2's RTL with the patch, and the unpatched 2.2 RTL is refuted
(``make rtl-equivalence``, ``rtl-equivalence-bad``).

The bench
---------

The new run ``+test=alternate`` (the readback and errors cases) offers the
last beat of every packet only in every other cycle with the earlier beats
back to back, then every beat so, each in even and in odd cycles and from a
reset. Reports are checked against the case as in every run, and a beat
that waits more than 27 cycles after its first offer fails the run (17 cycles
behind a turn that ended early, 9 for a context load, one for the offer's
phase). To free a slot, warmup, wrap and peak became one run at hsync, and
fullscale joined the plain run at hsync64.

On the repaired RTL the run passes at both variants (412 and 446 ms), with a
longest wait of 24 cycles. On the unrepaired input unit every one of its four
passes fails at both variants::

    test=alternate,offer=last,phase=even FAIL BENCH FAIL test=alternate
    case=hsync64_readback cycle=32: beat 0 of 1 of the readback request for
    carrier 0 (item 1) not taken 28 cycles after its first offer, limit 27

With other cases the failure names a turn's beat 31 of 32 or a configuration's
beat 3 of 4. Sign-off's gate simulation of the same bench on 4.0's netlists,
rebuilt from 772ddf7 to its final DEF 97046b3b963e, failed only this run, from
all four starts::

    FAIL  gatesim      22 of 24 items passed, 125 s
        fail synth/test=alternate,case=readback,errors: fails from seed1, seed2, seed3, ones
        fail final/test=alternate,case=readback,errors: fails from seed1, seed2, seed3, ones

The head's bench built with the RTL of each earlier release (design.json of
that release) fails the alternate run in the same way at 56b68bf, cfbe10d,
45c206d, 9313099, de14b5b and 772ddf7.

The development build
---------------------

``make signoff`` on a worktree of the repaired RTL (044bbf9, with an empty
build folder) laid it out to a final DEF of eb26957dc464 and passed every
step, sign-off and own checks alike, in 145 min beside other jobs. Its
sign-off gave SIGNOFF PASS at ``hsync64`` (30 passed). The release run below
rebuilt the same DEF from 85c54fa.

The release run
---------------

A fresh clone of 85c54fa beside the locked limits, with an empty build
folder, ran the release steps. Two earlier starts, at a913e70 and 028ea6c,
were stopped during sign-off when the bench gained its check of TREADY's
return after a hold and two make rules were merged; neither is counted here.

* ``make signoff`` (140 min beside other jobs): the flow laid the repaired RTL out at level
  ``hsync64`` to a final DEF of eb26957dc464, equal to the development
  build's, and ``signoff run signoff/hsync64.toml`` passed it (30 passed, the
  die and bench goals and the record included). Then every own check at
  level ``hsync64`` as in run 23, the RTL equivalence against 2.2's RTL with
  the patch and its refutation of the unpatched RTL included, and the BIST
  and gate testbenches on the final netlist. Every spoiled input failed as it
  must, and the log has no "Nothing to be done" and no make error. Its exit
  code was not kept, because the script that ran the steps in turn was
  stopped while ``make signoff`` went on alone, so that ``--release`` and the
  spoiled-input targets could run beside it; the log ends on the last step of
  ``gate-netlist-bad``.
* ``signoff run signoff/hsync64.toml --release`` (14 min, beside the own
  checks): SIGNOFF PASS, 30 passed; release mode left out the kit's extra
  DRC rules, which the full run ran.
* The spoiled-input targets of the checks, views, hold, scan, targets and
  four-state run failed their inputs as they must, in a second clone of
  85c54fa whose flow rebuilt the same DEF (``checks-bad``, ``views-check-bad``,
  ``hold-check-bad``, ``scan-check-bad``, ``targets-bad``, ``xcheck-bad``),
  and ``chip-grid-ir-bad`` in the release clone (18 s)::

      FAIL build/flow/final.def (sha256 eb26957dc464) is not the layout that
      build/ir/bad/report.json signed off (000000000000)
      FAIL full VDD: 0.481 mV, sign-off 0.962 mV
* ``make mutant-proof-capture`` and ``make mutant-proof-room``, in a second
  clone of 85c54fa, ended without an answer (exit 2, 594 and 571 s), as in
  their trials. They are the listed misses of ``tb/pending``.
* ``make release40`` (in the work tree, on the rule of 85c54fa) rebuilt 4.0
  from 772ddf7 to its DEF 97046b3b963e.
* ``runs/signoff.csv`` was recorded again on this layout with ``--only
  size,placement,routing,power,slack --record``.

Excerpts of the release run's reports::

    signoff run signoff/hsync64.toml (build/signoff-full.log)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  slack        39 of 39 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 410 s
    PASS  power        3 of 3 items passed, 497 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 636 s
            note: survivor 0 (all): rtl/hsync_swap.sv:530: ...
            note: survivor 25 (all): rtl/hsync_swap.sv:271: ...
            note: survivor 92 (control): rtl/hsync_input.sv:135: u_input.skid_valid stuck at 0 ...
            note: survivor 104 (control): rtl/hsync_input.sv:135: '!accept' inverted, ...
    PASS  lvs          10 of 10 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsync64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=36.244 period_ns=7.27 setup_slack_ns=0.57408 hold_slack_ns=0.078838

The gate simulation ran the alternate run and the TREADY-return check on the
synthesized and final netlists from three random starts and from all ones.

4.1 beside 4.0
--------------

=========================================  ======================  ======================
Figure                                     4.1                     4.0 (run 22)
=========================================  ======================  ======================
final DEF                                  eb26957dc464            97046b3b963e
placed cells (spares)                      45,959 (504)            46,631 (504)
synthesized cells                          34,261                  34,220
standard-cell area                         747,578 um2             750,512 um2
utilization of the final layout            0.596                   0.597
global route overflow (cut capacity)       513 tracks, none real   536 tracks, none real
tightest placement tile                    98%                     95% (run 21)
wire, all                                  3.87 m                  3.87 m
setup slack (func, slow)                   +0.574 ns               +0.555 ns
worst setup path                           history read into       ``u_swap.turns[1]`` to
                                           ``g_lane[0].u_combiner  ``u_report.m_axis_
                                           .metric[12]``           tdata[9]``
hold slack (fast)                          +0.079 ns               +0.073 ns
register skew, insertion at slow           0.239 ns, 1.837 ns      0.187 ns, 1.934 ns
port-register skew                         0.122 ns                0.087 ns
SRAM advance at slow                       1.073 to 1.096 ns       1.024 to 1.057 ns
clock-pin slew at typical                  75 ps                   73 ps
power on the workload                      36.24 mW                36.46 mW
static drop                                0.110% (VSS)            0.464% (VDD)
drop under a 400 um chip grid              0.135%                  0.470%
Activ / Metal2 / Metal3 density            36.29 / 45.08 / 43.70%  36.28 / 44.98 / 43.86%
history file area, read path (flow)        153,340 um2, +0.463 ns  154,571 um2, +0.534 ns
coverage, lines and branches               99.5%, 99.0%            99.5%, 99.0%
mutants caught                             28 of 30, 18 of 20      28 of 30, 20 of 20
=========================================  ======================  ======================

The flow against sign-off at the 20 worst setup endpoints reads 0.096 ns
pessimistic to 0.015 ns optimistic (mean 0.007 ns pessimistic), and hold
within 4 ps, all within 30 ps or 5% of the path (``make correlation``). The
static drop's worst cell moved from channel CN (4.0) to a read-data register
of SRAM 6 at the east edge; the cause was not traced.

The mutants
-----------

Sign-off's draw takes each expression's own text, so the repaired line 135
of ``rtl/hsync_input.sv`` brought three new mutants that survived the bench
of the repair: 24 (the ``!accept`` of ``leave && !accept`` inverted), 92
(``skid_valid`` stuck at 0 as the condition) and 104 (the ``!accept`` of
``leave || !accept`` inverted), which left 27 of 30 and 18 of 20 caught.

Mutants 24 and 104 change no report, but raise ``s_axis_tready`` one cycle
late after certain holds. A monitor at the ports measured every TREADY fall
in mid-packet in the stall and slow-sink runs at both variants (70 and 484 or
492 falls): on the RTL, TREADY was high again exactly two cycles after the
first report taken from the last cycle with TREADY high, in every case. On
mutant 24 the gap was 3 (or more) in 58 of 70 stall falls. The interface now
states that rule (section Throughput and latency), and the bench checks it in
every run, so the stall run catches mutant 24::

    BENCH FAIL test=stall case=stall cycle=1615: s_axis_tready still low 2 cycles
    after the report taken in cycle 1613, which ended the hold from cycle 1592

With that check sign-off catches 28 of 30 and 18 of 20. Mutant 104 is late,
by reasoning, only after a hold that takes a turn's first beat at load step
7, which no run reached (every run passes on it), so it still survives.
Mutant 92 is reasoned equivalent, and its proof (``make mutant-proof-room``)
ends undecided at 300 s and in a trial of 1200 s, so it is listed in
``tb/pending``. The two older survivors (``hsync_swap.sv`` lines 530 and 271)
are proved by ``make mutant-proofs``, and mutant 18 is set aside by sign-off's
rule as before.

Not checked
-----------

* The 40-carrier ``hsync`` was not laid out with the repair. Releases 1.0 to
  3.0 keep the fault, and the head's RTL without the define is only proved
  equal to 2.2's RTL with the patch.
* Mutant 92 has no proof and mutant 104 no test (section The mutants).
  Mutant 104's case, a hold at a turn's load step 7, was not reached by any
  run, so its effect is reasoned, not seen.
* The alternate run's even and odd passes meet TREADY the same way except just
  after a reset, and no readback's beat met TREADY in the cycle it rose.
  Turns and configurations met both alignments only in the errors case.
* The interface now gives the wait behind a turn that ended early (17
  cycles) and the report latency after a hold (up to 14 cycles). Neither was
  measured in this run; only the return of TREADY after a hold is checked by
  the bench.
* The static drop fell from 0.46% to 0.11%, and its cause was not traced.
* The BIST runs on a 2.1 netlist (``bist-netlist-21``) were not run.
* No chip has read the hand-off views.
