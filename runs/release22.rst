Release run of releases 1.5 and 2.2
===================================

Command and machine
-------------------

A clean clone of commit e803d01 (the RTL of 0322372 and the window-bench
cases), placed beside the working checkout, ran ``make signoff`` at the
Makefile's default of 8 threads, in an empty build folder. The machine has
15 cores and 47 GB. Beside it ran only window-bench, locked-bench and
subframe-order-bench simulations in the working checkout, and the short
OpenROAD sessions on copies of its databases described below.
``/usr/bin/time -v`` timed each ``make``, and a sampler wrote, every
20 s, the machine's used memory (``free -m``) and the summed resident
memory of the processes below the run's ``make``, threads excluded.

First attempt
-------------

``make signoff`` started at 01:28 UTC and ended at 04:17 UTC with exit
status 2 (2 h 49 min). Synthesis gave 90,425 cells at 87.5 MHz and 90,262
at 100 MHz (90,312 and 90,585 in release 1.4 and 2.1). Both bases routed
with no overflow at global routing and 0 violations after detailed
routing, and both metal-only south-pin revisions were built. The two base
sign-off runs failed::

    SIGNOFF FAIL paua_tdn (not signed off): 28 passed; failed: electrical
        fail slew/func/slow_1p08V_125C: 2 pins over; worst wire22950/A 2.719 ns (at most 2.507), _110082_/Y 2.715 ns (at most 2.507)
    SIGNOFF FAIL paua_tdn_100 (not signed off): 28 passed; failed: slack
        fail recovery/func/slow_1p08V_125C: -0.42627 ns (at least 0), u_pix_reset.stage2$_DFF_PN0_/Q to u_temporal.gen_bank[4].u_bank.captured_data[57]$_DFF_PN0_/RESET_B; 61 of 6843 endpoints miss
        fail setup/func/slow_1p08V_125C: -0.092316 ns (at least 0), u_filter.u_guided_filter.u_reciprocal.divisor_triple[1]$_DFF_PN0_/Q to u_filter.u_guided_filter.u_reciprocal.remainder[11]$_DFF_PN0_/D; 10 of 15067 endpoints miss

The make stopped there, before the south-pin sign-off runs and the own
checks. The summed resident memory peaked at 30.8 GB and the machine's
use at 31.7 GB, both during the two base sign-off runs.

Diagnosis
---------

At 87.5 MHz an ``sg13g2_xnor2_1`` at (1384, 1213) drives net
``_025752_`` to a repeater (``wire22950``, ``sg13g2_buf_1``) at
(1543, 1009) and on to a register at (1677, 949). The route detours to
about 360 um, and the route repair, which estimates new and changed wires
from placement, does not see its slew. ``repair_design`` on the failed
database with sign-off's own slow-corner SPEF loaded left the two pins as
they were.

At 100 MHz the pixel reset fans out from its synchronizer through a
chain of 16 ``sg13g2_buf_1`` and ``sg13g2_buf_2`` repeaters across the
die, with slews up to 0.76 ns, to the history banks' capture registers.
The route repair had ended at +0.069 ns at the flow's own extraction.
Sign-off's slow corner is 12% over that extraction in resistance and
capacitance, which costs the RC-bound reset chain about 0.5 ns. A session
on a copy of the failed database with its extraction scaled by 1.12
(``adjust_rc``) read -0.443 ns on 73 endpoints, against sign-off's
-0.426 ns on 71, and ``repair_timing -setup`` brought it to +0.052 ns with
two resizes and 18 pin swaps.

Fix
---

A second repair follows the route repair on both bases.
``flow/route_extract_slow_rc.tcl`` extracts the repaired database and
scales it by 1.12 in a session of its own. ``flow/route_repair_slow_rc.tcl``
repairs slew and capacitance, buffers beside its driver every net that
the scaled extraction still shows over its slew limit, and repairs setup
and recovery with a margin of 0.15 ns, without pin swaps and with hold
left as it was. Changed cells alone are legalized, and the nets of added,
resized, moved and pin-swapped cells are routed again.

The stage took five attempts, all in the release build, before the one
that the release run kept:

=====================================  ==============================  ==========================
attempt                                100 MHz base                    87.5 MHz base
=====================================  ==============================  ==========================
margin 0.05 ns, pin swaps, nets of     +0.052 ns repaired; the 18      not run
added, resized or moved cells          swaps kept their old wires,
rerouted                               stopped
margin 0.05 ns, nets of swapped        +0.052 ns repaired,             not run
cells rerouted too                     -0.049 ns routed again
margin 0.15 ns, slew buffer, pin       +0.157 ns repaired,             +0.222 ns, slew buffer on
swaps                                  -0.073 ns routed again          ``_025752_``
                                       (25 swaps, 104 nets)
