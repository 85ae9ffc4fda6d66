HSYNC integration notes
=======================

HSYNC is a flat hard macro, cell ``hsync``, in IHP SG13G2. It holds about 43,000 standard cells
and seven 256x64 SRAMs, and it is signed off at 137.5 MHz (7.27 ns) at the slow corner. It has
one clock, one asynchronous reset, the sample and report streams, a BIST bus for the SRAMs and
eight scan chains. What it does at its ports is defined in *HSYNC interface*. These notes give
what a chip needs to place, supply, clock and time it.

Unless a figure names another run, it comes from the layout built at commit 3af3dad in the run
record *Run 08: clean rebuild of the run 07 layout*, called run 08 below. Run 08 rebuilt the
layout of *Run 07: channel blockages, scan order by clock gate, slew target* from a clean
checkout, and sign-off passed on it with the same figures as in run 07.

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
the block's add. In run 08 the block took 0.044% on VDD (0.53 mV) and 0.041% on VSS (0.50 mV),
at the 45.4 mW of the typical workload, with every strap held at the ideal supply along its
whole length. That leaves about 2.95% to the chip, from its bumps to the straps. A chip grid that
feeds only some of the straps, or only their ends, raises the block's share, and that case was
not analysed.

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
Corner  Registers min, mean, max (ns)  SRAM advance (ns)   Mean at sign-off, run 08 (ns)
======  =============================  ==================  ===========================
slow    1.74, 1.80, 1.88               0.79 to 0.91        1.97
typ     1.09, 1.12, 1.17               0.48 to 0.57        1.26
fast    0.72, 0.74, 0.77               0.31 to 0.38        0.85
======  =============================  ==================  ===========================

Sign-off reads 0.11 to 0.17 ns more, because it drives ``clk`` through a modelled
``sg13g2_buf_4`` and extracts the layout afresh. The chip's tree drives the pin itself, so the
mean in the first column is the insertion delay to balance against. Note that the Liberty views
give the SRAM pins' earlier arrival as the minimum clock tree path (about 0.90 ns at slow), and
the registers' as the maximum. Run 08 measured a skew of 0.123 ns over all registers and 0.048 ns
over the registers on port paths at the slow corner, and a clock slew of 52.2 ps at the typical
corner.

Reset
-----

``rst_n`` is active low. It resets the block at once, with or without the clock, and must stay
low for at least 4 cycles of ``clk``. Its release passes a two-stage synchronizer inside the
block, so the chip can release it without regard to the clock. The block leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises. With ``test_mode`` high the synchronizer is
bypassed and ``rst_n`` reaches the registers directly.

The paths from ``rst_n`` are bounded to one period from the pin, and have no hold check. In the
Liberty views ``rst_n`` therefore has a setup arc and no hold arc. Its recovery slack at the
synchronizer was 1.064 ns at the slow corner in run 08.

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

In run 08 the worst setup slack from an input in mode func was 0.907 ns at the slow corner, from
``s_axis_tlast`` into the skid register ``u_input.skid_tlast``, and the worst output setup slack
1.411 ns (``scan_out[5]``). The block's worst setup slack, 0.468 ns, lies inside it, on the write
path into SRAM 0, and reaches no port. The worst hold slack was 0.028 ns at the fast corner, at
``bist_sel[2]`` into ``u_bist.select[2]``, and the worst output hold slack 0.147 ns
(``m_axis_tdata[5]``). Every output comes straight from a register through one port buffer. Some
inputs pass logic first. ``m_axis_tready`` holds the report output register, and
``s_axis_tlast`` and ``bist_en`` reach the TREADY register through two gates each.

Scan
----

Every flop is a scan flop on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
has 721 flops and chains 1 to 7 have 722 each (5,775 in all). For shift, hold ``scan_en`` and
``test_mode`` high and run ``clk`` at up to 20 MHz. A load of the longest chain then takes
722 cycles, 36.1 us. While ``scan_en`` is high every clock gate is open and the SRAMs are not
enabled. In functional operation both pins must be held low, and ``scan_out`` carries no meaning.

