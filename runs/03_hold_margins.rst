Run 03: hold margins through routing
====================================

Run 02 ended with 6 ps of hold slack at the fast corner. This run repaired hold to 0.06 ns
after the tree (0.1 ns at the SRAM inputs), to 0.03 ns at global route, and to 0.03 ns again on
extracted wires after detailed routing. It is the layout that went to the full sign-off run.

Global route
------------

Hold read worse on the global routes than after the tree, by up to 0.12 ns:

::

    u_sram1.read_data[26]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    1.22    1.16   -0.06 (VIOLATED)
    u_sram1.read_data[29]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    1.22    1.16   -0.06 (VIOLATED)

These are scan hops between the capture registers of two SRAMs, which stand behind different
clock gates at opposite ends of the north street. The estimate of the routed clock wires moved
their skew. Repair at global route added 393 hold buffers and the repair on extracted wires 74.

The overflow of 1815 tracks counts against the adjusted capacity, and every overflowed edge
kept free tracks (``overflow_real 0``). We compared the two adjustments that the closing notes
give, on this run's tree: 0.65, 0.5 and 0.15 overflowed by 1815 tracks, a flat 0.3 by 982, and
the kit's 0.05 by 6, always at the same street mouths. Detailed routing of the first left no
marker in under a minute, so it stays.

Results
-------

=========================  ======  ============  =========
Figure                     Tree    Global route  Extracted
=========================  ======  ============  =========
Setup slack, slow (ns)     1.113   0.629         0.837
Hold slack, slow (ns)      0.226   0.241         0.189
Hold slack, fast (ns)      0.060   0.085         0.034
Setup TNS (ns)             0       0             0
Cell area (um2)            725002  730434        730434
=========================  ======  ============  =========

Router markers 0, antenna violations 0, wiring faults 0. On the extracted layout the SRAM clock
pins lead the registers' mean arrival by 0.767 to 0.818 ns at the slow corner and 0.298 to
0.351 ns at the fast one. Extraction used the kit's nominal rules for both corners, so these
slacks are the flow's estimates. Sign-off times each corner with its own capacitance.
