HSYNC interface
===============

HSYNC takes channelized samples of up to 40 carriers on an AXI4-Stream input,
looks for the 32-symbol unique word (UW) of each MF-TDMA burst, and sends one
64-bit report for each detection on an AXI4-Stream output. Configuration and
readback travel in-band on the same two streams. This document gives what is
seen at the ports, fully enough to build a testbench from it. The internal
design is in the *HSYNC specification*.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

==================  =====  ====  ==============================================
Port                Dir    Bits  Use
==================  =====  ====  ==============================================
clk                 in     1     clock, 137.5 MHz, or 160 MHz from release 2.0
rst_n               in     1     reset, asynchronous assertion, active low
s_axis_tdata        in     40    two complex samples
s_axis_tuser        in     8     carrier [5:0] and packet type [7:6]
s_axis_tlast        in     1     last beat of a packet
s_axis_tvalid       in     1     beat valid
s_axis_tready       out    1     beat accepted when high together with tvalid
m_axis_tdata        out    64    report word
m_axis_tvalid       out    1     report valid
m_axis_tready       in     1     report accepted when high together with tvalid
bist_en             in     1     request the SRAMs for test
bist_ready          out    1     the SRAMs belong to the BIST bus
bist_sel            in     3     SRAM 0 to 6, or 7 for all seven
bist_addr           in     8     SRAM row
bist_wdata          in     64    write data
bist_we             in     1     write strobe
bist_re             in     1     read strobe
bist_rdata          out    64    read data
scan_en             in     1     scan shift enable
test_mode           in     1     scan test mode
scan_in             in     8     scan chain inputs
scan_out            out    8     scan chain outputs
==================  =====  ====  ==============================================

In functional operation ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored.

Both streams follow AXI4-Stream: a beat is transferred in a cycle in which
TVALID and TREADY are both high at the rising edge. HSYNC never takes back an
asserted ``m_axis_tvalid`` and never changes ``m_axis_tdata`` while a report
waits. HSYNC reads ``s_axis_tuser`` and ``s_axis_tlast`` of a waiting beat before
it accepts it. The source may drop ``s_axis_tvalid`` before a beat is
accepted, but must then offer the same beat again. ``s_axis_tready`` and every output come straight from a register.

Samples
-------

A beat carries two complex samples of one carrier, taken one after the other.
Each component is a 10-bit two's complement number (-512 to 511).

=============  ===========================================
TDATA bits     Content
=============  ===========================================
[9:0]          first sample, I
[19:10]        first sample, Q
[29:20]        second sample, I
[39:30]        second sample, Q
=============  ===========================================

The symbol rate is 2 Msym/s and the sample rate 4 Msps, two samples a symbol.
The samples of a carrier are numbered from its sample count, which gives the
index of the first sample of each turn. In a turn, beat b (0 to 31) holds
samples count + 2b and count + 2b + 1.

Packets
-------

A packet is one or more beats. The first beat's TUSER gives the carrier
(TUSER[5:0]) and the packet type (TUSER[7:6]); TUSER of later beats is
ignored.

====  ===================  ======  =============================================
Type  Packet               Beats   Effect
====  ===================  ======  =============================================
0     sample turn          32      64 samples of the carrier
1     configuration        4       writes the carrier's configuration
2     readback request     1       four readback reports
3     reserved             any     one error report
====  ===================  ======  =============================================

A packet of type 0, 1 or 2 ends at its TLAST or after its type's number of
beats, whichever comes first, and the next beat always starts a new packet.
A reserved packet ends at its TLAST only. So for types 0 to 2 a lost TLAST
costs one error report and never takes the next packet into the current one,
whereas a reserved packet without TLAST takes in every later beat up to the
next TLAST, whole packets of other carriers included.

The carrier number must be below 40. Each packet gives at most one error
report, which lists every cause that applies:

