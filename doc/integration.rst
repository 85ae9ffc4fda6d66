HSYNC integration notes
=======================

HSYNC is a flat hard macro, cell ``hsync``, in IHP SG13G2. It holds about 46,600 standard cells
and seven 256x64 SRAMs, and closes at 160 MHz (6.25 ns) at the slow corner. It has one clock, one
asynchronous reset, the sample and report streams, a BIST bus for the SRAMs and eight scan chains.
What it does at its ports is defined in *HSYNC interface*. These notes give what a chip needs to
place, supply, clock and time it.

Release 4.1 is HSYNC64, cell ``hsync64``: the function of 2.2 for 64 carriers with seven 512x64
SRAMs at 137.5 MHz, a product of its own beside ``hsync`` (section Release 4.1, HSYNC64). It
replaces release 4.0, whose input stops for good on a source that offers a packet's last beat
only in every other cycle (*HSYNC design review*, entry E4). Every release of ``hsync`` below
has the same fault, and none of them was laid out again with the repair.
Release 3.0 is the compact derivative of release 2.2: its RTL and function at 160 MHz on a die of
85% of the 2.x area, with the pins at new positions (section Release 3.0). The sections after
that one describe release 2.2, which stays released for the chip that uses it, and hold for 3.0
too where the 3.0 section says so.

Release 2.2 is release 2.1 with the fault of *HSYNC design review*, entry E3, fixed by a change
of the metal layers alone. A ``bist_en`` pulse that called off a packet whose first beat had not
come could still let that beat in, and a grant that followed left the rest of the packet on the
port. In 2.2 the chip may raise and lower ``bist_en`` in any cycle (section BIST bus). One spare
cell of the 2.1 layout was wired in, and no cell was added, removed, moved or resized. Only
Metal1, Via1, Metal2, Via2 and Metal3 changed, so a chip that has 2.1's masks needs these five
new masks and keeps every other (section Release 2.2 for the chip).

Release 2.1 is release 2.0 with its power cut by a fifth. Five clock gates were added in the RTL,
on the swap engine's write data, working and state registers and flags and on the BIST bus and
read-data registers, and the clock tree was rebuilt for its slew limit, with the SRAM clock pins
on a tree of their own from the ``clk`` pin (*HSYNC specification*, section Release 2.1, power
recovery). The gates change nothing that a port shows, so apart from E3 the function, the report
latency of 8 cycles and the turn of 42 cycles are those of 2.0 and 1.2. That includes the two
changes that 1.1 and 1.2 made to 1.0: a readback of an unconfigured carrier gives a zero payload
(*HSYNC interface*, section Readback), and a carrier whose detection factor is below 1.0 (F <
256) does not detect (*HSYNC interface*, section Detection).

The 2.2 macro is a drop-in for 2.1, and 2.1 for 2.0. The outline, every pin with its name,
layer, size and position, and the VDD and VSS straps are those of 2.0 (and of 1.2), so a chip can
place it where it placed 2.0 or 2.1. A chip that moves from 2.0 takes every hand-off view again
and a full mask set, since the 2.1 layout is new, and must look again at the power and the drop
under its grid (section Supplies), the clock insertion delay (section Clock), the port slacks
(section Port budgets), the density by layer (section Metal fill) and the spare cells (section
Spare cells).

Unless a figure names another run, it comes from the run record *Run 18: release 2.2, the fix of
design review entry E3 as a metal-only ECO*, called run 18 below, or, for what the ECO did not
change, from *Run 17: release 2.1, power recovery*, called run 17. Sign-off passed on the 2.2
layout at 160 MHz and again at the specification's 137.5 MHz (7.27 ns), with every check that
applies to the block, the power goal of 46.5 mW at 160 MHz included. The block's sign-off does
not run the kit's density rules, which are chip rules (section Metal fill).

Release 4.1, HSYNC64
--------------------

Release 4.1 is HSYNC64, a derivative of release 2.2 with seven 512x64 SRAMs for up to 64
carriers of 2.5 Msps at the specification's 137.5 MHz (*HSYNC specification*, section Release
4.0, HSYNC64; *HSYNC interface*, section HSYNC64). The cell is ``hsync64``, with an outline,
pins, clock tree and views of its own. It is a new product, not a drop-in for ``hsync``, and a
chip library can hold both, since every view is named after its cell. Releases 2.2 and 3.0 stay
released. Figures of the 4.1 layout come from *Run 24: release 4.1, the TREADY repair* (run 24)
unless they name another run.

Release 4.1 is release 4.0 with the TREADY repair, laid out again by the same flow from the
repaired RTL. It is a drop-in for 4.0: the outline, every pin with its name, layer, size and
position, and the supply straps are those of 4.0, and the LEF differs only in its antenna
figures. The placement, tree and routing are new, so a chip that used 4.0 takes every hand-off
view again and a full mask set, and looks again at the port slacks, the clock insertion delay
and the drop under its grid below.

==========================  ====================================================================
Item                        4.1 against 2.2
==========================  ====================================================================
function                    that of 2.2 for 64 carriers (TUSER[5:0] all in range), report
                            latency 8 cycles, turn 42 cycles
clock                       137.5 MHz (7.27 ns) only, against 160 MHz for 2.2
SRAMs                       seven ``RM_IHPSG13_1P_512x64_c2_bm_bist``, rows 0 to 383 used
outline                     2154.72 x 1436.40 um (3.095 mm2), against 1873.44 x 1258.74 um
pins                        281 signal pins: those of 2.x and ``bist_addr[8]``, with the names,
                            layers, sizes, edges and order of 2.x at new positions
BIST                        ``bist_addr[8:0]``, all 512 rows; the BIST rule of 2.2
scan                        8 chains, of 728 flops (chain 0) and 729
spare cells                 28 clusters of 18 (504 cells)
cell and view names         ``hsync64``
==========================  ====================================================================

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2154.72 x 1436.40 um (3,095,040 um2), 3:2 within 0.01%, with its origin at the lower
left corner, and the core sits 10.08 um inside it at the west and east and 11.34 um at the south
and north (2134.56 x 1413.72 um). The pins are placed by rule, as for 3.0, and the table of
their positions is ``flow/pins_hsync64.tsv``. Take the positions from the LEF.

=====  ==============================  ====  ==============  ====================
Side   Ports                           Pins  Layers          Pins span (um)
=====  ==============================  ====  ==============  ====================
West   ``s_axis_*``                    51    Metal3          y 475.0 to 563.2
East   ``m_axis_*``                    66    Metal3          y 366.2 to 520.8
North  ``clk``, ``rst_n``              2     Metal2          x 1113.6 to 1120.3
South  ``bist_*``, ``scan_in``,        162   Metal2, Metal4  x 825.6 to 1328.6
       ``scan_out``, ``scan_en``,
       ``test_mode``
=====  ==============================  ====  ==============  ====================

``bist_addr[8]`` stands on Metal2 next to ``bist_addr[7]``. ``make pins-check`` compares the
final layout with the table and with the names, layers, sizes, edges and order of 2.x, with
``bist_addr[8]`` as the one added pin.

Supplies and grid
~~~~~~~~~~~~~~~~~

The grid is that of 2.x on the larger die: vertical TopMetal1 straps, 4 um wide every 60 um, 36
of VSS centred from x 25.08 um and 35 of VDD from x 55.08 um, over y 11.12 to 1425.28 um. They are the
block's supply pins, and TopMetal2 is free over the whole block for the chip's grid. The power on
the workload is 36.24 mW at 137.5 MHz (2.2: 35.54 mW). The static drop is 1.32 mV (0.11%) on VSS
and 0.48 mV on VDD with every strap fed along its whole length, and 1.62 mV (0.13%) fed only
through the TopVia2 arrays of a 10 um TopMetal2 strap every 400 um (``make chip-grid-ir``),
against the limit of 3%. The worst cell is a read-data register of SRAM 6 at the east edge.

Clock
~~~~~

