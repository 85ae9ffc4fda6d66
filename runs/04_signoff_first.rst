Run 04: first full sign-off
===========================

``make signoff-full`` judged the layout of run 03. Every check ran, and two items failed.

::

    FAIL  electrical   18 of 19 items passed, 127 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[7]
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  lvs          10 of 10 items passed, 482 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hsync: run once with --record, and commit it
    SIGNOFF FAIL hsync (not signed off): 28 passed; failed: electrical, record

A start of this run was stopped after two minutes, because the structure check found 130
loops and 130 nets with two drivers at the output port buffers. The clock tree stage had moved
each port to a new net and left the register on a net of the port's name, which a Verilog
netlist reads as the port itself. The ports now keep their nets, the cells move to a new net
behind the buffer, and the structure check passed before the full run started.

Timing at sign-off
------------------

=============================  ============  ===========
Figure                         Flow          Sign-off
=============================  ============  ===========
Setup slack, func, slow (ns)   0.837         0.597
Hold slack, func, fast (ns)    0.034         0.031
Hold slack, shift, fast (ns)   not timed     0.031
Clock slew at registers, typ   not measured  46 ps
Port register skew, slow       not measured  0.089 ns
=============================  ============  ===========

The worst setup path at sign-off (``u_swap.front[2]`` to ``u_swap.data_top[6]``) is 0.24 ns
worse than the flow's, which extracts with nominal capacitance while sign-off takes 1.12 times
that at the slow corner. The worst hold end is again a scan input, ``scan_in[7]`` into the first
flop of its chain. Power was 46.4 mW on the workload, and static IR drop passed.

Diagnosis and fix
-----------------

The scan chains are stitched after the input ports are buffered, so each ``scan_in`` port
drives the SCD pin of its first flop directly. Six of them had been given a hold delay cell by
repair, which counts as a buffer, and ``scan_in[0]`` and ``scan_in[7]`` had not. The clock tree
stage now gives every input port whose loads are not all buffers a buffer of its own (the eight
``scan_in`` ports, ``scan_en`` and ``test_mode``), as it already did for outputs. The clock port
is left to the tree.

The record check needs a row in ``runs/signoff.csv``, which only a run with ``--record`` writes.
Run 05 is made with it.
