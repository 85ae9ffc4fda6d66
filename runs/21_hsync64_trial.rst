Run 21: HSYNC64, trial and closure
==================================

HSYNC64 is the 2.2 function with seven 512x64 SRAMs and 64 carriers at
137.5 MHz (specification, section Release 4.0, HSYNC64). This run laid the
HSYNC64 netlist out at level ``hsync64`` for the first time, at 8 threads,
with scan, clock gates, OCV derates and uncertainty in from the first
placement. It judged the floorplan at placement and global route, then built
the tree and decided the capture on it (design review, entries D1 and D2),
then routed and closed. The layout of this run is the one that release 4.0
was built from (run 22).

Before any layout run the RTL took the variant (design review, entry D3), and
the head's 40-carrier build was proved equal to 2.2's RTL (``make
rtl-equivalence``, 13 s). Without the define the synthesized netlist is byte
for byte that of 2.2's RTL (sha256 79c32ab4...).

Trial at placement
------------------

The outline is that of the specification's arithmetic, 4447 sites by 374
rows, with the rows of 2.x and the channels of 3.0 (50 um, closed to logic,
with the read-data registers of SRAMs 0, 1 and 5 placed in their strips before
global placement). The floorplan stage reported:

.. code-block:: text

   standard-cell area, scan-inserted (um2)            639119
   macro area, 7 SRAMs (um2)                         1050717
   core (um)                                    2134.56 x 1413.72
   die (um)                                     2154.72 x 1436.40
   die area (um2)                                    3095040
   starting utilization                                0.560
   street between SRAMs (um)                           565.3
   main band height (um)                               545.8

The congestion estimate after placement ended with 224 gcell edges over the
router's cut capacity by 233 tracks, every one with free tracks, and the
tightest tile at 95% (x 1123 um, y 418 um). Most of the rest lies at the mouth
of CS (x 763 to 778 um, y 209 to 230 um), where SRAM 5's read data turns into
the band. By count the north street and south gap carry 21% and 15% of their
tracks, and the estimate found neither of them tight (congestion map,
``doc/images/hsync64_congestion.png``).

=========  ======  =============================
Layer      Usage   Edges over the cut capacity
=========  ======  =============================
Metal2     43.0%   38
Metal3     47.2%   124
Metal4     34.1%   10
Metal5     24.6%   61
=========  ======  =============================

Placed timing at slow, ideal clocks with the SRAM clock pins at -1.05 ns,
worst path of each class (``build/flow/placed_timing.rpt``):

==============  =======  ==============================================
Class           Slack    Path
==============  =======  ==============================================
noise_average   +0.051   ``u_detector.average`` to itself
lock_current    +0.241
history_read    +0.644   also metric_sum and metric
sram_read       +0.879   SRAM 2 to ``u_sram2.read_data[8]``
sram_inputs     +1.015
report_ready    +1.119
sample_stream   +1.318
==============  =======  ==============================================

Every class met at placement, hold had +0.11 ns, and the reset recovery paths
+1.33 ns. No long path called for an RTL change.

Clock tree and the capture
--------------------------

The SRAMs keep their tree from a driver at the ``clk`` pin. On the larger die
the register tree reached 1.998 ns at slow, and the SRAM tree alone would have
run about 1.18 ns ahead of it. One delay buffer went in ahead of its driver,
which brought the advance to the plan's 1.05 ns within the flow's tolerance:

.. code-block:: text

   corner pins        count      min     mean      max
   slow   registers    5831    1.941    1.998    2.053
   slow   SRAMs           7    0.994    0.995    0.997
   slow   advance              1.002    1.004    1.005
   fast   registers    5831    0.834    0.876    0.912
   fast   SRAMs           7    0.457    0.459    0.461
   fast   advance              0.415    0.417    0.419

After the tree the worst read was +0.651 ns at slow (SRAM 6 to
``u_sram6.read_data[25]``, with the derates on both clock paths), and it was
the block's worst setup path. The worst SRAM input had +1.301 ns at slow
(``u_sram2.u_macro/A_MEN``), and the worst hold at an SRAM pin +0.185 ns at
fast (``u_sram3.u_macro/A_ADDR[0]``). The capture therefore stays at the end
of cycle c + 1, and the schedule, turn, report latency and BIST read latency
are those of 2.2 (design review, entry D1).

The design review's estimate of about 1.05 ns for the read came from 3.0's
worst placed read, which drove 0.86 ns of wire and buffers from ``A_DOUT`` to
a register away from its pin. Here the worst read has one buffer of 0.14 ns
after ``A_DOUT``.

Route and closure
-----------------

=============================  ==========  ==========  ==========
Stage                          Setup slow  Hold fast   Cells
=============================  ==========  ==========  ==========
placed                         +0.051      +0.11       not counted
clock tree                     +0.651      +0.060      45,015
global route                   +0.234      +0.091      46,572
detailed route                 +0.453      +0.070      46,638
final (with fill)              +0.405      +0.070      46,631
=============================  ==========  ==========  ==========

The global route after the tree exceeded the cut capacity on 497 edges by 536
tracks, all with free tracks, and detailed routing ended with no router DRC
violation, no antenna violation and no wiring fault. Slew repair after the
global route cost 0.32 ns of setup for a while (-0.291 ns), which the repair
rounds won back.

The first fill stage stopped on its own check: one fill shape beside a via of
``clknet_1_0_0_clk`` stood inside the clock rule's spacing (DRT-9801),
because the pass that takes fill out near the nets with a non-default rule
read their wires and not their vias. The pass now takes each via's box on the
layers below and above it, and the stage passed with 841 shapes taken out
(817 before). The 3.0 layout had no such via, so its fill is unchanged.

No ECO was needed: the routed database met setup and hold at every corner
before the final stage. The final DEF of this run is 97046b3b963e.

What was not done
-----------------

- The first version of the specification section planned 2.x's 80 um
  channels and a 1.15 ns advance. The trial ran 3.0's closed 50 um channels
  and 1.05 ns instead. Both met every bar at the first step, so no second
  trial compared the two.
- No padding or density trial was run. Placement density stays 0.60.
