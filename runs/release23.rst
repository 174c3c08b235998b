Release run of releases 1.5 and 2.3
===================================

Command and machine
-------------------

Release 2.2 missed setup by 0.069 ns on seven reciprocal endpoints, and
its spare report failed on two clock cells (:doc:`release22`). Release
2.3 is the 100 MHz base built again from synthesis with three changes to
its flow, all in files that only the 100 MHz flow reads. Release 1.5 is
unchanged: none of its stages' content stamps changed and none of its
stages ran again.

A clean clone of commit 3105871, placed beside the working checkout, ran
``make signoff`` at the Makefile's default of 8 threads, on the build
folder of the release 2.2 run, whose stamps then redid every 100 MHz
stage from synthesis (the netlist came out identical) and no 87.5 MHz
stage. Beside it ran ``signoff run --release`` on both 1.5 revisions
(6 threads each, one after the other) and short OpenROAD sessions on
copies of the databases. ``/usr/bin/time -v`` timed the runs, and a
sampler wrote, every 20 s, the machine's used memory and the summed
resident memory of the processes below the run's ``make``.

First attempt
-------------

The placement repair's buffering move had strung seven runs of 16 to 22
single-fanout ``rebuffer`` cells, each run within 10 um, on side paths
of the reciprocal, and the failing paths of release 2.2 went through
them. ``flow/place_repair_100.tcl`` now removes every such run and
repairs again without buffering. On the same placement::

    worst slack max 0.01
    place_repair_100: 118 rebuffer cells in runs of single-fanout buffers
    [INFO RSZ-0026] Removed 118 buffers.
    worst slack max -0.01
    worst slack max 0.11

The tree builder roots the tree below each tap's flop buffer at the
centre of its sinks' bounding box, and at the north-east tap of release
2.2 the spare flops had stretched that box so that the root lay 311 um
from the nearest spare group. ``flow/post_cts_100.tcl`` moves such a
root, with the flop buffer, to the centre of the tap's functional flops.
On release 2.2's placement it moved that one root, and the spare report
on the clock-tree database passed (largest distance 244.0 um). On the
new placement (87 groups) no root was out of reach, so it moved none,
and the spare report on the clock-tree database passed.

The stages ran from 09:16 to 10:55 UTC, detailed routing in 23 minutes.
Global routing had no overflow. The second repair then reported::

    route_repair_slow_rc: slow corner at sign-off's RC, setup WNS -0.174 ns (48 endpoints)
    route_repair_slow_rc: repaired, setup WNS -0.128 ns (3 endpoints)
    route_repair_slow_rc: routed again, slow corner at sign-off's RC, setup WNS -0.127 ns (3 endpoints)

The worst path again runs from ``u_reciprocal.divisor_triple[1]`` to
``remainder[11]``, now with no run of rebuffer cells, but through 21
repair buffers (``place*`` from the design repairs at placement and
``rebuffer*``) that take 3.28 ns of its 9.42 ns. Several of them drive a
single pin a few um away. The repairs on the routed base size cells and
insert buffers, and none of them takes a buffer out. The run was stopped
at 11:16, during the sign-off runs.

Fix and kept attempt
--------------------

``flow/route_unbuffer_100.tcl``, a stage after the second repair of the
100 MHz base, takes out every buffer on a path within 0.1 ns of failing
at sign-off's slow-corner RC that drives one pin within 20 um and keeps
0.2 ns of hold slack at the fast corner. The removal is made by hand
under incremental global routing, since ``remove_buffers`` stopped there
on GRT-0703 in the release 2.2 run, and the touched nets are routed
again. On a copy of the first attempt's database, and then in the
release run::

    route_unbuffer_100: 20 buffers to take out: place12659 place12700 rebuffer35033 ...
    route_unbuffer_100: routed again, slow corner at sign-off's RC, setup WNS 0.067 ns (0 endpoints)

The clone was fast-forwarded to commit af2403a, and ``make signoff``
ran again on the same build folder from 11:16. Only the new stage and
the final stage of the 100 MHz base ran before the sign-off runs.
Only the new stage and the final stage of the 100 MHz base ran before
the sign-off runs; the 1.5 sign-off run and both metal-only south-pin
stages ran again from their unchanged inputs. The sign-off run of the
2.3 base passed every slack item and failed only on the stale pending
row of release 2.2::

    FAIL  slack        39 of 40 items passed, 1022 s
            fail pending/*: nothing fails under the pending row paua_tdn_100:slack: remove the row

That run was stopped at 11:52, the 2.2 setup rows were removed from
``signoff/pending`` (commit 8f4176c, no flow input changed), the clone was
fast-forwarded, and ``make signoff-100-run`` ran by hand (11:52 to
12:35). The make stopped after its second phase because of the stopped
run, and its last phase (``eco-signoff-run eco-signoff-100-run checks``)
was started by hand at 12:14, at commit 8f4176c, with the Makefile's own targets and thread
counts; it ended at 13:00 with exit status 0. ``make views views-eco
views-100 views-eco-100 image image-100`` ran from 12:31 to 12:45.
``signoff run --record`` printed::

    SIGNOFF PASS paua_tdn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_100_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on all four revisions, the 2.3 spare report
included (87 groups, 2.41%, every kind within 242.1 um). ``signoff run
--release`` gave SIGNOFF PASS on the 1.5 base (30 checks, 09:17 to
09:48) and the 1.5 south-pin revision (31 checks, to 10:38), with the
locked bench alone at 86.7% of mutants and 70% in control.

=================================  ============  ============  ============
figure                             2.2 base      2.3 first     2.3 kept
=================================  ============  ============  ============
placement repair, WNS (ns)         +0.011        +0.109        +0.109
global route repair, WNS (ns)      -1.029        -0.943        -0.943
second repair, routed (ns)         -0.073        -0.127        -0.127
last stage, routed (ns)            -             -             +0.067
sign-off setup WNS, slow (ns)      -0.069        not judged    +0.072
sign-off hold WNS, fast (ns)       +0.027        not judged    +0.049
insertion / skew (ns)              2.831/0.535   -             2.877/0.548
power / clock network (mW)         107.84/18.86  -             107.69/18.37
spare groups, share, reach         89, 2.47%,    87            87, 2.41%,
                                   324.0 um                    242.1 um
=================================  ============  ============  ============

The figures before sign-off are the flow's own, at placement estimates,
global-routing estimates and the extraction scaled to sign-off's slow
corner. The clock network is the clock tree's buffers, its delay stages
and the clock gates in ``flow/power_groups.py`` on the sign-off run's
power of each instance; the 2.2 figure was taken before and its method
was not recorded.

Memory
------

The summed resident memory below the first attempt's ``make`` peaked at
32.6 GB and the machine's use at 38.1 GB (11:07, two sign-off runs and
both south-pin stages). In the last phase the machine's use peaked at
42.4 GB at 12:44, with three sign-off runs, the own checks and the views
side by side, 5 GB short of the machine's 47 GB.

Not run
-------

After the release run, ``signoff run --release`` on the 2.3 base and
south-pin revision (6 threads each, side by side, 13:00 to 13:33) gave
SIGNOFF PASS with 30 and 31 checks, the locked bench alone at 86.7% of
mutants and 75% in control. The kit's extra DRC rules were not run. The 34 cells in runs
of rebuffer cells that the repair at global routing strung on the 2.3
base (32 at the end) were not taken out, and the root move of
``flow/post_cts_100.tcl`` moved no root in this run.
