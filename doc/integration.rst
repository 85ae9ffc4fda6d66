HSYNC integration notes
=======================

HSYNC is a flat hard macro, cell ``hsync``, in IHP SG13G2. It holds about 46,000 standard cells
and seven 256x64 SRAMs, and it closes at 137.5 MHz (7.27 ns) at the slow corner. It has
one clock, one asynchronous reset, the sample and report streams, a BIST bus for the SRAMs and
eight scan chains. What it does at its ports is defined in *HSYNC interface*. These notes give
what a chip needs to place, supply, clock and time it.

Release 1.2 is a metal-only ECO on the layout of release 1.1. A carrier whose detection factor
is below 1.0 (F < 256) no longer detects (*HSYNC interface*, section Detection): it gives no
detection reports and its lock tracker stays in SEARCH, where in 1.1 it could fill the report
buffer and hold back every carrier. Nine spare cells were wired in, and no cell was added,
removed, moved or resized. Only Metal1 to Metal5 and Via1 to Via4 changed, so a metal-only spin
of 1.1 needs those nine masks, and the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2
stay as they are (Metal1 changes only by the enclosures of Via1 cuts on cell pins). The
abstract, the pins and the supplies are those of 1.1, and the timing views, netlists, SPEF and
GDS are written again. *Run 13: release 1.2, a metal-only ECO on the 1.1 layout* has its
figures.

Release 1.1 is a functional ECO on the layout of release 1.0. A readback of an unconfigured
carrier now gives a zero payload (*HSYNC interface*, section Readback), and 468 spare cells stand
ready for metal-only fixes (section Spare cells). The outline, the pins and their order, the
supplies, the clock tree and the scan chains are those of 1.0, and no cell of 1.0 moved or
changed its size. The ECO took out 434 gates of the old logic and added 622 cells of the new,
so the block now holds 46,522 standard cells. Every hand-off view is written again from the
1.1 layout. *Run 12: release 1.1, an ECO on the 1.0 layout* has its figures.

Unless a figure names another run, it comes from the layout built at commit 9e61792 in the run
record *Run 09: closure at the frozen outline, flow timed as sign-off times*, called run 09
below, which is the 1.0 layout. The ECO moves none of the figures of outline, pins, supplies,
clock and scan. Run 11, the release run of release 1.0 (commit 56b68bf), built that layout again
byte for byte, and sign-off passed on it with every check, ``make signoff`` and ``signoff run
--release`` alike. The block's sign-off does not run the kit's density rules, which are chip
rules (section Metal fill).

Outline and pins
----------------

The die is 1873.44 x 1258.74 um (2.358 mm2), with its origin at the lower left corner. The core
sits 10.08 um inside the die on the west and east and 11.34 um on the south and north. Signal
pins are 0.2 um wide and 0.72 um deep, on the die edge.

=====  ============================================  ====  ==============  ================
Side   Ports                                         Pins  Layers          Span (um)
=====  ============================================  ====  ==============  ================
West   ``s_axis_tdata``, ``_tuser``, ``_tlast``,     51    Metal3          y 360.7 to 458.3
       ``_tvalid``, ``_tready``
East   ``m_axis_tdata``, ``_tvalid``, ``_tready``    66    Metal3          y 295.2 to 451.6
North  ``clk``, ``rst_n``                            2     Metal2          x 952.7 to 955.8
South  ``bist_*``, ``scan_in``, ``scan_out``,        161   Metal2, Metal4  x 825.0 to 1047.9
       ``scan_en``, ``test_mode``
=====  ============================================  ====  ==============  ================

The order of the pins along an edge follows the placement of the logic behind them, not the bit
order, so take the positions from the LEF. The sample stream faces the channelizer on the west.
The south pins stand in the gap between SRAMs 5 and 6, at least 30 um from either.

Supplies
--------

VDD and VSS are vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 is left
free over the whole block for the chip's grid, which should cross every strap and join it with
TopVia2.

=====  =========  ======  ==============  =====  ======  ========================
Net    Layer      Straps  First strap x   Pitch  Width   y
=====  =========  ======  ==============  =====  ======  ========================
VSS    TopMetal1  31      23.08 um        60 um  4 um    11.12 to 1247.62 um (five
                                                         straps start at 10.71 um)
