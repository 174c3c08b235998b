Spare stage of the 100 MHz grade
================================

In release 2.0 the spare groups and the corridor buffers are placed before
the clock tree, so that every group's spare flop is an ordinary ungated
sink of ``pix_clk`` and the tree is built with it. The stage is
``flow/spare_cells_100.tcl``, meant as ``POST_DETAIL_PLACE_TCL`` after the
flow's own detail-place hook, with the plan from ``flow/spare_plan_100.py``.
It was run outside the flow on a copy of the placed, scan-stitched and
repaired 10-ns trial (``build/trial100/3_place_repaired.odb``), from a
driver that reads both corners' Liberty, the database and
``constraints/paua_tdn_100.sdc`` and sources the stage inside a procedure,
as ORFS does. The stage is not yet part of ``flow/config_100.mk``.

Stage
-----

The plan keeps the lattice and the group of release 1.3, and every group
now holds an ``sg13g2_sdfrbpq_1`` on the row above its logic, with D, SCD,
SCE and RESET_B tied low and CLK on the ``pix_clk`` port net, which
``flow/clock_trunk.tcl`` takes its sinks from. A group is 16 logic cells,
the flop and 4 ties (31 tied inputs, at most 8 on a tie)::

    spare_plan_100: lattice pitch 215.6 um, 91 points, 87 kept, reach 229.6 um at the points
    spare_plan_100: 87 groups, each with a flop on pix_clk, 1827 cells with their ties
    spare_cells_100: 36 corridor buffers from 4188.56 um, 5 ties, FIRM; corridor blockage cut into 53 pieces
    spare_cells_100: 1827 group cells and 41 corridor cells, 87 spare flops on pix_clk; legalization moved spare_g56_flop 59.0 um

The lattice keeps 87 groups here against 89 on the release 1.1 base,
since the pruning follows the placement. The group cells were legalized
with every other cell locked, at an average displacement of 0.2 um, and
no cell of the trial moved. The stage took 14 s on one thread.

Corridor
--------

The corridor east of the last south bank is held free by a placement
blockage from the floorplan. The 36 ``sg13g2_buf_8`` and their 5 ties are
placed at the places that the south-pin revision uses, snapped to the
nearest legal site of a corridor row, and made ``FIRM``, so that no later
legalization moves them. A fixed cell inside the blockage fails
``check_placement`` (``DPL-0004``, placed in rows check failed), which the
flow runs after the tree and after every repair. The stage therefore cuts
the blockage into 53 pieces that leave out exactly the 41 corridor cells,
and the corridor stays closed to every other cell. After the tree stage
the 41 cells and the 53 pieces were unchanged, and no other cell lay in
the corridor.

Spare report
------------

``tests/spare_report.py --base`` on the spared copy, against the copy of
the trial (``SPARE PASS``). The report reads neither clock leaves nor
routing, so it judges a database before the tree as it stands, and its
self-test rejected all 5 bad copies.

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - largest distance (um)
   * - ``sg13g2_inv_1``, ``_2``, ``_4``
     - 87 each
     - 231.2, 238.4, 242.7
   * - ``sg13g2_buf_1``, ``_2``, ``_4``
     - 87 each
     - 238.5, 238.0, 240.9
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``
     - 174 each
     - 231.1, 233.7, 233.7
   * - ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``
     - 87 each
     - 244.7, 242.1
   * - ``sg13g2_antennanp``
     - 174
     - 243.9
   * - ``sg13g2_sdfrbpq_1``
     - 87
     - 240.1
   * - ``sg13g2_buf_8`` (corridor)
     - 36
     - not judged
   * - ``sg13g2_tielo``
     - 353
     - not judged

The 1,868 spare and tie cells are 2.72% of the 68,799 standard cells of
the trial. After the tree stage the report passed again, at 2.53% of
73,755 cells, with the flops at 241.5 um and every kind within 244.7 um.

Scan
----

