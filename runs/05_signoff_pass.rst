Run 05: input port buffers, and sign-off passes
===============================================

This run rebuilt the back-end stages from the same placed database as runs 03 and 04, with a
buffer at every input port whose loads were not all buffers. ``make signoff-full
SIGNOFF_FLAGS=--record`` then gave a pass, and wrote ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 109 s
    PASS  slack        39 of 39 items passed, 113 s
    PASS  clocks       10 of 10 items passed, 197 s
    PASS  lvs          10 of 10 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1324 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Results
-------

===============================  ==========  ==========
Figure                           Flow        Sign-off
===============================  ==========  ==========
Setup slack, func, slow (ns)     0.737       0.645
Hold slack, func, fast (ns)      0.050       0.061
Hold slack, shift, fast (ns)     not timed   0.061
Clock slew at registers, typ     not timed   49.5 ps
Port register skew, slow (ns)    not timed   0.075
Router markers                   0           0
Antenna violations               0           0
Cell area (um2)                  730476      730476
Power, workload, typ (mW)        not run     46.4
===============================  ==========  ==========

The SRAM clock pins lead the registers' mean arrival by 0.751 to 0.806 ns at the slow corner
and 0.282 to 0.346 ns at the fast one, on the flow's extracted layout. Global routing
overflowed the adjusted capacity by 2676 tracks with free tracks on every edge, tightest at
109% beside the north-east corner of SRAM 2, and detailed routing left no marker. Hold repair
added 58 buffers after the tree and 448 at global route, most of them on scan hops between
the capture registers of different SRAMs.

The worst setup path at sign-off runs from ``m_axis_tready`` to the report output register
``u_report.m_axis_tdata[20]``, and the worst hold end is ``scan_in[1]`` into the first flop of
its chain, at both corners and in both modes.

Not checked, and weaknesses
---------------------------

* Density rules were not run (``[decks] density`` is off), and the GDS carries no metal fill.
* Static IR drop was taken with ideal supplies on all 31 TopMetal1 pin shapes of each rail
  (0.05% of VDD), so it leaves out the grid of the chip above.
* The flow extracts with the kit's nominal rules at both corners. Its setup slack read 0.09 ns
  better than sign-off's, and its hold slack 0.011 ns worse.
* About 600 nets have a slew over 1 ns at the slow corner, against the library's limit of
  2.5 ns. The worst (2.06 ns) is the input of ``sum_real_q[5]`` in segment 0 of lane 0, whose
  register stands in channel CN at y = 1081 um while its logic lies below SRAM 2 at
  y = 885 um, 730 um of wire away. A slew target in the repairs after the tree, and keeping
  the lane logic out of channel CN at placement, would both cure it.