VDD    TopMetal1  31      53.08 um        60 um  4 um    11.12 to 1247.62 um (four
                                                         straps reach 1248.03 um)
=====  =========  ======  ==============  =====  ======  ========================

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and
the block's add. In run 09 sign-off measured 0.033% on VDD (0.39 mV) and 0.050% on VSS
(0.60 mV), at the 44.8 mW of the typical workload, with every strap held at the ideal supply
along its whole length.

A chip grid feeds the straps only where its TopMetal2 straps cross them, and the block's share
then rises. ``make chip-grid-ir`` solves the block's static drop with the supply entering only
at such crossings, for TopMetal2 straps 10 um wide every 100, 200 and 400 um, with the VSS
straps half a pitch above the VDD straps. Each figure is the worst of four offsets of the grid.
The "ideal" case holds the TopMetal1 node under each crossing at the supply, and the "vias"
case feeds it through a TopVia2 array of 10 cuts (0.22 ohm). The analysis runs OpenROAD's IR
solver on the final layout at the typical corner, with the kit's layer and via resistances and
sign-off's power per instance. The resistance of the chip's TopMetal2 straps is not in these
figures and belongs to the chip's share.

The figures below are those of the 1.2 layout in run 13, at 44.6 mW.

=====================  =======================  =======================
TopMetal2 pitch        Worst drop, ideal        Worst drop, vias
=====================  =======================  =======================
every strap, fed       0.59 mV (0.050%)         --
100 um                 0.61 mV (0.051%)         0.66 mV (0.055%)
200 um                 0.66 mV (0.055%)         0.75 mV (0.063%)
400 um                 0.90 mV (0.075%)         1.11 mV (0.092%)
=====================  =======================  =======================

Even at a 400 um pitch the block takes under 0.1%, so the chip may budget about 2.9% of the 3%
for its own grid, from its bumps to the crossings. The full-length case reproduces sign-off's
own figure on the same layout, which checks the sources and resistances but not the solver,
since both use the same one. Four offsets may miss the worst by a few percent at 400 um.

Clock
-----

There is one clock, ``clk``. Mode func runs it at 7.27 ns, and mode shift at 50 ns (20 MHz). The
block was closed with 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% early and late
derates on cells and nets.

The table gives the clock arrival at the registers, from the ``clk`` pin with an ideal edge, as
``make views`` measures it on the final extraction (capacitance scaled as below). The SRAM
clock pins are clocked ahead of the registers on purpose, by 0.8 to 0.9 ns at the slow corner.
This covers the SRAMs' input hold and gives the read path the same time. The advance shrinks with
the cell delays at the faster corners.

======  =============================  ==================  ===========================
Corner  Registers min, mean, max (ns)  SRAM advance (ns)   Mean at sign-off, run 09 (ns)
======  =============================  ==================  ===========================
slow    1.81, 1.89, 1.97               0.79 to 0.88        1.93
typ     1.14, 1.20, 1.26               0.50 to 0.57        1.23
fast    0.76, 0.81, 0.86               0.33 to 0.40        0.82
======  =============================  ==================  ===========================

Sign-off reads up to 0.04 ns more, because it drives ``clk`` through a modelled
``sg13g2_buf_4``. The chip's tree drives the pin itself, so the mean in the first column is the
insertion delay to balance against. Note that the Liberty views give the SRAM pins' earlier
arrival as the minimum clock tree path (about 1.0 ns at slow), and the registers' as the
maximum. Run 09 measured a skew of 0.154 ns over all registers and 0.079 ns over the registers
on port paths at the slow corner, and a clock slew of 51.5 ps at the typical corner.

Reset
-----

``rst_n`` is active low. It resets the block at once, with or without the clock, and must stay
low for at least 4 cycles of ``clk``. Its release passes a two-stage synchronizer inside the
block, so the chip can release it without regard to the clock. The block leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises. With ``test_mode`` high the synchronizer is
bypassed and ``rst_n`` reaches the registers directly.

