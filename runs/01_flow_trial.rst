Run 01: back-end stages on the early netlist
============================================

The clock tree, global and detailed route, fill and the GDS stream were first run on the
placed database of the early netlist (1,114 cells and seven SRAMs), then judged by
``signoff run --only layout,timing,decks``. The bench, function and logic checks were left
out, because that netlist did not yet carry the full RTL.

Results
-------

The tree built the 0.8 ns SRAM clock advance as skew: the SRAM clock pins came out 0.787 to
0.819 ns ahead of the registers' mean arrival at the slow corner. Routing was clean, and DRC
and LVS passed on the merged GDS, so the stream-out (LEF paths, vias, pin labels) and the
plain fill cells hold.

::

    PASS  drc          3 of 3 items passed, 568 s
    PASS  lvs          10 of 10 items passed, 192 s
    FAIL  electrical   18 of 19 items passed, 30 s
            fail port_buffers: 66 ports meet logic with no buffer or pad between:
            bist_rdata[0], bist_rdata[10], bist_rdata[11], bist_rdata[12], bist_rdata[13] and 61 more
    ERROR power        0 of 1 items passed, 8 s
            error run: the design's bench needs "top" and "files"

=============================  =========  ==============
Figure                         Flow       Sign-off
=============================  =========  ==============
Setup slack, slow (ns)         1.604      1.509
Hold slack, fast (ns)          0.016      0.009
Router DRC markers             0          0
Antenna violations             0          0
=============================  =========  ==============

Diagnosis and fix
-----------------

Synthesis leaves the 64 BIST read data outputs and two more on a register or on logic, and
placement buffers only the inputs. The clock tree stage now gives every output port that is
not already driven by a buffer of its own an ``sg13g2_buf_4`` next to its pin, and tells the
repairs to keep port buffers.

Power and IR drop could not run, because the design description had no bench yet. Both stay
unchecked until the full run. The hold slack at sign-off was 7 ps below the flow's own figure,
which the hold margins of run 03 allow for.