====  ==================  =======================================================================
Bit   Cause               Condition
====  ==================  =======================================================================
0     carrier             carrier number 40 or above
1     type                packet type 3
2     length              TLAST missing on the last beat, or set on an earlier one
3     unconfigured        sample turn for a carrier below 40 without a valid configuration
4     frame               configuration of four beats with enable set and frame length below 64
====  ==================  =======================================================================

What a packet with an error does:

* A packet with the carrier, type or unconfigured cause does nothing else.
  Its beats are accepted and dropped.
* A configuration or readback request with the length or frame cause does
  nothing else.
* A sample turn of a configured carrier below 40 is processed beat by beat as
  it arrives, so its detections are reported even when its length turns out
  wrong. A turn that ends early (TLAST before beat 32) also clears the
  carrier's context, so its next turn starts as after a configuration. A turn
  of 32 beats without TLAST on the last keeps its context.

Configuration
~~~~~~~~~~~~~

The four beats of a configuration packet form a 160-bit word C, beat 0 in
C[39:0] up to beat 3 in C[159:120].

===========  =========================  ===========================================
Bits         Field                      Meaning
===========  =========================  ===========================================
[19:0]       frame length L             burst period in samples, 64 or more
[35:20]      factor F                   detection factor, unsigned 8.8, which turns
                                        detection off below 1.0 (F < 256)
[99:36]      patterns                   segment s, symbol k at [36+16s+2k +: 2]
[100]        enable                     1 configures the carrier, 0 removes it
[126:101]    start turn                 sample count after a clear is 64 times this
[159:127]    reserved                   ignored
===========  =========================  ===========================================

A correct configuration packet writes the carrier's configuration, sets the
carrier's configuration valid when enable is 1 and clears it when enable is 0,
and always clears the carrier's context. After a clear the carrier's next turn
starts with sample count 64 x start turn, an empty history, a noise average of
zero, detection off for 384 samples, and the lock tracker in SEARCH. The start
turn lets a user align the sample count to an outside time base. A turn sent
for an unconfigured carrier is dropped with an error report.

Segment s (0 to 3) holds UW symbols 8s to 8s+7, and symbol k of a segment is
sent before symbol k+1. A symbol code q stands for the UW symbol j^q:

====  ======
Code  Symbol
====  ======
0     +1
1     +j
2     -1
3     -j
====  ======

Readback
~~~~~~~~

A readback request gives four reports of kind 1 for its carrier, words 0 to 3
in order. They show the carrier as a turn sent now would find it: after every
earlier packet has taken effect, and with a cleared context shown as it will
load (count 64 x start turn, average 0, SEARCH).

=======  ===================================================================
Word     Payload [47:0]
=======  ===================================================================
0        [19:0] frame length, [35:20] factor, [36] enable, [37] configuration
         valid, [38] context valid
1        [47:0] patterns [47:0]
2        [15:0] patterns [63:48], [35:16] noise average, [37:36] lock state
3        [31:0] sample count
=======  ===================================================================

Fields that are not listed are zero. The noise average is the value after
the carrier's last sample, with 6 fraction bits. The sample count is the index
of the carrier's next sample.

A carrier whose configuration valid flag is 0 gives the same four reports with
a payload of zero in every word, context valid included. This holds after
reset, after BIST and after a configuration with enable 0. Its configuration
row may still hold old SRAM contents (from before the reset, from the last BIST
pattern or from the removed configuration), and none of it reaches the port.
Release 1.0 gave that row's contents in words 0 to 3, so they were undefined
apart from the two valid flags. Release 1.1 makes them zero.

Reports
-------

================  ===============  =================  ==================
Bits              Detection (0)    Readback (1)       Error (2)
================  ===============  =================  ==================
[63:62]           0                1                  2
[61:56]           carrier          carrier            TUSER[5:0]
[55:24]           sample index     [55:54] word,      [55:54] type,
                                   [53:48] zero,      [53:48] beats,
                                   [47:24] payload    [47:5] zero,