The paths from ``rst_n`` are bounded to one period from the pin, and have no hold check. In the
Liberty views ``rst_n`` therefore has a setup arc and no hold arc. Its recovery slack at the
synchronizer was 1.046 ns at the slow corner in run 09.

Port budgets
------------

The block was closed against these budgets of the specification. A budget is the delay outside
the block, counted from the mean clock arrival at the block's registers. An input with 2.9 ns
must reach its pin 2.9 ns after that edge at the latest, and the block's logic has the rest of the
period. An output with 3.3 ns leaves the chip 3.3 ns from the pin to the capturing register,
setup included. Every minimum is 0, so an input may change right at the edge. An output may also
change as soon as that edge, so the chip's path must cover the capturing register's hold and the
skew between its clock and the block's. In sign-off every input was driven by ``sg13g2_buf_4``
and every output loaded with 20 fF.

======================  ==========================================  ==========  ===========
Interface               Ports                                       Input (ns)  Output (ns)
======================  ==========================================  ==========  ===========
Sample stream           ``s_axis_*``                                2.9         2.9
Report stream           ``m_axis_*``                                3.3         3.3
BIST bus                ``bist_*``                                  3.6         3.6
Reset and test          ``rst_n``, ``scan_en``, ``test_mode``,      3.6         3.6
                        ``scan_in``, ``scan_out``
Every port, mode shift  all                                         20.0        20.0
======================  ==========================================  ==========  ===========

In releases 1.1 and 1.2 the block's worst setup slack in mode func is 0.332 ns at the slow
corner, on an input path from ``m_axis_tready`` through the hold logic into the report output
register ``u_report.m_axis_tdata[26]``, whose data input the ECO of 1.1 changed. In run 09 the
same path had 0.723 ns. The worst output setup slack is 1.335 ns in 1.2 (``scan_out[5]``),
against 0.949 ns in 1.1 and 1.400 ns in run 09. In 1.1 its source register
``u_sram6.read_data[19]`` also drove a gate of the new readback logic directly, over about
80 fF of new wire; the ECO of 1.2 moved that gate onto the register's buffered copy. The other
figures of this paragraph are those of run 09. The worst setup slack from a sample input
was 0.945 ns (``s_axis_tvalid`` into ``u_input.s0_data[9]``). The worst hold slack from an input was 0.088 ns at the fast corner, from
``scan_in[4]`` into its first flop, 0.092 ns from a functional input (``bist_wdata[4]``), and the
worst output hold slack 0.134 ns (``m_axis_tvalid``). The block's worst hold slack, 0.062 ns at
fast, lies inside it, between scan flops. Every output comes straight from a register through one port buffer. Some
inputs pass logic first. ``m_axis_tready`` holds the report output register, and
``s_axis_tlast`` and ``bist_en`` reach the TREADY register through two gates each.

Scan
----

Every flop is a scan flop on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
has 721 flops and chains 1 to 7 have 722 each (5,775 in all). For shift, hold ``scan_en`` and
``test_mode`` high and run ``clk`` at up to 20 MHz. A load of the longest chain then takes
722 cycles, 36.1 us. While ``scan_en`` is high every clock gate is open and the SRAMs are not
enabled. In functional operation both pins must be held low, and ``scan_out`` carries no meaning.

