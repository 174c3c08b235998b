Trial at 100 MHz
================

Before any change for the 100 MHz grade, the function of release 1.2 (the
patched RTL of ``design_fix.json``) was run through synthesis and placement
at 10.0 ns with ``make trial-100`` (commit 09c881c, 4 threads). The flow is
that of release 1.1 with ``flow/config_100.mk``, so scan flops, clock gates,
5% OCV and 0.35 ns of setup uncertainty are in, and synthesis stays
area-oriented (``ABC_AREA = 1``). Timing below is read by
``flow/timing_paths.tcl`` at the slow corner in the ``func`` mode with
placement-estimated wires and ideal clocks, and grouped by
``flow/timing_groups.py``.

Synthesis and placement
-----------------------

============================  ============  ===========
figure                        release 1.x   trial
============================  ============  ===========
synthesized cells             90,371        89,885
placed cells (taps included)  -             68,799
utilization after placement   -             57%
synthesis time                -             4 min 55 s
placement time                -             10 min
============================  ============  ===========

The count stays under the command's ceiling of 96,000. Scan stitching made
the same nine chains as in release 1.1 (eight of 831 or 832 flops on
``pix_clk``, one of 236 on ``ring_clk``).

Failing endpoints
-----------------

Placed without timing repair, 683 endpoints fail (WNS -1.060 ns, TNS
-111.85 ns)::

    unit of the endpoint              cause        endpoints  worst ns    tns ns  cells
    guided filter, window sums        wire                16    -1.060     -8.73     44
    guided filter, reciprocal         logic depth         13    -0.690     -5.88     61
    guided filter, window sums        logic depth          4    -0.613     -2.05     55
    guided filter, means and gain     logic depth          8    -0.198     -0.65     47
    temporal stage                    macro              640    -0.161    -94.41      0
    guided filter, column statistics  wire                 1    -0.071     -0.07     42
    guided filter, means and gain     wire                 1    -0.053     -0.05     44

A path counts as wire-bound when its wires take 30% of the data path or
its hops add up to more than 1,500 um. The window sums' worst paths start
at the column-statistics registers about 920 um away and run through 44
cells of adders, so they are long and deep at once.

One round of ``repair_timing -setup`` at placement (0.05 ns margin, 45
cells resized, 37 buffers added, area +0.0%) and legalization left only
two groups::

    unit of the endpoint              cause        endpoints  worst ns    tns ns  cells
    temporal stage                    macro              640    -0.163    -95.01      0
    guided filter, reciprocal         logic depth          2    -0.137     -0.17     67

The 640 macro endpoints are every bit of the ten history banks' capture
registers. Their paths start at the bank's clock pin, with 9.443 ns of
clock-to-output at the slow corner with the 5% late derate, and end one
gate later, so no stage or placement change can recover them. They fail by
0.16 ns with ideal clocks, as the plan of the grade foresaw. The two
reciprocal endpoints (``remainder[16]`` and ``remainder[17]``) miss by
0.14 ns after legalization, within the reach of the later repairs.

Power at 10 ns
--------------

The sign-off power check needs routed nets, so the trial's power is an
estimate. ``tests/power_activity.sh`` ran the locked testbench's
``workload_100`` run at 10 ns on the placed trial's own gate netlist
(154,112 words, 1.0 pixel per clock) and wrote its activity as SAIF, and
``flow/trial_power.tcl`` read it onto the placed database at the typical
corner with placement-estimated wires. Every pin had workload activity.
The database has no clock tree, so the clock network is taken from the
released 87.5-MHz base (15.98 mW) scaled to 100 MHz.

==============================  ==========  ============================
figure                          mW          source
==============================  ==========  ============================
internal                        70.19       trial, workload activity
switching                       18.15       trial, workload activity
leakage                         0.03        trial
macros (within the above)       34.62       trial, workload activity
clock network                   18.26       estimate, 15.98 x 100 / 87.5
total                           104.48      estimate
budget (total, clock network)   108.5, 22.8 specification, 100 MHz grade
==============================  ==========  ============================

The released base's 90.69 mW scaled to 100 MHz gives 103.65 mW, and a
tree built by the flow on a copy of the trial gave 105.31 mW with 17.48 mW
of clock network, both with placement-estimated wires. The headroom is
therefore about 3 to 4 mW before routing, which would pay for at most
four whole-lane stages (0.5 to 0.9 mW each) and leaves little for
upsizing. The synthesized netlist (89,885 cells) stays 6% under the
command's ceiling of 96,000.

Decision
--------

The logic needs no added register stage at 10 ns. The only change is the
history capture on the second edge after the read, under the multicycle
that the RTL's assertions prove (:doc:`../doc/spec`, 100 MHz grade), and
setup repair at placement (``flow/place_repair_100.tcl``, 0.1 ns margin)
joins the 2.0 flow. The latency budget and its margin of 10 clocks at 3x3
stay as they are. The trial's triage was not run at the fast corner, and
no clock tree was built for it.
