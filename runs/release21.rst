Release run of releases 1.4 and 2.1
===================================

Command and machine
-------------------

A clean clone of commit 918a785, placed beside the working checkout, ran
``make signoff`` at the Makefile's default of 8 threads. Both flows ran
side by side at 8 threads each, and then at most two sign-off runs at a
time at 4 threads each. Its ``build`` was a link to an empty folder. The
run started at 18:55 UTC on 2026-12-24. The machine has 15 cores and
47 GB. Beside it ran only bench, mutant and window-bench simulations of
at most 4 threads in the working checkout.

One commit reached the clone by fast-forward while the flows ran, at
about 19:13 UTC, during placement (ac5f8b4). It adds the tests of the RTL
faults, their cases and run lists, and the ``window-bench`` targets. No
file that a flow stage reads changed, the content stamps of every stage
stayed the same and no stage ran twice. Every sign-off run therefore ran
the benches at commit ac5f8b4, and the own checks ran the window bench.

``/usr/bin/time -v`` timed ``make signoff``. A sampler wrote, every 20 s,
the machine's used memory (``free -m``) and the summed resident memory of
every process below the run's ``make``, threads excluded. It counted each
thread as a process until 19:21 UTC, and those samples are discarded.

Stages
------

=================================================  ============  ============
stage                                              1.4 (UTC)     2.1 (UTC)
=================================================  ============  ============
synthesis                                          18:55-19:00   18:55-19:02
floorplan, placement and the spare stage           19:00-19:14   19:02-19:14
clock tree                                         19:14-19:20   19:14-19:20
global routing                                     19:20-19:30   19:20-19:37
detailed routing                                   19:30-20:22   19:37-20:23
extraction, clock trim, route repair               20:22-20:34   20:23-20:41
fill, final report and GDS                         20:34-20:37   20:41-20:46
south-pin revision in metal only, to GDS           20:47-21:00   20:47-21:01
``signoff run --record``, base                     20:47-21:23   20:47-21:27
``signoff run --record``, south-pin                21:28-22:05   21:28-22:06
own checks (``make checks``), 1.4 then 2.1         21:28-22:08   21:28-22:08
=================================================  ============  ============

Both bases took 1 h 42 min (1.4) and 1 h 51 min (2.1) from the empty
folder to their GDS, side by side. ``make signoff`` ended at 22:08 UTC
with exit status 2, from the spare report of the 1.4 base (below), after
a wall time of 3 h 12 min 55 s (``/usr/bin/time``). The largest single
process (a sign-off run) reached 11.0 GB of resident memory. The summed
resident memory of the run and the machine's use both peaked at 38.7 GB,
at 21:53 UTC, during the two south-pin sign-off runs beside the own
checks.

Sign-off
--------

``signoff run --record`` printed::

    SIGNOFF PASS paua_tdn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_100_eco: 30 passed; not applicable: rebuilt, levels, faults, record

======================================  ==============  ==============  ==============  ==============  =================
figure                                  1.4 base        1.4 south       2.1 base        2.1 south       limit
======================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)            +0.276          +0.276          +0.002          +0.002          0
hold WNS, fast, min RC (ns)             +0.032          +0.032          +0.057          +0.057          0
power / clock network (mW)              92.28/18.19     92.33/18.19     108.06/18.75    108.12/18.75    95/20, 108.5/22.8
IR drop (%)                             0.131           0.131           0.101           0.101           3
logic cells / synthesized               45,333/90,312   the same        45,474/90,585   the same        64,000/96,000
utilization (%)                         56.8            the same        57.8            the same        -
======================================  ==============  ==============  ==============  ==============  =================

The slowest path of release 2.1 runs inside the column statistics, from
``stored[47]`` to ``column_aa[24]``, with +0.0022 ns. The route repair on
the flow's own extraction had read +0.358 ns (``route_repair: repaired,
setup WNS 0.358 ns (0 endpoints)``), above its 0.2-ns margin, so it
repaired nothing, and sign-off's maximum RC took the rest. At global
route the 2.1 base read -0.88 ns (TNS -11.3 ns, 23 endpoints, most in
the reciprocal, none in the mended logic), which the routed wires cleared.

Own checks
----------

===============================  ==================  ==================  ==================  ==================
check                            1.4 base            1.4 south-pin       2.1 base            2.1 south-pin
===============================  ==================  ==================  ==================  ==================
clock report (insertion, skew)   2.813, 0.549 ns     2.813, 0.549 ns     2.940, 0.553 ns     2.940, 0.553 ns
spare report                     **fail**: 3.03%     -                   pass: 2.45%         -
spare pool (none used)           -                   pass                -                   pass
scan shift, nine chains          pass                pass                pass                pass
subframe-order bench, netlist    12 of 12            12 of 12            12 of 12            12 of 12
floorplan and ECO checks         pass                pass                pass                pass
four-state check                 pass                                    pass
window bench                     pass (7 runs)                           pass (8 runs)
history assertion on mutant      -                                       pass
===============================  ==================  ==================  ==================  ==================

The spare report of the 1.4 base::

    groups: 91
    spare cells: 1952 with 369 ties, 3.03% of 64319 standard cells (not counting fill, macros, base antenna diodes and spares)
    SPARE FAIL: share: 3.03% of the standard cells, expected 1% to 3%

Every kind lies within 244.1 um of every standard cell (the flops, at
most). Its self-test, which ``make`` skipped after the failure, was run by
hand on the run's database and rejected all four bad copies. The 2.1 base
has 90 groups, 1,931 cells with 365 ties, 2.45% of 78,734 standard cells,
every kind within 243.1 um. The 87.5 MHz base holds fewer standard cells,
because its flow has no setup repair at placement, while its spare plan
keeps one more group, so its share lands 0.03 points over the goal. A
cap on the number of groups, or fewer tie cells a group, needs a new run
from placement, which did not fit into this session. The miss stands in
``signoff/pending``.

After the run
-------------

``make views views-eco views-100 views-eco-100`` wrote the hand-off views
of all four revisions from the run's databases (GDS, LEF, Liberty at
three corners, netlist, SPEF at three corners, both modes' SDC and the
pin plan), and ``make early-100 check-floorplan-100`` passed on its placed
2.1 base.

A first ``signoff run --release`` of the 1.4 base failed only on
``record``::

    fail excepted_endpoints: 14122, recorded as 14026 (within 0.02)
    fail wire_length_um: 4.9333e+06, recorded as 4.6928e+06 (within 9.39e+04)
    SIGNOFF FAIL paua_tdn (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clone's ``runs/signoff.csv`` had been set back to commit ac5f8b4, which
still held the figures of release 1.3, before the run; the figures of
this run are recorded in commit 6a00a32. The 2.1 run was stopped for the
same reason, the clone was fast-forwarded to 6a00a32 (documents and
``runs/signoff.csv`` only), and both ``--release`` runs started again.
Both then passed::

    SIGNOFF PASS paua_tdn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS paua_tdn_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the locked bench alone the mutants came to 86.7% over all modules
on both (survivors 3, 7, 8 and 25 at 1.4, 3, 7, 8 and 11 at 2.1) and to
70% (1.4) and 75% (2.1) in control logic, against bars of 85% and 70%.
The control survivors of both include 100, 101 and 107 in the timer
logic of ``frame_timing.sv``, which only the subframe-order bench
catches. ``--release`` was not run on the south-pin revisions.

Not run
-------

The kit's extra DRC rules (``runs/drc_deck.rst``) did not run on the GDS
of this release.