The hand-off views include ``hsync_scan.txt``, the order of every scan chain in the final
layout. ``make views`` writes it by walking each chain from its ``scan_in`` port, through buffers
and the inverter pairs that repair inserts, from one scan input (``SCD``) to the next, to the
chain's ``scan_out`` port. The step stops with an error on an open, forked, looped or inverted
chain, on a scan enable that does not come from ``scan_en``, and on a scan flop that is on no
chain. The file starts with comment lines (``#``), then a column line, then one line per flop in
shift order.

==========  ==================================================================
Column      Content
==========  ==================================================================
chain       chain number i, from ``scan_in[i]`` to ``scan_out[i]``
position    0 for the flop next to ``scan_in``, then one higher per flop
flop        instance name as in ``hsync.v``
cell        scan flop cell
pin         scan data input of the flop (``SCD``)
net         net on that pin
driver      cell pin or port that drives the net
==========  ==================================================================

With ``scan_en`` and ``test_mode`` high, each rising edge of ``clk`` moves every bit one position
towards ``scan_out``. After N edges, position p holds the bit that was on ``scan_in[i]`` N-1-p
edges earlier. The file is a plain table, not a pattern generator's own format, and no test
patterns were generated.

A shift simulation of all eight chains on the final netlist passed in run 09 (``make checks
CHECKS_STAGE=final``, 10,172 shift edges). After its shift patterns it loads ten position codes
and reads every flop by its name from the file, so a flop in another flop's place fails it.
``make scan-check-bad`` shows that this finds two flops of one chain in each other's place,
which keeps the chain's length.

BIST bus
--------

The BIST bus reaches all seven SRAMs. The chip raises ``bist_en``, waits for ``bist_ready``,
and then makes one access a cycle with ``bist_we`` or ``bist_re`` at row ``bist_addr`` of the
SRAM that ``bist_sel`` picks (7 picks all seven for a write). Read data appears on
``bist_rdata`` four cycles after the cycle of ``bist_re``. Entering BIST clears every carrier's
configuration. *HSYNC interface*, section BIST, gives the whole protocol. Every ``bist_*`` input
is registered at the block edge and every output comes from a register, so a BIST engine on
the chip can run the bus at the full clock rate within the budgets above.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout, in one session of
the layout tool for each corner and one for the abstract and netlists, at four threads
(``tools/README.rst`` names the tool). The sessions
rerun only when the final layout or ``flow/views.tcl`` changes. From a built layout all of them
took about 25 s in run 09.

======================  ==================================================================
File                    Content
======================  ==================================================================
``hsync.gds``           the final layout with the cells, SRAMs and fill merged in, top cell
                        ``hsync``
``hsync.lef``           abstract with the pins and their antenna figures, VDD and VSS on
                        TopMetal1, and Metal1 to TopMetal1 blocked over the whole die
``hsync_slow.lib``      timing model at 1.08 V and 125 C, capacitance times 1.12
``hsync_typ.lib``       timing model at 1.2 V and 25 C, nominal capacitance
``hsync_fast.lib``      timing model at 1.32 V and -40 C (SRAM view at -55 C), capacitance
                        times 0.88
``hsync.v``             final netlist with VDD and VSS, for LVS and power at the chip
``hsync_sim.v``         the same without supplies, for gate-level simulation with the kit's
                        cell models
``hsync.spef``          parasitics of the final layout, nominal extraction, metal fill
                        included
``hsync.sdc``           the block's constraints in mode func, written flat
``hsync_shift.sdc``     the same in mode shift
``hsync_scan.txt``      the order of every scan chain (section Scan)
======================  ==================================================================

Each timing model is written in a session that loads only its own corner. With several corners
loaded, the fast model would carry the slow clock-to-output delay and hide hold misses at the
chip. The models are written from constraints without a driving cell, which would otherwise be
counted into every arc from ``clk``. They are in mode func, so ``scan_en`` and ``test_mode``,
held by case analysis, have no arcs, and there is no model for mode shift. The arcs include the
block's own 5% derates, so a chip that derates the ``hsync`` instance again counts them twice,
which is pessimistic for setup and hold alike. The port delays in the two SDC files refer to the
clock pin of one register inside the block, so these files serve to time the block alone, from
``hsync.v`` and ``hsync.spef``.

Clock to output at the 20 fF load, from the clock pin, was 2.24 to 4.10 ns at slow, 1.43 to
2.50 ns at typ and 0.96 to 1.61 ns at fast in run 09 (``make views``,
``build/views/hsync_CORNER.rpt``).

``make views-check`` compares the views with each other and with the layout. The LEF's pins and
directions must equal the netlist's ports, its size the die, and its supplies lie on TopMetal1
alone with TopMetal2 unused. Every Liberty file must have every port, an arc from ``clk`` for
every port that is not held by case analysis (setup and hold for inputs, hold left out where
the SDC sets a false path), and clock-to-output delays and insertion delay that fall from slow
to typical to fast. The SDC files must budget every port, and the GDS must have one top cell of
the die's size, and the scan order must hold every scan flop of the netlist once, in chains
that the netlist traces the same way. In run 09 all 27 items passed. ``make views-check-bad``
spoils a copy of the views (a pin turned round and one left out of the LEF, the LEF one site
wider, the arcs of ``s_axis_tvalid`` taken out of the typical model, the slow model copied as the
fast one, and a scan order with one flop missing), and passes only when the check fails on each
of them.

History file
------------

The history file holds 1,824 registers and clock gates of 114,269 um2. A further 4,309 cells of
47,494 um2 serve it alone, 2,782 on its read side and 1,527 on its write side, where a cell is
counted only if every register behind it (read side) or ahead of it (write side) belongs to the
history file. Its cell area is therefore 161,763 um2, of the block's 755,233 um2 of standard
cells in releases 1.1 and 1.2. Neither ECO touched its cells.

The worst setup slack of its read path at the slow corner is 0.529 ns in releases 1.1 and 1.2,
from the
one-hot pointer ``u_history.pointer[38]`` through a read port and the combiner's sum to
``g_lane[1].u_combiner.metric[12]``. In 1.0 it was 0.680 ns. The path's cells and wires are
those of 1.0, but the ECO's new wires run beside some of its nets, and their capacitance rose by
up to 48% in sign-off's extraction (``net1961``, 21.5 to 31.8 fF).

These figures come from ``make checks CHECKS_STAGE=final`` on the flow's extraction at 1.12
times the nominal capacitance, with the metal fill, in run 13 (1.2), run 12 (1.1) and run 09
(1.0). The ECO of 1.2 did not touch the path. Sign-off,
whose extraction does not count the fill, timed the 1.0 endpoint at 0.808 ns. In 1.1 the path is
not among the 20 worst endpoints of sign-off, whose worst setup slack is 0.332 ns.

Metal fill
----------

The block carries its own metal fill on Metal1 to TopMetal1, placed after routing and streamed
on the kit's fill datatype 22, and Activ fill where the kit's filler rules allow it. On Metal1 to
Metal4 fill keeps 5 um from the SRAMs, and on Metal5 and TopMetal1 it covers them, since their
layouts do not use these layers. The fill keeps the chip's fill out of the block, and it is in
the parasitics that the flow timed.

The kit's density rules are chip rules: the global ones (such as TM2.c, at least 25% TopMetal2)
are taken over the whole chip, and the window ones over any 800 x 800 um of it. The block's
sign-off therefore does not run them, and the chip's density run covers the block. For the
chip's planning, ``make density`` runs the kit's density rules on the final layout in a sign-off
run of its own (``signoff/hsync_density.toml``, the ``drc`` group with density on and the extra
rules off), and fails on any failed rule but TM2.c. It measured the 1.2 layout in run 13. The
1.1 layout was measured in run 12 by a copy of the configuration that was not kept, and that of
1.0 in run 10. The ECO of 1.1 took the fill out and laid it again over the whole core; that of
1.2 laid it again only where its new wires run. Every window rule (AFil.g2 and g3, MnFil.h and k
for Metal1 to Metal5) and the slit rules passed in all three; the global figures are:

=========  ================  ================  ================  ===========  ====================
Layer      1.2, run 13 (%)   1.1, run 12 (%)   1.0, run 10 (%)   Rule (%)     Global rule in the kit
=========  ================  ================  ================  ===========  ====================
Activ      39.49             39.49             39.43             35 to 55     met
GatPoly    19.86             19.86             19.94             15 or more   met
Metal1     42.14             42.14             42.18             35 to 60     met
Metal2     35.26             35.27             35.30             35 to 60     met, by 0.26 points
Metal3     36.01             36.02             35.91             35 to 60     met
Metal4     43.27             43.27             43.62             35 to 60     met
Metal5     49.36             49.36             49.60             35 to 60     met
TopMetal1  37.78             37.78             37.78             25 to 70     met
TopMetal2  0.00              0.00              0.00              25 to 70     left to the chip
=========  ================  ================  ================  ===========  ====================

The chip must add no fill, wire or other shape on Metal1 to TopMetal1 anywhere over the die,
where the abstract blocks these layers, and no Activ or GatPoly over it. Fill of the chip's own
must keep the kit's spacing to the block's outline, inside which the block's Activ fill keeps
1.5 um from the edge.

TopMetal2 holds no shape of the block and is free over the whole die for the chip's grid,
routing and fill. The kit has only global TopMetal2 rules, so the chip's TopMetal2 must reach 25
to 70% over the whole chip, the block's 2.36 mm2 included. The block's area counts with 0% until
the chip covers it: a chip grid of 10 um VDD and VSS straps every 100 um, one direction only,
covers 20% of it, so such a grid needs fill or wider straps over the block as well.

Metal2 meets its global minimum by only 0.26 points. The global rule is an average over the
chip, weighted by area, so the block's Metal2 above 35% is worth about 0.006 mm2 (0.26% of its
2.36 mm2). The chip cannot use the block to make up for sparse Metal2 elsewhere: the rest of the
chip has to reach 35% on its own, and since the chip may not fill inside the block, a Metal2
shortfall found at the chip must be made up by the chip's fill outside it. Windows of 800 x 800
um that lie partly over the block count its Metal2 as it is.

