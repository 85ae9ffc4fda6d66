Run 16: where the power of release 2.0 goes, and the changes of 2.1
====================================================================

Release 2.0 draws 51.7 mW on the workload at 160 MHz and 44.4 mW at 137.5 MHz,
so nearly all of it is dynamic. We split it by group, by unit and by clock
gate before changing anything, listed the candidates with an estimate each,
and built the two largest: clock gates on the registers that the swap engine
and the BIST bus clocked in every cycle, and a clock tree built for its slew
limit. Together they bring sign-off's figure to 41.3 mW, 20% under 2.0 and
5.2 mW under the 46.5 mW target.

Where the power goes
--------------------

The figures are sign-off's power check on the 2.0 layout (final DEF
53f7fed3ff8d, run 15), split by ``scripts/power_breakdown.py`` (``make
power-breakdown``) over its per-instance table, the final netlist and the
simulator's SAIF of the workload on that netlist.

====================  =======  ===========================================
Group                 mW       Share
====================  =======  ===========================================
sequential            25.76    49.8% (5,775 registers, clock pins included)
clock                 11.69    22.6% (2,422 tree buffers, 75 gates)
combinational         11.37    22.0%
macro                 2.88     5.6% (seven SRAMs)
internal              35.51    68.7%
switching             16.18    31.3%
leakage               0.011
total                 51.70
====================  =======  ===========================================

By unit, with the logic and repair cells of the flow given to the unit whose
registers they drive (4,841 cells of 1.63 mW reach several units and went to
the one with the most endpoints):

=====================  ======  =========  ===========================
Unit                   mW      Registers  Its clock network (mW)
=====================  ======  =========  ===========================
two lanes              18.95   1,568      3.41
swap engine            7.42    1,007      2.27
history file           4.85    1,776      1.09
seven SRAM units       4.11    448        0.32
detector               1.18    94         0.09
BIST bus               1.12    158        0.20
input unit             0.97    111        0.22
lock tracker           0.44    57         0.03
report unit            0.33    524        0.08
two combiners          0.63    30         0.13
shared clock trunk                        3.85
=====================  ======  =========  ===========================

The clock network drew 11.69 mW: 7.21 mW in the 461 tree buffers of the free
clock, 4.20 mW in the 1,961 buffers behind gates and 0.29 mW in the gates.
The registers' clock pins come on top, inside the sequential group. The
flow's report (``flow/power.tcl``) puts them at 8.93 mW, but it counts a flop's
clock-pin energy once per matching condition of its Liberty table, and sign-off
counts the unconditional group as well, about twice as much. Sign-off's
sequential group is 8.6 mW above the flow's, and the rest of the groups agree
within 2.3% (the flow's extraction counts the fill, and sign-off's does not).

The workload carries a beat in 60.5% of its cycles (25,600 beats in 42,342).
The 75 gates of 2.0 opened as follows:

===============================  =====  =========  ======
Gates                            Count  Registers  Open
===============================  =====  =========  ======
lane stages S1 to S4             8      1,280      60.5%
lane tails                       2      280        62.4%
combiners                        2      28         60.5%
history entries                  48     1,728      4.4%
SRAM capture registers           7      448        9.5 to 11.4%
report entries and output        8      512        0 and 1.9%
===============================  =====  =========  ======

The other 1,499 registers were clocked in every cycle and drew 9.81 mW of the
sequential group:

===============================  =====  =====  ======================================
Registers behind no gate         Bits   mW     Load rate on the workload
===============================  =====  =====  ======================================
swap write data                  447    2.76   11.7%
swap working and state           359    2.11   9.1%
swap flags                       80     0.55   4.8%
other swap registers             121    0.84   up to every cycle (sequencers,
                                               SRAM strobes and addresses)
BIST bus and read data           139    0.97   0% (no BIST in the workload)
other BIST registers             19     0.13   every cycle, values constant
input queue and parser           111    0.85   60.5% (accepted beats), skid about 0%
detector                         94     0.74   60.5% (a beat in S6)
lock tracker current state       57     0.35   about 63% (a beat in S7 or a
                                               changeover)
history pointers                 48     0.35   60.5% (a lane write)
valid bits, report control,      24     0.16   every cycle
reset synchronizer
total                            1,499  9.81
===============================  =====  =====  ======================================

The load rate is the share of cycles in which the register's own RTL
condition loads a value that is used. For the swap and BIST registers it is
the open share of the gates that 2.1 gives them, from a simulation of the RTL
on the workload; for the others it follows from the beat share and the
conditions in the RTL.

Candidates
----------

