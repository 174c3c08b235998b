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

The extra rules are run apart from the sign-off with
``signoff/paua_tdn_drc_extra.toml`` (the spared base's configuration with
``extra_rules = true`` and the time-outs tripled) and ``--only drc`` with
an output folder of its own, on the GDS of the release 1.3 base
(``-D results=build/flow/results/ihp-sg13g2/paua_tdn/metal``), or, for
the front-end and latch-up parts, on the spared base's GDS, since
``frozen`` with ``base_layers`` proves the base layers of the two equal.
Started after the flow and the three release 1.3 stages, the deck would
not end within the session that built them, so it has not been run yet;
the main deck passed with no marker on the spared base and both release
1.3 revisions.