There is one clock, ``clk``, at 7.27 ns (137.5 MHz) in mode func and 50 ns (20 MHz) in mode
shift, with the uncertainty and derates of 2.x. HSYNC64 is not specified at 160 MHz. The SRAM
clock pins are planned 1.05 ns ahead of the registers at the slow corner, and the read from the
512x64 macros needs that lead (*HSYNC design review*, entry D2).

======  ==========================  ================  ===============
Corner  Registers, mean at the      SRAM advance      Register skew
        pin (ns)                    (ns)              (ns)
======  ==========================  ================  ===============
slow    1.888                       1.073 to 1.096    0.223
typ     1.200                       0.668 to 0.694    0.132
fast    0.802                       0.433 to 0.457    0.118
======  ==========================  ================  ===============

Port budgets
~~~~~~~~~~~~

The budgets are those of 2.x, absolute: 2.9 ns on the sample stream, 3.3 ns on the report
stream, 3.6 ns on the BIST bus and the reset and test ports, and 20 ns on every port in mode
shift. The worst slacks of each class in mode func, from ``make port-slacks`` on the parasitics
and constraints of the sign-off run (input and output setup at slow, hold at the worse corner):

======================  ============  ============  ============  ============
Ports                   Input setup   Input hold    Output setup  Output hold
                        (ns)          (ns)          (ns)          (ns)
======================  ============  ============  ============  ============
Sample stream           1.036         0.144         2.589         0.468
Report stream           0.913         0.169         2.815         0.156
BIST bus                1.466         0.079         1.854         0.268
``rst_n`` (recovery)    0.976
Scan and test ports     1.764         0.084         1.867         0.187
======================  ============  ============  ============  ============

Scan, BIST and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop but the spare flops is a scan flop on one of eight chains, chain 0 with 728 flops and
chains 1 to 7 with 729 each, and ``hsync64_scan.txt`` gives the order. The 128 read-data
registers of SRAMs 0 and 1 form one loop of chain 3. Shift is as in section Scan.

The BIST rule of 2.2 holds (section BIST bus): the chip may raise and lower ``bist_en`` in any
cycle. ``bist_addr`` has 9 bits and reaches all 512 rows of every SRAM. Normal operation uses
rows 0 to 383 and leaves rows 384 to 511 alone.

The spare cells follow the rule of 1.1 on the new core, on a grid of 304.94 um across. The
layout holds 28 clusters of 18 cells (504 spare cells), each with the content of 2.2's. The
spare list is ``build/flow/spares.tsv``.

Metal fill
~~~~~~~~~~

The layout carries the fill of 3.0 (0.45 um from wires, none inside the clock nets' rule
spacing, around their vias too) and Activ fill. The kit's density rules, run by ``make
density``, pass on every layer but TopMetal2, which is the chip's (TM2.c). The larger die, with
its wide streets, fills more easily than 3.0's.

=========  =========  =========
Layer      4.1 (%)    2.2 (%)
=========  =========  =========
Activ      36.29      39.41
GatPoly    22.50      19.96
Metal1     46.54      45.61
Metal2     45.08      38.10
Metal3     43.70      38.64
Metal4     49.17      45.08
Metal5     56.93      50.80
TopMetal1  38.57      38.45
=========  =========  =========

Activ has the least margin over the kit's 35%, 1.29 points. The block's 3.10 mm2 count with 0%
of TopMetal2 until the chip's grid and fill cover them (section Metal fill).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the hand-off files of the level's cell into ``build/views/``. For release
4.1 the cell is ``hsync64``, and the files are those of section Hand-off views under its name.
``make views-check`` passed on them (run 24). Every file differs from 4.0's. The LEF keeps 4.0's
size, pins, layers and obstructions and changes only the pins' antenna figures, and the SDC files
keep 4.0's budgets with another register as the reference pin of the port delays.

==========================================  ====================================================
File                                        Content
==========================================  ====================================================
``hsync64.gds``                             the final layout with cells, SRAMs and fill, top cell
                                            ``hsync64``
``hsync64.lef``                             abstract: pins with antenna figures, VDD and VSS on
                                            TopMetal1, Metal1 to TopMetal1 blocked
``hsync64_slow.lib``, ``hsync64_typ.lib``,  timing models by corner, each written in a session
``hsync64_fast.lib``                        of its own
``hsync64.v``, ``hsync64_sim.v``            final netlist with and without supplies
``hsync64.spef``                            parasitics of the final layout, nominal
``hsync64.sdc``, ``hsync64_shift.sdc``      the block's constraints in modes func (7.27 ns) and
                                            shift (50 ns)
``hsync64_scan.txt``                        the order of every scan chain
==========================================  ====================================================

Release 3.0
-----------

Release 3.0 is a compact derivative of release 2.2, for a chip that must cost less. It has the
RTL, function, 160 MHz clock and port budgets of 2.2 in a 3:2 outline of 85% of the 2.x die area
(*HSYNC specification*, section Release 3.0, the compact derivative). It is not a drop-in for 2.x.
The outline is smaller, every pin stands at a new position and every hand-off view is new, so a
chip that used 2.2 gives the block a slot of its own, routes to the new pins and takes every view
and a full mask set again. Release 2.2 stays released for the chip that uses it, and the sections
after this one describe 2.2. Figures of the 3.0 layout come from *Run 20: release 3.0, the compact derivative*
(run 20) unless they name another run.

==========================  ====================================================================
Item                        3.0 against 2.2
==========================  ====================================================================
function, BIST rule         those of 2.2, with a report latency of 8 cycles and a turn of 42
outline                     1732.80 x 1156.68 um (2.004 mm2), against 1873.44 x 1258.74 um
                            (2.358 mm2)
pins                        the same 280 signal pins, names, layers, sizes, edges and order, at
                            new positions
supply straps               the same width and pitch on TopMetal1, 29 VSS and 28 VDD straps
                            against 31 and 31
clock and port budgets      the same period, modes, uncertainty and budgets, a new clock tree
scan                        8 chains of 721 and 722 flops as in 2.2, in a new order
spare cells                 25 clusters of 18 (450 cells) on the new core, against 30 (540)
cell and view names         unchanged, ``hsync``
hand-off views              every one new
==========================  ====================================================================

Outline and name
~~~~~~~~~~~~~~~~

The die is 1732.80 x 1156.68 um (2,004,295 um2, 84.99% of 2.x), with its origin at the lower left
corner. It is 3:2 within 1% (1.498), so it fits the shape of the 2.x slot. The core sits
10.08 um inside the die on the west and east and 11.34 um on the south and north, as in 2.x, and
is 1712.64 x 1134.00 um.

The cell stays ``hsync``. The GDS top cell, the LEF macro, the Liberty cell and the netlists all
carry that name, and the view files keep the names of 2.2 (section Hand-off views). A chip library
therefore holds either 2.2 or 3.0, not both.

Pin positions
~~~~~~~~~~~~~

The pins are placed by rule on this outline, and the table of their positions is
``flow/pins_compact.tsv``. Names, layers, sizes (0.2 um wide, 0.72 um deep, on the die edge),
edges and the order along each edge are those of 2.x. Each edge's pins keep their share of an open
stretch that runs between the SRAMs at that edge, 30 um clear of their corners, and stand on the
routing tracks at least one track apart. Take the positions from the LEF.

=====  ==============================  ====  ==============  ==================  ==================
Side   Ports                           Pins  Layers          Open stretch (um)   Pins span (um)
=====  ==============================  ====  ==============  ==================  ==================
West   ``s_axis_*``                    51    Metal3          y 330.22 to 824.28  y 330.4 to 420.5
East   ``m_axis_*``                    66    Metal3          y 160.12 to 824.28  y 282.1 to 423.0
North  ``clk``, ``rst_n``              2     Metal2          x 824.56 to 907.92  x 872.1 to 873.2
South  ``bist_*``, ``scan_in``,        161   Metal2, Metal4  x 824.56 to 907.92  x 824.5 to 907.8
       ``scan_out``, ``scan_en``,
       ``test_mode``
