HSYNC release notes
===================

HSYNC has had nine releases of two products from one RTL. Releases 1.0 to 3.0 are ``hsync``,
which holds 40 carriers in seven 256x64 SRAMs, at 137.5 MHz and from release 2.0 on at 160 MHz.
Releases 4.0 and 4.1 are ``hsync64`` (HSYNC64), which holds up to 64 carriers of 2.5 Msps in
seven 512x64 SRAMs at 137.5 MHz. A release is named by its commit and its run record, since a clone of the
repository carries no release tags. These notes give what each release changed and why, newest
first. What a chip needs of each release's views is in *HSYNC integration notes*.

Release 4.1, the TREADY repair
------------------------------

Release 4.1 (commit 85c54fa) is release 4.0 with the fault of *HSYNC design review*, entry E4,
repaired. The input unit counted a raised TREADY as a taken beat, so a source that offered a
packet's last beat only in every other cycle never met TREADY, and the input stopped for good.
Only an accepted beat counts now, in the packet's length and in the queue's room (*HSYNC
specification*, section Pipeline). The RTL change is the patch ``eco/tready_accept.patch``. The
function is otherwise that of 4.0, with the report latency of 8 cycles and the turn of 42.

The repaired RTL was laid out again by the flow of 4.0 at level ``hsync64``, with no change to the
floorplan, pins, constraints or settings, and no ECO was needed. The outline, pins and supply
straps are those of 4.0, so 4.1 is a drop-in for it, and every hand-off view is new (*HSYNC
integration notes*, section Release 4.1, HSYNC64). The figures of 4.1 come from *Run 24: release
4.1, the TREADY repair*. Beside 4.0 (run 22):

=============================  ==================  ==================
Figure                         4.1                 4.0
=============================  ==================  ==================
setup slack (func, slow)       +0.574 ns           +0.555 ns
hold slack (fast)              +0.079 ns           +0.073 ns
power on the workload          36.24 mW            36.46 mW
static drop                    0.11% (VSS)         0.46% (VDD)
placed cells (spares)          45,959 (504)        46,631 (504)
synthesized cells              34,261              34,220
SRAM advance at slow           1.073 to 1.096 ns   1.024 to 1.057 ns
mutants caught                 28 of 30, 18 of 20  28 of 30, 20 of 20
=============================  ==================  ==================

The bench's new ``alternate`` run offers the last beat, and then every beat, of readbacks,
configurations and turns only in every other cycle, in even and in odd cycles. It fails on the
RTL of every release up to 4.0 and on 4.0's synthesized and final netlists, and passes on 4.1's.
Releases 1.0 to 3.0 of ``hsync`` carry the same fault and were not laid out again. The head's RTL
without the define carries the repair and is proved equal to 2.2's RTL with the patch, but no
layout of it has been made.

The bench also checks when ``s_axis_tready`` returns after the report stream has stopped the
engine in mid-packet: exactly two cycles after the first report taken (*HSYNC interface*,
section Throughput and latency). Sign-off's draw put three mutants on the repaired line. The
check catches one, and two survive (*HSYNC integration notes*, section Not checked).

After release 4.0, the hand-off
-------------------------------

The work after 4.0 prepared its hand-off and made no release. No RTL, constraint, floorplan or
flow changed, so the final DEF at level ``hsync64`` is still 97046b3b963e. What changed:

* The README was cut to the design, its targets and the releases, and the release history moved
  into these notes.
* The BIST testbench gained four runs that start the engine's hold in each cycle of a packet's
  window and in a turn's context load, offer a packet cut off by a reset again, and read the SRAM
  rows back after a grant. They run on the RTL of both variants, on the 2.1 RTL and on the final
  netlist, and planted faults show each failing (*HSYNC design review*, entry E3.5).
* The gate testbench on a netlist takes its stimulus guard from the netlist's own parser
  registers instead of an RTL copy beside it.
* ``make mutant-proofs`` proves the two surviving mutants at both variants. The proof of
  sign-off's mutant 18 ends undecided and stands in ``tb/pending``.
* The six testbenches take the variant's constants from one include, which the model writes.

*Run 23: hand-off of release 4.0, a release run of the head* ran the release steps on commit
d1e0964: SIGNOFF PASS at level ``hsync64`` with every figure of run 22, every own check with its
spoiled input, and SIGNOFF PASS with ``--release``. Its hand-off views equal release 4.0's, the
GDS but for its dates, so release 4.0 stays commit 772ddf7.

Release 4.0, HSYNC64
--------------------

