Global route with a gap in each column-statistics pair
======================================================

The first global route (:doc:`global_route_first`) did not converge
because the upper pair of column-statistics macros blocked every vertical
wire between the guided filter and the pairs' lane. The two macros of each
pair were moved apart from 60 to 300 um (``COLUMN_GAP`` in
``flow/floorplan.py``), with nothing else changed. The run went from the
synthesized netlist of the RTL of commit 41e0820 through floorplan,
placement, the stock clock tree and global routing at 6 threads.

The router converged after 9 extra iterations, and the antenna repair that
follows it cleared its 375 violations::

    [INFO GRT-0096] Final congestion report:
    Total          4719174        635846           13.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5680454 um
    [INFO GRT-0012] Found 0 antenna violations.

``make timing`` (``flow/report_timing.tcl``) on ``5_1_grt.odb``, with
parasitics from the global route and the propagated clock tree::

    slow setup wns -0.520 tns -6.261 hold wns -0.027 tns -0.027
    fast setup wns 5.583 tns 0.000 hold wns -0.029 tns -0.086

====================================  ================  ================
figure                                60-um gap         300-um gap
====================================  ================  ================
overflow after global routing         497, stopped      0
setup WNS, slow, after placement      +0.003 ns         +0.430 ns
setup WNS, slow, after global route   not reached       -0.520 ns
hold WNS, slow / fast, global route   not reached       -0.027 / -0.029 ns
pix_clk insertion delay (max late)    4.638 ns (CTS)    4.507 ns
pix_clk skew with CPPR                1.343 ns (CTS)    1.252 ns
====================================  ================  ================

The worst setup path is still the reciprocal's division step
(``u_reciprocal.divisor[2]`` to ``remainder[21]``), 0.52 ns short with
the late clock of the stock tree, which is within 5% of the period. The
hold repair after the clock tree left only a few tens of picoseconds.
``tests/check_floorplan.py`` passes on the placed database of this run.

The clock tree still misses both of its limits, so the planned trunk is
the next change. Not run: detailed routing, and the shift mode at global
route.