[23:0]            [23:10] metric,  payload [23:0]     [4:0] causes
                  [9:8] lock
                  state, [7:0]
                  zero
================  ===============  =================  ==================

For a readback report, bits [47:0] are the payload of the table above. For an
error report, beats is the packet's length as received (1 to 63, and 0 for 64
or more) and type is TUSER[7:6].

The lock state is 0 for SEARCH, 1 for VERIFY and 2 for LOCKED, as it stands
after both samples of the reported beat.

Order
~~~~~

Reports leave in the order of the packets that caused them. Within a turn,
detection reports are in beat order, and a turn's error report comes after
its detection reports. A beat gives at most one detection report. Nothing is
ever dropped: when the report stream is held up, HSYNC stops taking beats.

Detection
---------

This section defines the reports exactly. A reference model in model/
implements it sample by sample.

Correlation
~~~~~~~~~~~

The lane of a sample is its index modulo 2, so each lane sees one sample a
symbol. For sample n with value x(n) = I + jQ, segment s gives

    C_s(n) = sum over k = 0..7 of x(n - 14 + 2k) * conj(u(s, k))

where u(s, k) is the pattern symbol. Multiplying by conj(j^q) is exact: q = 0
gives (I, Q), q = 1 gives (Q, -I), q = 2 gives (-I, -Q), q = 3 gives (-Q, I).
Samples before the first sample of a carrier's context count as zero. The
sums are exact (14 bits with sign).

The segment magnitude is

    M_s(n) = min(4095, max(abs(Re C), abs(Im C)) + floor(min(abs(Re C), abs(Im C)) / 4))

and the metric, 0 to 16380, is

    m(n) = M_3(n) + M_2(n - 16) + M_1(n - 32) + M_0(n - 48)

again with zero for samples before the context began.

Noise average and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The noise average a is an unsigned integer in units of 1/64 (20 bits). Each
sample, in index order, moves it by

    a <- a + m(n) - ceil(a / 64)

which is the step (m - a/64)/64 rounded toward minus infinity, in integer
form. Let A(b) be the average after both samples of beat b of the carrier's
unbroken stream (beats numbered across turns), with A(b) = 0 for every beat
before the context began. Both samples of beat b are compared against A(b-2):
sample n is detected when

    F >= 256 and warm and m(n) x 16384 > F x A(b-2)

which is m > (F/256) x (A/64) with nothing rounded. Warm means that the
carrier has taken at least 384 samples (six full turns) since its context was
cleared, counted in turns: detection is off for the first six turns after a
clear and on from the seventh.

A factor below 1.0 (F < 256) turns detection off for the carrier. Its
threshold would lie under its own mean metric, so once warm it would detect
on almost every beat of noise, and a report sink slower than one report a
beat would let its reports fill the report buffer and stop all 40 carriers
(section Throughput and latency). Such a carrier gives no detection report,
and its lock tracker stays in SEARCH. Its noise average and sample count
move as for any factor, a readback shows F as written, and its packets give
the same error reports. F = 256 is the first factor that detects.

Lock tracker
~~~~~~~~~~~~

The tracker of a carrier has a state (SEARCH, VERIFY, LOCKED), a hit count, a
miss count, an expected index E, an anchor metric and a refine count. It sees
every sample in index order with its metric and detected flag. Differences of
indices are taken modulo 2^32 as signed numbers, so the tracker works across
the wrap of the sample count. For each sample n with metric m:

1. In SEARCH, a detection starts VERIFY with one hit: E = n + L, the anchor
   metric is m, and the refine count is 16. Nothing else happens in SEARCH.
2. Otherwise, while the refine count is above zero, the sample decrements it,
   and if the sample is detected with a metric above the anchor metric, it
   becomes the anchor: E = n + L and the anchor metric is m. The hit count
   is not changed.