Spare cells
-----------

From release 1.1 the block holds 468 spare cells in 26 clusters over the standard-cell area, so
that a later fix can change the metal layers alone (*HSYNC specification*, section Spare cells).
Their names start with ``spare_``. Their inputs are tied and their outputs open, so they never
switch and cost only area and leakage. The table gives the area of each cell from the kit's LEF
and its leakage from the slow Liberty view (1.08 V, 125 C) in the state that its ties hold.

=================  =====  ===============  ==================
Cell               Count  Area each (um2)  Leakage each (nW)
=================  =====  ===============  ==================
sg13g2_inv_1       52     5.44             0.135
sg13g2_nand2_1     52     7.26             0.046
sg13g2_nor2_1      52     7.26             0.270
sg13g2_and2_1      26     9.07             0.515
sg13g2_or2_1       26     9.07             0.660
sg13g2_a21oi_1     26     9.07             0.181
sg13g2_o21ai_1     26     9.07             0.110
sg13g2_mux2_1      26     18.14            0.752
sg13g2_xor2_1      26     14.52            0.674
sg13g2_sdfrbp_1    26     68.95            3.121
sg13g2_tielo       104    7.26             0.013
sg13g2_tiehi       26     7.26             0.014
=================  =====  ===============  ==================

All 468 take 5,566.6 um2, 0.75% of the 746,751 um2 of standard cells of release 1.0, and leak
181.5 nW at the slow corner.

