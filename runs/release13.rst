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
===========================================  ===========  ===========  ==========

Detailed routing of the base took 62 minutes and global routing 14.
Synthesis took 7.8 minutes and global placement 9.5.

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

In the clone, ``lock`` was not applicable because no reference lock lay
within reach of that folder. In the working checkout, at the same lock
files, ``signoff run signoff/paua_tdn_spare.toml --only lock`` passes.
``record`` wrote the run's figures to the clone's ``runs/signoff.csv``,
and they will be copied here when the run ends.

The sign-off runs of the release 1.3 base and south-pin revision started
together at 16:22 UTC and were still running when this was written.
