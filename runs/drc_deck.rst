DRC deck on the clean-checkout GDS
==================================

``signoff run signoff/paua_tdn.toml --only drc`` with its own ``--out``,
on the GDS of the clean-checkout run (:doc:`leaf_balance`), with
``patience = 2`` (time-outs doubled to 360 minutes) and ``-j 10``. The
command first holds the GDS to the database (about 30 minutes), writes the
GDS that the deck reads (``checked.gds``, 235 MB against the flow's 94 MB)
and then runs the kit's KLayout deck in parts, four at a time, each part
on one thread.

The SRAM macros are streamed from the kit's own GDS in full: the 10
history banks, 2 raw-row and 4 column-statistics macros arrive with their
bit-cell arrays (``RM_IHPSG13_1P_BITKIT_CELL`` and its 2P counterpart,
1.41 million bit cells), and the deck's log states that it runs flat
(``flat mode is enabled for sg13g2_maximal runset``). Every rule that
looks at the front-end layers therefore walks every transistor of every
array, which is what sets the time of the extra parts.

Parts
-----

======  ==================================================  ==========  ==========
part    rules                                               time (s)    markers
======  ==================================================  ==========  ==========
wells   main deck, NWell and NBuLay tables                  1,157       0
front   main deck, front-end tables (Activ to ThickGateOx)  1,142       0
back    main deck, metal and via tables                     907         0
extra0  NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD        unfinished  -
extra1  LU.a                                                1,608       0
extra2  LU.d                                                1,911       0
extra3  LU.d1                                               1,739       0
extra4  LU.c, LU.c1                                         unfinished  -
extra5  Metal1 to Metal5 .c, .c1 and .d, fill, via, slot    1,243       0
======  ==================================================  ==========  ==========

Outcome
-------

The seven parts that finished found no marker. The front-end part
(``extra0``) and the latch-up part with LU.c and LU.c1 (``extra4``)
started together after the first four parts and were still running
144 minutes later, when the machine that held the run was replaced and
the run ended with it, so this run gave no verdict. On the first routed
database ``extra0`` had taken 10,247 s and ``extra4`` had run past the
180-minute time-out. With 360 minutes each of them has room, but the
whole deck then takes about five hours from the GDS, which is more than
a working session leaves after the flow's two hours. The check therefore
stays open with this figure. The time is set by the SRAM arrays in the
flat deck, not by the routed logic, so no change to the floorplan or the
routing shortens it.

Since then the sign-off configurations set ``extra_rules = false`` in
``[decks]``, which is what the command's release bars apply to a block of
over 10,000 cells, so ``drc`` runs the main deck (the wells, front and
back parts above) in full and leaves the nine extra parts out. The command
prints this on every run. The extra rules are therefore not signed off on
the final databases: on this earlier GDS seven of the nine extra parts
found no marker and two gave no verdict.


On the closure run's GDS (flow of commit 61004d0) the ``drc`` check with
the main deck passed with no marker in 1,838 s of the whole run, and on
the south-pin revision in 1,526 s. The command notes both settings on
every run::

    note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Release 1.3
-----------

The extra rules ran apart from the sign-off, with
``signoff/paua_tdn_drc_extra.toml`` (the spared base's configuration with
``extra_rules = true`` and ``patience = 3``, time-outs tripled to 540
minutes), ``--only drc``, ``-j 4`` and an output folder of its own::

    signoff run signoff/paua_tdn_drc_extra.toml --only drc \
      -D results=build/flow/results/ihp-sg13g2/paua_tdn/metal2 -j 4 --out build/signoff/drc_extra

The GDS is that of the release 1.3 base built in the working build with
the final scripts (commit adb462e onwards: two spare diodes in each group,
the timer change in metal only, one spare diode used for its antennas).
The run started at 11:47 UTC on a machine that was also running the
release run's flow at 8 threads. The command first held the GDS to the
database and wrote ``checked.gds``, which took 25 minutes, and then ran
the parts four at a time, one thread each. Like the earlier run, it ran
flat over the SRAM arrays.

======  ==================================================  ==========  ==========
part    rules                                               time (s)    markers
======  ==================================================  ==========  ==========
wells   main deck, NWell and NBuLay tables                  736         0
front   main deck, front-end tables (Activ to ThickGateOx)  652         0
back    main deck, metal and via tables                     661         0
extra0  NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD        6,992       0
extra1  LU.a                                                1,106       0
extra2  LU.d                                                1,149       0
extra3  LU.d1                                               1,104       0
extra4  LU.c, LU.c1                                         9,713       0         
extra5  Metal1 to Metal5 .c, .c1 and .d, fill, via, slot    762         0
======  ==================================================  ==========  ==========

Every part ran to a verdict, and none found a marker. The latch-up part
with LU.c and LU.c1 (``extra4``) took the longest, 9,713 s, and the
front-end part 6,992 s. Both were within the tripled time-out. The run
ended at 14:54 UTC, 3 h 07 min after it started, and the command
printed::

    PASS  drc          3 of 3 items passed, 11202 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL paua_tdn_drc_extra (not signed off): 1 passed; not run: lock, design, ...

``SIGNOFF PARTIAL`` is expected, since only ``drc`` was asked for. The
command's two notes give the limits of this verdict. The kit's SRAM
macros were not checked inside. Layer density was not checked, here or
in any sign-off run of the project: no configuration asks for the kit's
density rules (``decks.density``), and the command prints the same note
on every run. The block's GDS has no density fill of its own, so fill and
density are left to the chip's top level (:doc:`../doc/integration`).

The GDS is the working build's. The release run of commit 899d138
(:doc:`release13`) built it again, and ``tests/gds_same.py`` finds the
two equal, record for record, except for the time stamps in the library
and structure headers::

    $ tests/gds_same.py <release run>/metal/6_final.gds <working build>/metal2/6_final.gds
    gds_same: 9799762 records equal, time stamps aside

The same holds for the release 1.1 base (9,653,201 records) and the spared
base (9,797,388 records). Their DEF files are also equal, apart from the
header. The script's self-test changes one coordinate of a copy, and the
script then reports the copy as different
(``tests/gds_same.py --self-test``). The verdict therefore stands for the
release run's GDS of the release 1.3 base. The front-end and latch-up parts
(``extra0`` to ``extra4``) check the base layers, which ``frozen`` with
``base_layers`` proves equal on both release 1.3 revisions. The metal
part (``extra5``) checks only this revision's metal, not the south-pin
revision's.


Release 1.3 south-pin revision
------------------------------

The metal part had never run on the south-pin revision's own metal. The
release 1.3 databases were built again in an empty build folder from
commit 195058f (the flow of release 1.1 and the spare stage at 8 threads,
the metal-only stages at 4, as the release run did). The rebuilt stages
printed the release run's figures: 89 groups with 40 flops, 1,861 spare
and tie cells, a longest spare clock branch of 44.0 um, and 77 nets routed
by the south-pin stage. The whole deck then ran on that revision's GDS,
from 00:19 UTC, with an output folder of its own::

    signoff run signoff/paua_tdn_drc_extra.toml --only drc \
      -D results=build/flow/results/ihp-sg13g2/paua_tdn/ecometal -j 5 --out build/signoff/drc_extra_eco13

The metal part (``extra5``) finished in 452 s, and its log reads::

    Number of DRC errors for maximum rule set: 0

Every part ran to a verdict with no marker, and the command gave PASS in
6,213 s (1 h 44 min, on a machine that was also routing and signing off
the 2.0 base)::

    PASS  drc          3 of 3 items passed, 6213 s

======  ==========  ==========
part    time (s)    markers
======  ==========  ==========
wells   450         0
front   403         0
back    364         0
extra0  4,529       0
extra1  780         0
extra2  821         0
extra3  774         0
extra4  5,473       0
extra5  452         0
======  ==========  ==========

The same two notes stand: the kit's SRAM macros are black boxes, and
density was not checked.


Release 2.0
-----------

All nine extra parts ran on the GDS of the 2.0 base and of the 2.0
south-pin revision, each in a run of its own with
``signoff/paua_tdn_100_drc_extra.toml`` (the 2.0 base's configuration with
``extra_rules = true`` and ``patience = 3``), ``--only drc`` and an output
folder of its own::

    signoff run signoff/paua_tdn_100_drc_extra.toml --only drc -j 4 --out build/signoff/drc_extra_100
    signoff run signoff/paua_tdn_100_drc_extra.toml --only drc \
      -D results=build/flow100/results/ihp-sg13g2/paua_tdn/ecometal -j 3 --out build/signoff/drc_extra_100_eco

The whole deck ran on the south-pin revision, because the command has no
way to run its metal part alone. Both runs started at 03:10 UTC on
2026-12-24, beside the release run of :doc:`release20`, on the GDS files of
the working build (RTL and scripts of commit 7549dd4, routing from
5085c59). Each first held its GDS to the database and wrote
``checked.gds`` (14 minutes), then ran the parts one thread each.

======  ==================================================  ===========  ===========
part    rules                                               2.0 base     2.0 south
======  ==================================================  ===========  ===========
wells   main deck, NWell and NBuLay tables                  550 s, 0     587 s, 0
front   main deck, front-end tables (Activ to ThickGateOx)  525 s, 0     571 s, 0
back    main deck, metal and via tables                     567 s, 0     533 s, 0
extra0  NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD        5,337 s, 0   5,250 s, 0
extra1  LU.a                                                725 s, 0     731 s, 0
extra2  LU.d                                                884 s, 0     945 s, 0
extra3  LU.d1                                               927 s, 0     889 s, 0
extra4  LU.c, LU.c1                                         6,751 s, 0   6,018 s, 0
extra5  Metal1 to Metal5 .c, .c1 and .d, fill, via, slot    591 s, 0     538 s, 0
======  ==================================================  ===========  ===========

Every part of both runs ran to a verdict with no marker. The metal part's
log reads ``Number of DRC errors for maximum rule set: 0`` on both GDS
files. The command printed::

    PASS  drc          3 of 3 items passed, 7568 s     (2.0 base, 2 h 06 min)
    PASS  drc          3 of 3 items passed, 6821 s     (2.0 south-pin, 1 h 54 min)

with the same two notes as above (the kit's SRAM macros are black boxes,
density was not checked) and ``SIGNOFF PARTIAL``, since only ``drc`` was
asked for. Each run's largest process held 6.5 GB.

The release run of :doc:`release20` built both GDS files again from a
clean clone, and ``tests/gds_same.py`` finds each equal to the one checked
here, record for record, apart from the time stamps::

    gds_same: 10044570 records equal, time stamps aside     (2.0 base)
    gds_same: 10046279 records equal, time stamps aside     (2.0 south-pin)

Its self-test reports a copy with one changed coordinate as different.
The verdicts therefore hold for the release run's GDS of both 2.0
revisions.