We estimated each candidate at about 6.2 uW for a register clocked in every
cycle (sign-off's count, 9.81 mW over 1,499 bits, with most data pins still),
and about 2 uW of tree for each sink of the free clock, before building any of
them.

===  ==========================================================  ========  ==================================
No.  Candidate                                                   Estimate  Done
===  ==========================================================  ========  ==================================
1    gates on the swap engine's write data, working and state    6.0 mW    yes
     registers and flags (886 bits, open about 10%)
2    clock tree for the 150 ps limit: buf_2 leaves, larger       3.0 mW    yes
     clusters (2.0's leaves held about three registers each)
3    gates on the BIST bus and read-data registers (139 bits,    1.0 mW    yes
     idle on the workload)
4    input queue: hold the skid and s0 data on no beat           0.3 mW    no: small, on the port paths
5    detector: clock the metric and average registers on         0.3 mW    no: the noise-average class is
     metric_valid only                                                     among the deepest at 160 MHz
6    lock tracker current state on its load condition            0.3 mW    no: the deepest class at 160 MHz
7    swap SRAM address only before an access                     0.25 mW   no: it puts the engine's
                                                                           decisions on the address path,
                                                                           which the plan keeps off
8    history pointers on a lane write only                       0.15 mW   no
9    hold buffers (349 cells, 0.007 mW) and sizing               none      no: no cause in the report
===  ==========================================================  ========  ==================================

Candidates 1 to 3 reach the target with margin, so 4 to 9 were left.

Changes and their effect
------------------------

The gates (commit 1f1666a, with the cleanup of redundant conditions in the
gated blocks) and the tree (commit e3ee987) are described in the *HSYNC
specification*, section Release 2.1, power recovery. Each step was judged with
the flow's own power report on the workload's activity, at placement and at
global route, and then on the routed layout by sign-off's power check alone.
The placed figure has no clock tree.

======================  ======  ==========  ==========  ==========  =========
Layout                  Placed  Global      Final,      Sign-off,   Setup /
                        (flow)  route       flow        power       hold,
                                (flow)                              flow (ns)
======================  ======  ==========  ==========  ==========  =========
2.0 (run 15)            31.97   42.70       43.57       51.70       +0.233 /
                                                                    +0.092
gates (a247d70)         28.79   38.45       39.33       45.19       +0.004 /
                                                                    +0.049
gates and tree          28.79   34.64       35.47       41.34       +0.285 /
(e3ee987)                                                           +0.105
======================  ======  ==========  ==========  ==========  =========

The gates took 3.2 mW off the placed figure and 4.3 mW off the global-route
one; at sign-off, which counts the registers' clock pins twice, they took
6.5 mW. The tree then took 3.8 mW off the flow's global-route figure, all of
it in the clock group (11.03 to 7.24 mW), and 3.9 mW off sign-off's. The old
tree's power moved from build to build: a first layout with the gates, from
the RTL before the cleanup below and otherwise the same, read 44.21 mW at
sign-off with a clock group of 9.07 mW, against 10.65 mW here.

The gates left the old tree with a setup slack of +0.004 ns in the flow. The
worst path is the ``rst_n`` recovery bound, a ``set_max_delay`` of one period
that ignores clock latency while its port budget counts from the mean clock
arrival. The 2.0 tree builder produced the SRAMs' 0.8 ns advance by delaying
every register instead, by 1.74 to 2.25 ns at the slow corner from build to
build, and the recovery path lost all of it. The SRAMs' own tree of 2.1 fixes
the registers' insertion at 1.58 ns, and the slack came back to +0.285 ns.

Tree trials
~~~~~~~~~~~

The trials of the tree ran on 2.0's placed database, at four threads, and
compared the clock group on the 2.0 workload's activity. Selected rows:

=====  ==============================================  =======  ======  ==========  ==========
Trial  Change                                          Buffers  Leaves  Clock (mW)  Setup at
                                                                                    the tree
=====  ==============================================  =======  ======  ==========  ==========
a0     2.0 settings                                    2,422    1,965   11.71       +0.066
a2     leaves aimed at 120 ps only                     2,492    1,961   11.80       -0.128
a3     120 ps, clusters of 120 um                      1,589    1,169   10.35       +0.247
c9     150 um, buf_2 leaves, gates moved first         2,308    1,888   8.96        +0.166
final  c9 with the SRAMs' own tree                     2,165    1,703   8.86        +0.440
=====  ==============================================  =======  ======  ==========  ==========

Aiming the leaves at the limit changed nothing by itself, because clusters of
60 um held about three registers of a gate's spread-out set. Larger clusters
cut the leaves by 40%, and buf_2 leaves, at half the energy an edge of a buf_4,
took another 1.1 mW though there are more of them. Moving the gates to their
registers' centre made no measurable difference in power but steadied the
register latency, so it stayed. The SRAM tree gave the same power with a
steady latency and the recovery slack above. On the finished trial layout the
clock group was 9.10 mW against 11.96 mW, and ``make clock-tree`` passed at
every corner and mode, with 123 ps of clock-pin slew at the slow corner and
79 ps at typical.

Tests of the new logic
----------------------

The locked bench, coverage (99.5% of lines, 99.0% of branches) and sign-off's
draw (29 of 30 and 20 of 20, the survivor the one of 2.0, now at
``rtl/hsync_swap.sv`` line 530 and proved by ``make mutant-proofs``) pass on
the 2.1 RTL. A first version kept ``advance`` and ``output_load`` inside the
gated blocks; their else branches could no longer be reached and branch
coverage fell to 97.7%, so they were taken out, the gates holding both terms.
The forced hold, the four-state run, ``make readback-mutants``, ``make
detect-mutants`` and the 1.x patch check pass as well.

``scripts/gate_mutants.py`` writes 17 mutants of the new enables. The locked
bench caught 15. The other two change only what it never drives: a BIST
strobe in the grant's last cycle (the bus gate without ``request``) and a
turn called off by a one-cycle ``bist_en`` pulse (the flag gate without
``packet_abort``). The new ``tb/hsync_gate_tb.sv`` catches both in its runs
``grant_end`` and ``called_off``, and ``make gate-mutants`` requires all 17 to
be caught. Its third run, ``called_off_open``, found a fault of the input unit
that 2.0 and every earlier release have: a one-cycle pulse two cycles before
TREADY rises calls the turn off and still takes its first beat. It fails as a
listed miss (``tb/pending``, design review entry E3).

Not done
--------

* The flow's power report counts the registers' clock-pin energy differently
  from sign-off. Which reading of the Liberty tables is right was reasoned,
  not checked against a third tool; the target is sign-off's figure.
* Candidates 4 to 9 were not built.
* The activity comes from simulations without delays, so glitch power is in
  neither figure.