Release 4.0 (commit 772ddf7) is HSYNC64, a new product beside ``hsync`` and not a drop-in for it.
The function, report latency (8 cycles), turn (42 cycles) and BIST rule are those of 2.2 for 64
carriers. Every 6-bit carrier is in range, so the carrier error cannot occur, and ``bist_addr``
has 9 bits for the 512 rows (*HSYNC interface*, section HSYNC64). The RTL takes the variant from
the define ``HSYNC64``, with every width that holds a carrier, a count or a row following it
(*HSYNC design review*, entries D3 and D4). The die is 2154.72 x 1436.40 um (3,095,040 um2, 3:2),
sized by the plan's rule at 56% starting utilization, with the SRAM rows of 2.x, the closed
channels of 3.0 and the pins of 2.x and ``bist_addr[8]`` placed by rule
(``flow/pins_hsync64.tsv``). The SRAM clock pins run about 1.0 ns ahead of the registers at
slow, which the slower 512-row read needs (*HSYNC specification*, section Release 4.0, HSYNC64;
*HSYNC integration notes*, section Release 4.1, HSYNC64). The cell and every view are named
``hsync64``. The names differ from those of ``hsync``, so a chip library can hold both side by
side.

In the routed layout SRAMs 0 and 1 (north edge) and 2 and 3 face south, and SRAM 4 and SRAMs 5
and 6 (south edge) face north, with 565 um streets between the SRAMs of a row. Channels CN and CS
hold only the read-data registers of SRAMs 0, 1 and 5. Samples enter at the west, reports leave
at the east, and the BIST bus and scan ports sit in the south gap. The pictures are
``doc/images/hsync64_routed.png`` (the routed layout), ``doc/images/hsync64_placed.png`` (the
placement) and ``doc/images/hsync64_congestion.png`` (the placed cells by unit with the global
route's estimated overflow).

The figures of 4.0 come from *Run 22: release 4.0, HSYNC64*, the release run of commit 772ddf7. It
ran ``make signoff`` in a fresh clone beside the locked limits, with an empty build folder, which
lays the HSYNC64 RTL out at level ``hsync64`` and runs ``signoff run signoff/hsync64.toml`` on it.
Its verdict is SIGNOFF PASS with the goal met (die at most 3,150,000 um2), and release 4.0 is signed
off. The table of targets (*Houdan-HSYNC*, section Targets and results) sets these figures beside
release 2.2 at the specification's 137.5 MHz (run 18, ``signoff/hsync.toml``) and release 3.0 at 160
MHz (*Run 20: release 3.0, the compact derivative*).

Power by group at 137.5 MHz, from sign-off, is below. The 2.2 figures come from
``signoff/hsync.toml`` on the 2.2 rebuild of ``make releases`` in run 22. ``make
power-breakdown`` splits the power by unit and by clock gate, and *Run 22: release 4.0, HSYNC64*
has its table.

============================================  ========  ========
Group                                         4.0 (mW)  2.2 (mW)
============================================  ========  ========
Sequential (registers with their clock pins)  17.28     17.29
Clock (tree buffers and gates)                6.44      6.03
Combinational                                 9.73      9.75
Macro (seven SRAMs)                           3.01      2.47
Internal                                      23.73     23.14
Switching                                     12.71     12.40
Leakage                                       0.012     0.011
Total                                         36.46     35.54
============================================  ========  ========

The spare cells and the density by layer of 4.0 are given in *Run 22: release 4.0, HSYNC64*.
*HSYNC integration notes*, section Release 4.1, HSYNC64, gives those of release 4.1.

Closed in 4.0
~~~~~~~~~~~~~

Release 4.0 closed these items:

* HSYNC64 at level ``hsync64``, signed off with the die goal.
* The RTL parameterized by the memory variant, with the 40-carrier build proved equal to 2.2's
  RTL (``make rtl-equivalence``, design review D3).
* The model, cases and every testbench parameterized by the variant, with HSYNC64 cases and the
  BIST runs over rows 256 to 511 and a read every cycle (D4).
* The capture kept at cycle c + 1 on a tree that gives the SRAMs about 1.0 ns of lead at slow
  (D1, D2).
* One flow for all levels, with top, SRAM, period, design and defines as the level's settings.
* The outline by the plan's rule and the pins by rule with ``bist_addr[8]``.
* Views named after the cell.
* The fill pass that keeps out of the clock nets' via pads.
* Release 3.0 rebuilt from its commit in ``make releases``.

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 (commit 5dbbef0) is release 2.2 on a smaller outline, and not a drop-in for 2.x. The
RTL, function, 160 MHz clock, port budgets, report latency (8 cycles), turn (42 cycles) and the
BIST rule of 2.2 stay. The die is 1732.80 x 1156.68 um (2,004,295 um2, 85.0% of 2.x, 3:2 within
0.2%), sized by the plan's rule from the goal at a starting utilization of 0.661, and the pins
keep their names, layers, sizes, edges and order at positions placed by rule
(``flow/pins_compact.tsv``). The floorplan keeps the four SRAM rows of 2.x and closes the two
SRAM channels to all logic but the read-data registers, whose buses would otherwise cross the
143 um north street twice (*HSYNC specification*, section Release 3.0, the compact derivative;
*HSYNC design review*, section Release 3.0). The chip takes every hand-off view and a full mask
set again (*HSYNC integration notes*, section Release 3.0). Release 2.2 stays released, and
``make release22`` builds it from its commit.

The pictures of release 3.0 are ``doc/images/hsync_routed.png`` and
``doc/images/hsync_congestion.png``. Its figures are in *Run 20: release 3.0, the compact
derivative*.

Release 2.2, fix of design review entry E3
------------------------------------------

Release 2.2 (commit de14b5b) is release 2.1 with the fault of design review entry E3 fixed, and
a drop-in for it. In 2.1 a ``bist_en`` pulse that had fallen again by the cycle in which the swap
engine called off a started packet still let that packet's first beat in, and a grant that
followed left the rest of the packet on the port. In 2.2 the engine's call-off also holds TREADY
low in the next cycle, so the chip may raise and lower ``bist_en`` in any cycle and no packet is
split by a grant (*HSYNC interface*, section BIST). The change is a metal-only ECO on the 2.1
layout, rebuilt from its commit: one spare or2 wired in, no cell added, removed, moved or
resized, and only Metal1, Via1, Metal2, Via2 and Metal3 changed (*HSYNC specification*, section
Release 2.2, fix of design review entry E3). The LEF, SDC files and scan order are those of 2.1.
The GDS, netlists and SPEF are new, and the Liberty views differ by under 2 ps (*HSYNC
integration notes*, section Release 2.2 for the chip).

Release 2.1, power recovery
---------------------------

Release 2.1 (commit 9313099) is release 2.0 with its power cut by 20%, and a drop-in for it. It
has the same function, report latency (8 cycles), turn (42 cycles), outline, pins, straps and
scan chains. Five clock gates in the RTL stop the swap engine's and the BIST bus's registers in
the cycles where they loaded or held for nothing, and the clock tree is built for its slew limit,
with the SRAMs on a tree of their own (*HSYNC specification*, section Release 2.1, power
recovery; *Run 16: where the power of release 2.0 goes, and the changes of 2.1*). The layout is
new, so the chip takes every hand-off view again.

The testbench written for the new gates found a fault of the input unit that every release since
1.0 has (design review entry E3): a one-cycle ``bist_en`` pulse can call off a started turn and
still take its first beat. 2.1 keeps 2.0's function, so the fault stays there, and the *HSYNC
integration notes* give the rule that avoids it on 2.1 and earlier (section BIST bus).

Release 2.0, the 160 MHz speed grade
------------------------------------

Release 2.0 (commit 5d6a72f) is a 160 MHz speed grade of 1.2 and a drop-in for it: the RTL of
1.2, implemented again by the flow at 6.25 ns, on the same outline and with every pin of the same
name, layer, size and place. It is signed off at 160 MHz (``signoff/hsync_160.toml``) and, on the
same layout, at the specification's 137.5 MHz (``signoff/hsync.toml``). The function, the report
latency of 8 cycles and the turn of 42 cycles are those of 1.2, since the trial at 6.25 ns called
for no RTL change (*HSYNC specification*, section Release 2.0, the 160 MHz speed grade). The chip
gets new timing views and constraints, and the abstract, pins and supplies are those of 1.2. The
flow places 486 spare cells in 27 clusters.

Release 1.2, a metal-only ECO
-----------------------------

Release 1.2 (commit 45c206d) is a metal-only ECO on the signed-off 1.1 layout. A carrier whose
detection factor is below 1.0 (F < 256) no longer detects, so one misconfigured carrier can no
longer fill the report buffer and hold back all 40 (*HSYNC interface*, section Detection). Nine
of the 468 spare cells were wired in. No cell was added, removed, moved or resized, and only
Metal1 to Metal5 and Via1 to Via4 changed (*HSYNC specification*, section Metal-only ECO of
release 1.2). The same round moved the 1.1 cone's input from SRAM 6's capture flop to its
buffered copy.

Release 1.1, a functional ECO
-----------------------------

Release 1.1 (commit cfbe10d) is a functional ECO on the signed-off 1.0 layout. A readback of a
carrier whose configuration valid flag is 0 gives four reports with a zero payload (*HSYNC
interface*, section Readback), where 1.0 gave the SRAM's old contents. It kept every cell of 1.0
in its place and size, removed 434 gates of the old logic, and added 622 cells of the new and 468
spare cells (*HSYNC specification*, sections ECO of release 1.1 and Spare cells).

Release 1.0
-----------

Release 1.0 (commit 56b68bf) is the frozen RTL of commit 7fbed3d, laid out by the flow of run 09
at 137.5 MHz on the outline that every 2.x release keeps. ``make signoff`` and ``signoff run
signoff/hsync.toml --release`` both gave SIGNOFF PASS (*Run 11: release 1.0, commit 56b68bf*).

Release runs
------------

A release run takes a fresh clone beside the locked limits, with an empty build folder, and runs
``make signoff`` and then ``signoff run`` with ``--release`` on the level's configuration. At
the head, ``make signoff`` lays the HSYNC64 RTL out at level ``hsync64`` and runs ``signoff run
signoff/hsync64.toml`` on the result (the die goal included). Then come the flow's slack beside
sign-off's, the port slacks by class, and the project's own checks:

* the floorplan against the level's outline, and the pins against the rule's table and 2.x's
  order
* the spare cells and the fill stage on spoiled copies
* the RTL patches of ``eco/`` against the 1.0, 1.1, 2.1 and 2.2 RTL, and the proof that the
  head's 40-carrier build equals 2.2's RTL
* the clock tree at every corner and mode, and scan shift with every flop's position
* the four-state run, the forced hold and the targets
* the hand-off views and their check, the drop under a chip grid and the density by layer
* the mutant proofs at both variants with their controls, and the mutants of the readback and
  detection gates, of the 2.1 clock gates and of the 2.2 call-off term
* the flow's power report and the breakdown by unit
* the gate testbench, with its guard's check on a planted fault, and the BIST testbench on the
  RTL of both variants, on the 2.1 RTL (where the runs of E3 must fail), on planted faults that
  only its row-reading runs catch, and on the final netlist

Every own check has a ``-bad`` target or a spoiled input that it must fail on. The proofs of
sign-off's mutants 18 and 92, ``make mutant-proof-capture`` and ``make mutant-proof-room``, are
not part of ``make signoff``, because they end without an answer. They stand in ``tb/pending``
as misses, and a release run runs them on their own (*HSYNC integration notes*, section Not
checked).

Rebuilding the releases
-----------------------

``make releases`` builds releases 1.0 to 4.0 again from the files of their own commits.

* ``make release12`` extracts commit 45c206d into ``build/release12/``, whose Makefile builds 1.1
  from cfbe10d, which builds 1.0 from 56b68bf in turn. It stops unless the three final DEFs equal
  those of runs 11 to 13 (``runs/11_release_def.sha256`` to ``runs/13_release_def.sha256``).
* ``make release20`` builds 2.0 from 5d6a72f and compares its final DEF with run 15's
  (``runs/15_release_def.sha256``).
* ``make release22`` extracts de14b5b, whose ``make eco-metal`` builds 2.1 from 9313099 and the
  metal-only ECO on it, and compares both final DEFs with runs 17 and 18
  (``runs/17_release_def.sha256``, ``runs/18_release_def.sha256``, 629898770303).
* ``make release30`` builds 3.0 from 5dbbef0 at level ``hsync_compact`` and compares its final
  DEF with run 20's (``runs/20_release_def.sha256``, e46fc463613e).
* ``make release40`` builds 4.0 from 772ddf7 at level ``hsync64`` and compares its final DEF with
  run 22's (``runs/22_release_def.sha256``, 97046b3b963e).

Each release is signed off as it was released, by its own commit's ``make signoff``: check out
the commit and run it there. At the head, ``signoff/hsync_160.toml`` and ``signoff/hsync.toml``
sign off the 2.2 rebuild that ``make release22`` leaves, ``signoff/hsync_compact.toml`` the 3.0
rebuild of ``make release30``, and ``signoff/hsync64.toml`` release 4.1, the head's own layout. ``make
rtl-equivalence`` proves that the head's RTL without the define builds the logic of 2.2's RTL with
the TREADY repair, ``eco/tready_accept.patch``.
