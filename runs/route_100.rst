Global route of the 2.0 base
============================

The first 2.0 base (commit 417e6f8, 8 threads) went through placement with
the spare stage (85 groups, each with its flop, and the 36 corridor
buffers), the clock tree and the stock global route with its incremental
repair. The tree's own repair left setup at -0.169 ns on placement
estimates, with 1,954 hold buffers.

Global routing had no overflow (Metal2 25.4%, Metal3 27.4%, Metal4 6.7%,
Metal5 8.7% used) and 5,993,568 um of wire. Its repair left 26 endpoints
failing at the slow corner in ``func`` mode on global-route parasitics
(``make timing-groups-100``)::

    unit of the endpoint              cause        endpoints  worst ns    tns ns  cells
    guided filter, means and gain     logic depth         25    -0.763     -8.86     55
    guided filter, column statistics  wire                 1    -0.184     -0.18     41

All 25 gain-product endpoints start at one register of the reciprocal
(``rec[9]``). The worst path runs through a chain of 31 ``rebuffer`` cells,
each ``sg13g2_buf_1`` driving the next one, within 20 um of each other,
3.6 ns in all. The repair left three such chains (31, 22 and 20 cells) and
a fourth of 4. The chain's hold slack at the fast corner is +2.0 ns, so it
serves no hold repair.

Two changes were tried on that database and not kept:

==========================================  ==============  ==============
change                                      WNS (ns)        TNS (ns)
==========================================  ==============  ==============
stock repair (kept)                         -0.763 (func)   -9.0 (func)
chains removed, then setup repair without   -2.30 (flow)    -33.2 (flow)
new buffers
no repair at global route                   -1.72 (flow),   -472.2 (flow)
                                            -1.49 (func)
==========================================  ==============  ==============

Removing the 77 chained cells put the chains' loads back on a weak
``sg13g2_nand3_1`` (2.1 ns into 0.19 pF), and a repair without buffering
could not recover it. Without the repair at global route, 257 endpoints
failed in ``func`` mode across the column statistics, the window sums,
the reciprocal and the gain products, which shows that the tree's repair
on placement estimates is 1 to 1.5 ns short of the routed wires. The
stock repair therefore stays, the base is routed from it, and the repair
on the extracted wires after routing (``flow/route_repair.tcl``) is left
to close the gain products. The 1.x note that setup reads about 0.6 ns
worse at global route than once extracted was not checked on this base
before routing.

Detailed route and the repair on extracted wires
------------------------------------------------

Detailed routing took 30 minutes at 8 threads and ended with no router
violation and no antenna violation. The two clock-trim passes added delay
stages in front of the earliest subtrees, and the repair on the extracted
wires then found no setup violation at all::

    clock_trim: extracted, latest late 2.915 ns, earliest early 2.123 ns, least credit 0.054 ns
    route_repair: routed, setup WNS 0.549 ns (0 endpoints), hold WNS 0.011 ns
    route_repair: repaired, setup WNS 0.549 ns (0 endpoints), hold WNS 0.059 ns

The gain products that missed 0.763 ns at global route therefore pass
once the wires are extracted, so the estimate at global route was more
than 1.3 ns pessimistic on them, and the RTL keeps the gain product as it
is. A split of the product across stages 16 and 17, tried on a
standalone guided filter, gave stage 16 about 0.5 ns and took 2.6 ns from
stage 17, and was reverted. The route repair's slack is the flow's own
extraction in the flow's mode; on release 1.1 it read about 0.45 ns more
than sign-off.

The clock report on the final database (``make clock-100``):

==================  ==========  ======
figure              2.0 base    limit
==================  ==========  ======
insertion delay     2.915 ns    3.0 ns
skew                0.557 ns    0.6 ns
sinks on a clock    7,009       every
==================  ==========  ======

Both limits hold, with less margin than release 1.3 (2.770 ns and
0.535 ns). The spare flops of the 85 groups are among the sinks.

Sign-off of both 2.0 revisions
------------------------------

``signoff run --record`` on the working build, at 4 threads each, side by
side::

    SIGNOFF PASS paua_tdn_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL paua_tdn_100_eco (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The base's setup slack is +0.118 ns (slow, ``func``; ``shift`` +1.271 ns)
and its hold slack +0.048 ns (fast), with 106.57 mW on the workload and
19.26 mW of clock network. The sign-off's own extraction reads 0.43 ns
less than the route repair's, close to the 0.45 ns seen on release 1.1.
The south-pin revision, made by ``eco/south_pins_metal.tcl`` unchanged,
routed 77 nets and changed no cell (``frozen`` with ``base_layers``,
``clock_tree`` and ``outline`` passes, ``eco_changed_cells`` 0). Its
depth outputs keep +0.92 ns at the 6.2-ns budget (slow corner, the run's
own parasitics). Its mutant check failed at 25 of 30 because its
configuration named only the subframe-order bench besides the locked one,
and the status bench that catches survivor 25 was then added to it.

With the status bench in its configuration, ``signoff run
signoff/paua_tdn_100_eco.toml --only coverage,mutants`` passed (coverage
100% and 99.1%, mutants 26 of 30 and 17 of 20; the locked bench alone
83.3% and 70%). The full run of the south-pin revision was not repeated.
The hand-off views of both revisions were written from these databases
(``make views-100 views-eco-100``).