=====  ==============================  ====  ==============  ==================  ==================

The sample stream still faces the channelizer on the west and the reports leave on the east. The
south pins fill 93% of the 174 tracks between SRAMs 5 and 6, with Metal2 and Metal4 pins
alternating as in 2.x. ``make pins-check`` compares the final layout with the table and with the
names, layers, sizes, edges and order of 2.x. Both comparisons pass on the 3.0 layout (run 20).

Supplies and grid
~~~~~~~~~~~~~~~~~

The grid is that of 2.x on the smaller die. VDD and VSS are vertical TopMetal1 straps, 4 um wide
every 60 um, which are the block's supply pins, and TopMetal2 is left free over the whole block for
the chip's grid, which should cross every strap and join it with TopVia2.

=====  =========  ======  ==============  =====  ======  ==============================
Net    Layer      Straps  First strap x   Pitch  Width   y
=====  =========  ======  ==============  =====  ======  ==============================
VSS    TopMetal1  29      23.08 um        60 um  4 um    11.12 to 1145.56 um (three
                                                         straps 10.71 to 1145.97 um)
VDD    TopMetal1  28      53.08 um        60 um  4 um    11.12 to 1145.56 um
=====  =========  ======  ==============  =====  ======  ==============================

The static drop limit is 3% on each rail, as in 2.x. The power at 160 MHz is 41.14 mW on the
workload (goal 46.5 mW, 41.34 mW in 2.2). With every strap fed along its whole length the drop is
0.045% (0.54 mV on VDD). Fed only where a 10 um TopMetal2 strap every 400 um crosses, through
the TopVia2 arrays, it is 1.01 mV (0.085%) at most, against 0.078% for 2.2 (``make
chip-grid-ir``).

Clock
~~~~~

There is one clock, ``clk``, at 6.25 ns (160 MHz) in mode func and 50 ns (20 MHz) in mode shift,
with the uncertainty and derates of 2.2. The clock tree is new, so a chip that balanced its tree
for 2.2 must balance it again. The SRAM clock pins are planned 0.8 ns ahead of the registers at
the slow corner, as in 2.x.

======  ==========================  ================  ===============
Corner  Registers, mean at the      SRAM advance      Register skew
        pin (ns)                    (ns)              (ns)
======  ==========================  ================  ===============
slow    1.712                       0.815 to 0.849    0.232
typ     1.080                       0.505 to 0.535    0.141
fast    0.715                       0.324 to 0.349    0.103
======  ==========================  ================  ===============

Port budgets
~~~~~~~~~~~~

The budgets are those of 2.x (section Port budgets), absolute, with 2.9 ns on the sample stream,
3.3 ns on the report stream, 3.6 ns on the BIST bus and the reset and test ports, and 20 ns on
every port in mode shift. The worst slacks of each port class in mode func are below, input
and output setup at the slow corner and hold at the worse of slow and fast, from ``make
port-slacks`` on the parasitics and constraints of run 20's sign-off.

======================  ============  ============  ============  ============
Ports                   Input setup   Input hold    Output setup  Output hold
                        (ns)          (ns)          (ns)          (ns)
======================  ============  ============  ============  ============
Sample stream           0.547         0.099         0.798         0.680
Report stream           0.268         0.196         1.473         0.140
BIST bus                0.702         0.050         0.642         0.252
``rst_n`` (recovery)    0.317
Scan and test ports     1.290         0.070         0.618         0.260
======================  ============  ============  ============  ============

The report stream's input is ``m_axis_tready`` into the report output register, which is also the
block's second worst class after the history file's read path.

Scan
~~~~

Every flop but the spare flops is a scan flop on one of eight chains, chain 0 with 721 flops and
chains 1 to 7 with 722 each, as in 2.2. The chains were stitched on the new placement, so their
order is new, and ``hsync_scan.txt`` gives it. The 128 read-data registers of SRAMs 0 and 1 form
one loop of one chain. Shift is as in section Scan.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the same files as for 2.2, with the same names and contents (section
Hand-off views), and every one of them is new. The chip takes them all again.

======================  ==================================================================
File                    3.0 against 2.2
======================  ==================================================================
``hsync.lef``           new outline, pin positions and supply straps
``hsync_slow.lib``,     new arcs and insertion delays from the new layout
``hsync_typ.lib``,
``hsync_fast.lib``
``hsync.v``,            new netlists of the same RTL
``hsync_sim.v``
``hsync.spef``          new
``hsync.sdc``,          the same budgets and clocks, written from the new layout
``hsync_shift.sdc``
``hsync.gds``           new layout, top cell ``hsync``
``hsync_scan.txt``      new order
======================  ==================================================================

Metal fill
~~~~~~~~~~

The layout carries fill on Metal1 to TopMetal1 and Activ fill, as in 2.x (section Metal fill), with
the fill 0.45 um from wires rather than 0.6 um. The kit's density rules, run by ``make density``,
pass on every layer but TopMetal2, which is the chip's (TM2.c).

=========  =========  =========
Layer      3.0 (%)    2.2 (%)
=========  =========  =========
Activ      37.38      39.41
GatPoly    20.09      19.96
Metal1     44.03      45.61
Metal2     36.47      38.10
Metal3     35.48      38.64
Metal4     44.61      45.08
Metal5     51.64      50.80
TopMetal1  38.37      38.45
=========  =========  =========

Metal3 has the least margin over the kit's 35%, 0.48 points.

Spare cells by cluster
~~~~~~~~~~~~~~~~~~~~~~

The spare cells follow the rule of 1.1 on the new core (*HSYNC specification*, section Spare
cells), on a grid of 244.66 x 272.03 um with the half-pitch points near the control units. The
layout holds 25 clusters of 18 cells (450 spare cells), each with the content of 2.2's: 17 on
the grid and 8 near the control units. Their first cells stand at these points (x, y in um):

=======  ==================  =======  ==================  =======  ==================
Cluster  Point               Cluster  Point               Cluster  Point
=======  ==================  =======  ==================  =======  ==================
c00      1109.28, 173.88     c09      617.28, 446.04      c18      374.40, 725.76
c01      1356.48, 173.88     c10      863.52, 442.26      c19      618.72, 721.98
c02      1475.04, 177.66     c11      1108.32, 449.82     c20      861.12, 721.98
c03      1597.44, 173.88     c12      1354.08, 446.04     c21      1115.52, 718.20
c04      1352.64, 317.52     c13      1480.32, 446.04     c22      1352.64, 721.98
c05      1475.04, 313.74     c14      1597.44, 453.60     c23      1475.04, 721.98
c06      1597.44, 309.96     c15      1475.04, 578.34     c24      1597.44, 718.20
c07      129.60, 446.04      c16      1598.40, 578.34
c08      374.40, 442.26      c17      129.60, 721.98
=======  ==================  =======  ==================  =======  ==================

BIST bus
~~~~~~~~

The BIST rule of 2.2 holds, since the RTL is that of 2.2 (section BIST bus). The chip may raise
and lower ``bist_en`` in any cycle, and a packet on the sample stream is never split by a grant. A
packet whose first beat the block has taken completes before ``bist_ready`` rises. A packet whose
first beat still waits has none of its beats taken before the grant, and the block calls it off if
it has already started it. A pulse of ``bist_en`` too short for a grant (one cycle is always too
short) calls off such a packet, and the block takes the packet again afterwards, whole.

Release 2.2 for the chip
------------------------

The ECO took the 2.1 layout, rebuilt from its commit to the same final DEF as run 17, and wired
the spare ``sg13g2_or2_1`` of cluster c16 (``spare_c16_or2_0``, at x 1461 um, y 480 um) into the
input cone of the ``s_axis_tready`` register. It routed three nets again, one of them new, and
added a branch to a fourth. The router also moved two untouched nets on Metal2 and Metal3 to make
room. Fill came out of Metal1 to Metal3 only where the new wires needed it and was laid again
there. By a comparison of the two final DEFs, the cells, pins, supply wires and everything on
Via3 and above are those of 2.1.

