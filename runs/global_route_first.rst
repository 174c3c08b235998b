First global route
==================

Global routing was started on the stock clock tree (see
:doc:`clock_tree_stock`) with the flow's layer adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15). It did not converge and was stopped
after about 40 minutes in its extra iterations. Each round of 30 extra
iterations started near 1,700 overflowed edges and ended near 500, and the
router began to drop the non-default rules of clock nets::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_u_temporal.gen_bank\[6\].u_bank.port_clk

===============================  ==============  ==============  ==============
congestion report                5 iterations    15 iterations   25 iterations
===============================  ==============  ==============  ==============
total overflow                   1,761           1,202           497
===============================  ==============  ==============  ==============

Cause
-----

Of the 486 overflowed edges after 25 iterations, 418 have a capacity of 0,
and they lie over the upper pair of column-statistics macros
(y = 975 to 1,112 um, x = 10 to 1,476 um) and in the 120-um lane below
it. The upper pair is R0, so its pins face down into the lane that it
shares with the lower pair, while the guided filter that reads and writes
both pairs is placed above the upper pair. Every vertical wire between
the lane and the filter must cross the upper pair, which blocks Metal1 to
Metal4, and Metal5 runs horizontally. The only free vertical paths are
the 60-um gap between the two macros of the pair and the channel east of
x = 1,476 um.

Fix for the next run
--------------------

The column-statistics macros need vertical passages to the filter:
either a wider gap between the two macros of each pair, or all four
macros turned so that their pin edges face the filter. Both keep the
macros at the west end. The change goes into ``flow/floorplan.py`` and
``tests/check_floorplan.py`` together, and is judged at global route
before any detailed routing.

Not run: detailed routing, antenna repair, the timing and the clock report
at global route.
