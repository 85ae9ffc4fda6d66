HSYNC design review
===================

The plan was reviewed twice before design work, each time by reading it
against the statement of work and working concrete cases through it. Every
fault below was shown by a failing case. The fix is in the specification,
and the last column names the testbench run (``+test=NAME``) or flow run
that would fail if the fault came back.

First review
------------

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
R1    The next carrier's configuration and count      serious   The tail and configuration read moves to t+5    test=backtoback
      landed under the current carrier's last two               and lands at the end of t+7, after the last
      beats, so a UW ending in beat 30 or 31 was                beat has left S7.
      judged with the wrong frame length and never
      locked.
R2    The report buffer's credit rule halved the      serious   One hold stops S0 to S7 and the swap            test=stall, test=workload
      input rate, and freezing the pipeline alone               sequencer together when fewer than two          (turn_cycles_max)
      let held beats meet the next carrier's                    entries are free.
      history.
R3    Two detections a beat outran a one-report-a-    serious   At most one report a beat, for the larger       test=workload (carrier 17,
      cycle port: the UW's report queued for up to              detected metric; the tracker still sees both.   a constant sample at
      22 cycles, and a factor of zero gave 64                                                                   factor 1.0, both samples
      reports a turn.                                                                                           of every warm beat
                                                                                                                detected;
                                                                                                                report_latency_max)
R4    A packet consumed up to its TLAST swallowed     serious   A packet ends at its TLAST or at its type's     test=errors
      the next carrier's turn when TLAST was lost.              length, whichever comes first.
R5    Two chained noise-average updates as four       serious   Each step is one three-input sum,               placed timing of the average
      carry-propagate additions took 8.1 to 8.9 ns              A + m - ceil(A/64): one carry-save level and    loop, reported by name
      against 7.05 ns.                                          one adder.
R6    A turn's first beats would need an average      minor     The context keeps the last two averages.        model test (cut stream),
      from two beats back that the context did not                                                              test=workload
      keep.
R7    Indexing the ring by the 32-bit count jumps     minor     A 2-bit ring phase in the context, a warm-up    test=plain (case wrap)
      at the wrap, since 2^32 mod 48 is 16.                     count instead of a count compare, and a
                                                                signed lock window.
R8    Warm-up after 128 samples left the average      minor     Detection starts after 384 samples.             test=plain (case warmup)
      75% settled and raised false detections.
R9    13-bit sums overflow at +4096.                  minor     14-bit sums, magnitude saturating to 4095.      test=fullscale
R10   SRAM input hold of up to 1 ns at the slow       minor     SRAM clock pins about 0.8 ns early.             hold at slow and fast on the
      corner was not counted.                                                                                   SRAM pins after the clock
                                                                                                                tree
R11   The stated core was at 59% and the flop         minor     Estimates corrected; the outline is derived     floorplan utilization report
      count was low.                                            from the netlist at RTL freeze.
W1    20 x 16 multiplier at about 6.7 ns derated.     watch     Own stage.                                      placed timing, reported by
                                                                                                                name
W2    bist_rdata output with 0.4 to 0.7 ns of         watch     Registered multiplexer near the south pins.     placed timing, reported by
      slack.                                                                                                    name
====  ==============================================  ========  ==============================================  ==========================

Second review
-------------

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
C1    A strong burst detects a few samples before     serious   After a starting detection or a hit, a larger   test=plain (case peak)
      its peak. The first detection in the window               detected metric within the next 16 samples
      re-anchored the tracker early, the anchor                 becomes the anchor. The anchor metric and
      crept two samples a frame, and bursts that                refine count are kept in the lock state.
      came on time later fell outside the window.
C2    A hold starting in the cycle after a read       serious   A hold also forces every SRAM enable low, so    test=stall, and make
      left the SRAM clocking the next access, so                DOUT keeps the read in flight and the due       hold-check (a forced hold
      the held capture register later took the                  access is made after the hold.                  at every offset t+1 to
                                                                                                                t+15 of the swap)
      wrong row.
C3    The same-carrier shortcut restored detector     serious   The shortcut is used only while the context     test=backtoback, test=errors
      state that a clear had just removed, giving a             flag is set, and the flag is set at a turn's    (a locked carrier's short
      false lock.                                               start, never at write-back. Configuration       turn, then its next turn)
                                                                packets wait for the write-back, so they never
                                                                fall between overlapped turns.