==========================  ====================================================================
Item                        2.2 against 2.1
==========================  ====================================================================
Masks that change           Metal1, Via1, Metal2, Via2, Metal3
Masks that stay             every base layer (Activ to Cont), Via3, Metal4, Via4, Metal5,
                            TopVia1, TopMetal1, TopVia2, TopMetal2
``hsync.gds``               new, with the five changed layers
``hsync.v``,                new: one more cell in use and four nets that differ
``hsync_sim.v``
``hsync.spef``              new
``hsync_slow.lib``          the ``clk`` to ``s_axis_tready`` arc 1.5 to 1.8 ps slower; every
                            other table within 1 ps of 2.1's
``hsync_typ.lib``,          every table within 1 ps of 2.1's
``hsync_fast.lib``
``hsync.lef``               unchanged, byte for byte
``hsync.sdc``,              unchanged
``hsync_shift.sdc``
``hsync_scan.txt``          unchanged: no flop moved, and the chains are those of 2.1
==========================  ====================================================================

The new logic taps the engine's call-off net, which registers alone drive, and adds no path from
a port to a register. The paths through it have at least 1.52 ns of setup slack at the slow
corner, and the ``s_axis_tready`` output path and the ``bist_en`` input path are within 2 ps of
2.1 (run 18, section The ECO).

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

The floorplan places every pin from a table of the 1.2 layout's pins, and ``make pins-check``
compares the final layout with that table. On the 2.1 layout it found the die and all 282 pins
equal. The order of the pins along an edge is therefore that of 1.2, which followed the
placement of the 1.0 logic behind them and not the bit order, so take the positions from the
LEF. The sample stream faces the channelizer on the west. The south pins stand in the gap between
SRAMs 5 and 6, at least 30 um from either.

Supplies
--------

VDD and VSS are vertical TopMetal1 straps, which are the block's supply pins. They are the
straps of 2.0 and 1.2, wire for wire. TopMetal2 is left free over the whole block for the chip's
grid, which should cross every strap and join it with TopVia2.

=====  =========  ======  ==============  =====  ======  ========================
Net    Layer      Straps  First strap x   Pitch  Width   y
=====  =========  ======  ==============  =====  ======  ========================
VSS    TopMetal1  31      23.08 um        60 um  4 um    11.12 to 1247.62 um (five
                                                         straps start at 10.71 um)
VDD    TopMetal1  31      53.08 um        60 um  4 um    11.12 to 1247.62 um (four
                                                         straps reach 1248.03 um)
=====  =========  ======  ==============  =====  ======  ========================

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and
the block's add. Sign-off measures the power on the typical workload at the typical corner and
the static drop at that power, with every strap held at the ideal supply along its whole length.
The 2.1 layout draws a fifth less than 2.0 at either clock, and its drop falls with it.

================================  ===================  ===================
Figure                            2.1, run 17          2.0, run 15
================================  ===================  ===================
power at 160 MHz                  41.3 mW              51.7 mW
power at 137.5 MHz                35.5 mW              44.4 mW
drop on VDD at 160 MHz            0.041% (0.49 mV)     0.048% (0.58 mV)
drop on VSS at 160 MHz            0.038% (0.46 mV)     0.042% (0.51 mV)
drop on the worse rail at         0.035% (0.42 mV,     0.041%
137.5 MHz                         VDD)
================================  ===================  ===================

At 160 MHz the worst VDD point is the supply pin of ``_34479_`` at (644.6, 611.9), and the
worst VSS point that of ``clkbuf_leaf_64__00519_`` at (692.8, 457.1).

A chip grid feeds the straps only where its TopMetal2 straps cross them, and the block's share
then rises. ``make chip-grid-ir`` solves the block's static drop with the supply entering only
at such crossings, for TopMetal2 straps 10 um wide every 100, 200 and 400 um, with the VSS
straps half a pitch above the VDD straps. Each figure is the worst of four offsets of the grid.
The "ideal" case holds the TopMetal1 node under each crossing at the supply, and the "vias"
case feeds it through a TopVia2 array of 10 cuts (0.22 ohm). The analysis runs OpenROAD's IR
solver on the final layout at the typical corner, with the kit's layer and via resistances and
sign-off's power per instance. The resistance of the chip's TopMetal2 straps is not in these
figures and belongs to the chip's share.

The 2.1 figures are at 41.3 mW, and those of 2.0 (run 15) at 51.7 mW. Each cell gives the worst
drop in mV, with its share of the supply in parentheses.

=====================  ==============  ==============  ==============  ==============
TopMetal2 pitch        2.1, ideal      2.1, vias       2.0, ideal      2.0, vias
=====================  ==============  ==============  ==============  ==============
every strap, fed       0.49 (0.041%)   --              0.58 (0.048%)   --
100 um                 0.51 (0.042%)   0.56 (0.047%)   0.60 (0.050%)   0.65 (0.054%)
200 um                 0.56 (0.047%)   0.66 (0.055%)   0.65 (0.054%)   0.74 (0.061%)
400 um                 0.79 (0.066%)   0.93 (0.078%)   1.08 (0.090%)   1.29 (0.107%)
=====================  ==============  ==============  ==============  ==============

At 100 and 200 um the worst point is the VDD pin of ``_34479_`` at (644.6, 611.9). At 400 um it
is the VSS pin of ``_53978_`` at (1377.4, 222.7). The block takes under 0.08% at most, so the
chip may budget about 2.9% of the 3% for its own grid, from its bumps to the crossings. The
full-length case reproduces sign-off's own figure on the same layout, which checks the sources
and resistances but not the solver, since both use the same one. Four offsets may miss the worst
by a few percent at 400 um.

Clock
-----

There is one clock, ``clk``. Mode func runs it at 6.25 ns (160 MHz), and mode shift at 50 ns
(20 MHz). The block was closed with 0.22 ns of setup and 0.05 ns of hold uncertainty and 5%
early and late derates on cells and nets. The same layout also passed sign-off at 7.27 ns, with
1.367 ns of setup slack at the slow corner, so a chip may run it at 137.5 MHz as it ran 2.0.

The table gives the clock arrival at the registers as ``make clock-tree`` measures it on the
final layout, in one session per corner, on the flow's extraction with the metal fill
(capacitance scaled as in section Hand-off views). The arrivals count from the clock edge at the
``clk`` port through the ``sg13g2_buf_4`` that the constraints model as its driver, midway
between early and late. Mode shift gives the same figures. The SRAM clock pins are clocked ahead
of the registers on purpose, by 0.848 to 0.881 ns at the slow corner, within the 0.65 to 0.95 ns
that ``make clock-tree`` allows. This covers the SRAMs' input hold and gives the read path the
same time. In 2.1 the advance comes from the SRAMs' own tree, three levels from a buffer at the
``clk`` pin, which is shorter than the registers' tree. It shrinks with the cell delays at the
faster corners.

======  =============================  ================  ===========  =============  ===========
Corner  Registers min, mean, max (ns)  SRAM advance      Mean at the  Mean at        Mean at the
                                       (ns)              pin (ns)     sign-off (ns)  pin, 2.0
                                                                                     (ns)
======  =============================  ================  ===========  =============  ===========
slow    1.554, 1.638, 1.806            0.848 to 0.881    1.514        1.600          1.856
typ     0.982, 1.040, 1.151            0.529 to 0.557    0.967        1.017          1.186
fast    0.658, 0.695, 0.775            0.343 to 0.370    0.654        0.682          0.807
======  =============================  ================  ===========  =============  ===========

The chip's tree drives the pin itself, so the insertion delay to balance against is the mean
measured from the pin with an ideal edge, as ``make views`` measures it for the timing models
(fourth column). It is 0.342 ns shorter than in 2.0 at slow, 0.219 ns at typ and 0.153 ns at
fast (last column, run 15), so a chip that balanced its tree for 2.0 must balance it again.
Sign-off, which models the driver but leaves the fill out of its extraction, reads the fifth
column. Note that the Liberty views give the SRAM pins' earlier arrival as the minimum clock tree
path (about 0.63 ns at slow), and the registers' as the maximum (about 1.68 ns at slow).

