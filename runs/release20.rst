Release run of release 2.0
==========================

Command and machine
-------------------

A clean clone of commit 006639d, placed beside the working checkout, ran
``make signoff`` at the Makefile's default of 8 threads, so each sign-off
run used 4. Its ``build`` was a link to an empty folder. The run started
at 03:12:22 UTC on 2026-12-24, at the start of a working session. The
machine has 15 cores and 47 GB. Until 05:17 UTC it also ran the kit's
extra DRC rules on both 2.0 GDS files of the working build
(:doc:`drc_deck`, seven KLayout parts of one thread each), and from 05:18
UTC the ``--release`` runs below.

Two commits reached the clone by fast-forward while the flow ran, at
03:48 UTC (e699b5a, during global routing) and 03:56 UTC (615cb98, during
detailed routing). They add the 2.0 cases ``status_latency_100`` and
``cut_timer_100`` with their generator, name them in ``design_100.json``'s
bench list and change documents. No file that a flow stage reads changed,
the content stamps of every stage stayed the same and no stage ran twice.
Every sign-off run of the release therefore ran the locked bench with all
12 of its 2.0 runs, at commit 615cb98.

``/usr/bin/time -v`` timed ``make signoff``. A sampler wrote, every 20 s,
the machine's used memory (``free -m``) and the summed resident memory of
every process below the run's ``make``. The sum counts pages that
processes share once for each process.

Stages
------

=================================================  ===========  ===========  ==========
stage                                              start (UTC)  end (UTC)    time
=================================================  ===========  ===========  ==========
synthesis                                          03:12        03:18        5.5 min
floorplan, placement with its repair, spare stage  03:18        03:30        11 min
clock tree                                         03:30        03:37        7.3 min
global routing                                     03:37        03:54        16.7 min
detailed routing                                   03:54        04:25        31.6 min
extraction, clock trim, route repair               04:25        04:49        24 min
fill, final report and GDS                         04:49        04:56        6.4 min
south-pin revision in metal only, to GDS           04:56        05:13        17 min
``signoff run --record``, 2.0 base                 04:56        05:40        45 min
``signoff run --record``, 2.0 south-pin            05:40        06:25        44 min
own checks (``make checks-100``)                   05:40        06:03        23 min
=================================================  ===========  ===========  ==========

The 2.0 base took 1 h 43 min from the empty folder to its GDS.

``make signoff`` ended at 06:25:05 UTC with exit status 0, after a wall
time of 3 h 12 min 43 s (``/usr/bin/time``). The largest single process (a
sign-off run) reached 10.6 GB of resident memory. The summed resident
memory of the run peaked at 18.3 GB, at 05:47 UTC, during the south-pin
revision's sign-off run beside the own checks. The machine then had
32.2 GB in use, the base's ``--release`` run included. The machine's
highest use in the whole run was 34.1 GB, at 03:56 UTC, while the extra
DRC parts ran beside detailed routing.

Databases
---------

``tests/gds_same.py`` finds the GDS of both 2.0 revisions equal to those of
the working build, record for record, apart from the time stamps::

    gds_same: 10044570 records equal, time stamps aside     (2.0 base)
    gds_same: 10046279 records equal, time stamps aside     (2.0 south-pin)

The verdicts of the extra DRC rules (:doc:`drc_deck`) and the hand-off
views that ``make views-100 views-eco-100`` wrote from the working build
therefore hold for this run's databases.

Sign-off
--------

``signoff run --record`` printed::

    SIGNOFF PASS paua_tdn_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_100_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` passed in both runs, since the clone stood beside the folder that
holds the reference lock. The figures that ``record`` wrote equal those
already in ``runs/signoff.csv``, so that file did not change.

=================================  ============  ============  ============
figure (sign-off, this run)        2.0 base      2.0 south     limit
=================================  ============  ============  ============
setup WNS, slow, max RC (func)     +0.118 ns     +0.118 ns     0
setup WNS, slow (shift)            +1.271 ns     +1.271 ns     0
hold WNS, fast, min RC (func)      +0.048 ns     +0.048 ns     0
hold WNS, fast, min RC (shift)     +0.048 ns     +0.048 ns     0
skew at port registers             0.119 ns      0.119 ns      -
power on the workload (typ)        106.57 mW     106.62 mW     108.5 mW
clock network power                19.26 mW      19.26 mW      22.8 mW
static IR drop, worst rail         0.090%        0.090%        3%
clock slew at typical              116.4 ps      116.4 ps      150 ps
synthesized cells                  90,524        90,524        96,000
logic cells                        45,456        45,456        64,000
utilization                        57.4%         57.4%         -
cells changed in metal             -             0             0
nets routed again                  -             77            -
DRC markers (main deck), router    0, 0          0, 0          0
line and branch coverage           100%, 99.1%   100%, 99.1%   90%
mutants, all and control           26/30, 17/20  26/30, 17/20  26/30, 14/20
=================================  ============  ============  ============

The mutant counts are those of all three benches (the locked bench, the
subframe-order bench and the status bench). Only the locked bench counts
at a release (below).

Own checks
----------

``make checks-100`` ran each check as a target of its own under ``-k``.

=========================================  ======================================
check                                      result
=========================================  ======================================
spare report, 2.0 base                     pass; 85 groups, 1,826 cells with 345
                                           ties, 2.44% of 74,709 standard cells,
                                           every kind within 243.8 um, flops
                                           included; none used
spare report self-test                     pass, all 4 bad copies rejected
spare pool, south-pin against the base     pass; 36 corridor buffers used, no
                                           other spare, 74,880 cells compared
clock report, both revisions               pass: ``pix_clk`` insertion 2.915 ns,
                                           skew 0.557 ns; ``ring_clk`` 0.878 ns,
                                           0.097 ns; all 7,009 sinks on a clock
scan shift, both revisions                 pass, all nine chains, 85 spare flops
                                           skipped
four-state check, 2.0 RTL                  pass, 515 samples
floorplan check, 2.0 base, with self-test  pass; self-test catches every bad copy
ECO check, south-pin against the base      pass; 16 macros in place, 36 depth
                                           pins on the south edge; self-test
                                           passes
subframe-order bench, 2.0 base netlist     pass, 12 of 12 runs
subframe-order bench, 2.0 south netlist    pass, 12 of 12 runs
history assertion on its mutated RTL       pass (the assertion fires, bank 0)
=========================================  ======================================

Release bars
------------

``signoff run --release`` ran in the clone on each 2.0 revision, each with
its own ``--out`` and ``-j 3``, the base's from 05:18 UTC beside the
release run and the south-pin revision's from 06:07 UTC::

    SIGNOFF PASS paua_tdn_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS paua_tdn_100_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's run took 53 min and the south-pin revision's 48 min, with
9.9 GB and 11.1 GB in their largest processes. ``lock`` passed in both. At a
release only the locked bench counts for mutants. With its 12 runs of the
2.0 set it caught 26 of 30 over all modules (bar 26) and 15 of 20 in
control logic (bar 14) on both revisions. The survivors were 3, 7 and 8 (registers without
a reset), 11 (bank 3's capture clock gate), and in control 100 and 101
(which only the subframe-order bench reaches) and 103, 106 and 109
(:doc:`../doc/verification`, release 2.0).

Hand-off views
--------------

``make signoff`` does not build the views. After the run, ``make views-100
views-eco-100`` wrote them in the clone from the run's databases in
4 min 55 s. The LEF, the fast and slow Liberty, the pin plan and the
``func`` SDC of each revision are equal, byte for byte, to those written
earlier from the working build.