A fix takes the nearest spare of the kind that it needs, moves the inputs that it uses from the
tie to the nets of the fix, and routes the tie net again with the inputs that it keeps. Only
Metal1 to Metal5 and Via1 to Via4 change, with the metal fill on them taken out and laid again
where the new wires run (release 1.2 did exactly this). The base layers, TopMetal1 and the pins stay as
they are, so the abstract does not change, but the timing views, netlists and SPEF are written
again and sign-off is run on the changed layout.

A spare flop needs more than its data pins. Its CLK must be cut from the tie-low and joined to a
leaf net of the clock tree near its cluster, and its RESET_B to the reset net. The extra load
moves the clock arrival on that leaf, so the tree then needs balancing and its skew has to be
timed again at every corner. A flop that keeps SCD and SCE tied low stays off the scan chains.
No spare flop has been used yet, so that way of working is untried on the block.

Release 1.2 used nine spare gates, in clusters c07, c15 and c16 (*HSYNC specification*,
section Metal-only ECO of release 1.2). Every other cluster still holds its full set. The
spares left are:

=======  ====  =====  ====  ====  ===  =====  =====  ====  ====  ======  =====  =====
Cluster  inv   nand2  nor2  and2  or2  a21oi  o21ai  mux2  xor2  sdfrbp  tielo  tiehi
=======  ====  =====  ====  ====  ===  =====  =====  ====  ====  ======  =====  =====
c07      2     2      0     1     1    1      1      1     1     1       4      1
c15      1     2      2     1     1    1      0      1     1     1       4      1
c16      1     0      0     1     1    1      1      1     1     1       4      1
others   2     2      2     1     1    1      1      1     1     1       4      1
=======  ====  =====  ====  ====  ===  =====  =====  ====  ====  ======  =====  =====