``make clock-tree`` measured a register skew of 0.252 ns at slow, 0.168 ns at typ and 0.117 ns
at fast, against 0.157, 0.119 and 0.096 ns in 2.0. Sign-off times this skew inside the block,
and the chip sees it only at the port registers. Over the 330 registers on port paths sign-off
measured 0.139 ns at slow (0.083 ns in 2.0). The worst clock-pin slew at the typical
corner is 73 ps, against the specification's 150 ps, and 121 ps at slow. The tree has 2,305
buffers (1,814 of them ``sg13g2_buf_2``) and 80 clock gates and no inverters, where the tree of
2.0 had 2,422 buffers and 75 gates.

Reset
-----

``rst_n`` is active low. It resets the block at once, with or without the clock, and must stay
low for at least 4 cycles of ``clk``. Its release passes a two-stage synchronizer inside the
block, so the chip can release it without regard to the clock. The block leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises. With ``test_mode`` high the synchronizer is
bypassed and ``rst_n`` reaches the registers directly.

The paths from ``rst_n`` are bounded to one period from the pin, and have no hold check. In the
Liberty views ``rst_n`` therefore has a setup arc and no hold arc. Its recovery slack at the
synchronizer is 0.411 ns at the slow corner. In 2.0 it was 0.235 ns, the least of the block,
because that tree clocked the SRAMs early by delaying every register, and this bound ignores
clock latency. The SRAMs' own tree of 2.1 gave the time back.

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

The budgets are those of 2.0 and 1.2. They are absolute, since the timing of the channelizer and
the frame aligner does not scale with our clock, so every port path has 1.02 ns less inside the
block than at 137.5 MHz. A sample input, for example, leaves 6.25 - 2.9 - 0.22 = 3.13 ns for its
internal path. The worst slacks of each port class in sign-off, in mode func, are given below
with those of 2.0 (run 15).

======================  =======  ============  ============  ============  ============
Ports                   Release  Input setup   Input hold    Output setup  Output hold
                                 (ns)          (ns)          (ns)          (ns)
======================  =======  ============  ============  ============  ============
Sample stream           2.1      0.855         0.111         1.303         0.505
                        2.0      0.494         0.107         0.965         0.603
Report stream           2.1      0.405         0.234         1.803         0.160
                        2.0      0.419         0.194         1.824         0.173
BIST bus                2.1      0.599         0.112         0.976         0.235
                        2.0      0.586         0.090         0.822         0.241
Scan chains             2.1      0.940         0.118         0.945         0.209
                        2.0      1.015         0.099         1.232         0.216
``rst_n``, recovery     2.1      0.411         no check
                        2.0      0.235         no check
======================  =======  ============  ============  ============  ============

Setup is at the slow corner and hold at the fast one. The worst input setup path runs from
``m_axis_tready``, which holds the report output register, into ``u_report.m_axis_tdata[43]``.
The worst sample input is ``s_axis_tvalid`` into the input unit's first data stage
(``u_input.s0_data[5]``), and the worst BIST input is ``bist_en`` into the enable of the new BIST
bus clock gate. The worst output setup slack is that of ``scan_out[0]``, whose last flop is a
capture register of SRAM 5, followed by ``bist_ready`` at 0.976 ns. The worst input hold slack
is 0.111 ns from ``s_axis_tdata[21]`` into its register, and the worst output hold slack
0.160 ns at ``m_axis_tdata[48]``. Every output comes from a register through buffers only, the
port buffer and on some ports a further buffer or an inverter pair that repair added (we traced
all 139 outputs on the final netlist). Some inputs pass logic first.

Scan
----

Every flop but the 30 spare flops is a scan flop on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The spare flops stand on no chain (section Spare cells). Chain 0 has 721 flops
and chains 1 to 7 have 722 each (5,775 in all). For shift, hold ``scan_en`` and ``test_mode``
high and run ``clk`` at up to 20 MHz. A load of the longest chain then takes 722 cycles,
36.1 us. While ``scan_en`` is high every clock gate is open, the five new gates of 2.1 included,
and the SRAMs are not enabled. In functional operation both pins must be held low, and
``scan_out`` carries no meaning. The chains of 2.1 were stitched afresh on the new placement, so
their order differs from that of 2.0.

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

``make checks CHECKS_STAGE=final`` simulates the shift of all eight chains on the final netlist.
After its shift patterns it loads ten position codes and reads every flop by its name from the
file, so a flop in another flop's place fails it. ``make scan-check-bad`` shows that this finds
two flops of one chain in each other's place, which keeps the chain's length. On the 2.0 netlist
the simulation passed in run 15 (10,172 shift edges, every one of the 5,775 flops in place after
10 loads), and on the 2.1 netlist in run 17 with the same figures: 10,172 shift edges, chain 0
of 721 flops and chains 1 to 7 of 722, every flop in place after 10 loads.

BIST bus
--------

The BIST bus reaches all seven SRAMs. The chip raises ``bist_en``, waits for ``bist_ready``,
and then makes one access a cycle with ``bist_we`` or ``bist_re`` at row ``bist_addr`` of the
SRAM that ``bist_sel`` picks (7 picks all seven for a write). Read data appears on
``bist_rdata`` four cycles after the cycle of ``bist_re``. Entering BIST clears every carrier's
configuration. *HSYNC interface*, section BIST, gives the whole protocol. Every ``bist_*`` input
goes into a register, or into the enable of a clock gate, in the cycle in which it arrives, and
every output comes from a register, so a BIST engine on the chip can run the bus at the full
clock rate within the budgets above. In 2.1 the bus and read-data registers are clock gated.
The bus registers take the ports only while ``bist_en`` or a pending request is high, and the
read-data registers load only when read data arrives. This changes nothing that the bus shows.

From release 2.2 the chip may raise and lower ``bist_en`` in any cycle. A packet on the sample
stream is never split by a grant. A packet whose first beat the block has taken completes before
``bist_ready`` rises. A packet whose first beat still waits has none of its beats taken before
the grant, and the block calls it off if it has already started it. A pulse of ``bist_en`` too
short for a grant (one cycle is always too short) calls off such a packet, and the block takes
the packet again afterwards, whole, as if the pulse had not come. *HSYNC interface*, section
BIST, gives each case by the cycle of the pulse. Once ``bist_ready`` has risen, the chip may
lower ``bist_en`` at any time, and normal operation resumes.

In 2.1 and every release before it, the chip must hold ``bist_en`` high from the cycle in which
it raises it until ``bist_ready`` rises (*HSYNC design review*, entry E3). A pulse that ends
earlier can call off a turn that the swap engine has started but whose first beat has not come.
If ``bist_en`` is high for one cycle in the two cycles before ``s_axis_tready`` rises for that
turn, and low again in the cycle of the call-off, TREADY still rises and the block takes the
turn's first beat after the call-off. A BIST request that follows is then granted with the rest
of that started turn not taken. The same holds for a configuration, readback or reserved packet,
or a turn of an unconfigured or out-of-range carrier, with the pulse in the cycle in which the
block starts the packet or the next.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout, in one session of
the layout tool for each corner and one for the abstract and netlists, at four threads
(``tools/README.rst`` names the tool). The sessions rerun only when the final layout or
``flow/views.tcl`` changes.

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
``hsync.sdc``           the block's constraints in mode func, written flat, ``clk`` at 6.25 ns
``hsync_shift.sdc``     the same in mode shift, ``clk`` at 50 ns
``hsync_scan.txt``      the order of every scan chain (section Scan)
======================  ==================================================================

