Release run of releases 1.7 and 2.5
===================================

Cause
-----

Both 100 MHz revisions of release 2.4 failed ``routing`` and ``drc`` on
two Metal2 spacing markers (M2.b, 0.21 um), each between a ``pix_clk``
trunk net and an SRAM tie net that the diode stage had routed again::

    Metal Spacing/Metal2: clock_tap_west_outer_north_net and net3168 at 417.120 2186.285 um
    Metal Spacing/Metal2: clock_tap_west_outer_south_net and net36 at 637.920 874.227 um

The marker box on the first lay between ``net3168``'s Metal2 jog at
y = 2186.20 um and a Metal2 shape of the trunk net from y = 2186.37 to
2186.94 um under the trunk's via stack. In the routed DEF that shape is a
patch of the trunk's wire, the rectangle that the router adds at a via
for minimum area::

    NEW Metal2 TAPER  ( 417120 2186940 ) RECT ( -100 -570 100 0 )

While a stage routes, ``flow/held_nets.tcl`` makes each trunk net a
special net and copies its wire into special shapes. The copy walked the
wire with the path iterator, which returns segments and vias but no
patches, so the router saw no metal there and left 0.17 um. The 18 trunk
nets of the 2.4 base have 82 patches. Every stage that holds the trunk
(clock trim, both repairs after routing, the 100 MHz unbuffering, the
diode stage and the metal-only south-pin stage) had the same gap; only
the diode stage's routes met a patch.

Fix
---

``flow/held_nets.tcl`` adds each patch of a held wire to its special
shapes. The decoder gives a patch's point and layer, and its offsets are
read from the wire's own codes, because the decoder passes them only
through output arguments that Tcl can't take. The procedure stops if the
two counts disagree. Held at the 2.4 base's 5_7 database, the trunk
showed its Metal2 patch at (417.02, 2186.37) to (417.22, 2186.94) um. The
stages now report::

    87.5 MHz  held_nets: 18 nets held with 415 shapes, 72 of them patches
    100 MHz   held_nets: 18 nets held with 434 shapes, 82 of them patches

In the new 100 MHz base, ``net3168`` jogs at y = 2185.58 to 2185.78 um,
0.59 um from the patch, and ``net36`` ends 1.01 um below the southern
trunk's patch. The flow's final step now runs the flow's ``do-`` targets,
since its own rules judge by file dates and would run synthesis again in
a fresh checkout.

Command and machine
-------------------

Both bases ran again from the clock trim (``5_4``) in the working
checkout at commit c82460e, side by side at 8 threads, from 21:05 to
22:20 UTC. Every stage repeated the figures of release 2.4::

    route_repair_slow_rc: repaired, setup WNS -0.128 ns (3 endpoints), hold WNS 0.056 ns       (100 MHz)
    route_unbuffer_100: routed again, slow corner at sign-off's RC, setup WNS 0.067 ns (0 endpoints)
    macro_diodes: slow corner at sign-off's RC, setup WNS 0.184 ns (0 endpoints), hold WNS 0.056 ns   (87.5 MHz)
    macro_diodes: slow corner at sign-off's RC, setup WNS 0.066 ns (0 endpoints), hold WNS 0.062 ns   (100 MHz)

A clean clone of c82460e then ran ``make signoff`` at the Makefile's
default of 8 threads on the same build folder from 22:29 to 00:05
(1 h 36 min, ``/usr/bin/time -v``; the largest process took 11.0 GB, and
a sampler read at most 38.2 GB used on the machine). Its content stamps
redid no base stage. Both bases' sign-off runs, both metal-only south-pin
stages and all four strict antenna checks ran in it, with every own
check.