That is 329 gates and flops of the 338, and every tie. The used spares draw switching power now,
which the power figure of run 13 includes.

Figures that rest on the SRAM model
-----------------------------------

The SRAMs are timed and powered by the kit's Liberty views, and checked as black boxes by LVS
and DRC. The following rest on those views:

* The SRAM clock advance, which is sized for the SRAMs' input hold and read path (the view
  gives 5.15 ns or more from ``A_CLK`` to ``A_DOUT`` at the slow corner), and the internal slack
  of those paths. No such path reaches a port, so the port arcs of the hand-off models do not
  depend on the SRAM views. Only the minimum clock tree path, which is the SRAM pins' arrival,
  does.
* Power, 44.8 mW on the typical workload in run 09, of which 2.48 mW is the SRAMs'. Their
  internal power is a single value per access type, with no dependence on slew or load, so this
  share is an estimate. The IR drop above follows from this power.
* The fast corner, where the SRAM view is characterized at -55 C and the cells at -40 C.

The history-file figures involve no SRAM.

Not checked
-----------

* No chip has read the views yet. They were not placed, routed or timed in a top.
* The models use the flow's extraction, scaled, not sign-off's own, and that extraction counts
  the metal fill. For release 1.2 their session read 0.194 ns of setup slack at the slow corner
  with an ideal clock edge, and 0.064 ns of hold slack at the fast corner, against 0.332 ns and
  0.062 ns at sign-off in run 13 (0.200 and 0.064 ns for 1.1 in run 12, and 0.621 and 0.062 ns
  in the session of 1.0, against 0.723 and 0.062 ns at sign-off in run 09).
* The LEF blocks TopMetal1 between the straps too, where the layout has fill but no wire.
* Sign-off's extraction does not count the metal fill, so its timing is that of the block
  without fill. The flow's extraction reads 0.065 ns less setup slack with the fill.
* The flow reads setup 0.04 to 0.20 ns worse than sign-off at its 40 worst endpoints. Most of
  that is the fill, and about 0.05 ns, which was there before fill too, was not traced.
* The fast-corner hold slack of 0.062 ns is the flow's own hold margin of 0.04 ns plus what
  repair overshot. Its worst paths run between scan flops.
* Sign-off's mutation check counts two survivors in release 1.1, since its own analysis leaves
  them undecided: load_active stuck at 1 in the tail load of lane 0 (``hsync_swap.sv`` line
  487, line 486 in 1.0), and ``front == FRONT_CONSUME`` stuck at 1 in the logic of
  ``u_input.packet_abort`` (line 262). The load step reads 3 only while a load runs, and the
  parser holds a started packet only while the front is at load, turn or consume, so neither
  mutant can change an output. ``make mutant-proofs`` proves each equal to the design from
  reset with its invariant, which the proof establishes first. ``make mutant-proofs-bad`` shows
  the same proofs refuting mutants of those lines that do change an output, each with a trace
  from reset. No mutant of line 262 changes a report. Its control stops ``bist_ready`` from
  rising, which only the bist run's requests of BIST right after a reset can see.
* The other survivor of the first mutation runs (the product register's enable in
  ``hsync_detector.sv``, line 115 in 1.2) is caught only by the slow-sink bench run
  (``test=slowsink``). Since release 1.2 that run catches both of its mutants in its first case,
  ``low_factor``, ahead of the workload.
* Sign-off's mutant draw holds no mutant of the detection gate of release 1.2. Only ``make
  detect-mutants`` covers it, with five mutants caught by the slow-sink run.
* Equivalence of the netlist with the RTL is proved with ``scan_en`` and ``test_mode`` low. The
  test-mode reset bypass is exercised only by the scan shift simulation. Sign-off's own
  equivalence check rests 22 of its 19,430 compare points on 20,000 random cycles.
* The history file's area counts its registers and clock gates exactly, and its logic by cone,
  which is an estimate in a flat netlist.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance, and its four grid
  offsets may miss the worst one by a few percent.