A shift simulation of all eight chains on the final netlist passed (``make checks
CHECKS_STAGE=final``, 2,952 shift edges). No test patterns were generated, and no scan
description file for a pattern generator is delivered. The first and last flop of each chain
are in ``build/flow/scan_chains.rpt``, and the order follows from ``hsync.v``.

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
took about 8 s in run 08.

======================  ==================================================================
File                    Content
======================  ==================================================================
``hsync.gds``           the final layout with the cells and SRAMs merged in, top cell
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
``hsync.spef``          parasitics of the final layout, nominal extraction
``hsync.sdc``           the block's constraints in mode func, written flat
``hsync_shift.sdc``     the same in mode shift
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

Clock to output at the 20 fF load, from the clock pin, was 2.13 to 3.91 ns at slow, 1.34 to
2.36 ns at typ and 0.89 to 1.49 ns at fast (``make views``, ``build/views/hsync_CORNER.rpt``).

``make views-check`` compares the views with each other and with the layout. The LEF's pins and
directions must equal the netlist's ports, its size the die, and its supplies lie on TopMetal1
alone with TopMetal2 unused. Every Liberty file must have every port, an arc from ``clk`` for
every port that is not held by case analysis (setup and hold for inputs, hold left out where
the SDC sets a false path), and clock-to-output delays and insertion delay that fall from slow
to typical to fast. The SDC files must budget every port, and the GDS must have one top cell of
the die's size. In run 08 all 23 items passed. ``make views-check-bad`` spoils a copy of the
views (a pin turned round and one left out of the LEF, the LEF one site wider, the arcs of
``s_axis_tvalid`` taken out of the typical model, and the slow model copied as the fast one), and
passes only when the check fails on each of them. It passed on commit cc60b90, and run 08 did not
run it.

History file
------------

The history file holds 1,824 registers and clock gates of 114,264 um2. A further 4,174 cells of
46,984 um2 serve it alone, 2,769 on its read side and 1,405 on its write side, where a cell is
counted only if every register behind it (read side) or ahead of it (write side) belongs to the
history file. Its cell area is therefore 161,248 um2, of the block's 725,230 um2 of standard
cells. The worst setup slack of its read path at the slow corner is 0.730 ns, from the one-hot
pointer ``u_history.pointer[47]`` through a read port and the combiner's sum to
``g_lane[1].u_combiner.metric[12]``.

Both figures come from ``make checks CHECKS_STAGE=final`` in run 08. The slack was timed on the
final extraction at nominal capacitance. Sign-off, which takes 1.12 times that capacitance at the
slow corner, timed the same path at 0.496 ns in run 08. It is the block's second worst setup
path there, after the SRAM 0 write path.

Figures that rest on the SRAM model
-----------------------------------

The SRAMs are timed and powered by the kit's Liberty views, and checked as black boxes by LVS
and DRC. The following rest on those views:

* The SRAM clock advance, which is sized for the SRAMs' input hold and read path (the view
  gives 5.15 ns or more from ``A_CLK`` to ``A_DOUT`` at the slow corner), and the internal slack
  of those paths. No such path reaches a port, so the port arcs of the hand-off models do not
  depend on the SRAM views. Only the minimum clock tree path, which is the SRAM pins' arrival,
  does.
* Power, 45.4 mW on the typical workload in run 08, of which 2.48 mW is the SRAMs'. Their
  internal power is a single value per access type, with no dependence on slew or load, so this
  share is an estimate. The IR drop above follows from this power.
* The fast corner, where the SRAM view is characterized at -55 C and the cells at -40 C.

The history-file figures involve no SRAM.

Not checked
-----------

* No chip has read the views yet. They were not placed, routed or timed in a top.
* The models use the flow's extraction, scaled, not sign-off's own. At the slow corner their
  session read 0.433 ns of setup slack with an ideal clock edge, and at the fast corner 0.041 ns
  of hold slack, against 0.468 ns and 0.028 ns at sign-off in run 08. The session reads
  0.013 ns more hold slack than sign-off, so the hold arcs of the fast model may be less strict
  than sign-off.
* The LEF blocks TopMetal1 between the straps too, where the layout has no shape.
* The GDS carries no metal fill, and density rules were not run (run 08).