3. Otherwise, with d = n - E: a detection with -2 <= d <= 2 is a hit. It sets
   E = n + L, the anchor metric to m, the refine count to 16 and the miss
   count to 0, and adds one to the hit count (at most 3). When the hit
   count reaches 3 in VERIFY, the tracker moves to LOCKED. The starting
   detection counts as the first hit, so a UW seen three times at the frame
   period locks.
4. Otherwise, when d > 2 the window has passed without a hit. In VERIFY the
   tracker returns to SEARCH. In LOCKED the miss count goes up by one and E
   moves on by L, and the fourth miss in a row returns to SEARCH. Entering
   SEARCH clears the hit, miss and refine counts. E and the anchor metric
   have no meaning in SEARCH. The sample that closes a window does nothing
   else, even if it is detected.

Rule 2 lets the anchor follow a burst to its peak. A strong burst detects for
a few samples before its peak, and without it the expected index would creep
earlier by up to two samples a frame, until bursts that arrive on time fall
outside the window. L is at least 64, so a refine period (16 samples) always
ends before the next window (L - 2 after the anchor) opens.

The rules assume a unique word whose metric stays under the threshold until
16 samples before its peak. A pattern that crosses the threshold earlier
starts VERIFY on a sidelobe that the refine period cannot leave, so the
tracker follows the sidelobe, and where the sidelobe is marginal the lock
comes and goes.

Reporting
~~~~~~~~~

Of the detected samples of a beat, the one with the larger metric is
reported, the first sample on a tie. The report gives its index and metric
and the lock state after both samples of the beat.

Throughput and latency
----------------------

A turn takes at most 48 cycles when the next turn's first beat is waiting:
32 cycles of beats and 10 cycles for the context swap. With 40 carriers at
4 Msps a turn arrives every 55 cycles on average, so HSYNC keeps up with the
input stream, and configuration and readback packets use the spare cycles.
A packet other than a sample turn of a configured carrier, and a turn whose
first beat arrives after the previous turn's swap has started, waits until
the previous turn's context has been written back (at most 15 cycles after
that turn's last beat, or 17 after the last beat of a turn that ended early).

A detection report is valid on the output at most 11 cycles after the beat
that holds the detected sample was accepted, while ``m_axis_tready`` is high.
The design gives 8 when no other report waits in the report buffer and
``m_axis_tready`` stays high. Each report waiting ahead of it adds one cycle,
up to six after a hold, so a beat taken just after a hold can be reported 14
cycles after it was accepted.

When fewer than two of the eight report buffer entries are free, HSYNC stops
the whole engine, including the input, until the report stream drains.
When ``s_axis_tready`` falls while a packet has taken some but not all of its
beats (``bist_en`` low), the stop began in the last cycle with
``s_axis_tready`` high, and ``s_axis_tready`` is high again exactly two cycles
after the first report transfer (``m_axis_tvalid`` and ``m_axis_tready`` high)
in that cycle or later.

Sequences that meet on one resource
-----------------------------------

Packets take effect in arrival order. Each case below gives the outcome.

==============================================  ==============================================
Sequence                                        Outcome
==============================================  ==============================================
Configuration for X just before X's turn        The turn uses the new configuration and a
                                                cleared context.
Configuration for X during X's turn             Not possible: packets do not interleave. The
                                                configuration follows the turn and applies
                                                to the next turn.
Configuration for X right after X's turn        The configuration waits until X's context is
                                                written back, then clears it. X's next turn
                                                starts cleared, with zero average and SEARCH.
Readback of X right after X's turn              Waits for the write-back and returns the state
                                                after the turn.
Readback of X before X's first turn             Returns the configuration, context valid 0,
                                                count 64 x start turn.
Readback of X while X is unconfigured           Four reports of kind 1 with payload 0, after
                                                reset, after BIST or after enable 0.
Readback of X between other carriers' turns     Its four reports come between those turns'
                                                reports, in packet order, and do not change
                                                the other carriers' streams.
X's turn, then X's turn again (X, X)            The second turn continues the first exactly,
                                                as one unbroken stream.