``tests/scan_shift.sh`` passed on the spared copy and on its database after
the tree: all 9 chains shift, and every functional scan flop is on a
chain::

    6891 of 6978 flops on 9 chains
    87 spare flops skipped (prefix spare_, D, SCD and SCE tied)

Its self-test on the spared copy rejected all five damaged netlists.

Clock tree
----------

The tree stage of the flow (``flow/clock.mk``, ``flow/clock_trunk.tcl``,
``flow/post_cts.tcl``) was run at 4 threads on the spared copy and, for
comparison, on the trial without spares. Clock figures are from
``flow/clock_report.tcl`` on placement-estimated wires. Setup and hold are
at 10 ns with ``constraints/paua_tdn_100.sdc``, the same estimate and
propagated clocks.

.. list-table::
   :header-rows: 1

   * - ``pix_clk``
     - without spares
     - with spares
   * - flop sinks
     - 6,655
     - 6,742
   * - tree buffers
     - 2,303
     - 2,461
   * - balance stages
     - 485
     - 557
   * - insertion delay, mean and max late (ns)
     - 2.705, 2.802
     - 2.701, 2.785
   * - skew (ns)
     - 0.358
     - 0.358
   * - hold buffers
     - 1,903
     - 1,966
   * - setup WNS and TNS at slow (ns)
     - -0.261, -3.373
     - -0.305, -5.925
   * - failing register data pins
     - 32
     - 53
   * - hold WNS at fast (ns)
     - +0.067
     - +0.067
   * - stage time
     - 7 min 7 s
     - 6 min 59 s

The clock trunk moved the 87 spare flops to their nearest taps with the
other ungated flops, and the tree builder and the leaf balance treated
them as any other sink. They hang on 78 leaf nets, 39 of which drive only
spare flops (32 of them a single flop). Their arrivals lie between 2.372
and 2.514 ns early and 2.622 and 2.778 ns late, inside the range of the
other sinks (2.367 early to 2.785 late). Every one of the 1,868 spare
cells kept its master and status through the tree and its repairs.

Open points
-----------

* The spare flops cost 158 tree buffers and 63 hold buffers. The tree
  with them is not the same tree. Sink arrivals differ by up to 0.13 ns
  from the tree without them, and setup after repair is 0.044 ns worse.
  One trial cannot tell the spares' own load from that change of the tree.
* ``tests/check_floorplan.py`` fails the 41 corridor cells as cells in the
  corridor. The corridor check needs to allow cells named ``spare_depth_*``.
* The south-pin revision of release 1.x inserts its buffers and expects one
  blockage over the corridor. A 2.0 revision must reconnect the corridor
  buffers instead.
* ``flow/clock_report.tcl`` reads the 87.5 MHz constraints. The clock
  arrivals do not depend on the period.
* The stage sets no ``dont_touch`` on spares, because the metal-only
  scripts reconnect them and ODB refuses that on a ``dont_touch`` instance.
  Only the tree stage was checked to keep them. Routing was not run.
* The largest distance is 244.7 um against the limit of 250 um, which
  leaves 5.3 um for the legalizations of the routing stages.
* The stage's own guards were seen to stop on a cell in a corridor
  buffer's place and on a database whose trunk is built. The guard against
  moved cells was not seen to fail.

In the 2.0 base
---------------

In the flow (commit 417e6f8) the stage kept 85 groups of the 91 lattice
points, each with its flop, and the corridor cells as above::

    spare_plan_100: 85 groups, each with a flop on pix_clk, 1785 cells with their ties
    spare_cells_100: 1785 group cells and 41 corridor cells, 85 spare flops on pix_clk; legalization moved spare_g56_flop 60.0 um

On the routed 2.0 base (``make spare-report-100``) the report passes:
1,826 spare cells with 345 ties, 2.44% of 74,709 standard cells, none
used, and every kind within 243.8 um of every standard cell, the spare
flops included (243.8 um, against 1,048 um in release 1.3). Its self-test
rejected all 4 bad copies. The scan shift passes through all nine chains
with the 85 spare flops skipped, and the floorplan check passes.
