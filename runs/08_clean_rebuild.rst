Run 08: clean rebuild of the run 07 layout
==========================================

A fresh clone of commit 3af3dad ran ``make signoff SIGNOFF_FLAGS=--record``
with an empty build folder. This is the first clean rebuild with the channel
blockages, the scan order by clock gate and the 1 ns slew target of run 07,
and with the forced-hold check and the longer errors case in the bench's
files.

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS hsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    targets: all passed
    views: all passed

``lock`` was not applicable only because the clone had no locked limits
beside it. Every figure equals run 07's, and ``runs/signoff.csv`` came out
unchanged.

===============================  ========  ========
Figure                           Run 07    Run 08
===============================  ========  ========
Setup slack, func, slow (ns)     0.468     0.468
Hold slack, fast (ns)            0.028     0.028
Cell area (um2)                  725,230   725,230
Overflow against adjusted cap.   1,059     1,059
Power on the workload (mW)       45.4      45.4
DRC markers                      0         0
===============================  ========  ========

The project's checks on the final layout passed: scan shift through all
eight chains, the four-state run, the forced hold at every swap cycle, the
targets (starting utilization 0.5596, history file 161,248 um2 with +0.730 ns
worst read-path slack at the slow corner, on the flow's extraction) and the
hand-off views. Not run: the kit's density rules and metal fill.