A chip that used 2.0 replaces every file. The LEF of 2.1 has the outline, pins, obstructions and
supply shapes of the 2.0 LEF line for line, and only the antenna figures of the pins differ,
since the wires behind the pins are new. A chip's antenna check therefore needs the 2.1 LEF. The
timing models and SDC files carry the new clock tree, and the GDS, netlists, SPEF and scan order
are those of a new layout.

Each timing model is written in a session that loads only its own corner. With several corners
loaded, the fast model would carry the slow clock-to-output delay and hide hold misses at the
chip. The models are written from constraints without a driving cell, which would otherwise be
counted into every arc from ``clk``. They are in mode func, so ``scan_en`` and ``test_mode``,
held by case analysis, have no arcs, and there is no model for mode shift. The arcs include the
block's own 5% derates, so a chip that derates the ``hsync`` instance again counts them twice,
which is pessimistic for setup and hold alike. The port delays in the two SDC files refer to the
clock pin of one register inside the block, so these files serve to time the block alone, from
``hsync.v`` and ``hsync.spef``. The models carry no period of their own, only a minimum period
on ``clk`` from the block's internal paths, 6.00 ns in the slow model (6.05 ns in that of 2.0).
A chip that runs the block at 137.5 MHz uses the same models with its own clock.

Clock to output at the 20 fF load, from the clock pin, is 1.965 to 3.132 ns at slow, 1.247 to
1.960 ns at typ and 0.840 to 1.286 ns at fast (``make views``, ``build/views/hsync_CORNER.rpt``).
In 2.0 it was 2.368 to 3.588, 1.490 to 2.212 and 0.995 to 1.449 ns. Most of the difference is
the shorter insertion delay (section Clock).

``make views-check`` compares the views with each other and with the layout. The LEF's pins and
directions must equal the netlist's ports, its size the die, and its supplies lie on TopMetal1
alone with TopMetal2 unused. Every Liberty file must have every port, an arc from ``clk`` for
every port that is not held by case analysis (setup and hold for inputs, hold left out where
the SDC sets a false path), and clock-to-output delays and insertion delay that fall from slow
to typical to fast. The SDC files must budget every port, and the GDS must have one top cell of
the die's size, and the scan order must hold every scan flop of the netlist once, in chains
that the netlist traces the same way. On the 2.1 views all 27 items passed. ``make
views-check-bad`` spoils a copy of the views (a pin turned round and one left out of the LEF,
the LEF one site wider, the arcs of ``s_axis_tvalid`` taken out of the typical model, the slow
model copied as the fast one, and a scan order with one flop missing), and passes only when the
check fails on each of them.

History file
------------

The history file holds 1,824 registers and clock gates of 114,280 um2. A further 4,094 cells of
40,174 um2 serve it alone, 2,630 on its read side and 1,464 on its write side, where a cell is
counted only if every register behind it (read side) or ahead of it (write side) belongs to the
history file. Its cell area is therefore 154,454 um2, of the block's 745,065 um2 of standard
cells (``make targets CHECKS_STAGE=final``), against 163,592 um2 in 2.0 (run 15). Its RTL did
not change in 2.1.

The netlist is flat, so this count by cone is an estimate of the history file's area and not a
measure of a boundary. For 4.0 it gives 154,571 um2 (run 22), and for 4.1 153,340 um2 (run 24).

In 2.1 the history read path is the block's worst setup path at 160 MHz. Sign-off times it at
0.347 ns at the slow corner, from the one-hot pointer ``u_history.pointer[19]`` through a read
port and the combiner's sum to ``g_lane[0].u_combiner.metric[12]``. The flow, on its own
extraction at 1.12 times the nominal capacitance without the fill, reads 0.285 ns at the same
endpoint (``make correlation``). In 2.0 sign-off timed that endpoint at 0.305 ns, its fifth
worst, and ``make targets`` read 0.228 ns on the flow's extraction with the fill (run 15). The
same count reads 0.247 ns on 2.1, at the same endpoint from ``u_history.pointer[19]``, which is
also the flow's worst setup slack with the fill over the whole block.

Metal fill
----------

The block carries its own metal fill on Metal1 to TopMetal1, placed after routing and streamed
on the kit's fill datatype 22, and Activ fill where the kit's filler rules allow it. As in 2.0,
the metal fill covers the whole die and comes to 0.6 um from its edge on Metal1 to Metal5. On
Metal1 to Metal4 it keeps 0.6 um from each SRAM's box, and on Metal5 and TopMetal1 it covers the
SRAMs, since their layouts do not use these layers. The fill keeps the chip's fill out of the
block, and it is in the parasitics of the hand-off views but not in sign-off's timing (section
Not checked).

The kit's density rules are chip rules: the global ones (such as TM2.c, at least 25% TopMetal2)
are taken over the whole chip, and the window ones over any 800 x 800 um of it. The block's
sign-off therefore does not run them, and the chip's density run covers the block. For the
chip's planning, ``make density`` runs the kit's density rules on the final layout in a sign-off
run of its own (``signoff/hsync_density.toml``, the ``drc`` group with density on and the extra
rules off), and fails on any failed rule but TM2.c. On the 2.2 layout, as on 2.1 and 2.0, only
TM2.c failed, and every window rule (AFil.g2 and g3, MnFil.h and k for Metal1 to Metal5) passed.
The ECO took fill out only where its new wires needed room and laid it again there, so the
figures moved by 0.01 point at most. The global figures, with those of 2.1 and 2.0, are:

=========  ================  ================  ================  ===========  ====================
Layer      2.2, run 18 (%)   2.1, run 17 (%)   2.0, run 15 (%)   Rule (%)     Global rule in the kit
=========  ================  ================  ================  ===========  ====================
Activ      39.41             39.41             39.51             35 to 55     met
GatPoly    19.96             19.96             19.84             15 or more   met
Metal1     45.61             45.61             45.65             35 to 60     met
Metal2     38.10             38.10             38.25             35 to 60     met, by 3.10 points
Metal3     38.64             38.63             39.06             35 to 60     met
Metal4     45.08             45.08             45.67             35 to 60     met
Metal5     50.80             50.80             51.74             35 to 60     met
TopMetal1  38.45             38.45             38.45             25 to 70     met
TopMetal2  0.00              0.00              0.00              25 to 70     left to the chip
=========  ================  ================  ================  ===========  ====================

The chip must add no fill, wire or other shape on Metal1 to TopMetal1 anywhere over the die,
where the abstract blocks these layers, and no Activ or GatPoly over it. Shapes of the chip next
to the block must keep the kit's spacing to the block's metal fill, which on Metal1 to Metal5
lies 0.6 um inside the outline, and to its Activ fill, which keeps 1.5 um from the edge.

TopMetal2 holds no shape of the block and is free over the whole die for the chip's grid,
routing and fill. The kit has only global TopMetal2 rules, so the chip's TopMetal2 must reach 25
to 70% over the whole chip, the block's 2.36 mm2 included. The block's area counts with 0% until
the chip covers it: a chip grid of 10 um VDD and VSS straps every 100 um, one direction only,
covers 20% of it, so such a grid needs fill or wider straps over the block as well.

Metal2 clears its global minimum by 3.10 points, where 2.0 cleared it by 3.25. The global rule
is an average over the chip, weighted by area, so the block's Metal2 above 35% is worth about
0.073 mm2 (3.10% of its 2.36 mm2) towards a chip whose Metal2 is short elsewhere, against
0.077 mm2 in 2.0. Since the chip may not fill inside the block, any further shortfall found at
the chip must be made up by the chip's fill outside it. Windows of 800 x 800 um that lie partly
over the block count its Metal2 as it is.

Spare cells
-----------