no pin swaps, a second pass on the     -0.067 ns repaired, -0.073 ns   as above, second pass with
first one's result                     routed again; the second pass   nothing to repair
                                       stopped on RSZ-0074
no pin swaps, rebuffer chains on       stopped on GRT-0703 in          0 cells removed
paths within 0.15 ns removed first     ``remove_buffers``
=====================================  ==============================  ==========================

The extraction names each swapped net's old pin, so a pin swap is timed
without its new wire. Without swaps the repair's figure held after
routing (-0.067 and -0.073 ns), and with them it did not. The paths that
stay short at 10 ns run from ``u_reciprocal.divisor_triple[1]`` to the
``remainder`` and ``quotient`` registers, and each carries a chain of 18
to 20 single-fanout ``rebuffer`` cells, about 1.8 ns, left by the earlier
timing repairs, which the repair without swaps cannot shorten. On a copy
of the database, in a session that did not route, removing the 24
rebuffer cells of the paths within 0.15 ns took setup from -0.073 to
+0.032 ns with hold unchanged at +0.058 ns. On the routed database the
removal stops incremental global routing (GRT-0703), so it was left out
of the kept attempt.

Kept attempt
------------

The clone was fast-forwarded to commit 6069f55, and ``make signoff`` ran
again on the same build folder from 05:36 UTC. Every stage up to the
first route repair kept its content stamp and was not run again. The make
stopped after the base sign-off runs, because the 2.2 base failed, and
its last phase (the south-pin sign-off runs and ``make checks``) was
started by hand at 06:27 with the same targets and thread counts. It
ended at 07:01 UTC. Beside the last phase ``make views views-eco views-100
views-eco-100 image image-100`` wrote the hand-off views and the pictures
(06:28 to 06:39). The summed resident memory of the kept attempt peaked at
32.0 GB and the machine's use at 32.6 GB.

The second repair reported, at sign-off's slow-corner RC::

    87.5 MHz  route_repair_slow_rc: _025752_ over its slew limit, buffered beside _110082_
              route_repair_slow_rc: routed again, slow corner at sign-off's RC, setup WNS 0.222 ns (0 endpoints)
    100 MHz   route_repair_slow_rc: slow corner at sign-off's RC, setup WNS -0.443 ns (73 endpoints)
              route_repair_slow_rc: repaired, setup WNS -0.067 ns (8 endpoints)
              route_repair_slow_rc: routed again, slow corner at sign-off's RC, setup WNS -0.073 ns (9 endpoints)

``signoff run --record`` printed::

    SIGNOFF PASS paua_tdn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS paua_tdn_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL paua_tdn_100 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
        fail setup/func/slow_1p08V_125C: -0.06859 ns (at least 0), u_filter.u_guided_filter.u_reciprocal.divisor_triple[1]$_DFF_PN0_/Q to u_filter.u_guided_filter.u_reciprocal.remainder[11]$_DFF_PN0_/D; 7 of 15067 endpoints miss, by 0.2789 ns in all
    SIGNOFF FAIL paua_tdn_100_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The recovery miss of the first attempt is gone (the reset tree's worst
recovery slack is +0.17 ns at the scaled extraction), and so are both
slew violations. Every own check passed on the 1.5 revisions. On the 2.2
revisions every own check passed but the spare report, which found 13
kinds more than 250 um from the clock tap buffers of the north-east bank
lane, up to 324.0 um (``sg13g2_buf_2`` from
``clock_tap_east_outer_north_flops``). The spare plan places the groups
before the clock tree and keeps only the lattice points that placed
cells need, so it cannot see those buffers.

=================================  ============  ============  ============  ============
figure                             1.4 base      1.5 base      2.1 base      2.2 base
=================================  ============  ============  ============  ============
setup WNS, slow (ns)               +0.276        +0.672        +0.002        -0.069
hold WNS, fast (ns)                +0.032        +0.047        +0.057        +0.027
insertion / skew (ns)              2.813/0.549   2.759/0.549   2.940/0.553   2.831/0.535
power / clock network (mW)         92.28/18.19   91.94/16.58   108.06/18.75  107.84/18.86
spare share                        3.03%         2.71%         2.45%         2.47%
synthesized cells                  90,312        90,409        90,585        90,246
=================================  ============  ============  ============  ============

Not run
-------

``signoff run --release`` and the kit's extra DRC rules were not run on
these releases. The depth output slack at 6.2 ns of the south-pin
revisions was not read, beyond the pass of ``slack`` on 1.5 and of
``sdc`` and ``constrained`` on both.
