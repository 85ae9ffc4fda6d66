Run 02: first full-size route
=============================

This was the first pass of the back-end stages on the full netlist (5,775 flops, 33,804 cells
at the floorplan). The clock tree met the SRAM clock advance, global routing showed overflow
against the reduced capacity only, and detailed routing finished with no marker. It was
started with ``GRT_ALLOW_CONGESTION=1``, because this pass was to reach a routed layout
whatever the congestion.

Clock tree
----------

======  =============  ================  ================
Corner  Registers (ns) SRAM clock (ns)   Advance (ns)
======  =============  ================  ================
slow    1.906 to 1.985 1.138 to 1.155    0.783 to 0.800
fast    0.872 to 0.975 0.545 to 0.584    0.311 to 0.351
======  =============  ================  ================

The advance is taken against the registers' mean arrival, midway between early and late.

Global route
------------

::

    [INFO GRT-9010] ... gcell edges exceed the adjusted capacity by 1991 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (763.2, 1051.2) (792.0, 1080.0) um: 107% of what detailed
                    routing can fill; 0.1% of the die is above 100%.

The overflow lies at the mouths of the north street, beside the north-east corner of SRAM 2
and the south-west corner of SRAM 3, where the routes from channel CN and from SRAM 3's pins
turn into the street. Every overflowed edge still had free tracks: the overflow counts against
the capacity after the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above).
Detailed routing took under a minute and left no marker.

Failing margin
--------------

Setup was met by a wide margin, but hold at the fast corner shrank from the tree to the
extracted layout:

=========================  ======  ============  =========
Figure (ns)                Tree    Global route  Extracted
=========================  ======  ============  =========
Setup slack, slow          1.028   0.528         0.983
Hold slack, fast           0.031   0.011         0.006
=========================  ======  ============  =========

The worst hold ends were input port paths with no logic, ``scan_in[6]`` into the first flop
of its chain and ``bist_wdata`` into the BIST write data registers, whose input delay is 0 ns
against the registers' mean clock arrival. With the 7 ps that sign-off took off the flow's
hold figure in run 01, this layout would have missed hold.

Fix
---

The hold margin of repair after the tree went from 0.03 to 0.06 ns, so that it covers about
0.03 ns of routing and extraction and sign-off's lower capacitance at the fast corner. The
SRAM inputs keep 0.1 ns in all. Global routing now repairs hold below 0.03 ns, and detailed
routing ends with a repair on extracted wires to the same margin. Run 03 has the result.