The block holds 540 spare cells in 30 clusters over the standard-cell area, so that a later fix
can change the metal layers alone (*HSYNC specification*, section Spare cells). As in 2.0, the
flow places them itself, in the detailed placement stage, by the rule that placed the 468 spares
of 1.1 in 26 clusters. The points of the regular grid are those of 2.0 and 1.2, but the control
units drew other points from the new placement (12, where 2.0 had 9), so a cluster's name and
its cells' places differ from 2.0. Their names start with ``spare_``. Their inputs are tied and
their outputs open, so they never switch and cost only area and leakage. Release 2.2 put one of
them in use, the ``or2`` of cluster c16, so 539 are left: every cluster still has its 18 cells
but c16, which has 17 and no ``or2``. The spare count after each stage of the ECO finds all 540
as placed, with that one in use and no other. The
table gives the area of each cell from the kit's LEF and its leakage from the slow Liberty view
(1.08 V, 125 C) in the state that its ties hold.

=================  =====  ===============  ==================
Cell               Count  Area each (um2)  Leakage each (nW)
=================  =====  ===============  ==================
sg13g2_inv_1       60     5.44             0.135
sg13g2_nand2_1     60     7.26             0.046
sg13g2_nor2_1      60     7.26             0.270
sg13g2_and2_1      30     9.07             0.515
sg13g2_or2_1       30     9.07             0.660
sg13g2_a21oi_1     30     9.07             0.181
sg13g2_o21ai_1     30     9.07             0.110
sg13g2_mux2_1      30     18.14            0.752
sg13g2_xor2_1      30     14.52            0.674
sg13g2_sdfrbp_1    30     68.95            3.121
sg13g2_tielo       120    7.26             0.013
sg13g2_tiehi       30     7.26             0.014
=================  =====  ===============  ==================

All 540 take 6,423.0 um2, 0.86% of the 745,065 um2 of standard cells, and leak 209.4 nW at the
slow corner.

Every cluster holds the same 18 cells: two each of ``inv``, ``nand2`` and ``nor2``, one each of
``and2``, ``or2``, ``a21oi``, ``o21ai``, ``mux2``, ``xor2`` and ``sdfrbp``, four ``tielo`` and one
``tiehi``. A cluster's cells stand within about 20 um of its point. Eighteen points lie on a
grid of 264.75 x 292.82 um over the core, and twelve are points of the half-pitch grid near the
registers of the control units.

============  ==================================================  ===========================
Point y (um)  On the grid, cluster at x (um)                      Near the control units,
                                                                  cluster at x (um)
============  ==================================================  ===========================
189.05        c00 936.72, c01 1201.47, c03 1466.23, c05 1730.98   c02 1333.85, c04 1598.61
335.46        none                                                c06 1333.85, c07 1466.23,
                                                                  c08 1598.61, c09 1730.98
481.87        c10 142.46, c12 407.21, c13 671.97, c14 936.72,     c11 274.83, c17 1598.61
              c15 1201.47, c16 1466.23, c18 1730.98
628.28        none                                                c19 274.83, c20 1466.23,
                                                                  c21 1598.61, c22 1730.98
774.69        c23 142.46, c24 407.21, c25 671.97, c26 936.72,     none
              c27 1201.47, c28 1466.23, c29 1730.98
============  ==================================================  ===========================

A fix takes the nearest spare of the kind that it needs, moves the inputs that it uses from the
tie to the nets of the fix, and routes the tie net again with the inputs that it keeps. Only
Metal1 to Metal5 and Via1 to Via4 change, with the metal fill on them taken out and laid again
where the new wires run, as release 1.2 did on the 1.1 layout with nine of its spares. The base
layers, TopMetal1 and the pins stay as they are, so the abstract does not change, but the timing
views, netlists and SPEF are written again and sign-off is run on the changed layout.

A spare flop needs more than its data pins. Its CLK must be cut from the tie-low and joined to a
leaf net of the clock tree near its cluster, and its RESET_B to the reset net. The extra load
moves the clock arrival on that leaf, so the tree then needs balancing and its skew has to be
timed again at every corner. A flop that keeps SCD and SCE tied low stays off the scan chains.
No spare flop has been used yet, so that way of working is untried on the block.

Figures that rest on the SRAM model
-----------------------------------

The SRAMs are timed and powered by the kit's Liberty views, and checked as black boxes by LVS
and DRC. The following rest on those views:

* The SRAM clock advance, which is sized for the SRAMs' input hold and read path (the view
  gives 5.15 ns or more from ``A_CLK`` to ``A_DOUT`` at the slow corner), and the internal slack
  of those paths. At 160 MHz the worst read path, from SRAM 5 into its capture register, has
  0.483 ns of setup slack (0.254 ns in 2.0, then the least of the block). No such path reaches
  a port. The worst output setup path, to ``scan_out[0]``, starts at a capture register of
  SRAM 5 and not at the SRAM, so the port arcs of the hand-off models do not depend on the SRAM
  views. Only the minimum clock tree path, which is the SRAM pins' arrival, does.
* Power, 41.3 mW on the typical workload at 160 MHz, of which 2.87 mW is the SRAMs'. Their
  internal power is a single value per access type, with no dependence on slew or load, so this
  share is an estimate. The IR drop above follows from this power.
* The fast corner, where the SRAM view is characterized at -55 C and the cells at -40 C.

The history-file figures involve no SRAM.

Not checked
-----------

* No chip has read the views yet. They were not placed, routed or timed in a top.
* The models use the flow's extraction, scaled, not sign-off's own, and that extraction counts
  the metal fill. Their sessions read 0.247 ns of setup slack at the slow corner with an ideal
  clock edge, and 0.103 ns of hold slack at the fast corner, against 0.347 ns and 0.100 ns at
  sign-off.
* The LEF blocks TopMetal1 between the straps too, where the layout has fill but no wire.
* Sign-off's extraction does not count the metal fill, so its timing is that of the block
  without fill. The flow's final stage reads 0.285 ns of setup slack without the fill and
  0.247 ns with it.
* Timed without the fill, as sign-off times the block, the flow reads setup 0.000 to 0.081 ns
  below sign-off at sign-off's 20 worst endpoints (0.044 ns on average) and hold within 6 ps
  (``make correlation``). *Run 14: the 160 MHz speed grade, trial and closure* traced the setup
  gap to the two extraction engines, which read different capacitance on small nets.
* The fast-corner hold slack of 0.100 ns is the flow's own hold margin of 0.04 ns plus what
  repair overshot. Its worst path runs between scan flops, from ``u_sram2.read_data[34]`` into
  the scan input of a correlator register. The worst hold slack at a port is 0.111 ns, at
  ``s_axis_tdata[21]``.
* The fault of *HSYNC design review*, entry E3, is fixed in 2.2. The gate testbench's run
  ``called_off_open`` and eight of the ten runs that the BIST testbench had then fail on the 2.1
  RTL and pass on 2.2. The sweep of the BIST testbench also ran in the simulator on the final
  netlists, where the same eight runs fail on 2.1's and all ten pass on 2.2's.
* Since the hand-off of 4.0 the BIST testbench has four more runs, which also read the SRAM rows
  of the carriers involved and the free rows back through the BIST port after a grant and check
  them against the specification's row formats. ``hold_start_turn`` and ``hold_start_config``
  start the engine's hold in each cycle of a packet's window, counted from its offer, and
  ``hold_start_load`` in each cycle of a turn's start and context load, from three cycles before
  its start to its first beat. ``reset_reoffer`` offers the packet that a reset cut off again.
  They pass on the RTL of both variants and on 4.1's final netlist, the three hold runs fail on
  the 2.1 RTL by entry E3, and ``make bist-faults`` shows each failing on a planted fault that
  the older runs pass. What they leave out:

  * The sixth and seventh cycles of a context load get no hold start, because no report is
    written in them. This follows from the engine's schedule and was not proved.
  * The runs' samples are zero but for the turn ahead in ``hold_start_load``, so the row check
    sees only the fields that such turns set (count, ring phase, warm-up count, configuration).
  * Each trial's hold start is taken from its undisturbed reference trial. It was compared with
    the engine's hold register on the RTL of both variants in a build that is not part of the
    project, and not on the netlist.
  * The planted fault that ``reset_reoffer`` catches, a report count kept through a reset, shows
    in its trials with reports waiting at the reset. No fault was found that only the re-offered
    packet shows.