Its 2.5 base run found no routing fault and no DRC marker, and failed
only because ``signoff/pending`` still listed them::

    fail pending/*: nothing fails under the pending row paua_tdn_100:routing: remove the row
    fail pending/*: nothing fails under the pending row paua_tdn_100:drc: remove the row

The rows were removed (commit a8ad87d). The make's 2.5 south-pin sign-off
run, which would have met the same rows, was stopped after 9 minutes, so
the make ended with an error, and both 2.5 sign-off runs ran again by hand
in a second clean clone at a8ad87d. ``make signoff-100-run`` ran from
23:23 to 00:02. ``make eco-signoff-100-run`` built the 2.5 south-pin stage
again, because that clone's scripts are newer than the stage's database;
its first start, at 8 threads, was stopped within a minute, and it ran at
4 threads as in ``make signoff``. The own checks of the 2.5 south-pin
revision (spare pool, clock report, floorplan and ECO check, strict
antenna check, scan shift and the subframe-order bench on its netlist) and
its views then ran again on the new database.

Four sign-off runs side by side were too many. From 00:10 the 1.7
``--release`` runs (6 threads each), the 2.5 south-pin sign-off run and,
from 00:15, the 2.5 base's ``--release`` run shared the machine. The used
memory reached 48.2 GB at 00:41. The kernel's out-of-memory killer ended
the 2.5 south-pin sign-off run and the 1.7 south-pin ``--release`` run,
and the 2.5 base's ``--release`` run was stopped by hand at 00:49. The
three ran again from 00:59, at 4 threads each, through
``signoff run`` with the Makefile's arguments. With three runs at once the
machine reached 44.6 GB at 01:31, and a watchdog stopped the 2.5 base's
``--release`` run, which then ran again with only one other run beside it.

Results
-------

::

    SIGNOFF PASS paua_tdn: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS paua_tdn_eco_metal: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS paua_tdn_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  routing      6 of 6 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 2277 s
    SIGNOFF PASS paua_tdn_100_eco: 31 passed; not applicable: rebuilt, levels, record

``--record`` wrote the same figures as the committed record, so
``runs/signoff.csv`` is unchanged. The 2.5 base's run took 39 minutes
and the 2.5 south-pin revision's 53 minutes, and the longest checks of
the two 1.7 runs ended 43 and 49 minutes after their start.
``signoff run --release`` on the same databases and record gave::

    SIGNOFF PASS paua_tdn: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS paua_tdn_eco_metal: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS paua_tdn_100: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS paua_tdn_100_eco: 32 passed; not applicable: rebuilt, levels

With the locked bench alone, mutants stood at 86.7% and 70% in control
(87.5 MHz) and 86.7% and 75% (100 MHz). The last 2.5 ``--release`` runs
ended at 02:46.

The strict antenna check found no marker on any of the four final GDS.
Every own check passed on all four revisions: the spare report with its
self-test (1,889 cells and 2.71%, every kind within 245.2 um at 87.5 MHz;
1,868, 2.41% and 242.1 um at 100 MHz) and the spare pool, the clock
report (``pix_clk`` 2.763 ns and 0.553 ns, 2.884 ns and 0.554 ns), scan
shift through all nine chains, the subframe-order bench on each gate
netlist (13 of 13), the four-state checks, the floorplan and ECO checks,
the window benches, the history assertion and the mutant of the subframe
mark. ``flow/power_groups.py`` on the sign-off runs' power gives a clock
network of 16.29 mW (87.5 MHz) and 18.41 mW (100 MHz).

=================================  ==============  ==============  ==============  ==============
figure                             1.6 base        1.7 base        2.4 base        2.5 base
=================================  ==============  ==============  ==============  ==============
sign-off setup WNS, slow (ns)      +0.728          +0.728          +0.071          +0.071
sign-off hold WNS, fast (ns)       +0.047          +0.047          +0.049          +0.049
insertion / skew (ns)              2.763/0.553     2.763/0.553     2.884/0.554     2.884/0.554
power / clock network (mW)         92.04/16.29     92.04/16.29     107.81/18.41    107.81/18.41
strict antenna markers             0               0               0               0
routing / DRC markers              0/0             0/0             2/2             0/0
=================================  ==============  ==============  ==============  ==============

Views
-----

``make views``, ``make views-eco``, ``make views-100`` and ``make
views-eco-100`` ran in the working checkout on the four signed-off
databases (the 2.5 south-pin views from its second build, 01:08 to
01:13). Each folder under ``build/views`` holds the GDS, LEF, Liberty at
the slow, typical and fast corners, each from a session of its own, the
netlist, SPEF at maximum, nominal and minimum RC, the ``func`` and
``shift`` SDC and the pin plan. On the 87.5 MHz base, ``depth_valid``
rises at the smallest load 4.28 ns after the clock in the slow model,
2.66 ns in the typical and 1.74 ns in the fast one. Sizes in bytes:

=======================  =============  =============  =============  =============
file                     1.7 base       1.7 south      2.5 base       2.5 south
=======================  =============  =============  =============  =============
``paua_tdn.gds``         100,011,178    100,028,588    103,197,884    103,214,076
``paua_tdn.lef``         35,717         35,465         35,717         35,471
``paua_tdn.v``           9,060,104      9,061,868      9,637,686      9,639,450
``paua_tdn_slow.lib``    87,438         87,438         87,431         87,431
``paua_tdn_max.spef``    72,657,581     72,684,510     75,892,749     75,917,254
``paua_tdn_pins.csv``    30,452         30,420         30,452         30,420
=======================  =============  =============  =============  =============

Not run
-------

The kit's extra DRC rules were not run on these GDS. The GDS of releases
1.6 and 2.4 were overwritten by this run, so whether the 87.5 MHz layout
changed beyond its sign-off figures was not compared.
