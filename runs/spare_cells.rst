Spare stage on the release 1.1 base
===================================

``eco/spare_cells.tcl`` on the routed base of release 1.1 (the database
rebuilt by ``make gds`` for release 1.2), with the scripts of commit
e5a2837, at 8 threads. Four attempts were made on the way to the spared
base that the release 1.3 revisions of this record were built on.

Lattice
-------

A first plan laid the lattice for 250 um and kept 63 groups, but the
farthest cell was then 268 um from a point, 309 um once points over the
column-statistics macros had been moved onto the nearest cell. The lanes
between the macro pairs and above them are served from both sides of a
macro, so a point on a macro now gives way to one point on each of its
long sides. The lattice is laid for 230 um (the group's own spread is about
20 um), points are added on any cell still farther, and unneeded points are
then dropped. ``eco/spare_plan.py`` reports::

    spare_plan: lattice pitch 215.6 um, 91 points, 89 kept, reach 229.8 um at the points
    spare_plan: 89 groups, 40 with a flop, 1731 cells with their ties

Stage
-----

All 1,772 cells (with the corridor buffers and their ties) were legalized
with every base cell locked, at an average displacement of 0.2 um and at
most 69.5 um. No base cell moved. 401 nets were routed (tie nets and the
40 clock leaves that took a flop), with the 17 trunk nets held.

The first full attempt stopped in antenna repair. The incremental router
had rerouted pieces of neighbouring nets, one of which broke the antenna
rule after the jumpers, and the diode that ``repair_antennas`` inserted
could not be legalized among the fill cells (``DPL-0036``). The rows are
now filled after the antenna repair. A second attempt, on the plan above,
found two such nets again, and the diodes of ``repair_antennas`` would
have been cells outside the spare pool. The stage now repairs with layer
jumpers and then with the nearest spare diode, as the metal-only changes
do (``eco/metal_only.tcl``)::

    [INFO ANT-0002] Found 2 net violations.
    spare_cells: spare_g08_diode on net23708, 182.5 um from its load _144848_/B
    spare_cells: spare_g07_diode on _061046_, 98.1 um from its load wire23689/A
    [INFO ANT-0002] Found 0 net violations.
    spare_cells: antennas clean after 1 rounds of spare diodes

The stage took 31 minutes and the report and GDS 12 more.

Spare report
------------

``tests/spare_report.py --base`` on the spared base::

    kind                 where      count   free   used  largest distance
    sg13g2_a21oi_1       groups        89     89      0          242.8 um
    sg13g2_antennanp     groups        89     87      2          452.7 um
    sg13g2_buf_1         groups        89     89      0          238.5 um
    sg13g2_buf_2         groups        89     89      0          236.5 um
    sg13g2_buf_4         groups        89     89      0          239.1 um
    sg13g2_inv_1         groups        89     89      0          235.8 um
    sg13g2_inv_2         groups        89     89      0          240.1 um
    sg13g2_inv_4         groups        89     89      0          240.3 um
    sg13g2_mux2_1        groups       178    178      0          237.9 um
    sg13g2_nand2_1       groups       178    178      0          237.2 um
    sg13g2_nor2_1        groups       178    178      0          239.7 um
    sg13g2_sdfrbpq_1     groups        40     40      0         1048.1 um
    sg13g2_xor2_1        groups        89     89      0          240.6 um
    sg13g2_buf_8         corridor      36     36      0         5771.0 um
    sg13g2_tielo         ties         361
    spare cells: 1772 with 361 ties, 2.59% of 68502 standard cells
    base: 68658 cells compared, 14752 fill cells removed, 19633 added
    SPARE FAIL: distance: sg13g2_antennanp is 452.7 um from ... at (3037.7, 652.0), the limit is 250 um
    SPARE FAIL: distance: sg13g2_sdfrbpq_1 is 1048.1 um from wire23542 at (4107.8, 1419.4), the limit is 250 um

Every logic kind lies within 243 um of every standard cell. The report
fails on two kinds:

* The two diodes that the stage used for its own repair leave their groups
  without one, so the free diodes reach only 452.7 um. The plan now puts
  two diodes in each group (1,861 cells, 2.7%); that version of the stage
  has not been run on this database yet.
* The spare flops reach only 1,048 um. Only 131 of the 1,435 clock leaves
  that drive ``pix_clk`` scan flops are ungated, and 115 of those have a
  free slot and arrive 0.1 ns before the latest sink. They lie in the west
  and the middle of the channel and along the bank lanes, so no flop can
  hang on an early ungated leaf within 250 um of the east end of the
  channel. This is open (README).

Flop reach
----------

The spare flops miss the 250-um reach in three attempts, each with a
different attachment rule. The first is the stage's own rule (a branch of
at most about 50 um to an early ungated ``pix_clk`` leaf of scan flops
with a free slot), built above: 1,048.1 um. The other two are bounds:
they ask how near any allowed clock net comes, not where a flop would be
placed. ``make flop-reach-bound`` (``eco/clock_sites.tcl`` and
``eco/flop_reach_bound.py``) reads every buffered clock net of the
routed base of release 1.1, with its root (port or clock gate), fanout
and latest sink arrival at the slow corner. For each rule it gives the
largest distance from a standard cell to a pin of an allowed net, and a
lower bound for a flop on such a net: the distance to the pins' bounding
box, which holds the net's wire except for detours, less the 50-um branch.
Output of the run on the working build's release 1.1 base
(``build/spare/flop_reach_bound.txt``)::

    flop_reach_bound: 68642 standard cells, 2472 buffered clock nets, latest sink 2.769 ns; roots {'pix_clk': 506, 'sg13g2_slgcp_1': 1926, 'ring_clk': 40}
    rule       nets  largest to a pin  bound with branch  cells beyond  farthest cell
    plan        115         1075.0 um          1014.1 um         15518  wire23542 (sg13g2_buf_4) at (4107.8, 1419.4)
    ungated     506         1004.6 um           494.5 um          2542  wire23548 (sg13g2_buf_4) at (4127.5, 1461.0)
    any        2472          751.5 um           494.5 um           261  wire23542 (sg13g2_buf_4) at (4107.8, 1419.4)
    cells farther than 250 um from every clock net, by kind: sg13g2_buf_8 102, sg13g2_buf_2 71, sg13g2_buf_4 66, sg13g2_antennanp 11, sg13g2_buf_1 10, sg13g2_nand2_1 1

* ``ungated`` lets a flop hang on any ungated ``pix_clk`` net, whatever
  its level, fanout or arrival, so it ignores the free slot, the 0.1-ns
  rule and the skew. The flop still stays at least 494.5 um from some
  cell, and 1,004.6 um from the nearest pin.
* ``any`` also allows nets behind the 1,926 clock nets' gates and the
  ``ring_clk`` nets. This also sets aside the rule that the leaf be ungated,
  and still gives at least 494.5 um.

The 261 cells that lie more than 250 um from every clock net are
repeaters, antenna diodes and one NAND on long nets in the east of the
channel. No register lies there. A 250-um reach for the spare flops would
need a new clock branch of several hundred micrometres into that area.
The spare stage keeps the base's clock tree, and the spare-cell rules allow a
branch of at most about 50 um, so both exclude it. The miss stays in
``signoff/pending`` with the built figure of 1,048.1 um.

Sign-off of the spared base and the release 1.3 revisions made on it are in
:doc:`timer_metal`.