* The bench's alternate run offers beats only in even or only in odd cycles. The block's timing
  follows the accepted beats, so on the current RTL both phases take every last beat the same way,
  and they differ only in where the block stands against the reset. In that run no readback's beat
  was taken in the cycle in which TREADY rose: each met a TREADY that had been high in the cycle
  before with no beat offered. Turns and configurations met both alignments only in the errors
  case, whose short and faulty packets shift the block's timing.
* Sign-off's mutation check of 2.2 draws its mutants afresh and counts two survivors, the two of
  the next item, both proved equal to the design by ``make mutant-proofs``. It caught 28 of 30
  and 20 of 20 in control logic (2.1: 29 of 30).
* The enables of the five clock gates of 2.1 are checked by the locked bench and the gate
  testbench, which together catch all 17 mutants of ``make gate-mutants`` (*Run 16: where the
  power of release 2.0 goes, and the changes of 2.1*). The locked bench alone misses two of
  them, a BIST strobe in the grant's last cycle and a turn called off by a one-cycle ``bist_en``
  pulse, since it never drives either.
* Sign-off's mutation check of 2.1 counts one survivor, which its own analysis leaves
  undecided: load_active stuck at 1 in the tail load of lane 0 (``hsync_swap.sv`` line 530, line
  487 in 2.0). Release 1.1 had a second, ``front == FRONT_CONSUME`` stuck at 1 in the logic of
  ``u_input.packet_abort`` (now line 271). The load step reads 3 only while a load runs, and the
  parser holds a started packet only while the front is at load, turn or consume, so neither
  mutant can change an output. ``make mutant-proofs`` proves each equal to the design from reset
  with its invariant, which the proof establishes first, and run 16 ran these proofs on the 2.1
  RTL. ``make mutant-proofs-bad`` shows the same proofs refuting mutants of those lines that do
  change an output, each with a trace from reset. No mutant of the ``packet_abort`` line changes
  a report. Its control stops ``bist_ready`` from rising, which only the bist run's requests of
  BIST right after a reset can see.
* The other survivor of the first mutation runs (the product register's enable in
  ``hsync_detector.sv``, line 115) is caught only by the slow-sink bench run
  (``test=slowsink``). Since release 1.2 that run catches both of its mutants in its first case,
  ``low_factor``, ahead of the workload.
* Sign-off's mutant draw holds no mutant of the detection gate of release 1.2. Only ``make
  detect-mutants`` covers it, with five mutants caught by the slow-sink run.
* Equivalence of the netlist with the RTL is proved with ``scan_en`` and ``test_mode`` low. The
  test-mode reset bypass is exercised only by the scan shift simulation. Sign-off's own
  equivalence check rests 22 of its 19,430 compare points on 20,000 random cycles.
* The power comes from a simulation of the workload without cell delays, so glitch power is in
  neither the 2.1 nor the 2.0 figure, and in no later one. The flow's power report takes its
  activity from the same kind of simulation and leaves glitches out too. It also counts the
  registers' clock-pin energy about half as sign-off does (*Tools*, section Power report).
* The scan shift simulation and the history file's area count were not run on the 2.1 layout
  for these notes (sections Scan and History file). ``make signoff`` ran both on the 2.2
  layout, whose chains and history file are those of 2.1, and both passed.
* The drop under a chip grid leaves out the chip's TopMetal2 resistance, and its four grid
  offsets may miss the worst one by a few percent.
* For release 4.1 (HSYNC64), run 24's sign-off and own checks replace the 2.2 figures above.
  Its rtl check rests 22 of 19,612 compare points on 20,000 random cycles. On the 4.0 RTL the
  mutation check caught 28 of 30 and 20 of 20 in control logic (run 22), with the same two
  survivors as 2.2, which ``make mutant-proofs`` proves equal from reset on the RTL of both
  variants.
  A third mutant, ``advance`` stuck at 1 in the capture enable of SRAM 0 (``hsync_swap.sv`` line
  700, sign-off's mutant 18), was set aside by sign-off's rule for reads that no output uses. An
  earlier mutant check with ``--only`` on the development tree counted it as a survivor (run 22).
  It has no proof. ``make mutant-proof-capture`` runs eqcheck on it from reset at both variants
  and ends without an answer (exit 2), also in trials with an invariant on the capture register
  and with the clock gates taken as enables, of up to an hour, so the target fails and is listed
  in ``tb/pending``. The mutant loads SRAM 0's capture register during a hold that a read is
  waiting out. Both designs load the same word in the first cycle after the hold, and the engine
  reads the register only in the load step after a capture, since SRAM 0 is never read in two
  running cycles of the engine. That the two are equal is therefore reasoned, not proved. No
  bench run can catch the mutant: every run passes on it at both variants, with holds that wait
  out an SRAM 0 read in the slow-sink and stall runs. Its control on the same line, ``advance``
  inverted there, fails the workload run (``make mutant-proofs-bad``); eqcheck found no trace
  for the control within its budget either.
* On the RTL with the TREADY repair, sign-off's mutation check at ``hsync64`` caught 28 of 30 and
  18 of 20 in control logic, besides two mutants that it proved equivalent itself and mutant 18,
  which it set aside. Two of its four survivors are those of ``hsync_swap.sv`` lines 530 and 271
  above. The other two lie in the queue's room term (``hsync_input.sv`` line 135). With
  ``skid_valid`` stuck at 0 as the condition of that term (mutant 92) the TREADY input stays the
  same in every reachable state, because the second entry fills only while the engine is held in a
  turn or a consumed packet, where S0 leaves as soon as the engine runs again. That is reasoned, not proved:
  the proof of ``make mutant-proof-room`` ends without an answer (exit 2) at ``hsync64``, also
  with a budget of 1200 s. The two inversions of ``!accept`` in the term change no report, but
  each raises ``s_axis_tready`` one cycle later than the design after certain holds. The bench
  checks the return of ``s_axis_tready`` after a hold (*HSYNC interface*, section Throughput and
  latency), and its stall run catches mutant 24, which is late after a hold that filled the
  second entry. Mutant 104 is late, by reasoning, only after a hold that took a turn's first
  beat at load step 7, which no bench run reaches, so it remains a survivor.
* HSYNC64's static drop was 0.46% on VDD in 4.0, with its worst cell at the west end of channel
  CN between two SRAM rows, and is 0.11% on VSS in 4.1, with its worst cell a read-data register
  of SRAM 6 at the east edge. The grid and floorplan are the same and the power within 1%. The
  difference was not traced, since both are under the 3% limit with a wide margin.
* The read from the 512x64 macros closed with 0.65 ns to spare after the tree, where the design
  review had estimated that it needs the whole 1.05 ns of lead (*HSYNC design review*, entry
  D2). The capture at cycle c + 1 rests on the built tree, checked at every corner by ``make
  clock-tree`` and by sign-off's timing, not on a margin in the plan.
* The first version of the specification's section on 4.0 planned the 80 um channels of 2.x and
  a 1.15 ns advance. The trial ran 3.0's closed 50 um channels and 1.05 ns, met every bar at its
  first step, and kept them. No second trial compared the two (run 21).
* HSYNC64 is signed off at 137.5 MHz only. No power bound is set at this level, so its 36.24 mW
  is reported and not judged.
* The gate testbench on the final netlist takes its stimulus guard, the swap engine's call-off,
  from the netlist's own parser registers ``in_packet`` and ``s0_valid``, found by instance name:
  a started packet dropped while no beat waits in S0. On the RTL every cycle's sign is compared
  with the engine's call-off of the cycle before, over the three gate runs, which have no holds,
  and ``make gate-guard-bad`` shows that comparison failing on a parser that keeps a packet that
  is called off. On the netlist the sign is not compared with anything; the script finds each
  register's flip-flop and its Q net but does not check its polarity. Up to release 4.0 the
  guard came from a copy of the RTL beside the netlist (runs 20 and 22).