C4    A turn of one to three beats started its own    serious   A turn's write-back starts only after the       test=errors
      write-back while the previous one was still               previous turn's last access, and the next
      running, on single-port SRAMs.                            packet waits.
C5    One lane cannot meet the 48-cycle turn bound    serious   Two lanes, fixed. The one-lane option is        workload run
      (74 cycles), and its delay line would                     removed.                                        (turn_cycles_max)
      correlate over four symbols.
C6    A readback right after a turn returned the      minor     A readback waits for the previous turn's        test=backtoback
      new count with the old lock state.                        write-back and returns the state after every
                                                                earlier packet.
====  ==============================================  ========  ==============================================  ==========================

Closure
-------

The closure of the frozen layout found these faults in the flow and the bench. Each fix is in
the scripts or the testbench, and the last column names the check that would show the fault
again. *Run 09: closure at the frozen outline, flow timed as sign-off times* gives the figures.

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
L1    The flow timed both corners on one nominal      serious   Each corner at sign-off's capacitance in        ``make correlation``
      extraction with half the cut resistance and               estimates and extraction, the LEF's cut
      read SRAM 0's write path 0.51 ns better than              resistance set before extraction, the SDC
      sign-off.                                                 read again on the parasitics.
L2    Global routing judged setup before its slew     serious   Setup is judged after the slew repair.          grt report (setup after
      repair, which then cost up to 0.4 ns unseen.                                                              slew repair)
L3    Small cells drove up to 250 fF at about 1 ns    minor     Slew target 0.63 ns, near the SRAM inputs'      ``make sram-inputs``
      a stage on the SRAM buses.                                own limit; a slew round after routing.
L4    18 read-data registers of SRAM 1 were placed    minor     Read-data registers outside their strip go      ``place:`` line of the
      south of SRAM 3, and their inputs overflowed              back below their ``A_DOUT`` pin after global    placement log,
      the east edge.                                            placement.                                      ``scripts/congestion_tiles.py``
L5    The bench could not see the detector's          minor     A run whose sink takes one report in 64         test=slowsink
      product register move during a hold.                      cycles keeps the report buffer full.
L6    The platform's fill left Metal2 to Metal5       minor     Fill shapes down to the kit's 1 um, Metal5      the kit's density deck,
      under the kit's 35% and Activ at 33.8%.                   fill over the SRAMs, Activ fill in the GDS.      run 10 (integration notes)
====  ==============================================  ========  ==============================================  ==========================

Release 1.1
-----------

The first change to rtl/ after the freeze at commit 7fbed3d. It changes what the
ports show, so it has the same entry as a fault of the plan.

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
E1    A chip test that reads back every carrier       minor     A readback of a carrier whose configuration     test=config (the readback
      after reset or BIST cannot compare words 0                valid flag is 0 gives payload 0 in all four     case after reset, BIST and
      to 3 of an unconfigured carrier: they carry               words. One gate in ``hsync_swap``, made as an   enable 0), ``make
      the SRAM's old contents, unknown in a                     ECO on the 1.0 layout (specification, section   readback-mutants``
      four-state simulation and the last BIST                   ECO of release 1.1).
      pattern on silicon.
====  ==============================================  ========  ==============================================  ==========================

Release 1.2
-----------

The second change to rtl/ after the freeze, made on release 1.1 (commit cfbe10d).
It changes which samples are reported, so it has an entry like E1.

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
E2    A carrier configured with a factor below 1.0    serious   A factor below 1.0 turns detection off for the  test=slowsink (case
      has its threshold under its own mean metric.              carrier. Both detected bits in                  low_factor: factors 0,
      Once warm it detects on almost every beat of              ``hsync_detector`` are gated by the OR of       255 and 256 on the same
      noise, up to 32 reports a turn. With a report             factor bits [15:8]. Made as a metal-only ECO    samples), ``make
      sink slower than that the report buffer fills,            on the 1.1 layout with its spare cells          detect-mutants``
      and the hold stops all 40 carriers.                       (specification, section Metal-only ECO of
                                                                release 1.2).
====  ==============================================  ========  ==============================================  ==========================

Release 2.0
-----------

The 160 MHz speed grade keeps the RTL of release 1.2 as it is. The trial at
6.25 ns met the aim for placed timing in every path class, and the layout
closed without a new pipeline stage or a change of the swap schedule
(specification, section Release 2.0, the 160 MHz speed grade), so there is no
architecture change to review and no new entry.

Release 2.1
-----------

