Release run of release 1.3
==========================

Command and machine
-------------------

A clean clone of commit 899d138 ran ``make signoff`` at the Makefile's
default of 8 threads, so each sign-off run used 4. Its ``build`` was a
link to an empty folder. The run started at 11:43:29 UTC on 2026-12-23.
The machine has 15 cores and 47 GB. For the first 3 h 07 min it also ran
the extra DRC rules of :doc:`drc_deck`, four KLayout parts of one thread
each. Two short analyses (``make flop-reach-bound``, 2 threads, about
5 minutes each) and, from 16:20 UTC, the hand-off views of the release 1.3
base also ran beside it.

``/usr/bin/time -v`` timed ``make signoff``. A sampler wrote, every 20 s,
the machine's used memory (``free -m``) and the summed resident memory of
every process in the run's session. The sum counts pages that processes
share once for each process.

Stages
------

===========================================  ===========  ===========  ==========
stage                                        start (UTC)  end (UTC)    time
===========================================  ===========  ===========  ==========
release 1.1 base, synthesis to GDS           11:43        14:08        2 h 25 min
spare stage with its report and GDS          14:08        14:48        40 min
synthesis of the patched RTL                 14:48        14:58        10 min
1.3 base, ``eco/timer_metal.tcl`` to GDS     14:58        15:54        56 min
1.3 south-pin, ``eco/south_pins_metal.tcl``  15:54        16:22        28 min
``signoff run --record``, spared base        14:58        16:07        69 min
``signoff run --record``, 1.3 base            16:22        17:29        67 min
``signoff run --record``, 1.3 south-pin       16:22        17:28        66 min
own checks (``make metal-checks``)            17:29        17:29        stopped
===========================================  ===========  ===========  ==========

Detailed routing of the base took 62 minutes and global routing 14.
Synthesis took 7.8 minutes and global placement 9.5.

``make signoff`` ended at 17:29:36 UTC with exit status 2, after a wall
time of 5 h 46 min 07 s (``/usr/bin/time``). The largest single process
(a sign-off run) reached 12.1 GB of resident memory. The session's summed
resident memory peaked at 34.8 GB, at 17:09 UTC, during the two release
1.3 sign-off runs. The machine then had 34.9 GB in use, the views of the
south-pin revision included.

Databases
---------

The run's databases equal the working build's, which were built stage by
stage with the same scripts. The DEF files of the 1.1 base, the spared
base, the 1.3 base and the 1.3 south-pin revision match the working
build's line for line, apart from the header. ``tests/gds_same.py`` finds
their GDS files equal, record for record, apart from the time stamps
(9,653,201, 9,797,388, 9,799,762 and 9,801,559 records). So the extra DRC
verdict of :doc:`drc_deck` and the hand-off views built from the working
build's release 1.3 databases also hold for this run.

Sign-off
--------

``signoff run signoff/paua_tdn_spare.toml --record`` on the spared base
printed::

    PASS  frozen       6 of 6 items passed, 927 s
    PASS  rtl          7 of 7 items passed, 3377 s
    PASS  lvs          12 of 12 items passed, 4059 s
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  mutants      2 of 2 items passed, 4118 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS paua_tdn_spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` wrote the run's figures to the clone's ``runs/signoff.csv``,
and they are copied into this repository's.

``signoff run --record`` on both release 1.3 revisions printed::

    SIGNOFF PASS paua_tdn_eco_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Each of the three runs reads ``lock`` as not applicable, since the
command found no reference lock to compare with. The command looks for the
reference lock beside the checkout, and the clone has none there. In the
working checkout, which has the same lock files,
``signoff run signoff/paua_tdn_spare.toml --only lock`` passes.

===============================  ============  ============  ============  ========
figure (sign-off, this run)      spared base   1.3 base      1.3 south     limit
===============================  ============  ============  ============  ========
setup WNS, slow, max RC (func)   +0.414 ns     +0.374 ns     +0.374 ns     0
setup WNS, slow (shift)          +1.714 ns     +1.714 ns     +1.714 ns     0
hold WNS, fast, min RC           +0.031 ns     +0.031 ns     +0.031 ns     0
power on the workload (typ)      90.69 mW      90.69 mW      90.74 mW      95 mW
clock network power              15.98 mW      15.98 mW      15.98 mW      20 mW
static IR drop, worst rail       0.075%        0.075%        0.075%        3%
clock slew at typical            133.1 ps      133.1 ps      133.1 ps      150 ps
cells added                      1,683         0             0             400 (*)
cells removed, resized, moved    0, 0, 0       0, 0, 0       0, 0, 0       -
nets routed again                621           51            77            -
DRC markers (main deck), router  0, 0          0, 0          0, 0          0
===============================  ============  ============  ============  ========

(*) The 400-cell cap holds for the two metal-only changes. The spared
base's own goal is ``spare_cells_pct`` (1% to 3%): 2.45% by ``frozen``'s
count, which leaves out the 178 spare diodes, and 2.72% in the spare
report, which counts them.

Own checks
----------

``make metal-checks`` ran the spare report first. It failed, as listed,
on the flop reach, and because the other checks were later lines of the
same recipe, none of them ran. The Makefile now gives each check a target
of its own under ``-k`` (commit 66caf65). The checks that had not run were
then started at 17:50 UTC by hand on the run's databases in the clone,
with the same commands:

=========================================  ======================================
check                                      result
=========================================  ======================================
spare report, spared base                  fails only on the flop reach,
                                           1,048.1 um (listed); every other kind
                                           within 242.8 um, diodes 233.6 um;
                                           1,861 cells with 361 ties, 2.72%
spare report self-test                     pass, all 4 bad copies rejected
spare pool after the timer change          pass; 20 used (18 timer cells, a
                                           diode for its antennas, a diode used
                                           by the spare stage)
clock report, all three                    pass: insertion 2.770 ns, skew
                                           0.535 ns
scan shift, spared base                    pass
four-state check, patched RTL              pass
floorplan and ECO checks, with self-tests  pass (spared base against the 1.1
                                           base; both 1.3 revisions against
                                           their start, self-tests pass)
subframe-order bench, 1.3 base netlist     pass, 12 of 12 runs
subframe-order bench, 1.3 south netlist    pass, 12 of 12 runs
=========================================  ======================================

``signoff run --release`` on both release 1.3 revisions was started in
the clone at 17:59 UTC, one run per revision, side by side, each with
its own ``--out``. They printed::

    SIGNOFF PASS paua_tdn_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS paua_tdn_eco_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The two runs ended at about 19:10 UTC. ``lock`` was not applicable for
the same reason as above.
