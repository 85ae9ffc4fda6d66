Run 07: channel blockages, scan order by clock gate, slew target
================================================================

This run reworked placement, scan stitching and the repairs of the layout of run 06, for the
slew and hold-cell weaknesses listed there. The netlist, the outline, the SRAM rows and the
pins are unchanged. ``make signoff SIGNOFF_FLAGS=--record`` took the layout of commit e8318a9
to GDS and through the full sign-off, and then ran the project's own checks and the hand-off
views, which all passed. Commit 970f7b6 connects the supply pins of the port buffers at
placement and rebuilds a final DEF equal byte for byte to the one signed off.

::

    PASS  electrical   19 of 19 items passed, 98 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  lvs          10 of 10 items passed, 435 s
    PASS  drc          3 of 3 items passed, 1254 s
    SIGNOFF PASS hsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Causes
------

Nothing kept the placer out of channels CN and CS or the north street, so it put logic there
wherever the connectivity pulled it. In run 06's placement 120 lane cells stood above
y = 1045 um, that is in CN or the street, among them ``sum_real_q[5]`` of lane 0, segment 0.
The repairs aimed only at the library's slew limit of 2.507 ns, so a long net with a weak
driver stayed as it was. ``make slews`` on run 06's global route:

::

    nets                           271
    load pins                      688
    _44639_/A_N                                                     1.938     637.4    1050.8

Of those 688 pins, 135 were in CN, 30 in the north street and 45 in CS. The rest were long
nets in the main band.

The hold cells at global route did not sit mainly between capture registers. Counted on run
06's stitched database as the scan chain report now counts them, 2,870 of the 5,775 scan hops
ran from a flop behind one clock gate to one behind another (history entries, swap engine
registers, capture registers). A scan hop has
no logic, so its hold slack is the clock-to-output time less the skew between the two branches
of the tree, and the estimate of the routed clock wires moved that skew. Most hops that took
cells were 5 to 40 um long, and only 8 cells went on hops from SRAM 3's capture registers to
SRAM 1's.

The tree stage added the port buffers, so placement repaired and timed a netlist that the tree
stage then changed. Repair after the tree had no slew target of its own, and global route ran
``repair_design`` only when timing was short.

Fixes
-----

* Partial blockages (20% density at most) cover CN, the north street in rows N1 and N2, and
  CS. They leave free a 30 um strip along the pin edges of SRAMs 0, 1 and 5, where the capture
  registers must stay within reach of the read data pins (the Floorplan section of the
  specification), and where hold cells at the SRAM inputs go. The south street is left open,
  because the BIST and scan pins and their buffers are there.
* Scan stitching keeps its bands and columns, but takes the flops of each 30 um tile of a
  column by clock gate, starting with the gate of the previous flop. The chains keep 721 and
  722 flops.
* Port buffers are added in the repair step after stitching, ahead of ``repair_design`` and
  legalization at placement. The scan inputs have their loads only from stitching on.
* Every ``repair_design`` (placement, after the tree, global route) keeps a 60% slew margin,
  which is about 1.0 ns against the library's limit. Global route runs it on every pass.

Results
-------

Flow figures are at the slow corner for setup and slew and at the fast corner for hold, on the
flow's estimates up to global route and on its extraction at the end. Run 06's figures up to
global route come from a rebuild of commit f83390c, which gave run 06's outline, overflow and
cell area exactly.

=========================================  ===========  ===========
Figure                                     Run 06       Run 07
=========================================  ===========  ===========
Nets over 1 ns slew, placement             495          28
Nets over 1 ns slew, after the tree        316          1
Nets over 1 ns slew, global route          271          0
Worst slew, global route (ns)              1.938        below 1.0
Lane cells in CN and the north street      120          0
Scan hops between clock gates              2,870        2,255
Hold cells after the tree                  58           46
Hold cells at global route                 448          0
Setup slack, placement (ns)                0.51         0.42
Setup slack, after the tree (ns)           1.061        0.903
Setup slack, global route (ns)             0.621        0.605
Hold slack, global route (ns)              0.081        0.043
Overflow, adjusted capacity (tracks)       2,676        1,059
Setup slack, extracted (ns)                0.737        0.717
Hold slack, extracted (ns)                 0.050        0.051
Router markers                             0            0
Cell area (um2)                            730,476      725,230
Setup slack at sign-off, func, slow (ns)   0.645        0.468
Hold slack at sign-off, fast (ns)          0.061        0.028
Power at sign-off, workload (mW)           46.4         45.4
Wire length at sign-off (um)               3,658,530    3,615,200
=========================================  ===========  ===========

Hold at global route stayed above the 0.03 ns margin, so no hold repair ran there. Global route
added 354 buffers for slew instead. The tightest area moved from the mouth of the north street
(109%) to the east edge beside SRAM 3 (104%), and every overflowed edge still had free tracks.

The capture registers of SRAMs 0 and 5 moved closer to their pin edges (at most 34 and 29 um,
against 72 and 70 um). Those of SRAM 1 moved away, to 82 um on average (63 um before) and 238 um
at most, but the worst SRAM read path at placement kept 1.10 ns of slack (1.13 ns before).

Sign-off timing got worse, although both slacks stay positive. The worst setup path now runs
from the BIST register ``u_bist.pins`` to ``u_sram0.u_macro/A_DIN[13]`` (0.468 ns), up the north
street, where the flow read 0.717 ns as its worst (``u_swap.turns[8]`` to
``u_lock.current[11]``). The worst hold end is the input port path ``bist_sel[2]`` into
``u_bist.select[2]`` (0.028 ns at the fast corner, both modes), where the flow's extracted
layout read 0.051 ns. Every net met its slew, capacitance and fanout limit at sign-off.

Not checked, and weaknesses
---------------------------

* The setup loss at sign-off comes from the write path into SRAM 0. Its last logic gate stands
  in the main band at y = 764 um, below the blocked street. One ``sg13g2_inv_1`` there drives
  about 125 fF of wire up the street into the strip, and a second one drives as much along the
  strip to x = 159 um (about 1.0 ns each at sign-off). Their slew stays under 1 ns, so the
  slew target does not touch them, and the flow's nominal extraction gives the path enough
  slack that setup repair leaves it. Sign-off, with 1.12 times the capacitance, reads
  0.468 ns. We did not try a fix, such as a wider strip for the SRAM 0 and 1 input logic.
* We have not found why hold at ``bist_sel[2]`` fell to 0.028 ns at sign-off, against 0.051 ns in
  the flow. The port buffers now go through repair at placement, but that was not tested. The
  figure is below the 0.03 ns that the flow keeps after routing.
* The slew and hop figures come from the flow's own estimates (``make slews`` and the scan chain
  report), not from sign-off.
* The blockage density, strip width and tile size were set once from the floorplan and not
  varied. Each of the four fixes was not measured alone. One run without the new stitching gave
  214 hold cells at global route, against 133 with it, before the slew target at placement made
  hold repair there unnecessary.
* A few capture registers of SRAM 1 stand over 200 um from its pin edge.
* Density rules and metal fill remain unrun, as in run 06.