Release 2.1 adds clock gates and a new clock tree to release 2.0. Neither
changes the pipeline, the swap schedule or what the ports show, so there is no
architecture change to review. The directed testbench written for the new
gates found a fault that has been in the input unit since release 1.0. It is
listed here like the faults of the plan, and left unfixed in 2.1, whose
function is frozen at 2.0's.

====  ==============================================  ========  ==============================================  ==========================
No.   Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================
E3    A one-cycle ``bist_en`` pulse that calls a      minor     None in 2.1. The integration notes ask the      gate testbench,
      live turn off (``packet_abort``) in the two               chip to hold ``bist_en`` high until             test=called_off_open
      cycles before ``s_axis_tready`` rises for it.             ``bist_ready`` rises. Fixed in release 2.2      (fails, listed in
      ``bist_en`` is low again in the call-off                  (section Release 2.2 below).                    tb/pending)
      cycle, so TREADY still rises and the turn's
      first beat is taken after the call-off. A
      BIST request that follows is granted with
      the rest of that started turn not taken.
====  ==============================================  ========  ==============================================  ==========================

Release 2.2
-----------

Release 2.2 fixes E3. The fix changes what the ports show in the cases of the
entry, so it is listed here with its check, in the manner of E1 and E2. A
reading of the fix against the RTL widened the entry (E3.1), set how the new
term must be formed (E3.2 to E3.4) and found two behaviours that the
specification now states (E3.5). Each finding has its answer in the fix
column.

=====  ==============================================  ========  ==============================================  ==========================
No.    Failing case or finding                         Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
E3     As in 2.1: a ``bist_en`` pulse that has         minor     The input of the ``s_axis_tready`` register     the BIST testbench,
       fallen by the cycle of the call-off lets the              takes one more term, ``!packet_abort``, which   tb/hsync_bist_tb.sv (the
       called-off packet's first beat in, and a                  holds TREADY low in the cycle after a           pulse swept over every
       grant that follows leaves the rest of the                 call-off. A packet is then either called off    cycle of a packet's start
       packet on the port.                                       none of its beats taken, or it completes        at lengths 1, 2, 3 and
                                                                 before the grant (interface, section BIST;      held, live turns and
                                                                 specification, section Release 2.2, fix of      configuration packets);
                                                                 design review entry E3). Made as a metal-only   gate testbench,
                                                                 change on the 2.1 layout.                       test=called_off_open
E3.1   E3 is wider than the entry says. Every packet   minor     The same term. It holds for every packet type,  the BIST testbench
       that goes straight to the consume state                   since every started packet that has taken no    (configuration and
       (configuration, readback, reserved, and                   beat is called off alike.                       readback packets with the
       turns of unconfigured or out-of-range                                                                     pulse in their start
       carriers) has TREADY enabled from its first                                                               cycle and the next)
       cycle, so a one-cycle pulse in its start
       cycle or the next gives the same stray beat.
E3.2   Gating ``s_axis_tready`` after its register     minor     The term goes into the register's input, and    the BIST testbench, and
       comes a cycle too late: the request of the                the port stays a register output.               the ECO report's slack of
       call-off cycle has fallen again by the cycle                                                              the ``s_axis_tready``
       in which TREADY must be low, and the output                                                               output path against 2.1
       would no longer come from a register.
E3.3   Timing. The BIST bus gate's enable, or a        watch     The term taps a net that registers alone        sign-off timing of the
       gate at the register's own input pin, would               drive, the engine's call-off net (the request,  ``bist_en`` and sample
       put a spare cell in series with the                       the beat count, ``in_packet`` and the front     stream inputs against
       ``bist_en`` input path (0.599 ns of slack in              state). It also loads the enable of the flag    2.1
       2.1, run 17) and with the sample-stream                   clock gate, whose path the ECO report times.
       input paths.
E3.4   Equivalence. The candidate terms (the request   watch     The RTL is written in the form of the netlist   sign-off's equivalence
       and the beat count, the call-off net, or the              change, the call-off ``packet_abort`` itself,   check of the 2.2 netlist
       front state) differ only in states that                   so the check compares like with like.
       cannot be reached, so a term in another form
       than the netlist's would need an invariant
       in the equivalence check.
