Release 1.3 revisions in metal only
===================================

``eco/timer_metal.tcl`` on the spared base of :doc:`spare_cells`, then
``eco/south_pins_metal.tcl`` on its result, with the scripts of commit
e5a2837 and the mapping described below, at 8 threads.

Mapping of the timer change
---------------------------

``eco/timer_nets.py`` found the same decisions on the spared base as on
the base of release 1.1 (``abort``, ``cut``, ``fire_due`` and the two
centre roots, one FORMAT_ERROR gate on the cut), so the spare cells do not
disturb it. The gates of ``eco/timer_fix.tcl`` were then mapped onto the
nearest free spares, and the slack through the new gates was read on the
placement estimate before any wire changed.

=====================================================  =============================
mapping                                                slack through the early start
=====================================================  =============================
spares nearest the line-start logic, gates in the      -1.470 ns
order of release 1.2 (three groups, 150 to 300 um)
spares nearest the decisions' drivers, the early       -0.332 ns
start's gates first, OR as a multiplexer with a
constant 1
the same, with arm_full entering late through a        -0.036 ns
multiplexer
the same, OR as a NAND of both inverted inputs         +0.073 ns
(the mapping kept)
=====================================================  =============================

The path with the least slack runs from a later line or a cut through the
early start into the timer's count and on to FORMAT_ERROR. In the first
mapping it crossed from group 47 to 56 and 57, and each ``sg13g2_nor2_1``
on the way drove 60 to 90 fF of wire (0.80 and 0.86 ns). With the early
start's gates all in group 57, about 200 um from the decisions' drivers,
only the wire out from the base's driver and the wire back, driven by a
spare ``sg13g2_buf_4``, remain.

The cells used, with their distance from the mean place of the decisions'
drivers at (1397.0, 1677.7) um::

    later_n        spare_g57_nor2_1         sg13g2_nor2_1        185.7 um
    later          spare_g57_inv_1          sg13g2_inv_1         178.5 um
    early_n        spare_g57_nand2_1        sg13g2_nand2_1       177.0 um
    fire_due_n_0   spare_g57_inv_2          sg13g2_inv_2         165.5 um
    fire_due_or_0  spare_g57_nand2_0        sg13g2_nand2_1       199.4 um
    fire_due_0     spare_g57_buf_4          sg13g2_buf_4         200.7 um
    ready          spare_g57_mux2_0         sg13g2_mux2_1        210.3 um
    waiting        spare_g57_nor2_0         sg13g2_nor2_1        207.9 um
    abort_n        spare_g57_a21oi          sg13g2_a21oi_1       203.9 um
    abort          spare_g57_inv_4          sg13g2_inv_4         187.4 um
    outstanding_n  spare_g47_nand2_1        sg13g2_nand2_1       241.0 um
    outstanding    spare_g47_inv_1          sg13g2_inv_1         254.4 um
    cut            spare_g57_mux2_1         sg13g2_mux2_1        215.2 um
    cut_mark_n     spare_g47_inv_2          sg13g2_inv_2         250.6 um
    give_way       spare_g47_mux2_1         sg13g2_mux2_1        232.0 um
    centre_0       spare_g47_mux2_0         sg13g2_mux2_1        235.8 um
    centre_1       spare_g56_mux2_0         sg13g2_mux2_1        317.5 um
    giving_way     spare_g57_flop           sg13g2_sdfrbpq_1     142.6 um

``giving_way`` is the flop of group 57, on the clock leaf
``clknet_leaf_19_clock_tap_west_inner_middle_flops_net``, stitched in
front of ``u_filter.u_frame_timing.timer_row[1]``, a flop of the same
leaf. Slack through the decisions before routing, at the slow corner
(setup) and the fast corner (hold)::

    timer_metal:   slack through early_n    slow max    0.073 ns
    timer_metal:   slack through early_n    fast min    0.729 ns
    timer_metal:   slack through fire_due_0 slow max    0.073 ns
    timer_metal:   slack through fire_due_0 fast min    0.612 ns
    timer_metal:   slack through abort      slow max    0.191 ns
    timer_metal:   slack through abort      fast min    0.820 ns
    timer_metal:   slack through cut        slow max    0.770 ns
    timer_metal:   slack through cut        fast min    0.860 ns
    timer_metal:   slack through centre_0   slow max    1.566 ns
    timer_metal:   slack through centre_0   fast min    0.869 ns
    timer_metal:   slack through centre_1   slow max    3.088 ns
    timer_metal:   slack through centre_1   fast min    0.834 ns
    timer_metal:   slack through giving_way slow max    6.384 ns
    timer_metal:   slack through giving_way fast min    0.298 ns

Routing
-------

42 nets were routed with the trunk held. The router's violations fell from
135 to 0 in four passes, no antenna violation was found, and the step's
own check found all 435,695 cells (fill included) with the master and
place of the spared base.

The south-pin revision moved the 36 depth pins to the south edge and
connected each to its corridor buffer, 77 nets routed, no antenna
violation, and all cells with the master and place of the 1.3 base.

Sign-off
--------

``signoff run --record`` on each, two at a time beside the stages:

=============================  ===================  ===================  ===================
figure                         spared base          1.3 base             1.3 south-pin
=============================  ===================  ===================  ===================
verdict                        SIGNOFF PASS (30)    SIGNOFF PASS (30)    SIGNOFF PASS (30)
setup WNS (slow, max RC)       +0.415 ns            +0.257 ns            +0.257 ns
hold WNS (fast, min RC)        +0.031 ns            +0.031 ns            +0.031 ns
power, clock network           90.69, 15.98 mW      90.69, 15.98 mW      90.74, 15.98 mW
cells added, resized, moved    1,683, 0, 0          0, 0, 0              0, 0, 0
nets rerouted (``frozen``)     613                  49                   77
run time                       82 min               79 min               63 min
=============================  ===================  ===================  ===================

The setup slack of both release 1.3 revisions is the timer change's path
through the early start; it was +0.073 ns on the placement estimate and is
+0.257 ns extracted. ``make clock-report`` gives 2.770 ns of insertion and
0.535 ns of skew on all three, as on the 1.1 base (2.769 and 0.538 ns)
within the 40 spare sinks. The subframe-order bench passes all 12 runs on
the gate netlists of both release 1.3 revisions, and scan shift passes on
the spared base with its 40 tied spare flops skipped.

On the spared base of the final scripts
---------------------------------------

``eco/timer_metal.tcl`` also ran on the spared base with two diodes in
each group (the scripts of this record's commit). The mapping, the cells
used and the slack before routing are the same as above, since the
groups and their logic cells are. After routing, one net broke the
antenna rule after the jumpers and took a spare diode of group 57, and the
rule then held::

    timer_metal: spare_g57_diode_1 on net21850, 40.9 um from its load place16997/A
    timer_metal: antennas clean after 1 rounds of spare diodes
    timer_metal: 435686 cells, each with its master and place of the spared base

Its GDS was built; the south-pin revision and the sign-off were not run on
it.