X, Y, X                                         Each turn of X continues X's stream. Y does
                                                not change X.
X's turn ends early, then X's turn              The second turn starts cleared.
X with F < 256 among other carriers' turns      X's turns give no detection report, and its
                                                readback shows its average and count. The
                                                other carriers' reports are as without X, and
                                                X never adds to the report buffer.
Turn of 1 to 3 beats between full turns         The short turn is processed and reported,
                                                gives a length error and clears its carrier's
                                                context. Other carriers are unchanged.
bist_en raised during a turn                    The turn and every packet whose first beat
                                                has been accepted finish, with their
                                                write-backs, then bist_ready rises. No further
                                                beat is accepted.
bist_en raised while a packet's first beat      None of its beats is accepted before
waits                                           bist_ready rises. The packet is accepted whole
                                                after BIST, as any packet then (a sample turn
                                                finds its carrier unconfigured).
One-cycle bist_en pulse while a packet's first  No grant. The packet is accepted whole
beat waits                                      afterwards, and a sample turn of a carrier
                                                with a context continues its stream.
bist_en pulse while the engine is stopped by    Dropped when bist_en has fallen by the cycle
the report stream                               in which the engine runs again: no grant, and
                                                the packet goes on.
rst_n during a swap                             Every carrier becomes unconfigured. Nothing
                                                in flight is reported.
m_axis_tready low during a swap                 The engine stops and resumes with no loss. All
                                                reports equal those of an unstalled run.
==============================================  ==============================================

BIST
----

While ``bist_en`` is high, HSYNC starts no new packet. Once everything in
flight has finished, HSYNC raises ``bist_ready`` and keeps ``s_axis_tready``
low. From then on each cycle with ``bist_we`` or ``bist_re`` high makes one
access to the SRAMs picked by ``bist_sel`` at row ``bist_addr``. A write with
``bist_sel`` = 7 writes all seven SRAMs. A read returns its data on
``bist_rdata`` four cycles after the cycle of ``bist_re``, and the value stays
until the next read's data arrives. A read with ``bist_sel`` = 7 returns SRAM
0's data. A cycle with both strobes high writes and returns the written data.
The strobes are ignored until ``bist_ready`` is high.

Entering BIST clears every carrier's configuration and context, because the
test overwrites the SRAMs: after BIST every carrier is unconfigured, as after
a reset. Rows that the engine does not use (240 to 255 in HSYNC, 384 to 511 in
HSYNC64) keep their contents through normal operation and reset, so they can
hold test patterns. When ``bist_en`` falls, ``bist_ready`` falls in the next
cycle and normal operation resumes.

``bist_ready`` rises only after ``bist_en`` has been high for two cycles
running with nothing in flight, and then stays high as long as ``bist_en``
does. So it rises two cycles after ``bist_en`` at the earliest, and a
one-cycle pulse of ``bist_en`` never gets it.

Entering BIST around a packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_en`` may rise and fall in any cycle. A packet on the input stream is
never split by a grant: either every beat of it is accepted before
``bist_ready`` rises, or none is, and it is then accepted whole later. Which
of the two happens depends only on whether its first beat has been accepted
when ``bist_en`` is high.

Before it accepts a packet's first beat, HSYNC reads its TUSER and starts the
packet, at the earliest in the cycle after the beat appears on the port. A
configuration, readback or reserved packet, and a sample turn of a carrier
that is unconfigured or 40 or above, can have its first beat accepted two
cycles after its start. A sample turn of a configured carrier first loads the
carrier's context and can have it accepted eight cycles after its start. With
the block idle, ``s_axis_tready`` therefore rises three cycles after the
first beat appears, or nine for a turn of a configured carrier. The start is
not seen at the ports, and the rules below hold for every packet whichever
cycle it falls in. Cycle c is a cycle in which ``bist_en`` is high:

=====================================  ==========================================
Cycle c                                Outcome
=====================================  ==========================================
the packet's first beat waits, and is  ``s_axis_tready`` is low in c+1 and c+2.
not accepted in c or before            A packet already started is called off,
                                       and none of its beats is accepted before
                                       ``bist_ready`` rises. After a pulse too
                                       short for a grant the block takes the
                                       packet again at once, or once a context
                                       load already under way has ended.
the cycle in which the first beat is   The packet completes. ``bist_en`` holds
accepted                               ``s_axis_tready`` low in c+1 only. Held
                                       ``bist_en`` gets ``bist_ready`` once the
                                       packet and its work are done (for a
                                       sample turn, after its write-back).
a later cycle of the packet, the       The packet completes, as above, and
cycle of its last beat included        ``bist_en`` does not touch
                                       ``s_axis_tready``.
=====================================  ==========================================

A call-off takes effect in the first cycle after c in which the engine runs.
While the engine is stopped by the report stream (section Throughput and
latency), the call-off waits, and a pulse of ``bist_en`` that has fallen by
the time the engine runs again is dropped: nothing is called off,
``bist_ready`` stays low and the packet goes on. A longer pulse calls the
packet off in the first cycle in which the engine runs, if its first beat has
still not been accepted.

A sample turn that is called off keeps its carrier's configuration and context
as they were, so after a pulse with no grant the carrier's stream goes on as
if the pulse had not come. After a grant the carrier is unconfigured like
every other, and the turn gives the error report of an unconfigured carrier.

Releases 2.1 and earlier accept the first beat of a packet called off by a
pulse that has fallen in the cycle of the call-off, and a grant that follows
leaves the rest of the packet on the port (*HSYNC design review*, entry E3).

SRAM k holds bits 64k+63 to 64k of a 448-bit row; the rows are given in the
specification.

Reset
-----

``rst_n`` low resets the block at once, whatever the clock does. It must be
held low for at least 4 cycles of ``clk``. The release passes through a
two-stage synchronizer (bypassed when ``test_mode`` is high), so the block
leaves reset on the second rising edge after ``rst_n`` rises. During reset
and in the first cycle after it, ``s_axis_tready``, ``m_axis_tvalid`` and
``bist_ready`` are low. After reset every carrier is unconfigured, the report
stream is empty, and the SRAM contents are unused until written again.

Scan
----

With ``test_mode`` high the reset synchronizer is bypassed and ``rst_n``
reaches the registers directly. With ``scan_en`` high every register shifts
along one of eight chains from ``scan_in[i]`` to ``scan_out[i]``, all clock
gates are open, and the SRAMs are not enabled. Shift runs at up to 20 MHz.
In functional operation each ``scan_out`` shows the last register of its
chain and carries no meaning: it may be unknown after reset.

HSYNC64
-------

HSYNC64 (top cell ``hsync64``, release 4.0) has the interface of HSYNC with
64 carriers in place of 40. It holds its contexts in seven 512-row SRAMs and
runs at up to 137.5 MHz. Everything above holds for it except what this
table lists.

=================================  ======================  ======================
Item                               HSYNC                   HSYNC64
=================================  ======================  ======================
carriers (TUSER[5:0])              0 to 39                 0 to 63
sustained carriers                 40 at 4 Msps            64 at 2.5 Msps
``bist_addr``                      8 bits, rows 0 to 255   9 bits, rows 0 to 511
rows that the engine uses          0 to 239                0 to 383
carrier error cause (bit 0)        carrier 40 or above     never set
clock                              up to 160 MHz (2.x)     up to 137.5 MHz
=================================  ======================  ======================

Every 6-bit carrier number is in range, so HSYNC64 never reports the carrier
cause, and a sample turn without a valid configuration reports the
unconfigured cause for any carrier. The rows of carrier c are history word w
at 64w + c (w = 0 to 3), state at 256 + c and configuration at 320 + c. BIST
reaches all 512 rows of every SRAM. Port timing, the BIST read latency of four
cycles and the report latency are those of HSYNC.
