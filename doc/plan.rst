HSYNC specification
===================

HSYNC finds the 32-symbol unique word (UW) at the start of each MF-TDMA burst
on up to 40 carriers of 2 Msym/s, sampled at two samples a symbol, and
reports each detection with its carrier, sample index, metric and lock state.
It is a hard macro in IHP SG13G2, closed at 137.5 MHz (7.27 ns) at the slow
corner, and from release 2.0 also at 160 MHz (6.25 ns), with about 31,000 standard cells and seven 256x64 single-port SRAMs
(RM_IHPSG13_1P_256x64_c2_bm_bist). From release 2.1 the workload of the
testbench draws at most 46.5 mW at 160 MHz (typical corner), 10% under the
51.7 mW of release 2.0. The design is flat: one level, ``hsync``,
whose top module is ``hsync``.

The function seen at the ports (packets, reports, the exact detection rules,
BIST and reset) is defined in the *HSYNC interface*. This document describes
how the block does it.

Processing
----------

One engine serves every carrier in turns. The channelizer sends a carrier's
samples as a sample turn of 32 beats, two samples a beat. Before a turn the
engine loads the carrier's context from the SRAMs, and after the turn it
writes it back, overlapped with the next carrier's load. Within a turn the
engine takes one beat a cycle. Lane 0 takes the first sample of a beat and
lane 1 the second, so each lane sees one sample a symbol and works only on
its own samples.

Each lane keeps its last eight samples, the current one and seven earlier.
Four segment correlators per lane correlate these eight samples with the four
8-symbol segment patterns. A pattern symbol is 2 bits, so a term is a swap
and a negation of I and Q. A term lies in -512 to +512, so the sums need 14
bits a component to be exact (eight terms of +512 give +4096). Each
correlator ends in max(abs(I),abs(Q)) + min(abs(I),abs(Q))/4, truncated and saturated to
12 bits.

The history file keeps the segment magnitudes M0, M1 and M2 of the last 48
samples of the carrier in turn, and the combiner forms the 14-bit metric

    metric(n) = M3(n) + M2(n-16) + M1(n-32) + M0(n-48)

The detector updates the carrier's noise average and compares each metric
against the detection factor times the average. The lock tracker follows the
header period, and the report unit turns at most one detection a beat into a
report word.

Pipeline
~~~~~~~~

Stage Sk of a beat accepted in cycle t loads its registers at the end of
cycle t+k, for k = 0 to 7. The report word that S7 forms is written into the
report buffer at the end of t+7, and an empty buffer takes it straight into
its output register.

=====  ==============================================================
Stage  Work
=====  ==============================================================
S0     beat accepted into the input register
S1     samples into the delay lines, pattern terms, first adder level
S2     adder trees complete (four complex sums a lane)
S3     magnitude: absolute values, larger and smaller
S4     magnitude: larger + smaller/4, saturation
S5     six history reads, metric sum, history write
S6     threshold compare, noise average update
S7     lock tracker, report selection, report word into the buffer
=====  ==============================================================

A UW's last sample is accepted in cycle t and its report is on
``m_axis_tdata`` with ``m_axis_tvalid`` high from cycle t+8, against the bound
of 11. The three cycles in hand are the budget for any
stage added to close timing.

Each stage's registers are clocked through a clock gate enabled by the
engine's advance signal, which is low during a hold. Valid bits travel with
each beat. The sample index is formed at S6 as {count[31:6], beat, 0} from
the working count and a 5-bit beat counter cleared at the change-over. The
count, carrier, frame length, factor and warm-up registers change at the end
of t+7, after the last beat has left S7, so a stage added to close timing
must move that change with it.

The input register S0 has a second entry. TREADY and the hold are both
registered, so TREADY cannot see a hold a cycle ahead, and the second entry
takes the one beat that TREADY still lets in during the first held cycle.
TREADY's register also takes ``s_axis_tvalid``, ``s_axis_tlast`` and
``bist_en`` from the ports. Only an accepted beat counts toward the packet's
length and the queue's room, so a cycle in which TREADY is high and no beat is
offered leaves TREADY high, and a source that offers its beat only in every
other cycle still meets it. Without the TLAST term the first beat of the next
packet would be taken after an early TLAST and parked, and its report would
come 20 cycles after acceptance. From release 2.2 the register's input also
takes the engine's call-off of a packet that has taken no beat (section
BIST). That term comes from registers only, so no port path grows.

Lanes and correlators
~~~~~~~~~~~~~~~~~~~~~

Each lane's delay line holds its samples x(n), x(n-2), ..., x(n-14). The
seven older ones are the lane's tail, saved with the context. Segment s of
the correlator multiplies x(n-14+2k) by the conjugate of pattern symbol k
and adds the eight terms (*HSYNC interface*, section Correlation). S1 forms
the terms and the first adder level, S2 the rest of the tree. S3 takes the
absolute values, 13 bits each, and orders them. S4 adds the larger to a
quarter of the smaller (shifted right by two) and saturates the sum to 4095.

History file and combiner
~~~~~~~~~~~~~~~~~~~~~~~~~

Entry n mod 48 of the history file holds M0, M1 and M2 of sample n (36
bits). The entry index comes from a ring phase kept in the context (the
carrier's turn number mod 3), so a turn starts at entry 0, 16 or 32. The
sample count is not used for this, because 2^32 is not a multiple of 48 and
the ring would jump when the count wraps.

Because 16, 32 and 48 are even, lane 0 only reads and writes even entries
and lane 1 odd ones. The file is two banks of 24 entries, one a lane. Bank
entry i of lane l is file entry 2i + l. For beat b of a turn with ring phase
p, both lanes use bank entry

    w = (8p + b) mod 24

and read M2 at (w - 8) mod 24, M1 at (w - 16) mod 24 and M0 at w, then write
the new M0, M1 and M2 at w. Reading n-48 and writing n hit the same entry in
the same cycle, and the read returns the old value. A one-hot pointer
register per bank, rotated each beat, drives the selects, so each read port
is an AND-OR of 24 entries.

The swap port moves one history word of 12 entries (432 bits) a cycle
between the file and the SRAMs. Word v holds file entries 12v to 12v+11,
entry 12v+i in bits 36i+35 to 36i with M2 in the top 12 bits and M0 in the
bottom ones. Reads of the swap port are a 4-to-1 multiplexer onto the SRAM
write data. Every entry has its own clock gate, enabled by a lane write or a
swap write of its word, so the entry's input multiplexer has two inputs and
no hold path.

The combiner adds M3 of the lane's current sample to the three values read,
a 4-input 14-bit sum, in S5.

Detector
~~~~~~~~

The detector keeps the carrier's noise average with 6 fraction bits (20
bits) and applies the rules of the *HSYNC interface*, section Noise average
and threshold. In integer form one step is

    A' = A + m - ceil(A/64)

a three-input sum of A, m and the complement of A[19:6] with a carry-in when
A[5:0] is zero. The two chained steps of a beat are each one carry-save
level and one carry-propagate adder, so they close in one cycle (S6).

The threshold of beat b uses the average after beat b-2. The 20 x 16
multiplier has a stage of its own. When a beat passes S6, the average
register A moves to the previous-average register and takes the new value,
and the product register P is loaded with F x A, the value that has just
become the previous one. So when beat b reaches S6, P holds F x A(b-2)
whatever bubbles came between. After a context change-over P is loaded once
with F x A_prev of the new carrier. The comparison is m x 2^14 > P, exact.

The context keeps the last two averages of a turn, so a turn's first two
beats see the same thresholds as in one unbroken stream.

A warm-up count of full turns since the context was cleared (0 to 6, 3 bits)
is kept in the context. Detection is enabled in a turn whose count is 6.

A factor below 1.0 (F < 256) turns detection off for its carrier. Its
threshold would lie under the carrier's own mean metric, so under a slow
report sink its reports would fill the report buffer and hold back every
carrier. Both detected bits of S6 are gated by ``detect_on``, the OR of
factor bits [15:8] of the carrier in turn, and nothing else sees the gate.
The average, the product register, the warm-up count and the saved context
run as for any factor, so such a carrier reads back as usual and its lock
tracker stays in SEARCH. For example, F = 255 (0.996) never detects, and
F = 256 (1.0) detects a sample whose metric is above the average of two
beats before.

Lock tracker and reports
~~~~~~~~~~~~~~~~~~~~~~~~

S7 applies the tracker rules of the *HSYNC interface* to the beat's two
samples in order, then selects at most one report: the detected sample with
the larger metric, the first on a tie. Each beat in which neither sample is
detected gives no report. A beat that ends a turn with a length error also
gives the turn's error report, which the swap engine writes at t+10, after
the beat's own report has left S7.

The report buffer has eight entries, the output register included. Reports
from S7 and from the swap engine (readback and error reports) share its write
port. The swap engine writes only while no turn is in the pipeline.

Context and swap engine
-----------------------

SRAM k holds bits 64k+63 to 64k of a 448-bit row. Each SRAM has its own
address and enables, so one access can use a subset. Rows for carrier c
(0 to 39):

