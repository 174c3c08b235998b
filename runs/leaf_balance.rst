Leaf balance and clean-checkout sign-off
========================================

``make signoff`` from a clean clone of commit c42d46f at 8 threads, with
the routing scripts of commit c94aaaf (taken in before the clock-tree step;
the stages before it read no changed file). Synthesis, floorplan and
placement gave the same databases as the earlier incremental build, byte
for byte. The flow took 2 hours 5 minutes to GDS, 49 minutes of it in
detailed routing.

Cause
-----

The first complete sign-off run (:doc:`signoff_first`) failed fanout on
35 pins, clock slew on one pin, and missed the skew limit by 0.038 ns. The
tree builder had left the root buffer of each larger gated tree driving 16
loads, and had hung one register of the guided filter on an upper tree
net, 425 um from its driver, which gave its clock pin 176.75 ps of slew at
the typical corner. The clock report at global route showed the skew set
by the spread inside one gated tree (a column-statistics gate with 221
registers from 2.097 to 2.622 ns), which a balance of whole branches
cannot remove.

Fix
---

``flow/clock_balance.tcl`` now works on the tree's nets and leaves:

* a net over 8 loads gets a copy of its driver on the same input net (35
  copies, so no sink got deeper);
* a register on an upper tree net gets its own ``sg13g2_buf_4`` (14);
* every leaf gets ``sg13g2_buf_4`` stages up to the latest leaf (1,351
  leaves, 2,784 stages of 0.129 ns).

The balance of whole branches that it replaces had left the latest sink
0.26 ns above its own target (3.046 ns planned, 3.303 ns found, placement
estimate), so the leaves would all have been raised to that.

Global routing now estimates wires at 1.12 times the nominal resistance
and capacitance, as sign-off's slow corner does, and repairs with 30%
slew and 20% capacitance margins and a 0.2-ns setup margin. Its timing
repair removed buffers and left five nets at 9 or 10 loads, so
``flow/global_route_post.tcl`` runs the design repair once more after it.

Results
-------

=====================================  ===============  ===============
figure                                 first sign-off   this run
=====================================  ===============  ===============
pix_clk insertion, placement estimate  3.104 ns         3.075 ns
pix_clk skew, placement estimate       0.580 ns         0.413 ns
pix_clk insertion, global route        2.774 ns         2.743 ns
pix_clk skew, global route             0.578 ns         0.624 ns
pix_clk insertion, extracted           2.897 ns         2.845 ns
pix_clk skew, extracted                0.638 ns         0.621 ns
clock buffers (with delay stages)      2,044            4,493
hold buffers at the clock tree         2,155            2,311
flow's setup WNS, extracted            -0.04 ns         +0.35 ns
sign-off setup WNS, maximum RC         -0.730 ns (6)    -0.456 ns (2)
sign-off slew pins over                44               47
sign-off capacitance pins over         38               26
sign-off fanout pins over              35               0
sign-off clock pins over 150 ps        1                0
router violations, antennas            0, 0             0, 0
design area                            6,840,162 um2    6,910,951 um2
=====================================  ===============  ===============

Fanout and clock slew now pass. Skew improved only slightly, because the
leaves were evened out on placement estimates, which take every clock wire
on Metal4. At global route the earliest sinks were the read-data capture
registers of bank 4 (2.056 ns early, 2.336 ns late) and the latest the
registers of filter lane 17 (2.743 ns)::

      skew        0.624 ns, late at one sink minus early at another less their common-path credit
        late  u_filter.centre_amplitude[130]$_DFF_PN0_/CLK                 2.743
        early u_temporal.gen_bank[4].u_bank.captured_data[58]$_DFF_PN0_/CLK 2.056

The remaining setup, slew and capacitance misses sit on nets that global
routing already sends around the column-statistics macros: the net into
``column_ai[11]`` spans 187 um and is routed over 962 um, mostly on
Metal5 over the macros, where extraction finds 229 fF, well above the
global-route estimate. Placement buffers of the bank address lanes
(``sg13g2_buf_1`` on 1.35 mm) break the capacitance limit the same way::

     1    0.232    2.946    2.260   11.215 ^ _100263_/X (sg13g2_xor2_1)
    [INFO GRT-0240] Net _015915_ detailed route wire length: 962.37um
    [INFO GRT-0240] Net net23911 detailed route wire length: 1350.48um

Leaf balance at global route (not kept)
---------------------------------------

To take the routed clock wires into account, one run from the same clock
tree routed the design in the global-route hook, evened out the leaves
again on the global-route estimate (1,727 more stages, latest leaf
2.716 ns) and let the stage route it anew. Its first attempt stopped in
the placer (``Signal 8`` in ``dpl::Opendp::pointOffMacro`` from
``insert_buffer``) until ``detailed_placement`` had set up the placer's
grid. At global route it gave 0.549 ns of skew, but the latest sink
rose to 2.908 ns and setup fell to -0.67 ns (TNS -1.06 ns) against
+0.08 ns, so the change was not kept::

    PASS pix_clk insertion delay 2.908 ns, limit 3.0 ns
    PASS pix_clk skew 0.549 ns, limit 0.6 ns
    worst slack max -0.67