E3.5   A call-off of a carrier whose context is        minor     Both are stated in the specification (section   the BIST testbench (a
       valid puts its context flag back, and the                 BIST) and the interface (section BIST): the     valid context called off,
       turn restarts on the keep path, which the                 turn continues its carrier's stream, and a      and the engine held by a
       gate testbench's ``called_off`` run never                 pulse dropped in a hold gives no call-off and   full report buffer during
       reaches, as it uses cleared contexts only. A              no grant, so the packet goes on whole.          the window; the runs
       pulse that falls inside a hold, with                                                                      hold_start_turn and
       ``advance`` low until the request has                                                                     hold_start_config start
       fallen, is dropped.                                                                                       the hold in each cycle of
                                                                                                                 it, and hold_start_load
                                                                                                                 in a turn's start and
                                                                                                                 context load, but for its
                                                                                                                 cycles 6 and 7, in which
                                                                                                                 no report is written)
=====  ==============================================  ========  ==============================================  ==========================

Release 3.0
-----------

Release 3.0 keeps the RTL of release 2.2 and lays it out on a smaller outline,
so there is no architecture change to review. A reading of the 2.x floorplan,
scripts and run records against the smaller outline, with no flow run, found
five cases, C1 to C5 below (not those of the second review). Each has its fix
in the flow or its settings and a run or check that would show it again
(specification, section Release 3.0, the compact derivative).

=====  ==============================================  ========  ==============================================  ==========================
No.    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
C1     Two 784.48 um SRAMs a row leave a street of     serious   Channels CN and CS closed to logic, with soft   the trial's congestion by
       about 144 um at 85% of the 2.x die (284 um in             blockages over the whole channels and their     tile in the north street
       2.x). About 340 nets reach SRAMs 0 and 1                  strips. The read-data registers of SRAMs 0, 1   and the south gap (run 19)
       through it (buses, BIST, scan hops, clock,                and 5 put in their strips below their           against the 109% of the
       reset) against roughly 336 usable vertical                ``A_DOUT`` pins before global placement.        1.0 layouts (runs 05 and
       tracks. The 161 south pins need about 137 um              Routing obstructions on Metal2 to Metal4 in     07), and ``make
       plus 30 um from each SRAM corner, so about 176            the die margins beside rows N1 and N2 (C1.4).   pins-check``
       fit at 85% and 68 at 80%, which is why the                Pins placed by rule in the south gap (entry
       goal is 85%.                                              C3).
C2     The outline is typed into the scripts:          minor     One flow for every level. Outline, pin table,   ``make check-floorplan``
       ``flow/settings.tcl`` (core, utilization                  densities and street minimum are settings of    on the 3.0 layout, and
       0.56), ``scripts/check_floorplan.py`` (frozen             the level in ``flow/level_*.tcl``, which the    ``make
       die and core), ``scripts/targets.py``, and the            flow takes from ``HSYNC_LEVEL`` (``make         check-floorplan-bad`` on a
       street minimum in ``flow/floorplan.tcl``.                 LEVEL=...``). The floorplan check holds each    spoiled outline
                                                                 level to its own outline.
C3     The pins come from                              serious   Pins placed by rule for the derivative's edges  ``make pins-check`` and
       ``flow/pins_release12.tsv``, absolute 2.x                 and written as its own table,                   ``make pins-check-bad`` on
       coordinates. On the smaller die the report                ``flow/pins_compact.tsv``, by                   3.0, beside the 2.x check
       pins fall outside the east edge, and some                 ``scripts/pin_rule.py``. The pins check
       south and clock pins land over SRAMs.                     compares names, layers, sizes, edges and order
                                                                 with 2.x.
C4     Scan stitching by column crosses row N2 for     minor     The flops north of row N2 are stitched as one   the street crossings in
       the read-data registers in channel CN, a                  loop of one chain, which enters and leaves      ``scan_chains.rpt``, and
       street track a hop.                                       beside the street. The chains cross the street  ``make scan-check`` (8
                                                                 twice, where stitching by column made 52        chains, every flop, its
                                                                 crossings.                                      position)
C5     Placement density 0.60 and an SRAM clock        minor     Density and padding judged from the trial's     the congestion map before
       advance that comes from the depth of two trees            congestion map: at T4 the history file's tiles  the clock tree (run 19),
       were set for 2.x.                                         were at most 33 tracks over the cut capacity    SRAM advance and hold at
                                                                 with free tracks on every edge, so density      slow and fast in
                                                                 stays 0.60 and no padding was added; the        ``cts.rpt``, and ``make
                                                                 history file's multiplexers got their room      clock-tree``
                                                                 from the wider band (C1.3). The SRAM tree's
                                                                 latency is set: buffers go in ahead of its
                                                                 driver while the advance at the slow corner is
                                                                 over 0.04 ns above the plan (one on the 3.0
                                                                 layout, advance 0.750 ns after the tree).