==========  ====================================================  =========
Rows        Content                                               SRAMs
==========  ====================================================  =========
40v + c     history word v (v = 0 to 3)                           0 to 6
160 + c     tail, sample count, ring phase, warm-up count         0 to 4
160 + c     last two averages, lock tracker state                 5, 6
200 + c     configuration                                         5, 6
==========  ====================================================  =========

These are rows 0 to 239 of 256. Bit fields of each row, counted from bit 0 of the
first SRAM used:

====================  ===========  ==========================================
Row                   Bits         Field
====================  ===========  ==========================================
history word          [431:0]      entries 12v to 12v+11
state, SRAMs 0 to 4   [279:0]      tail: lane l, age j (1 to 7) at
                                   [20(7l + j - 1) +: 20], I in the
                                   low 10 bits, as in TDATA
                      [311:280]    sample count
                      [313:312]    ring phase
                      [316:314]    warm-up count
state, SRAMs 5, 6     [19:0]       average after the last beat
                      [39:20]      average after the beat before
                      [41:40]      lock state
                      [43:42]      hit count
                      [46:44]      miss count
                      [78:47]      expected index
                      [92:79]      anchor metric
                      [97:93]      refine count
configuration         [126:0]      C[126:0] of the configuration packet
====================  ===========  ==========================================

In SEARCH the expected index and the anchor metric have no meaning. Two flags
in flops for each carrier mark its configuration and its context as valid. A
context that is not valid loads as zeros, except the sample count, which loads
as 64 x start turn from the configuration row.

Flags
~~~~~

* The configuration flag is set by a configuration packet with enable 1, and
  cleared by one with enable 0, by reset and by entering BIST.
* The context flag is set when a turn's load starts, never at write-back. It
  is cleared by any configuration packet, by a turn that ends early, by reset
  and by entering BIST. Because the flag is set at the start of a turn, a
  later clear always wins over the write-back of that turn.

Swap schedule
~~~~~~~~~~~~~

Take back-to-back turns, carrier A then carrier B. Cycle t is the cycle in
which A's last beat is accepted, so S5 of that beat writes the history file at
the end of t+5. An SRAM access in cycle c returns its data to its destination
at the end of c+2: DOUT is captured at the end of c+1 by the capture register
beside the SRAM, and moved on in the next cycle.

=========  ======================================================================
Cycle      SRAM access
=========  ======================================================================
t+2        write A's tail, count + 64, next ring phase and warm-up count (0 to 4)
t+4        read B's averages and lock state (5, 6) into an incoming register
t+5        read B's tail, count, ring phase and warm-up count (0 to 4) and B's
           configuration (5, 6)
t+6        write A's history word 0 (0 to 6)
t+7        read B's history word 0 (lands at the end of t+9)
t+8        write A's word 1
t+9        read B's word 1
t+10       write A's word 2
t+11       read B's word 2
t+12       write A's word 3
t+13       read B's word 3 (lands at the end of t+15)
t+14       write A's averages and lock state (5, 6) from an outgoing register
=========  ======================================================================

Each history word is written before its replacement lands. The t+5 read
lands at the end of t+7, after A's last beat has left S7, which still uses
A's factor and frame length in t+6 and t+7. The detector and lock registers
change over at the end of t+8: the outgoing register takes A's final state
and the working registers take the incoming one. The product register is
loaded with B's factor times B's older average in t+9. B's first beat can be
accepted at t+11, so its S5 reads a complete history at t+16. A turn then
takes 42 cycles, 32 beats and 10 idle, against the bound of 48.

The engine must know B by the end of t+3: it decides B in t+3 from the TUSER
of B's first beat, which must be waiting on the port in t+2. If B's first beat arrives later, A's write-back goes
ahead alone and B's load starts once it is done, at t+15 or later. The load
of B always follows the same pattern from its start s: s (5, 6), s+1 (all),
s+3, s+5, s+7, s+9 (all), first beat at s+7 or later. Only s = t+4 and
s >= t+15 avoid A's accesses, and the engine uses no other start.

If B is A and A's context flag is set, the t+4 read returns A's state from
before the turn. The engine then keeps the working detector and lock
registers instead of loading the incoming register, and every other read
follows the write of its row and returns the new data. If A's flag is clear
(the turn ended early), B loads as zeros like any cleared context.

A turn that ends early has its last beat at some t' before the previous
turn's schedule is done, or so soon after its own load's start s that its
write-back would meet the load. Its own write-back then starts as if its last
beat had come at max(t', t_prev + 13, s + 8), so that its first access
follows both the previous turn's t+14 access and its own load's s+9 read, and
the next packet waits until then. A one-beat turn taken at s+7 from an idle
engine thus lets the next waiting turn's first beat in at t'+12. Its
history and state are written as usual, but its context flag is cleared, so
the data is never loaded.

Other packets
~~~~~~~~~~~~~

Configuration packets, readback requests, reserved packets and sample turns
that will be dropped (carrier out of range or not configured) start only when
the engine is idle, after the previous turn's t+14 access. A configuration
packet is accepted in four cycles and writes its row in one access to SRAMs
5 and 6. A readback request reads row 160 + c (SRAMs 0 to 6) and row 200 + c
(SRAMs 5 and 6), then row 160 + c (SRAMs 4 and 5, which hold the count,
averages and lock state), and writes its four report words over four
cycles. An error report goes to the
report buffer when its packet ends. The engine writes a report only when at
least two entries are free.

Hold
~~~~

When the report buffer has fewer than two free entries, one hold stops S0 to
S7, the swap sequencer and the capture registers together, and forces every
SRAM enable low. The output register keeps draining. With the SRAM enables
low, DOUT keeps the data of a read in flight, and the access that was due in
the held cycle is made in the first cycle after the hold. No report is ever
dropped, and a hold never lets a beat meet another carrier's history. With
one report a beat and ``m_axis_tready`` high, the hold never fires.

BIST
----

The BIST bus reaches all seven SRAMs through a multiplexer at the SRAM pins,
between the swap engine's registers and the BIST bus registers. The bus
inputs are registered at the block edge and drive the SRAM pins in the next
cycle, and the picked SRAM's capture register returns through a registered
multiplexer, so a read strobe in cycle c gives ``bist_rdata`` from cycle
c+4. The pins follow ``bist_ready`` one cycle late, so a strobe in the
grant's last cycle still completes. BIST accesses, the grant and the flag
clear ignore the hold. The macros' own BIST pins are tied off (A_BIST_EN
low), and A_DLY is tied high.

The request register ``request`` is ``bist_en`` delayed by one cycle. The
engine starts no packet while it is high, and grants the bus
(``bist_ready``) in the cycle after one with ``bist_en``, ``request`` and an
idle engine, so a one-cycle pulse of ``bist_en`` never gets the bus. The
grant clears every carrier's flags.

A packet that the engine has started but whose first beat has not come, so
that the input unit's beat count ``port_count`` still reads 0, is called off
(``packet_abort``) in a cycle with ``request`` high and the engine running.
The front returns to idle, a load already under way runs to its end, and a
turn's context flag is put back as it was. The engine decides on the packet
again once ``request`` is low and the engine is quiet: after a pulse too short
for a grant, or after the grant. Without a grant, a turn of a carrier with a
valid context then restarts on the keep path, since the load that ran to its
end has made that carrier the working one. Two terms at the input of the
TREADY register keep the called-off packet's first beat out. With ``bist_en``
high in cycle c, the ``bist_en`` term holds TREADY low in c+1 while
``port_count`` is 0, and the call-off itself (``packet_abort``, high in c+1
when ``request`` meets a started packet that has taken no beat) holds it low
in c+2, whatever ``bist_en`` does after c. Release 2.1 and earlier have only
the ``bist_en`` term (*HSYNC design review*, entry E3).

A call-off needs the engine to run while ``request`` is high. When a hold
covers every cycle from c+1 to the first one with ``bist_en`` low again, the
pulse is dropped, with no call-off and no grant, and the packet goes on. Once
the first beat is in, ``port_count`` is no longer 0: the packet completes, and
a held ``bist_en`` is granted once the engine is idle, after the write-back of
a turn. ``bist_en`` high in the cycle of the first beat still holds TREADY low
for one cycle after it, as in 2.1.

Clock, reset and test
---------------------

There is one clock, ``clk``, on port clk. The modes are ``func`` (7.27 ns, or
6.25 ns in the 160 MHz speed grade) and ``shift`` (50 ns, scan_en high, test_mode high).

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, which test_mode bypasses. It must be held low for at least 4
cycles. Every flop has an asynchronous reset, so the 4 cycles are only a
margin for the source of the reset. During reset and in the first cycle after
it, ``s_axis_tready``, ``m_axis_tvalid`` and ``bist_ready`` are low. Reset
clears every flag, so all carriers are unconfigured afterward.

