Runs
====

Each row is one flow or sign-off run that decided something. The commit is
that of the sources the run read; the records below give cause and fix.
Timing is at the slow corner in the ``func`` mode unless stated, with 5%
OCV and 0.35 ns setup uncertainty; hold is at the corner named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synthesis at 3x3, 5x5 and 7x7
     - between 1e2ab3d and 871a3f7
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,504, 45,846 and 47,199 logic cells
     - :doc:`window_size`
   * - first placement, 5x5
     - between 1e2ab3d and 871a3f7
     - global placement
     - -7.84 (-2.00 in the core)
     - -33.9
     - not read
     - not run
     - not run
     - 0.717 mm2 logic
     - :doc:`placement`
   * - placement, 3x3, lane registers
     - 41e0820 (flow 11be82f)
     - detailed placement
     - +0.003
     - 0
     - -0.711 (slow), -0.296 (fast)
     - not run
     - not run
     - 0.882 mm2 placed cells, 55.3%
     - :doc:`placement`
   * - clock tree, stock builder
     - 41e0820 (flow 11be82f)
     - clock tree and hold repair
     - pix_clk insertion 4.638, skew 1.343 (limits 3.0 and 0.6)
     - -
     - 3,356 hold buffers inserted
     - not run
     - not run
     - 2,376 clock buffers
     - :doc:`clock_tree_stock`
   * - first global route
     - 41e0820 (flow 11be82f)
     - global route, stopped
     - not read
     - not read
     - not read
     - 497 edges after 25 extra iterations, not converging
     - not run
     - -
     - :doc:`global_route_first`
   * - global route, 300-um gap in each column-statistics pair
     - 41e0820 (flow of this record's commit)
     - global route and antenna repair
     - -0.520
     - -6.261
     - -0.027 (slow), -0.029 (fast)
     - 0
     - not run
     - 6,901,117 um2 design area, 57%
     - :doc:`global_route_gap`
   * - clock tree with the scripted trunk
     - 41e0820 (flow 7590363)
     - clock tree, balancing and hold repair
     - pix_clk insertion 3.104, skew 0.580 (placement estimate)
     - -
     - 2,155 hold buffers inserted
     - not run
     - not run
     - 2,044 clock buffers
     - :doc:`clock_tree_trunk`
   * - global route, scripted trunk
     - 41e0820 (flow 7590363)
     - global route and antenna repair
     - -0.411; pix_clk insertion 2.705, skew 0.509
     - -4.757
     - +0.204 (slow), +0.060 (fast)
     - 0
     - not run
     - -
     - :doc:`clock_tree_trunk`
   * - global route, frozen outline
     - 41e0820 (flow c5d06ba)
     - global route and antenna repair
     - -0.479; pix_clk insertion 2.774, skew 0.578
     - -4.974
     - +0.186 (slow), +0.057 (fast)
     - 0
     - not run
     - -
     - :doc:`clock_tree_trunk`
   * - first detailed route
     - 41e0820 (flow 7590363)
     - detailed route, antenna repair, fill, GDS
     - -0.55 (flow's extraction)
     - -0.89
     - -0.063 (fast) against the 0.1-ns margin
     - 0
     - 0 router violations, 0 antennas
     - 6,839,373 um2 design area, 56%
     - :doc:`route_first`
   * - sign-off run, frozen outline
     - 41e0820 (flow c5d06ba)
     - GDS and the complete sign-off run
     - -0.730 (sign-off, max RC); -0.04 (flow's extraction)
     - -2.541
     - none
     - 0
     - 0 router violations, 0 antennas
     - 6,840,162 um2 design area, 56%
     - :doc:`signoff_first`
   * - clock tree, leaf balance
     - 41e0820 (flow c42d46f)
     - clock tree, balancing and hold repair
     - pix_clk insertion 3.075, skew 0.413 (placement estimate)
     - -
     - 2,311 hold buffers inserted
     - not run
     - not run
     - 4,493 clock buffers with 2,784 delay stages
     - :doc:`leaf_balance`
   * - global route at sign-off's maximum RC
     - 41e0820 (flow c94aaaf)
     - global route and antenna repair
     - +0.08 (1.12 times nominal RC); pix_clk insertion 2.743, skew 0.624
     - 0
     - not read
     - 0
     - not run
     - -
     - :doc:`leaf_balance`
   * - clean-checkout ``make signoff``
     - 41e0820 (flow c94aaaf)
     - GDS and the complete sign-off run
     - -0.456 (sign-off, max RC); +0.35 (flow's extraction)
     - -0.556
     - none
     - 0
     - 0 router violations, 0 antennas
     - 6,910,951 um2 design area, 57%
     - :doc:`leaf_balance`
   * - leaf balance again at global route (experiment, not kept)
     - 41e0820 (flow c94aaaf and a change to the routing hook)
     - global route and antenna repair
     - -0.67; pix_clk insertion 2.908, skew 0.549
     - -1.06
     - not read
     - 0
     - not run
     - 1,727 more delay stages
     - :doc:`leaf_balance`
   * - repair on the routed database (experiment)
     - 41e0820 (flow c94aaaf and flow/route_repair.tcl of the next commit)
     - repair, detailed route and antenna repair on the routed database
     - +0.255 (sign-off, max RC); +0.867 (flow's extraction)
     - 0
     - +0.018 (flow's extraction)
     - -
     - sign-off routing fails: one clock trunk net open; 31 slew and 1 capacitance pins over
     - 42 buffers, 19 resized cells, 2 hold buffers, 38 diodes
     - :doc:`route_repair`
   * - DRC deck with the doubled time-out
     - 41e0820 (flow c94aaaf)
     - ``signoff run --only drc`` on the clean-checkout GDS
     - -
     - -
     - -
     - -
     - 0 markers in 7 of 9 parts; LU.c, LU.c1 and front-end part unfinished after 144 min (run ended)
     - -
     - :doc:`drc_deck`
   * - column-statistics region over lane and gap (attempt 1)
     - 41e0820 (flow e5faa5f)
     - detailed placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - 1,160 of 7,981 unit cells pushed out of the block
     - :doc:`column_lane`
   * - region over the 180-um lane alone (attempt 2)
     - 41e0820 (flow e5faa5f and a lane of 180 um)
     - global placement, stopped
     - -
     - -
     - -
     - placer overflow 3.87 in the region at iteration 1,400
     - not run
     - -
     - :doc:`column_lane`
   * - whole unit in the 180-um lane (attempt 3)
     - 41e0820 (flow 552a3fc)
     - global route, failed
     - +0.33 at placement (ideal clocks)
     - 0
     - not read
     - 97 edges after 30 extra iterations, all in the lane
     - not run
     - 4,273 repeaters on nets over 500 um
     - :doc:`column_lane`
   * - south-pin ECO on the clean-checkout database (trial)
     - 41e0820 (flow c94aaaf, eco/ of 243f2dc and later)
     - ECO routing and antenna repair
     - -
     - -
     - -
     - -
     - 0 router violations; 2 antenna violations, one on ``clock_branch_east_net``, stopped the repair
     - 36 buffers added
     - :doc:`south_pins`
   * - column update in the lane (attempt 4), first closure run
     - 41e0820 (flow 53b9144, route repair left out)
     - sign-off without DRC
     - +0.466 (max RC)
     - 0
     - +0.018 (fast)
     - 0
     - not run; sign-off antenna fails on one net (ratio 203.93 against 200)
     - 1,138,771 um2 cells, 57.4%; pix_clk skew 0.710 (extracted)
     - :doc:`column_lane`, :doc:`clock_subtrees`
   * - route repair in the chain
     - 41e0820 (flow 53b9144)
     - repair on the routed database of the first closure run
     - +0.965 (flow's extraction)
     - 0
     - -0.050 (flow's extraction)
     - -
     - 0 router violations; trunk routed again, skew 0.846
     - 2 buffers, 7 hold buffers
     - :doc:`route_repair`
   * - closure run
     - 41e0820 (flow 61004d0)
     - ``make gds`` and the whole ``signoff run``
     - +0.577 (max RC)
     - 0
     - +0.027 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - 1,131,893 um2 cells, 57.4%; pix_clk skew 0.629, insertion 2.682 (extracted)
     - :doc:`column_lane`, :doc:`clock_subtrees`, :doc:`drc_deck`
   * - south-pin ECO on the closure run, trials 1 to 4
     - 41e0820 (flow 61004d0, eco/ between 64fadb8 and 9ed18e1)
     - ECO and ``signoff run`` of the revision
     - met
     - 0
     - -0.036 (fast), 46 endpoints, in trials 1 and 2
     - -
     - 0 router violations; 36 nets unrouted (trial 1), three trunk nets open (trial 2)
     - 36 buffers added
     - :doc:`south_pins`
   * - south-pin revision on the closure run
     - 41e0820 (flow 61004d0, eco/ of 9ed18e1)
     - ``make eco`` and the whole ``signoff run``
     - +0.577 (max RC)
     - 0
     - +0.027 (fast)
     - -
     - 0 router violations; 0 markers (main deck)
     - 36 buffers added, 0 resized or moved; clock report as the base
     - :doc:`south_pins`
   * - clock trim on the closure run's database (trial)
     - 41e0820 (flow 61004d0, flow/clock_trim.tcl before its hold guard worked)
     - clock trim and routing
     - -
     - -
     - +0.014 (fast, flow's extraction), from +0.046
     - -
     - 0 router violations
     - 5 stages added; pix_clk skew 0.545, insertion 2.681 (extracted)
     - :doc:`clock_trim`
   * - leaf split, first version
     - 41e0820 (flow of 7997f5f with a first leaf split)
     - clock tree, stopped at global route
     - -
     - -
     - -
     - -
     - not run
     - pix_clk skew 0.764 (placement estimate), registers left at 1.782 ns
     - :doc:`clock_trim`
   * - leaf split and clock trim, no repair after routing
     - 41e0820 (flow 1b8cacb)
     - ``make gds`` and ``signoff run`` without DRC and LVS
     - met
     - 0
     - -0.014 (fast), 1 endpoint
     - 0
     - not run; 1 pin over its capacitance limit (324.3 fF against 300 fF)
     - 6 stages added; pix_clk skew 0.541, insertion 2.668 (extracted)
     - :doc:`clock_trim`
   * - second closure run (quoted in the README)
     - 41e0820 (flow 3300e73)
     - ``make gds`` from the clock tree and the whole ``signoff run``: SIGNOFF PASS
     - +0.531 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - 1,137,248 um2 cells, 57.5%; pix_clk skew 0.541, insertion 2.667 (extracted)
     - :doc:`clock_trim`
   * - clean-checkout ``make signoff``
     - 41e0820 (flow 3300e73, eco/ of 9ed18e1)
     - both revisions to GDS, ``signoff run`` on each and the own checks: SIGNOFF PASS on each
     - +0.531 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - the second closure run's figures; lock check not applicable in that folder
     - :doc:`clock_trim`
   * - power recovery trials 1 to 11 at the clock-tree stage and global route
     - 41e0820 (flow between 74a51d4 and 53c23c5)
     - clock tree and global route
     - see record
     - -
     - see record
     - 0
     - not run
     - clock power 18.6 mW (1.0) to 10.7 mW (trial 10, placement estimate)
     - :doc:`clock_power`
   * - clean-checkout ``make signoff``, sized clock trees
     - 41e0820 (flow 53c23c5)
     - both revisions and the whole ``signoff run``
     - -0.334 (max RC)
     - not read
     - +0.030 (fast)
     - 0
     - 0 (main deck)
     - 90.65 mW, clock 15.98 mW; clock slew 169.8 ps at one pin
     - :doc:`clock_power`
   * - clean-checkout ``make signoff``, one trim pass
     - 41e0820 (flow 508e1bf)
     - both revisions and the whole ``signoff run``: SIGNOFF PASS on each
     - +0.413 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck)
     - 90.50 mW, clock 15.94 mW; own clock report fails, skew 0.603
     - :doc:`clock_power`
   * - clean-checkout ``make signoff``, release 1.1 (quoted in the README)
     - 41e0820 (flow 6280b92)
     - both revisions, ``signoff run`` and own checks on each: SIGNOFF PASS on each
     - +0.413 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - 1,059,220 um2 cells, 56.8%; 90.51 mW, clock 15.95 mW; pix_clk skew 0.538, insertion 2.769 (extracted)
     - :doc:`clock_power`
   * - release 1.1 base rebuilt (``make gds`` from an empty build folder) and signed off again
     - 3d6b80a (flow 6280b92, RTL 41e0820)
     - GDS and ``signoff run``: SIGNOFF PASS
     - +0.413 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - 90.51 mW, clock 15.95 mW; the figures of the release 1.1 run
     - :doc:`timer_fix`
   * - subframe-order bench on the release 1.1 and the patched RTL
     - 433e9b3 to cc7a3d7 (RTL 41e0820 with ``eco/frame_timing.patch``)
     - simulation
     - -
     - -
     - -
     - -
     - -
     - 10 of 12 runs fail on 1.1, 12 of 12 pass on the patch; mutant 101 caught by ``cut_running``
     - :doc:`subframe_order_bench`
   * - ``equiv`` of the 1.1 synthesized netlist against a fresh synthesis of the patched RTL
     - 2499ab6 (patched RTL)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,800 of 6,890 registers, every output and macro input proved; the 90 others all in the frame timing
     - :doc:`timer_fix`
   * - first fixed base (``make fix``)
     - 1d1072d
     - ECO routed, ``signoff run`` stopped after most checks
     - passed (``slack``)
     - -
     - passed
     - 0
     - 0 router violations
     - ``electrical`` fails: one buffer drives 10 loads (limit 8)
     - :doc:`timer_fix`
   * - second fixed base
     - 285ec1b
     - ECO routed, ``signoff run --release`` stopped after ``equiv``
     - -
     - -
     - -
     - 0
     - 0 router violations
     - ``equiv`` fails: 30 registers behind a false copy of ``new_line``
     - :doc:`timer_fix`
   * - fixed base and fixed south-pin revision, release 1.2 (quoted in the README)
     - 10f6e03 (RTL 41e0820 with ``eco/frame_timing.patch``)
     - ``make fix``, ``make eco-fix``, ``signoff run --record`` and own checks on each: SIGNOFF PASS on each
     - +0.413 (max RC)
     - 0
     - +0.030 (fast)
     - 0
     - 0 (main deck; extra rules not run)
     - 13 and 36 ECO cells; 90.51 and 90.56 mW, clock 15.95 mW; pix_clk skew 0.538, insertion 2.769 (extracted)
     - :doc:`timer_fix`
   * - spare stage, first plan and first full attempt
     - e5a2837 (earlier versions of ``eco/spare_plan.py`` and ``eco/spare_cells.tcl``)
     - spare stage, stopped in antenna repair (``DPL-0036``)
     - -
     - -
     - -
     - 0
     - 1 antenna violation after the jumpers
     - 63 groups (reach 309 um), then 89 groups
     - :doc:`spare_cells`
   * - spared base, one diode a group (the base of the release 1.3 revisions below)
     - e5a2837
     - ``eco/spare_cells.tcl``, GDS, ``signoff run --record``: SIGNOFF PASS (30)
     - +0.415 (max RC)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (main deck)
     - 1,772 spare and tie cells (2.6%); 90.69 mW, clock 15.98 mW; pix_clk skew 0.535, insertion 2.770 (extracted)
     - :doc:`spare_cells`
   * - spared base, two diodes a group
     - this record's commit
     - ``eco/spare_cells.tcl``, GDS, spare report; ``signoff run --only`` of the layout and frozen checks
     - not run
     - -
     - not run
     - 0
     - not run
     - 1,861 spare and tie cells (2.7%); every kind but the flop within 243 um
     - :doc:`spare_cells`
   * - timer change in metal only, first three mappings (probes on the spared base before routing)
     - e5a2837 (earlier mappings in ``eco/timer_metal.tcl``)
     - mapping and placement-estimate slack, no wire changed
     - -1.470, -0.332 and -0.036 through the early start
     - -
     - -
     - -
     - -
     - 18 spare cells from groups 47, 56 and 57
     - :doc:`timer_metal`
   * - release 1.3 base (``eco/timer_metal.tcl`` on the spared base with one diode a group)
     - e5a2837
     - metal-only change, GDS, ``signoff run --record``: SIGNOFF PASS (30)
     - +0.257 (max RC)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (main deck)
     - 0 cells added, resized or moved; 18 spares used; 90.69 mW, clock 15.98 mW; skew 0.535, insertion 2.770
     - :doc:`timer_metal`
   * - release 1.3 south-pin revision (``eco/south_pins_metal.tcl`` on the release 1.3 base)
     - e5a2837
     - metal-only change, GDS, ``signoff run --record``: SIGNOFF PASS (30)
     - +0.257 (max RC)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (main deck)
     - 0 cells added, resized or moved; 36 corridor buffers used; 90.74 mW, clock 15.98 mW
     - :doc:`timer_metal`
   * - the kit's extra DRC rules on the release 1.3 base's GDS (working build, final scripts; ``signoff/paua_tdn_drc_extra.toml``, ``--only drc``)
     - adb462e (GDS), 899d138 (configuration)
     - ``signoff run --only drc`` with the extra rules, patience 3, 4 parts at a time: PASS, 3 h 07 min
     - -
     - -
     - -
     - -
     - 0 in all nine parts (main deck and extra rules)
     - the SRAMs are black boxes; density not checked
     - :doc:`drc_deck`
   * - reach of a spare flop under wider clock-attachment rules (``make flop-reach-bound`` on the release 1.1 base)
     - 8dd86f6
     - analysis of the routed base, no change
     - -
     - -
     - -
     - -
     - -
     - every ungated ``pix_clk`` net: 1,004.6 um to a pin; every clock net: 751.5 um, at least 494.5 um with a 50-um branch
     - :doc:`spare_cells`
   * - release run of release 1.3 (``make signoff`` from a clean clone, empty build folder, 8 threads)
     - 899d138
     - 1.1 base, spared base, both 1.3 revisions to GDS and ``signoff run --record`` on the three: SIGNOFF PASS (29 each, ``lock`` not applicable in the clone); 5 h 46 min, 34.8 GB peak
     - +0.414, +0.374, +0.374 (max RC)
     - 0
     - +0.031 (fast)
     - 0
     - 0 (main deck)
     - 1,861 spare cells (2.72%); 0 cells changed in metal; 90.69, 90.69, 90.74 mW; own checks passed, the flop reach listed; ``--release`` on both 1.3 revisions: SIGNOFF PASS (30)
     - :doc:`release13`
   * - trial at speed: the release 1.2 function at 10.0 ns (``make trial-100``)
     - 09c881c
     - detailed placement, then setup repair at placement on a copy
     - -1.060 before repair; -0.163 after (the 640 history-capture endpoints), -0.137 elsewhere
     - -111.85; -95.2 after
     - not read
     - not run
     - not run
     - 89,885 synthesized cells, 57% placed; about 104.5 mW on the workload (estimate)
     - :doc:`trial_100`
   * - 2.0 spare stage before the tree, on a copy of the repaired trial
     - ca8ab5e
     - spare stage and clock tree on the copy
     - -0.305 after the tree (placement estimates)
     - -5.93
     - +0.067 (fast)
     - not run
     - not run
     - 87 groups, 1,868 cells (2.72%), flops within 240.1 um; skew 0.358 ns, insertion 2.701 ns
     - :doc:`spare_cells_100`
   * - first 2.0 base (``make grt-100``)
     - 417e6f8 (route settings 5085c59)
     - global route with the stock repair
     - -0.763 (global-route estimates)
     - -9.0
     - not read
     - 0
     - not run
     - 85 spare groups with flops; chains of 20 to 31 buffers left by the repair
     - :doc:`route_100`
   * - 2.0 base routed and signed off in the working build (``make gds-100``, ``signoff run signoff/paua_tdn_100.toml --record``)
     - 5085c59 (RTL and scripts as at 7549dd4)
     - GDS; SIGNOFF PASS (29)
     - +0.118 (max RC); +0.549 by the route repair's own extraction
     - 0
     - +0.048 (fast)
     - 0
     - 0 (main deck)
     - 106.57 mW, clock 19.26 mW; insertion 2.915 ns, skew 0.557 ns; 1,826 spare cells, flops within 243.8 um
     - :doc:`route_100`
   * - 2.0 south-pin revision in metal only (``make eco-100``, ``signoff run signoff/paua_tdn_100_eco.toml --record``)
     - 5085c59
     - GDS; SIGNOFF FAIL on mutants only (25 of 30, status bench not yet named)
     - +0.118; depth output +0.92 at 6.2 ns
     - 0
     - +0.048 (fast)
     - 0
     - 0 (main deck)
     - 0 cells changed, 77 nets rerouted; 106.62 mW
     - :doc:`route_100`
   * - extra DRC rules on the release 1.3 south-pin GDS (rebuilt from 195058f)
     - 195058f
     - ``--only drc`` with every extra part: PASS in 6,213 s
     - -
     - -
     - -
     - -
     - 0 in all nine parts
     - -
     - :doc:`drc_deck`
   * - extra DRC rules on both 2.0 GDS files (working build, equal to the release run's)
     - 7549dd4 (routing 5085c59)
     - ``--only drc`` with every extra part: PASS in 7,568 s (base) and 6,821 s (south-pin)
     - -
     - -
     - -
     - -
     - 0 in all nine parts, both GDS files
     - -
     - :doc:`drc_deck`
   * - release run of release 2.0 (``make signoff`` in a clean clone beside the checkout)
     - 006639d, fast-forwarded to 615cb98 (bench cases only)
     - both 2.0 revisions to GDS; SIGNOFF PASS (29 and 30), every own check passes; 3 h 13 min, 18.3 GB summed
     - +0.118 (max RC), shift +1.271
     - 0
     - +0.048 (fast)
     - 0
     - 0 (main deck)
     - 106.57 and 106.62 mW, clock 19.26 mW; insertion 2.915 ns, skew 0.557 ns; 0 cells changed in metal, 77 nets
     - :doc:`release20`
   * - ``signoff run --release`` on both 2.0 revisions (release run's databases)
     - 615cb98
     - SIGNOFF PASS (30 and 31)
     - +0.118
     - 0
     - +0.048 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 26 of 30, 15 of 20
     - :doc:`release20`
   * - window bench and mutants, RTL before and after the mend of five faults
     - 59d51c2 with the patch (before), ac5f8b4 (after)
     - RTL simulation at 3x3, 5x5 and 7x7
     - -
     - -
     - -
     - -
     - -
     - 15 of 15 runs fail before, all pass after; mutants 90%/90% (1.4) and 86.7%/90% (2.1)
     - :doc:`rtl_mend`
   * - release run of releases 1.4 and 2.1 (``make signoff`` in a clean clone beside the checkout)
     - 918a785, fast-forwarded to ac5f8b4 (tests only)
     - all four revisions to GDS; SIGNOFF PASS (29, 30, 29, 30); own checks pass but the 1.4 spare share (3.03%); 3 h 13 min, 38.7 GB summed
     - 1.4 +0.276, 2.1 +0.002 (max RC)
     - 0
     - 1.4 +0.032, 2.1 +0.057 (fast)
     - 0
     - 0 (main deck)
     - 1.4 92.28 mW, 2.1 108.06 mW; insertion 2.813 and 2.940 ns, skew 0.549 and 0.553 ns; 0 cells changed in metal, 77 nets each
     - :doc:`release21`
   * - ``signoff run --release`` on both bases of releases 1.4 and 2.1 (release run's databases)
     - 6a00a32 (flow inputs of 918a785)
     - SIGNOFF PASS (30 and 30), after a first attempt failed only on ``record`` against a stale ``runs/signoff.csv``
     - 1.4 +0.276, 2.1 +0.002
     - 0
     - 1.4 +0.032, 2.1 +0.057 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 86.7% and 70% (1.4), 86.7% and 75% (2.1)
     - :doc:`release21`
   * - window bench, RTL before and after the mend of the history-write and row-buffer conflicts
     - 87b93be (before), 0322372 (after)
     - RTL simulation at 3x3, 5x5 and 7x7
     - -
     - -
     - -
     - -
     - -
     - 10 of 10 new runs fail before, all 25 runs pass after
     - :doc:`conflict_mend`
   * - release run of releases 1.5 and 2.2, first attempt (``make signoff`` in a clean clone beside the checkout)
     - e803d01
     - both bases to GDS and signed off; SIGNOFF FAIL on both (1.5 ``electrical``, 2.2 ``slack``); 2 h 49 min, 30.8 GB summed
     - 2.2 -0.092, recovery -0.426
     - -
     - not read
     - 0
     - 0 (router)
     - 2 pins 0.21 ns over the slew limit on the 1.5 base
     - :doc:`release22`
   * - release run of releases 1.5 and 2.2, kept attempt (second repair at sign-off's RC, same build folder)
     - 6069f55
     - all four revisions to GDS; SIGNOFF PASS on 1.5 (29, 30), SIGNOFF FAIL on 2.2 on ``slack`` alone; 2.2 spare distance 324.0 um
     - 1.5 +0.672, 2.2 -0.069 (max RC)
     - 2.2 -0.279
     - 1.5 +0.047, 2.2 +0.027 (fast)
     - 0
     - 0 (main deck)
     - 1.5 91.94 mW, 2.2 107.84 mW; insertion 2.759 and 2.831 ns, skew 0.549 and 0.535 ns; 0 cells changed in metal, 77 nets each
     - :doc:`release22`
   * - ``signoff run --release`` on both 1.5 revisions (release run's databases)
     - 3105871 (1.5 inputs of 6069f55)
     - SIGNOFF PASS (30 and 31)
     - +0.672
     - 0
     - +0.047 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 86.7% and 70%
     - :doc:`release23`
   * - release run of releases 1.5 and 2.3, first attempt (2.3 base from synthesis on the 2.2 run's build folder)
     - 3105871
     - 2.3 base to GDS; stopped during its sign-off run
     - -0.127 (second repair at sign-off's RC)
     - -
     - +0.056 (fast, flow's own)
     - 0
     - 0 (router)
     - 118 rebuffer cells removed at placement; 87 spare groups
     - :doc:`release23`
   * - release run of releases 1.5 and 2.3, kept attempt (last 100 MHz stage added, same build folder)
     - af2403a (sign-off of the 1.5 base); 8f4176c (the other three and the own checks)
     - all four revisions to GDS; SIGNOFF PASS (29, 30, 29, 30); every own check passes
     - 1.5 +0.672, 2.3 +0.072 (max RC)
     - 0
     - 1.5 +0.047, 2.3 +0.049 (fast)
     - 0
     - 0 (main deck)
     - 1.5 91.94 mW, 2.3 107.69 mW; insertion 2.759 and 2.877 ns, skew 0.549 and 0.548 ns; 20 buffers taken out by the last stage; 0 cells changed in metal, 77 nets each
     - :doc:`release23`
   * - ``signoff run --release`` on both 2.3 revisions (release run's databases)
     - 8f4176c (flow inputs of af2403a)
     - SIGNOFF PASS (30 and 31)
     - +0.072
     - 0
     - +0.049 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 86.7% and 75%
     - :doc:`release23`
   * - strict antenna check on the 1.5 base with the first diode stage (checkout's build folder)
     - 5fb1532 (diode stage), 9c5253e (check)
     - GDS; 5,564 diodes at the SRAM pins
     - 0.184 (flow's own, sign-off's RC)
     - -
     - 0.056 (fast, flow's own)
     - 0
     - strict antenna check: 0 SRAM inputs, one reset net at 200.7 (6 gates)
     - ``check_antennas`` reads 197.2 on that net
     - :doc:`release24`
   * - release run of releases 1.6 and 2.4 (``make signoff`` in a clean clone on the checkout's build folder)
     - 31294bd (sign-off runs), d8a8368 (own checks), flow inputs of 5dbe0a6
     - all four revisions to GDS; 1.6 base SIGNOFF PASS (30); 2.4 base SIGNOFF FAIL on ``routing`` and ``drc`` (2 Metal2 spacing markers); 1.6 south-pin PASS (31), 2.4 south-pin FAIL on the same two markers (29 passed)
     - 1.6 +0.728, 2.4 +0.071 (max RC)
     - 0
     - 1.6 +0.047, 2.4 +0.049 (fast)
     - 0
     - 1.6 0, 2.4 2 (main deck); strict antenna check 0 on all four
     - 1.6 92.04 mW, 2.4 107.81 mW; insertion 2.763 and 2.884 ns, skew 0.553 and 0.554 ns; every own check passes
     - :doc:`release24`
   * - ``signoff run --release`` on both 1.6 revisions (release run's databases)
     - 4943398 (flow inputs of 5dbe0a6)
     - SIGNOFF PASS (31 and 32)
     - +0.728
     - 0
     - +0.047 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 86.7% and 70%
     - :doc:`release24`
   * - both bases again from the clock trim with the trunk's patches held (checkout's build folder)
     - c82460e
     - both bases to GDS
     - 1.7 +0.184, 2.5 +0.066 (flow's own, sign-off's RC)
     - -
     - 1.7 +0.056, 2.5 +0.062 (fast, flow's own)
     - 0
     - 0 (router)
     - 72 and 82 patches held with the 18 trunk nets; every stage's figures as in release 2.4
     - :doc:`release25`
   * - release run of releases 1.7 and 2.5 (``make signoff`` in a clean clone, 2.5 sign-off runs again in a second clone)
     - c82460e (1.7 sign-off runs, every own check); a8ad87d (2.5 sign-off runs, pending rows removed)
     - all four revisions to GDS; SIGNOFF PASS (30, 31, 30, 31); every own check passes
     - 1.7 +0.728, 2.5 +0.071 (max RC)
     - 0
     - 1.7 +0.047, 2.5 +0.049 (fast)
     - 0
     - 0 on all four (main deck); strict antenna check 0 on all four
     - 1.7 92.04 mW, 2.5 107.81 mW; insertion 2.763 and 2.884 ns, skew 0.553 and 0.554 ns
     - :doc:`release25`
   * - ``signoff run --release`` on all four revisions (release run's databases)
     - a8ad87d
     - SIGNOFF PASS (31, 32, 31, 32)
     - +0.728, +0.071
     - 0
     - +0.047, +0.049 (fast)
     - 0
     - 0 (main deck)
     - mutants with the locked bench alone 86.7% and 70% (87.5 MHz), 86.7% and 75% (100 MHz)
     - :doc:`release25`