=====  ==============================================  ========  ==============================================  ==========================

The trial (run 19) found five more in the floorplan of C1, and one in the fill (C6), that the
reading had not foreseen. Each step of the trial took the fix of the finding
before it, so the next step is the run that shows the fix.

=====  ==============================================  ========  ==============================================  ==========================
No.    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
C1.1   With the 2.x rules (CN and CS 80 um at 20%      serious   CN and the north street soft-blocked with       run 19, step T2 (9,896
       with free strips, read-data registers moved               their strips, and the south street at 20%.      tracks over, 469 nets
       after placement), the placer filled CN's free                                                             across row N2)
       strip with lane and history file logic. 703
       nets crossed row N2 against 285 planned, the
       north street tiles were 1,891 and 1,096 tracks
       over, and the block 15,890 (worst tile 205%).
C1.2   The read-data registers, placed in the band     serious   The read-data registers of SRAMs 0 and 1 put    run 19, step T3 (271 nets
       and moved to their strips after global                    in their strips below their ``A_DOUT`` pins     across row N2, the north
       placement, left their read-data buffers south             before global placement, so that the placer's   street out of the worst
       of row N2, so each bit crossed the street                 repair buffers are placed with them.            tiles)
       twice (469 nets across row N2, placed setup
       -1.78 ns).
C1.3   With CN and the street closed, lane 1's         serious   CN and CS 50 um wide and closed to logic, and   run 19, step T4 (993
       magnitude adder was placed inside CS at 20%               SRAM 5's read-data registers in CS's strip      tracks over, 258 nets
       and spread over 200 um (placed setup -1.64                before placement. The main band grows to 554    across row N2, placed
       ns), and the hot spot moved to the mouth of CS            um.                                             setup -0.50 ns)
       and the south street corner east of SRAM 4
       (297 tracks over). Run on through the tree,
       its global route had 10,971 tracks over and
       -7.9 ns of setup after slew repair on detoured
       routes.
C1.4   Routes that skirted row N2 went through the 10  minor     Routing obstructions on Metal2 to Metal4 in     run 19, step T5 (445
       um die margin beside SRAM 3 and overflowed it             the die margins beside rows N1 and N2. A        tracks over, tightest tile
       (127% in the tile at x 1699 to 1733 um, y 864             region adjustment there changed nothing, since  96%), and the global route
       to 893 um, the worst of T4).                              a 10 um strip holds no whole gcell. Closing     after the tree (tightest
                                                                 the margins beside rows S1 and S2 too sent      tile 94%)
                                                                 SRAM 5's routes to CS's mouth (106%).
C1.5   The cut of Metal2 in the streets (adjustment    minor     The cut taken out. The router's region          run 19, step T5
       0.3), meant to leave Metal2 more capacity                 adjustment takes capacity away on top of the
       there, gave it less: on T4's placement the                layer's cut.
       estimate came to 993 tracks over with it and
       890 without.
C6     The fill rules of 2.x (shapes standing only,    serious   Fill 0.45 um from wires (kit minimum 0.42),     ``make density`` (run 19
       0.6 um from wires) left Metal2 at 32.5% and               shapes lying as well as standing, and the fill  and run 20)
       Metal3 at 34.4% on the compact die, under                 within 0.6 um of a net with a non-default rule
       the kit's 35%: the smaller die has less free              taken out again, so that the clock nets keep
       room between wires than 2.x, whose wide                   their spacing.
       channels and streets took much of the fill.
=====  ==============================================  ========  ==============================================  ==========================

Release 4.0
-----------

HSYNC64 keeps the function of 2.2 and changes the memories, the carrier count
and the clock. A reading of its plan against the 2.2 RTL, testbench,
specification and run records, with no flow run, found four cases, D1 to D4
(specification, section Release 4.0, HSYNC64). The trial of run 21 then
measured what D2 had estimated.

=====  ==============================================  ========  ==============================================  ==========================
No.    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
D1     A capture moved to the end of cycle c + 2       serious   The capture stays at c + 1, so the load         the bench runs
       returns the next row. The read of SRAMs 5 and             pattern, turn, latency and BIST read latency    backtoback, workload and
       6 at t + 5 changes ``A_DOUT`` at least 2.2 ns             are those of 2.2. The built tree gives the      bist_reads (a BIST read
       (fast) before the capture edge of their t + 4             advance that the read needs (D2), so the        every cycle, each
       read, so carrier B would load its                         capture did not have to move.                   checked) on hsync64, and
       configuration row as its detector state, and                                                              ``make hold-check`` (hold
       back-to-back BIST reads would fail alike.                                                                 in every swap cycle)