The SRAM clock pins are clocked about 0.8 ns ahead of the registers (useful
skew, set in the clock tree). This covers the SRAMs' input hold of up to
1 ns at the slow corner and gives the read path the same 0.8 ns. Clock gates
(sg13g2_slgcp_1 behind the wrapper hsync_clock_gate) sit on the history
entries, the lane and combiner pipeline, the capture registers (one an SRAM,
enabled by a read in flight) and the report buffer. From release 2.1 the swap
engine's write data, its working and state registers and its carrier flags have
a gate each, and so have the BIST bus registers and the BIST read-data register
(section Release 2.1, power recovery). Their test enable is scan_en. Every flop is a scan flop in one of eight chains of about equal
length, stitched by placement after global placement, with scan_in and
scan_out on the south edge. The SRAMs are not enabled while scan_en is high.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized at 56% starting
utilization. Starting utilization is the standard-cell area of the
scan-inserted netlist before the clock tree and repair, plus the macro area,
over the core area. The macro area must be counted, or the core would be too
narrow for two SRAMs side by side. The outline was sized by this rule for the
netlist of commit 7fbed3d and is frozen since (section RTL freeze). The
floorplan stage now takes the frozen core as given, and still reports the
rule's figures and the starting utilization in ``build/flow/floorplan.rpt``.
For the netlist of commit 7fbed3d:

==============================================  ==================
Figure                                          Value
==============================================  ==================
cell area, flops counted as scan flops          629,753 um2
seven SRAMs (784.48 x 118.78 um each)           652,264 um2
core by the rule, (629,753 + 652,264) / 0.56    2,289,315 um2
core, on the site and row grid                  1853.3 x 1236.1 um
die, with 10 um margins                         1873.4 x 1258.7 um
street between the two SRAMs of a row           284.0 um
main band between the north and south rows      595.6 um
channels CN and CS                              81.6 um
==============================================  ==================

All SRAMs stand in R0 or MX, because their Metal4 supply pins run vertically
and the Metal5 straps must cross them. Their signal pins are all on one long
edge, which faces the logic or a channel.

=====  ======  ===================================  ===========================
Row    SRAMs   Place                                Pins face
=====  ======  ===================================  ===========================
N1     0, 1    north core edge, R0                  south, into channel CN
N2     2, 3    below CN, R0                         south, into the main band
S2     4       above channel CS, west half, MX      north, into the main band
S1     5, 6    south core edge, MX                  north: SRAM 5 into CS,
                                                    SRAM 6 into the main band
=====  ======  ===================================  ===========================

SRAMs 0 and 1 reach the main band through CN and the north street. CS opens
east into the main band. The main band holds the input logic and both lanes
at the west, the history file and combiner in the centre below the north
street, and the detector, lock tracker, report buffer and BIST registers to
the east and south. The placer puts them there from the connectivity; no
region is fenced. Partial blockages, at 20% density at most, keep logic out
of CN, CS and the north street, except for a 30 um strip along the pin edges
of SRAMs 0, 1 and 5, where the capture registers and any hold cells at the
SRAM inputs go. A read-data register of these three SRAMs that global
placement leaves outside its strip is put back below its ``A_DOUT`` pin
before the chains are stitched. Without that, 18 of SRAM 1's went south of
SRAM 3, and their inputs ran round it at the east edge. Each SRAM has a 5 um halo. Pins follow the data: the
sample stream on the west edge between S2 and N2, the reports on the east
edge, clk and rst_n at the north street, and the BIST bus and scan ports (161
pins) in the south gap between SRAMs 5 and 6, each at least 30 um from a
corner so that its routes can leave the edge.

The power grid has Metal1 followpin rails (0.44 um), horizontal Metal5
straps over the rows (1.2 um, a pair every 30.24 um), a Metal5 grid of 2 um
straps every 20 um across each SRAM's VDD!, VDDARRAY! and VSS! pins on
Metal4, and vertical TopMetal1 straps (4 um every 60 um), which are the
block's VDD and VSS pins. TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5. After routing, metal fill goes on Metal1 to TopMetal1 (on
Metal1 to Metal4 at least 5 um from the SRAMs, over them on Metal5 and
TopMetal1, which their layouts do not use), and Activ fill where the kit's
filler rules allow, so that the block meets the kit's density rules on every
layer that it uses. The density rules are the chip's: the block's sign-off
does not run them, and TopMetal2 density is the chip's to meet.

Sizes
-----

==============================  ===============  ================================
Item                            Plan             First synthesis, commit 7fbed3d
==============================  ===============  ================================
standard cells                  about 31,000     33,804 (31,978 without buffers)
flops                           about 5,400      5,775
clock gates                     48 and more      75
history file flops              1,728            1,728
SRAM macro area                 652,000 um2      652,264 um2
==============================  ===============  ================================

The closing layout of run 09 holds 45,866 standard cells of 746,751 um2 after
the clock tree, repair and hold cells (fill cells aside), which with the SRAMs
fills 61.1% of the core. The history file takes 161,763 um2 of it by the count
of the integration notes.

The lanes take 7,853 cells each, the swap engine 6,200 and the history file
6,100. Two lanes are fixed: a single lane would take 64 cycles for a turn's
samples, 74 with the swap against the bound of 48, and its delay line would
correlate over four symbols, so no one-lane variant is built.

RTL freeze
----------

The RTL is frozen from commit 7fbed3d, the last change to rtl/ for release
1.0. The full sign-off of its layout passed (runs 06 and 08), with coverage at
99.5% of lines and 99.0% of branches. A later RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO on the frozen layout.