D2     The SRAM tree may not give the advance that     serious   The SRAMs keep a tree of their own from a       ``cts.rpt`` and the read
       the slower read needs. The plan estimated                 driver at the ``clk`` pin, planned 1.05 ns      class after the tree (run
       about 1.05 ns at slow, against 0.82 to 0.97 ns            ahead at slow. The larger die's register tree   21): advance 1.002 to
       on the 2.x and 3.0 dice, while placed timing              is longer, and the tree alone gave about 1.18   1.005 ns at slow and
       with ideal clocks closes with any advance                 ns, which one delay buffer brought to 1.00 ns.  0.415 to 0.419 ns at
       written into the constraints.                             The read then had 0.65 ns to spare at slow,     fast, read +0.651 ns, SRAM
                                                                 since the capture registers sit behind their    pin hold +0.185 ns at
                                                                 clock gate and see an effective advance of      fast; ``make
                                                                 0.85 ns. The capture decision was taken on      clock-tree`` on the final
                                                                 this built tree.                                layout
D3     64 carriers refuse every packet: the swap       serious   Widths from the variant. The carrier compares   the bench runs config,
       engine compares the carrier with                          are 7 bits wide (a constant at 64 carriers),    errors and workload on
       ``6'(CARRIERS)``, which is 0 at 64, and its               and the row functions and addresses are as      hsync64 (carriers 0, 39,
       8-bit row functions wrap at 256 and put                   wide as the SRAM address.                       40 and 63, and all of 40
       carrier c's state row on its history word 0.                                                              to 63 in errors), and
                                                                                                                 ``make rtl-equivalence``
                                                                                                                 (hsync against 2.2's RTL
                                                                                                                 with the TREADY repair)
D4     The testbench holds 40-carrier constants: it    minor     The testbench and model take the variant from   the hsync64 workload
       prints 40 sustained carriers as a constant,               the define: 64 carriers, 384 engine rows, free  prints sustained carriers
       expects errors for carriers 40 and up, tracks             row 500, a 9-bit BIST address, no carrier       64, the bist run's
       rows 0 to 239, uses row 250 as the free BIST              cause, and the sustained count measured from    BIST-after case on row
       row (carrier 58's history word 3 in HSYNC64)              the run. The 40-carrier cases are unchanged;    500, and every hsync run
       and drives an 8-bit BIST address.                         HSYNC64 has cases of its own.                   log equal to 12568cf's
=====  ==============================================  ========  ==============================================  ==========================

The estimate of D2 started from the worst placed read of release 3.0, +0.100
ns at 6.25 ns with the SRAM clock pins at -0.8 ns (run 19). That path drove a
60 fF wire from ``A_DOUT`` of SRAM 2 through two buffers (0.86 ns) to a
read-data register placed away from its pin. In the HSYNC64 trial the worst
placed read has 6 fF and one buffer (0.14 ns) after ``A_DOUT``, and +0.879 ns
at 7.27 ns with -1.05 ns, so the macro's 1.33 ns of extra delay was more than
covered by the period and the shorter wire.

Release 4.1
-----------

Release 4.1 repairs a fault of the input unit that every release since 1.0
has. It changes what the ports show for a source that drops
``s_axis_tvalid`` between offers, so it is listed here with its check, in the
manner of E3.

=====  ==============================================  ========  ==============================================  ==========================
No.    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================
E4     A source that offers a packet's last beat only  serious   The TREADY register counts only accepted        test=alternate (last
       in every other cycle never gets it in. The                beats: ``port_full`` and the queue's ``room``   beat, then every beat, of
       TREADY register counted a raised TREADY as a              take ``s_axis_tvalid`` and TREADY together.     readbacks, configurations
       taken beat, so with all but the last beat in              ``port_full`` compares registers, or the        and turns, offered in even
       and no offer TREADY fell, rose again in the               accept of the last beat.                        and odd cycles), at both
       next cycle, and toggled out of phase with the                                                             variants and on the
       offers. The input stopped for good.                                                                       netlists; ``make
                                                                                                                 rtl-equivalence-bad``
=====  ==============================================  ========  ==============================================  ==========================