Release 1.1 has one such change, the zero readback of unconfigured carriers in
``hsync_swap`` (section ECO of release 1.1, and the design review's table for
release 1.1). Release 1.2 has one more, detection off for a factor below 1.0 in
``hsync_detector`` (section Metal-only ECO of release 1.2, and the design
review's table for release 1.2). Up to release 1.2, every other file in rtl/
was as it was at 7fbed3d. Release 2.2 adds one term at the input of the TREADY
register in ``hsync_input`` (section Release 2.2, fix of design review entry
E3). eco/ keeps each change as a patch against the RTL of the release
before, and ``make eco-patch-check`` applies them to copies of the 1.0, 1.1 and
2.1 RTL and compares the results with the 1.2 RTL and with rtl/.

The outline that 56% starting utilization gives for the frozen netlist, by
the rule of the Floorplan section, is written into the flow settings as the
frozen core, and the floorplan check fails on any other die or core:

===========  ==================  ================
Outline      Width x height      Area
===========  ==================  ================
die          1873.44 x 1258.74   2,358,174 um2
core         1853.28 x 1236.06   2,290,765 um2
===========  ==================  ================

The starting utilization is (629,753 + 652,264) / 2,290,765 = 0.5596.

Units
-----

=================  ==========================================================
Module             Function
=================  ==========================================================
hsync              top: ports, unit instances, SRAM wrappers
hsync_pkg          sizes, codes and field positions
hsync_input        input register, packet parser, TREADY
hsync_lane         delay line and four correlators of one lane
hsync_correlator   one segment correlator with its magnitude
hsync_magnitude    max + min/4 with saturation
hsync_history      two banks of 24 entries, lane and swap ports
hsync_combiner     metric sum
hsync_detector     noise average, product register, threshold
hsync_lock         lock tracker
hsync_report       report selection, report word, report buffer
hsync_swap         schedule, flags, SRAM interface, readback, hold
hsync_sram         SRAM macro wrapper with its capture register
hsync_bist         BIST bus registers and read multiplexer
hsync_clock_gate   clock gate wrapper
hsync_reset_sync   reset synchronizer
=================  ==========================================================

ECO of release 1.1
------------------

Release 1.1 changes one thing that a user sees: a readback of a carrier whose
configuration valid flag is 0 gives four reports with a zero payload, where
1.0 gave whatever the SRAM row held (interface, section Readback). In
``hsync_swap`` this is a gate of the 48-bit readback payload by the carrier's
configuration flag, with no new register. The gate lands on the report word,
so it changes the inputs of the report buffer's seven entries and of its
output register, 8 x 48 = 384 register inputs in all.

We make the change as a functional ECO on the signed-off 1.0 layout, so that
placement, pins, the clock tree and the SRAM buses stay as they were signed
off. The ECO stage runs these steps. From release 2.0 on they run only in the
files of the release commits: ``make release12`` builds the 1.1 layout in a
copy of the files of commit cfbe10d, inside a copy of those of 45c206d, and
its final DEF must equal run 12's:

#. The 1.0 layout is built again from the files of its release commit
   (56b68bf), in the build folder, and its final DEF must equal run 11's to the
   byte (checksum in runs/).
#. The new RTL is synthesized as usual. Its netlist is the synthesized netlist
   of sign-off from now on.
#. A patch finder compares the two designs net by net over 4096 random
   patterns on the register outputs and ports, which carry the same names in
   both. A register input whose values differ has changed. Synthesis
   restructures far more logic than the change touches, so a comparison by
   structure finds thousands of changed inputs where the values find 384. The
   new netlist's cone into each changed input is copied into the layout, down
   to registers and ports, and stops early at a base net with the same values
   that is not nearly constant. Sign-off's equivalence check proves the result.
#. Every base cell is locked. The inputs move to the new cones, and the old
   cones are swept: a gate or buffer whose output drives nothing is removed,
   and its inputs are looked at next.
#. Spare cells are added (section Spare cells), and the new cells go to free
   sites near the cells they connect to. Fillers give way where needed.
#. The new logic is repaired while the base cells are dont_touch: slew,
   capacitance and setup at placement, then rounds on extracted wires if setup
   or hold miss the route stage's margins. Hold is not repaired at placement,
   because the base's own ends sit near that margin on estimates and buffers
   there would change paths that the ECO did not touch.
#. The wires of every touched net are taken out, and those nets are routed
   again with antenna repair. The metal fill comes out before routing and is
   laid again over the whole core by the fill stage, with the 1.0 rules.
#. The finish stage writes the DEF, netlists and parasitics, and the GDS is
   merged as before.

The stage stops when the rebuilt base differs from 1.0, when a base cell has
moved or changed its size, when a spare cell is missing, moved or resized
after any later stage, or when routing leaves a DRC or antenna violation. Its
report gives what changed and the slack into the changed registers against
1.0. *Run 12: release 1.1, an ECO on the 1.0 layout* has the figures.

Metal-only ECO of release 1.2
-----------------------------

Release 1.2 turns detection off for a carrier whose factor is below 1.0
(interface, section Detection). In ``hsync_detector`` both detected bits are
gated by the OR of factor bits [15:8], with no new register. We make it on the
signed-off 1.1 layout with its spare cells and new wires alone, as a fix after
the base masks would be made: no cell is added, removed, moved or resized,
fillers, ties and spares included.

The netlist already has the right place for the gate. One NOR2 in the swap
unit forms warm and the beat's enable (``warmup == 6`` and a beat) for both
detection registers, from a NAND3B and ``u_swap.warmup[0]``. We replace its
warmup[0] input by ``warmup[0] | (F < 256)``, so the gate's output falls for a
carrier with F < 256 and nothing else changes. Nine spares build that signal:

=================  =======  ================================================
Spare              Cluster  Function
=================  =======  ================================================
nor2 (two)         c16      F[15] nor F[14], F[13] nor F[12]
inv                c16      F[10] again, from its existing inverted copy
nor2 (two)         c07      F[11] nor F[10], F[9] nor F[8]
nand2 (two)        c16      F[15:12] not zero, F[11:8] not zero
inv                c15      not warmup[0]
o21ai              c15      warmup[0], or both NAND2 outputs low
=================  =======  ================================================

Cluster c16 stands 70 um from the factor registers, c07 140 um south of it is
the nearest cluster with two NOR2 left, and c15 is 110 um from the NOR2 that it
feeds. The register of F[10] already drives eight loads, the library's limit,
so the spare inverter re-forms F[10] from the inverter that the multiplier
takes it from. The longest new net is 149 um, driven by a NOR2 at 0.58 ns of
slew, so no spare inverter pair was needed as a repeater. The change leaves no
logic dead: the NOR2 keeps its output and its other input, and only the pin
that took warmup[0] moves.

The same round moves one more pin. The 1.1 ECO hung a gate of the report
word's cone on SRAM 6's capture register ``u_sram6.read_data[19]`` itself,
over 84 fF of new wire, and the output path to ``scan_out[5]`` lost 0.45 ns.
The register's 1.0 load is a buffer whose output carries the same value, so
that gate's input moves to the buffer's output.

The ``make eco-metal`` of release commit 45c206d, which ``make release12``
runs, takes these steps on the 1.1 layout:

#. The warm gate is found as the one cell with an input on ``warmup[0]`` in
   the fan-in of both detection registers, the capture register's buffered
   copy as its one buffer load, and each spare as the first free one of its
   kind in its cluster (output on no net, inputs on ties).
#. The spares' inputs move from their ties to the design's nets, the two pins
   move, and the database is saved.
#. The wires of every touched net come out: the factor, warmup and capture
   nets, the ties that lost pins, and the nets that gained or lost a load.
   These and the new nets are routed again on Metal2 to Metal5, with antenna
   violations cured by metal alone.
#. The router takes metal fill for fixed metal, so the fill comes out only
   where the touched nets' global routes run, on their layers and the one
   below. The router keeps only each layer's own spacing to fill, so after
   routing the fill that stands closer to the new metal than the fill rules'
   0.6 um comes out too. Fill is then laid again inside the outline of each
   shape that came out, with the 1.1 rules, one layer at a time. Fill around
   such an outline was laid at its spacing from it, so new fill inside keeps
   that spacing.
#. The finish stage writes the DEF, netlists and parasitics, and the GDS is
   merged as before.

No repair runs: a metal-only fix may choose other spares or other routes, and
nothing else. The stage stops when the 1.1 layout differs from run 12's, when
any cell is added, removed, moved or resized, when a spare is missing, moved,
resized or in use outside the ECO's list, and on a router DRC, antenna or
wiring fault. Its reports give the spares used, the nets rerouted, the slack
through the changed pins against 1.1, and the layers that changed, which are
the masks of a metal-only spin. *Run 13: release 1.2, a metal-only ECO on the
1.1 layout* has the figures.

Release 2.0, the 160 MHz speed grade
------------------------------------

Release 2.0 is the same design closed at 160 MHz (6.25 ns), as a drop-in for the
1.2 macro: the RTL of 1.2, the same outline, and every pin with the name,
layer, size and place that it has in 1.2. It is a new layout, built by the flow
from the RTL, not an ECO. A chip can place either macro in the same spot; the
160 MHz one only needs its own timing views and constraints.

The constraints take the period from the environment variable
``HSYNC_FUNC_PERIOD``, which the flow's settings set to 6.25 ns, and fall back
to the specification's 7.27 ns. Uncertainty, OCV and the port budgets are
unchanged. The budgets stay absolute, because the channelizer's and the frame
aligner's timing does not scale with our clock, so every port path loses the
whole 1.02 ns inside the block. A sample input, for example, has 6.25 - 2.9 -
0.22 = 3.13 ns left for its internal path, against 4.15 ns at 137.5 MHz.

We first ran the 1.2 RTL through synthesis and placement at 6.25 ns on the 1.2
floorplan, with scan flops, clock gates, OCV and uncertainty in. The worst
placed path of each class, at the slow corner with ideal clocks and the SRAM
clock advance, was:

====================================  =======  =====  ===================================
Class                                 Slack    Depth  Worst path
====================================  =======  =====  ===================================
lock tracker, current count           -0.018   35/29  ``u_lock.current[29]`` to
                                                      ``u_lock.current[18]``
combiner metric, history read port    +0.645   24/19  ``u_history.pointer[9]`` to
                                                      ``g_lane[0].u_combiner.metric[12]``
``m_axis_tready`` into report output  +0.353   13/4   to ``u_report.m_axis_tdata[18]``
SRAM data and control inputs          +0.900   11/3   ``u_report.hold`` to SRAM 1
SRAM read data                        +0.310   2/0    SRAM 2 to its capture register
noise average                         +0.409   30/26  ``u_detector.average[2]`` to
                                                      ``u_detector.average[19]``
====================================  =======  =====  ===================================

Depth counts the cells after the launching register, then those that are not
buffers or inverters. The placed worst slack was -0.02 ns with 33,920 cells from
synthesis, inside the aim of -0.31 ns (5% of the period). The same trial run on
to routing closed every class after the clock tree and repair, and sign-off
timed it at +0.141 ns of setup (the reset's bound from ``rst_n``) and +0.050 ns
of hold. No class had a logic depth that the cell library could not carry in
6.25 ns, so no RTL change was made. The pipeline, the swap schedule, the report
latency of 8 cycles and the turn of 42 cycles are those of 1.2, and the design
review has no entry for 2.0.

Three things of the 2.0 layout differ from the trial:

* Pins are placed from a table of the 1.2 layout's pins (``flow/pins_release12.tsv``,
  written by ``scripts/pin_table.py`` from its final DEF), not by the pin placer.
  In the trial the pin placer had kept each group on its edge but moved 271 of
  the 280 signal pins along it. ``make pins-check`` compares the final layout
  with the table.
* The spare cells are placed by the flow (section Spare cells).
* The metal fill covers the whole die and keeps 0.6 um from the SRAMs, where the
  1.x fill kept to the core and stood 5 um off them. Metal2, which cleared the
  kit's 35% global minimum by 0.26 points in 1.2, then clears it by about three.

*Run 14: the 160 MHz speed grade, trial and closure* has the trial and the
closing runs, and *Run 15: release 2.0* the release run.

Release 2.1, power recovery
---------------------------

Release 2.1 is release 2.0 with its power cut, as a drop-in for it. The target
is 46.5 mW on the workload at 160 MHz, as sign-off measures it: the workload
run of the testbench on the final netlist, mode func, typical corner, over the
whole run. Release 2.0 draws 51.7 mW there and 44.4 mW at 137.5 MHz, so nearly
all of it is dynamic. Function, report latency (8 cycles), turn (42 cycles),
outline, pins, power grid, scan chains, spare cells, constraints and margins
are those of 2.0. The pipeline and the swap schedule do not change.

In 2.0 half of the power went into the registers and a fifth into the clock
tree. The registers behind a clock gate were clocked in few cycles: the
history entries in 4% of them, and the lane and combiner stages in 60.5%, the
share of cycles that carry a beat on the workload (25,600 beats in 42,342
cycles). The other 1,499 registers were clocked in every cycle, and two thirds
of them were the swap engine's, which loads its write data, working registers
and flags a few times a turn. *Run 16: where the power of release 2.0 goes* has
the figures, the candidate changes and their estimates.

Clock gates of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Five clock gates were added. Each enable covers the load conditions of its
registers, which keep their own conditions inside, so every register except
the BIST bus registers loads the same values in the same cycles as in 2.0.
The swap engine's gates take ``advance``, so a hold still stops every register
of the engine.

=================  =========  =========================================  ========
Gate               Registers  Enable                                     Open
=================  =========  =========================================  ========
swap write data    447        advance and (last beat of a turn, a        11.7%
                              write-back word or state phase, or a
                              configuration beat in the consume state)
swap context       359        advance and (load steps 2 to 5, or         9.1%
                              write-back phase 8)
swap flags         80         entering BIST, or advance and (an idle     4.8%
                              front with a packet waiting, the last
                              beat of a turn, the decide state, or a
                              call-off)
BIST bus           75         bist_en or request                         0%
BIST read data     64         output_load                                0%
=================  =========  =========================================  ========

Open is the share of cycles in which the gate opens on the workload, from a
simulation of the RTL. The flag gate's enable is a cover that is cheaper to
form than the exact conditions: an idle front with a packet waiting stands for
``start_live`` and the decide state for ``config_write``, which keeps the flag
lookup and the frame check off the enable path. The metric's beat counter
``s6_beat`` moved out of the context registers onto the free clock, since it
counts every beat.

The BIST bus registers (select, address, write data) used to take the ports in
every cycle. They now hold while ``bist_en`` and ``request`` are both low.
Their values reach the SRAMs only through a strobe (``write_strobe`` or
``read_strobe``), and the select also through ``capture_pick`` for the read
data. A strobe is registered only while ``bist_ready`` is high, and
``bist_ready`` high means that ``bist_en`` was high at the edge before, so
``request`` is high in the same cycle, the grant's last cycle included. Every
strobe therefore finds the bus registers loaded in its own cycle, as in 2.0,
and what they hold between BIST sessions reaches no output.

Clock tree of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.0 tree had 2,422 buffers for 5,775 registers, seven SRAM clock pins and
75 gates, with about three registers on each leaf. Its leaves aimed at the
library's 84 ps, and clusters of 60 um held few registers, since the registers
behind one gate lie spread over several hundred microns. The 2.1 tree aims the
leaves at 120 ps against the 150 ps clock-pin limit at the slow corner, builds
them of sg13g2_buf_2 in clusters of up to 150 um, and moves each gate to the
centre of its registers before the tree is built.

The SRAM clock pins now have a tree of their own, three levels from a buffer at
the clk pin. The SRAMs' 0.8 ns advance comes from that tree being shorter than
the registers' (about 0.8 ns at the slow corner), not from a latency that the
tree builder turns into skew. In 2.0 the builder made that skew by delaying
every register instead, by a different amount from one build to the next, and
the ``rst_n`` recovery path, whose port budget counts from the mean clock
arrival but whose bound does not, lost all of it. The registers' insertion
delay at the slow corner falls from 1.91 ns to 1.58 ns (mean of the registers
after the tree stage), and on the final layout from 1.95 ns to 1.64 ns.

Release 2.2, fix of design review entry E3
------------------------------------------

Release 2.2 is release 2.1 with the fault of design review entry E3 fixed, as
a drop-in for it. A ``bist_en`` pulse that ended before the engine called off
a started packet let that packet's first beat in after the call-off, and a
grant that followed left the rest of the packet on the port. The fix keeps
TREADY low in the cycle after a call-off, so that a packet is never split
across a grant (*HSYNC interface*, section BIST).

One term changes, at the input of the TREADY register in ``hsync_input``,
which already takes the engine's call-off. The register's input becomes::

    tready <= advance && accept_enable && !newest_tlast && !port_full && room
           && !(accept && s_axis_tlast) && !(bist_en && port_count == 0)
           && !packet_abort

The call-off is formed from registers alone (the request, the beat count,
``in_packet`` and the front state), so the term adds no stage to the
``bist_en`` or sample-stream input paths, and ``s_axis_tready`` still comes
straight from its register. In the states that can be reached it equals
blocking TREADY while the request is high and no beat of the packet has come.
The netlist change taps the call-off net itself, which is why the RTL is
written in this form (design review, section Release 2.2). It is made as a
metal-only change with a spare cell on the 2.1 layout, in the manner of
section Metal-only ECO of release 1.2: no cell is added, removed, moved or
resized.

The netlist has the right place for the term. The registers' part of the
TREADY input comes from a NOR2 of two terms (the front's accept enable with
the queue's TLAST, and the hold with the queue's room), which feeds the o21ai
that adds the ports' TVALID and TLAST. We replace the NOR2's second input by
that term or ``packet_abort``, so one spare does it: the ``or2`` of cluster
c16, 100 um from the inverter that drives ``packet_abort`` and 155 um from
the NOR2. The call-off net gets a branch to it and keeps its wires, and the
new net is 155 um long, driven at 0.24 ns of slew at the slow corner, so no
inverter pair was needed as a repeater. No logic is left dead, since the
NOR2's old input now feeds the or2, and no register was needed.

We route the touched nets on Metal2 and Metal3 only, so that the masks of
Via3 and above stay those of 2.1. Two earlier forms of the change tapped the
request and ``port_count`` nets, which have wire on Metal4 that a narrower
layer range would route anew, and both changed Metal4. The ``or2`` form
changes Metal1 (the via enclosures on the cells' pins), Via1, Metal2, Via2
and Metal3, which are the masks of the spin.

Everything else is that of 2.1: the function apart from the cases of entry
E3, the report latency of 8 cycles, the turn of 42 cycles, the pipeline and
the swap schedule, the pins, the outline, the power grid, the scan chains and
the clock gates and tree.

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 is release 2.2 on a smaller outline, for a chip that places two
HSYNC macros, one per polarization, and must cost less. The function, the
160 MHz clock, the port budgets and the RTL are those of 2.2, so the report
latency stays at 8 cycles and the turn at 42. The outline is a new 3:2
rectangle of at most 85% of the 2.x die, and the pins keep their names,
layers, sizes, edges and order at new positions. The chip takes every view
again, so 3.0 is not a drop-in for 2.x. Release 2.2 stays released and is
still built from its commit for the chip that uses it.

The sign-off level is ``hsync_compact``, with the limits of the 160 MHz grade
and two goals: at most 46.5 mW on the workload and a die of at most
2,004,448 um2 (85% of the 2,358,174 um2 of 2.x). The flow takes the level from
``HSYNC_LEVEL`` (``make LEVEL=...``, by default ``hsync_compact``) and reads
the outline, pin table, densities and street minimum from
``flow/level_<level>.tcl``. The level ``hsync_160`` gives the 2.x outline.

Outline of 3.0
~~~~~~~~~~~~~~

In 2.x the rule of section Floorplan sized the core from the netlist. Here the
goal gives the die, and the starting utilization follows. We take the largest
die on the site (0.48 um) and row (3.78 um) grid that is 3:2 within 1% and at
most 2,004,448 um2, with the margins of 2.x (10.08 um at the sides, 11.34 um
at the bottom and top). The 2.2 netlist has 34,049 cells, and the floorplan
stage reports the figures in ``build/flow/floorplan.rpt``.

==============================================  ======================  ======================
Figure                                          3.0                     2.x
==============================================  ======================  ======================
cell area, scan-inserted, flops as scan flops   630,912 um2             629,753 um2
seven SRAMs (784.48 x 118.78 um each)           652,264 um2             652,264 um2
cells and SRAMs                                 1,283,176 um2           1,282,017 um2
core, sites x rows                              3568 x 300              3861 x 327
core                                            1712.64 x 1134.00 um    1853.28 x 1236.06 um
core area                                       1,942,134 um2           2,290,765 um2
die                                             1732.80 x 1156.68 um    1873.44 x 1258.74 um
die area                                        2,004,295 um2 (84.99%)  2,358,174 um2
die aspect                                      1.498                   1.488
starting utilization                            0.661                   0.5596
street between the two SRAMs of a row           143.36 um               284.0 um
channels CN and CS, set and on the row grid     50 um, 51.3 um          80 um, 81.6 um
main band between the north and south rows      554.1 um                595.6 um
==============================================  ======================  ======================

Two sites more and one row fewer, 3570 x 299, would give a die of
1733.76 x 1152.90 um (1,998,852 um2, aspect 1.504). We take the full area.
The rule's core at 0.661 and an aspect of 1.5 would be 1706.4 x 1137.6 um,
but the die is the chip's slot, so the die is kept at 3:2 and the core comes
out at 1.510.

Floorplan of 3.0
~~~~~~~~~~~~~~~~

The rows and orientations are those of 2.x (section Floorplan), with a 5 um
halo round each SRAM. The lower left corners are at x 10.08 um for the west
SRAMs and 937.92 um, the last site column inside the core, for the east ones,
and at y 1024.38 um (N1), 854.28 um (N2), 181.44 um (S2) and 11.34 um (S1).

The floorplan follows the data. A context access moves a 448-bit row, 64 bits
in each SRAM. On a load the row goes from the seven read-data registers to the
history file's swap port (a history word of 432 bits) and to the tail
registers, the seven older samples of each lane's delay line (280 bits). On a
write-back the swap engine's 447 write-data registers drive it back. The swap
engine and the history file therefore stand in the centre of the main band
below the north street. The buses of SRAMs 0 and 1 reach them sideways
through CN and then down the street between SRAMs 2 and 3. Those of SRAMs 2,
3, 4 and 6 face the band, and SRAM 5's runs east through CS. The lanes take
the sample stream at the west edge between SRAMs 4 and 2, and the report unit
drives the reports at the east edge between SRAMs 6 and 3. ``clk`` and
``rst_n`` come in at the north street, and the 161 BIST and scan pins in the
south gap between SRAMs 5 and 6.

Every cell north of row N2 costs tracks of the north street, and logic in CS
crowds its mouth and the south street (run 19), so both channels are closed to
logic. Only the read-data registers of SRAMs 0, 1 and 5 (192)
stand there, put in their 30 um strips below their ``A_DOUT`` pins before
global placement so that the placer's repair buffers are placed with them.
CN carries the buses of SRAMs 0 and 1 and CS that of SRAM 5, about 140 nets
each, and 50 um gives about 160 horizontal tracks (Metal3 at half its
capacity, and Metal5).

=================================  =================================  ======================
Region                             3.0                                2.x
=================================  =================================  ======================
CN and CS, with their strips       soft blockage, closed to logic     20% partial blockage,
                                                                      strips free
north street                       soft blockage                      20% partial blockage
south street                       20% partial blockage               free
read-data registers of SRAMs 0,    in their strips before global      moved there after it
1 and 5                            placement
die margins beside rows N1 and N2  routing obstructions on Metal2 to  open
                                   Metal4
=================================  =================================  ======================

The die margins beside rows N1 and N2 take no signal wires, because routes of
SRAM 1 that skirted row N2 through its 10 um margin overflowed it (127% in the
tile at x 1699 to 1733 um, y 864 to 893 um, run 19). Their routes now take
the north street. The margins beside rows S1 and S2 stay open: closed too,
they sent SRAM 5's routes to the mouth of CS instead.

The pins are placed by rule (``scripts/pin_rule.py`` writes
``flow/pins_compact.tsv``). Each edge's pins keep their 2.x order and their
share of the edge's open stretch, which runs between the SRAMs at that edge,
30 um clear of their corners. They stand on the tracks, at least one track
apart. The south stretch holds 174 tracks of 0.48 um, so 93% of them carry
one of the 161 pins, Metal2 and Metal4 alternating as in 2.x. The stretches
are y 330.22 to 824.28 um on the west edge (51 pins), y 160.12 to 824.28 um on
the east (66), and x 824.56 to 907.92 um on the south (161) and on the north
(``clk`` and ``rst_n``).

The power grid keeps the pitches of 2.x (section Floorplan), with Metal5
straps in pairs every 30.24 um and TopMetal1 straps every 60 um, so the
smaller die has 29 VSS and 28 VDD straps. Metal fill follows section Floorplan,
but 0.45 um from wires rather than 0.6 um, with shapes lying as well as
standing, and never inside the 0.56 um spacing of the clock nets' non-default
rule. With the 2.x rules the compact die, which has less free room between
wires, reached only 32.5% on Metal2 and 34.4% on Metal3 against the kit's 35%
(design review, entry C6). The spare cells follow the rule of
section Spare cells on the new core, with a grid pitch of 244.66 um across
(1712.64 um / 7) and 272.03 um up (half the 544.06 um of band between the
SRAM halos), which gives 25 clusters (17 on the grid and 8 near the control
units), 450 cells.

The flops north of row N2, the 128 read-data registers of SRAMs 0 and 1, form
one loop of the scan chain whose band is nearest the street. The loop enters
and leaves beside the street, so the eight chains cross it twice in all, where
stitching by column crossed it 52 times.

The SRAM clock pins are planned 0.8 ns ahead of the registers at the slow
corner, as in 2.x, and the constraints give them a latency of -0.8 ns until
the tree is built. The tree then sets the SRAM tree's latency against the
registers', since the depths of two trees sized on the 2.x die no longer give
the advance. After both trees are built, buffers go in ahead of the SRAM tree's
driver while the advance at the slow corner is more than 0.04 ns over the
plan. On the 3.0 layout one buffer went in, and the advance came to 0.750 ns
after the tree and 0.800 to 0.840 ns on the final layout (0.320 to 0.345 ns at
the fast corner). Without it the tree's depth gave 0.86 ns after the tree and
0.93 to 0.97 ns on the final layout (run 19).

Track demand against supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We counted the nets through the north street on the scan-inserted netlist
before the trial. They join SRAMs 0 and 1 and their read-data registers to
the rest of the block.

=======================================  ====
Nets through the north street            3.0
=======================================  ====
``A_DIN`` of SRAMs 0 and 1               128
read data (read-data register outputs)   128
``A_ADDR``                               16
``A_MEN``, ``A_WEN``, ``A_REN``          6
clock gate enables                       2
``rst_n``, ``clk``, ``scan_en``          3
ties (become local tie cells)            2
scan hops of the one loop                2
all                                      287
=======================================  ====

With the chains stitched by column the scan hops alone were 52, so about 337
nets in all. The supply is counted between the halos on the 0.48 um track
pitch of Metal2 and Metal4, and each share is 287 nets over the usable tracks.

===============================================  ======================  ==================
Vertical tracks in the north street              3.0                     2.x
===============================================  ======================  ==================
street between the halos                         133.4 um                274 um
tracks on each of Metal2 and Metal4              277                     570
at the route's cuts (Metal2 0.65, Metal4 0.15)   97 + 235 = 332 (86%)    199 + 484 = 683
===============================================  ======================  ==================

In the south gap the 161 BIST and scan pins take 93% of the 174 tracks of
their stretch. The south street above them has 332 vertical tracks at the
route's cuts for about 161 nets and what CS sends north.

The trial (run 19) placed the 2.2 netlist on the compact outline with scan,
clock gates, OCV and uncertainty in, and estimated congestion by a global
route after each placement. Each step kept the fixes of the one before.

====  =======================================  ===================  ===================  ======  ======
Step  Change                                   Overflow (tracks)    Worst tile           Nets    Placed
                                                                                         across  WNS
                                                                                         N2      (ns)
====  =======================================  ===================  ===================  ======  ======
T1    2.x rules on the compact outline         15,890 (h 5,663,     205% near            703     -0.85
                                               v 10,227)            (1656, 821)
T2    CN and the north street soft-blocked     9,896                not kept             469     -1.78
      with their strips, south street 20%,
      street Metal2 0.3
T3    read-data registers in their strips      5,090                CS mouth and south   271     -1.64
      before placement                                              street corner
T4    CN and CS 50 um and closed, SRAM 5's     993 (h 341, v 652)   127%, east die       258     -0.50
      registers in CS's strip                                       margin by SRAM 3
T5    street Metal2 cut taken out, margins     445 (h 167, v 278)   96%, at the north    259     -0.50
      beside rows N1 and N2 obstructed                              street's mouth
====  =======================================  ===================  ===================  ======  ======

Steps T2 to T4 carried a further cut of Metal2 in both streets, meant to give
the street more of Metal2 than elsewhere. The router's region adjustment takes
capacity away on top of the layer's cut, so it gave less. On T4's placement
the estimate came to 890 tracks without it and 993 with it. A first closing of
the die margins by a region adjustment changed nothing, since a 10 um strip
holds no whole gcell of the global route. T5 takes the cut out and puts
routing obstructions in the margins beside rows N1 and N2.

In T1 the lanes and the history file had filled CN's strip, and the north
street tiles were 1,891 and 1,096 tracks over. In T3 the street left the worst
tiles, and the hot spot moved to the mouth of CS and the south street corner
east of SRAM 4 (297 tracks over at x 800 to 900 um, y 200 to 300 um). Run on
through the tree, T3 had +0.088 ns of setup after the tree, but its global
route overflowed by 10,971 tracks, with -7.9 ns of setup after slew repair on
detoured routes. The global route after the tree on T5 gives these figures
against the plan. The bar is the worst tile of
the 1.0 layouts, 109% of what detailed routing can fill (runs 05 and 07). The
global route counts overflow against the capacity left by its cuts, so an
edge over that capacity can still have free tracks.

===========================================  ================  ==============================
Figure                                       Plan, by count    Global route, run 19
===========================================  ================  ==============================
overflow of the block                        none              790 tracks over the cut
                                                               capacity, none over the real
tightest tile of the block                   109% at most      94%, at x 922 to 950 um,
                                                               y 749 to 778 um
nets across row N2                           287               259 on the final layout
north street, edges over the cut capacity    none              42, at most 143%, 38 tracks
south gap and street, edges over the cut     none              30, at most 156%, 20 tracks
capacity
===========================================  ================  ==============================

Every tile is under the bar of 1.0, and detailed routing left no violation
(run 19). The north street carries the routes that had skirted row N2, so
more of its edges run over the cut capacity, all with free tracks.

Release 4.0, HSYNC64
--------------------

HSYNC64 is the 2.2 function with seven 512x64 SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um each) in place of the
256x64 ones, for a chip whose channelizer splits the same 160 Msps stream into
up to 64 carriers of up to 2.5 Msps (1.25 Msym/s), 32 on each lane. The stream
format, the report word and the engine's load are those of 2.2. Sixty-four
carriers at 2.5 Msps give 2.5 M turns a second, one every 55 cycles at
137.5 MHz, so the turn bound stays 48 cycles. The larger macro reads 1.27 ns
slower than the 256x64 at the slow corner, so HSYNC64 runs at the
specification's 137.5 MHz and not at 160 MHz. Releases 2.2 and 3.0 stay
released and are built from their commits.

The sign-off level is ``hsync64``, with the limits of section Budgets at
137.5 MHz, the bench bounds (turn at most 48 cycles, 64 sustained carriers,
latency at most 11 cycles) and one goal, a die of at most 3,150,000 um2. The
top cell and macro are ``hsync64`` and every hand-off view is named after it,
so a chip library can hold ``hsync`` and ``hsync64`` side by side.

Memory variant
~~~~~~~~~~~~~~

One RTL serves both variants. The define ``HSYNC64`` selects the 512-row
memory, and with it the top module name, the carrier count, the row address
width and the SRAM master. Every width that holds a carrier number, a carrier
count or a row follows the variant (design review, entry D3).

==============================  ======================  ======================
Figure                          ``hsync``               ``hsync64``
==============================  ======================  ======================
carriers and flags of each kind 40                      64
SRAM rows, address bits         256, 8                  512, 9
history word w of carrier c     40w + c (0 to 159)      64w + c (0 to 255)
state row of carrier c          160 + c                 256 + c
configuration row of carrier c  200 + c                 320 + c
rows used by the engine         240                     384
``bist_addr``                   ``[7:0]``               ``[8:0]``
carrier-out-of-range error      carriers 40 to 63       cannot occur
==============================  ======================  ======================

Without the define the synthesized netlist is the logic of the 2.2 RTL with
the TREADY repair of section Pipeline (the patch ``eco/tready_accept.patch``),
and the equivalence checker proves it equal to that RTL (``make
rtl-equivalence``). Release 3.0 is still rebuilt from its own commit, so that
its layout does not depend on the head's RTL.

Outline of 4.0
~~~~~~~~~~~~~~

The rule of section Floorplan sizes the core from the netlist at 56% starting
utilization, on the site (0.48 um) and row (3.78 um) grid, with the margins of
2.x (10.08 um at the sides, 11.34 um at the bottom and top). We take the
smallest core at or under 0.56 whose die is 3:2 within 1%. The synthesized
HSYNC64 netlist has 34,220 cells, 5,831 of them flops.

==============================================  ======================  ======================
Figure                                          4.0                     2.x
==============================================  ======================  ======================
cell area, scan-inserted, flops as scan flops   639,119 um2             629,753 um2
seven SRAMs                                     1,050,717 um2           652,264 um2
cells and SRAMs                                 1,689,836 um2           1,282,017 um2
core by the rule, at 0.56                       3,017,564 um2           2,289,315 um2
core, sites x rows                              4447 x 374              3861 x 327
core                                            2134.56 x 1413.72 um    1853.28 x 1236.06 um
die                                             2154.72 x 1436.40 um    1873.44 x 1258.74 um
die area                                        3,095,040 um2           2,358,174 um2
die aspect                                      1.500                   1.488
starting utilization                            0.5600                  0.5596
==============================================  ======================  ======================

The die lies 54,960 um2 under the goal. A core of 4435 x 375 would be 96 um2
smaller, but its die is 1.492:1.

Floorplan of 4.0
~~~~~~~~~~~~~~~~

The taller macros keep the rows and orientations of 2.x (section Floorplan).
Their signal pins lie on one long edge, as on the 256x64, so N1 and N2 face
south and S2 and S1 north, and the Metal5 straps still cross their Metal4
supply pins. Stood on end (R90), seven macros would take 1,339 um of the die's
width and 784 um of its height, leave one band of 630 um for all the logic,
and put the pin edges of all seven across the 448-bit row's way to the history
file. The two-column arrangement leaves the history file and the swap engine
where 2.x has them, in the band below the north street, with every SRAM's
pins one channel or less away.

==============================================  ======================  ======================
Figure                                          4.0                     2.x
==============================================  ======================  ======================
street between the two SRAMs of a row           565.3 um                284.0 um
channels CN and CS, set and on the row grid     50 um, 50.6 um          80 um, 81.6 um
main band between the north and south rows      545.8 um                595.6 um
==============================================  ======================  ======================

The band is 50 um lower than in 2.x, but the street is twice as wide, so the
room for cells outside the SRAMs and halos is about 1,900,000 um2 for 639,119
um2 of cells. The channels are those of release 3.0, 50 um wide and closed to
logic, with the read-data registers of SRAMs 0, 1 and 5 put in their 30 um
strips below their ``A_DOUT`` pins before global placement, the north street
soft-blocked, the south street at 20% and routing obstructions in the die
margins beside rows N1 and N2. A first version of this section planned the 80
um channels of 2.x under a 20% partial blockage; the trial (run 21) was run
with the settings of 3.0 instead, met every bar at its first step, and they
were kept. CN carries the buses of SRAMs 0 and 1 and CS that of SRAM 5, about
145 nets each on some 160 horizontal tracks, as in 3.0.

The pins follow the data as in 2.x: the sample stream on the west edge between
S2 and N2, the reports on the east edge, ``clk`` and ``rst_n`` at the north
street, and the BIST bus and scan ports in the south gap between SRAMs 5 and
6. There are 162 of them there, since ``bist_addr[8]`` joins the BIST group
after ``bist_addr[7]``. They are placed by rule (``scripts/pin_rule.py``
writes ``flow/pins_hsync64.tsv``), each edge's pins in their 2.x order, on
tracks at least one track apart, 30 um clear of the SRAM corners. The power
grid and the spare-cell rule are those of 2.x on the new core, and the fill
and scan those of 3.0: the 128 read-data registers north of row N2 form one
loop of one of the 8 chains, which crosses the street twice. The spare rule's
grid pitch is the core width over seven, 304.94 um across, and half the band
between the SRAM halos up.

SRAM read and input budget at 137.5 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The swap schedule captures ``A_DOUT`` in the read-data registers at the end of
the cycle after the read (cycle c + 1), and HSYNC64 keeps that. The macros'
clock-to-``A_DOUT`` over the Liberty tables is:

================  =================  =================  ============
Corner            256x64             512x64             difference
================  =================  =================  ============
slow              5.15 to 5.46 ns    6.42 to 6.73 ns    1.27 ns
typical           3.07 to 3.27 ns    3.83 to 4.03 ns    0.76 ns
fast              1.88 to 2.01 ns    2.35 to 2.48 ns    0.47 ns
================  =================  =================  ============

With the 5% derate the slow read is 1.33 ns longer, and the 7.27 ns period
gives back 1.02 ns against 6.25 ns. The 2.x read had +0.100 ns at 6.25 ns with
the SRAM clock 0.8 ns ahead of the registers, so the 512x64 read closes with
an advance of about 1.05 ns at slow (design review, entry D2), and we plan
1.05 ns. A first version of this section planned 1.15 ns for 0.1 ns of
margin; the trial showed the read with 0.65 ns to spare at 1.0 ns (run 21). The SRAM input paths start at
registers and end at the SRAM pins, so they lose the whole advance. Their
worst slack in 2.x was over 1 ns at 6.25 ns, and the longer period gives back
the 0.35 ns that the larger advance takes. At the fast corner the SRAM clock
leads by less than half the slow advance, and the read's 2.35 ns leaves the
capture registers' hold far from a miss, while the SRAM pins' hold gains the
lead.

Placed timing with ideal clocks closes with any advance that the constraints
write, so the decision on the capture is taken on the built tree. The SRAMs
keep their own tree from a driver at the ``clk`` pin, three levels deep as in
2.x. The register tree of the larger die is longer, which lengthens the
advance, and the flow's delay buffers ahead of the SRAM tree's driver can only
shorten it. If the built advance falls short of 1.05 ns at slow, the SRAM
tree is made shallower before the capture moves. If the capture had to move
to cycle c + 2, the read of SRAMs 5 and 6 at t + 5 would change ``A_DOUT``
before the capture of their t + 4 read (design review, entry D1), so no SRAM
could then be read in the cycle after a read of it, and the load pattern,
turn, report latency and BIST read latency would have to be derived again.

Track demand against supply of 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buses cross the SRAM rows in the north street (SRAMs 0 and 1, from CN to
the band) and in the south gap (the BIST and scan pins). We counted them on
the HSYNC64 netlist before the trial, in the way of release 3.0.

=======================================  ====  ====
Nets through the north street            4.0   3.0
=======================================  ====  ====
``A_DIN`` of SRAMs 0 and 1               128   128
read data (read-data register outputs)   128   128
``A_ADDR``                               18    16
``A_MEN``, ``A_WEN``, ``A_REN``          6     6
clock gate enables                       2     2
``rst_n``, ``clk``, ``scan_en``          3     3
ties (become local tie cells)            2     2
scan hops of the one loop                2     2
all                                      289   287
=======================================  ====  ====

===============================================  ======================  ==================
Vertical tracks in the north street              4.0                     3.0
===============================================  ======================  ==================
street between the halos                         555.6 um                133.4 um
tracks on each of Metal2 and Metal4              1157                    277
at the route's cuts (Metal2 0.65, Metal4 0.15)   405 + 983 = 1388 (21%)  97 + 235 = 332
                                                                         (86%)
===============================================  ======================  ==================

The south stretch between SRAMs 5 and 6, 30 um clear of their corners, is
505.6 um long and holds 1053 tracks for 162 pins (15%). The street above it
has the north street's 1388 tracks at the cuts. By count neither crossing is
tight, so the trial looks first at the band, which is lower than in 2.x, and
at the read path.

The trial (run 21) placed the HSYNC64 netlist with scan, clock gates, OCV and
uncertainty in, and estimated congestion by a global route after placement
and again after the tree. Both crossings stayed clear, and most of the
overflow that remained lies at the mouth of CS, where SRAM 5's read data
turns into the band, with free tracks on every edge.

===========================================  ================  ==============================
Figure                                       Plan, by count    Global route, run 21
===========================================  ================  ==============================
overflow of the block                        none              at placement 233 tracks over
                                                               the cut capacity on 224 edges,
                                                               after the tree 536 on 497; none
                                                               over the real capacity
tightest tile of the block                   109% at most      95% at placement, x 1123 um,
                                                               y 418 um
north street and south gap                   21% and 15% of    after the tree, 1 and 27 of
                                             their tracks      the 461 tiles of the route's
                                                               congestion report (the 27 in
                                                               the south street above the
                                                               gap)
===========================================  ================  ==============================

Spare cells
-----------

From release 1.1 the layout carries spare cells, so that the next fix can be
made in the metal layers alone. In 1.1 they were added in the ECO stage on the
layout of release 1.0, with every base cell locked, before the stage's one
detailed placement, and no base cell was moved or resized for them. In release
2.0 the flow places them itself. The detailed placement stage adds them by the
same rule after global placement and the scan chains, legalizes them with the
rest, and locks them. The control units draw their clusters from the
placement, so 2.0 has 27 clusters (486 cells), one more than 1.1, and 2.1 has
30 (540 cells).

Spares come in clusters, all of the same content. Each cluster holds 13 spare
cells, drive 1 throughout, and the ties for their inputs:

=================  =====  ======================  ==========
Cell               Count  Inputs tied low         Tied high
=================  =====  ======================  ==========
sg13g2_inv_1       2      A
sg13g2_nand2_1     2      A, B
sg13g2_nor2_1      2      A, B
sg13g2_and2_1      1      A, B
sg13g2_or2_1       1      A, B
sg13g2_a21oi_1     1      A1, A2, B1
sg13g2_o21ai_1     1      A1, A2, B1
sg13g2_mux2_1      1      A0, A1, S
sg13g2_xor2_1      1      A, B
sg13g2_sdfrbp_1    1      CLK, D, SCD, SCE        RESET_B
sg13g2_tielo       4
sg13g2_tiehi       1
=================  =====  ======================  ==========

A cluster has 29 inputs to tie low. The Liberty views allow a fanout of 8, so
they share four tie-low cells, the first three with eight inputs each and the
last with five. The flop's RESET_B has a tie-high of its own. Outputs are left
open. A cluster therefore has 18 cells of 214.1 um2. None of these cells is on
the flow's dont-use list.

Grid
~~~~

The target is about 1% of the 45,866 standard cells of release 1.0, ties
included, which is about 460 cells or 25 to 26 clusters. We place about 18 of
them on a regular grid and let the control units draw the rest.

The grid has seven columns across the core and two rows in the main band. The
core is 1853.28 um wide, so the pitch across is 264.75 um. The main band
reaches from the halo of SRAM 4 (335.46 um) to that of SRAMs 2 and 3
(921.10 um), 585.64 um, so the pitch up is 292.82 um and a grid cell is close
to square. The columns stand a half pitch in from the core edge and the rows a
half pitch in from the band edge. The grid goes on below the band, where only
the area east of SRAM 4 is free. Every point of the main band is then within
279 um of a cluster, measured along the routing directions (half of one pitch
plus half of the other).

The control units are where functional fixes are most likely to land: the
input unit (``u_input``), the swap engine (``u_swap``), the detector
(``u_detector``), the lock tracker (``u_lock``) and the report unit
(``u_report``). The ECO stage finds their registers in the layout as the
placed instances whose names start with the unit's prefix. A point of the grid at half the pitch
(132.38 um across and 146.41 um up) also gets a cluster where the cell of that
size centred on it holds at least 5% of the registers of one control unit.
The share is taken per unit, so that the lock tracker with its 57 registers
draws clusters as well as the swap engine with its 1,007.

==============================================  =============================
Figure                                          Value
==============================================  =============================
cells in a cluster, spares and ties             13 and 5, 214.1 um2
pitch across, 1853.28 um / 7                    264.75 um
pitch up, 585.64 um / 2                         292.82 um
columns, x                                      142.46 + k x 264.75 um,
                                                k = 0 to 6
rows, y                                         189.05, 481.87, 774.69 um
grid points clear of the keep-outs              18 (14 in the band, 4 below)
half-pitch points near the control units        8 on the release 1.0 layout
clusters                                        26
spare cells, ties, all                          338, 130, 468
share of the 45,866 cells of release 1.0        1.02%
area                                            5,566.6 um2 (0.75% of the
                                                746,751 um2 of cells)
==============================================  =============================

On the release 1.0 layout the control units draw these eight clusters (the
registers of each unit that reach its 5% in the cell):

=======  ==================  ==========================================
Cluster  Point x, y (um)     Registers in the cell
=======  ==================  ==========================================
c02      1333.85, 189.05     u_input 11
c05      1201.47, 335.46     u_input 9
c06      1333.85, 335.46     u_swap 61, u_input 8, u_lock 3
c07      1466.23, 335.46     u_swap 70, u_detector 39
c08      1598.61, 335.46     u_report 32, u_detector 17
c09      1730.98, 335.46     u_report 149
c15      1333.85, 481.87     u_swap 57, u_lock 19
c18      1466.23, 628.28     u_swap 52, u_lock 16
=======  ==================  ==========================================

The input unit's data registers stand at the west pins, away from its parser,
and the grid's cluster c10 at (142.46, 481.87) serves them.

Keep-outs
~~~~~~~~~

A cluster point must lie at least 20 um inside the core and 20 um from every
keep-out, about the half-width over which detailed placement spreads a
cluster. Its cells start in three rows around the point and are legalized
onto free sites near it.

============  =====================================  ===============================
Keep-out      Extent                                 Reason
============  =====================================  ===============================
SRAM halo     each SRAM grown by 5 um                no rows
channels      CN, CS and the north street, each      SRAM buses, capture registers,
              partial blockage grown by the 30 um    hold cells at the SRAM inputs
              capture strip
pin zones     span of an edge's pins plus 30 um at   port buffers, routes from the
              each end, 60 um into the core          pins
============  =====================================  ===============================

The channels carry the SRAM buses, and their blockages hold them at 20%
density so that the buses can route. The capture strips along the pin edges
of SRAMs 0, 1 and 5 are full of capture registers and hold cells. Spares
there would take sites and tracks that these need, and a metal-only fix
would find little free routing there, so the channels get no clusters. The
cost is that the capture registers of SRAMs 0 and 1 are 330 to 465 um from
the nearest cluster, and most of those of SRAM 5 over 300 um.

The port buffers stand within 50 um of the core edge, so a zone 60 um deep
keeps the clusters clear of them and of the pins' own routes. With the pins of
release 1.0 the zones are x below 70.08 um for y 330.7 to 488.3 um (west),
x above 1803.36 um for y 265.2 to 481.6 um (east), y below 71.34 um for x
795.0 to 1077.9 um (south), and y above 1187.40 um for x 922.7 to 985.8 um
(north, inside the street anyway).

Names and handling
~~~~~~~~~~~~~~~~~~

A spare is named ``spare_cNN_KIND_I``. NN numbers the clusters by their point,
row by row from the south and west to east within a row, KIND is the cell name
without ``sg13g2_`` and the drive (``inv``, ``nand2``, ``nor2``, ``and2``,
``or2``, ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``sdfrbp``, ``tielo``,
``tiehi``), and I counts the cells of that kind in the cluster from 0. For
example ``spare_c07_nand2_1`` is the second NAND2 of cluster c07. The tie nets
are ``spare_cNN_low_I`` and ``spare_cNN_high_0``.

The gates and the ties are dont_touch, so that repair and sizing leave them
alone. The flops are not, because the clock tree builder stops on a
dont_touch register. With CLK tied low, RESET_B high and D, SCD and SCE low
they get no clock, stay on no scan chain and hold whatever state they power
up in. Steps that count registers without a clock or scan flops on no chain
must leave ``spare_*`` out.

The stage that places the spares writes their list (instance, master, origin
and orientation) after its detailed placement. A count after every later step
checks the layout against it and stops on a spare that is missing, moved,
resized or new. From release 1.2 a second list names the spares in use (none in
2.0), and the count also stops when the spares in use are not exactly those. A spare is
in use when its output drives a net or an input has left its tie. ``make
spares-bad`` shows the checks failing on a copy of the final database with
one spare moved by a site, one resized, one free spare put in use, one removed
and one added.
