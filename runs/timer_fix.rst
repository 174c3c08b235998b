Timer change by functional ECO
==============================

``make fix`` runs ``eco/timer_fix.tcl`` on the routed base of release 1.1
(``6_final.odb`` of the base) as the flow variant ``fix``, then the flow's
final report and GDS steps. The change of function is that of
``eco/frame_timing.patch`` (:doc:`../doc/spec`, early next subframe). The
fixed base's sign-off configuration is ``signoff/paua_tdn_fix.toml``, and
``make eco-fix`` makes the south-pin revision on it with the unchanged
``eco/south_pins.tcl`` (``signoff/paua_tdn_eco_fix.toml``).

Finding the decisions
---------------------

Synthesis keeps the names of registers but not of ``abort``, ``cut``,
``fire_due`` or the centre event, and ABC had folded each into the gates
around it. ``eco/timer_nets.py`` therefore simulates every gate in the
cones of the frame timing's registers on 4,096 random register and input
values (with the line index, the timer count and the pixel count biased
toward the values that the compares decide on) and compares each net with
the release 1.1 RTL's expressions for those signals. On the base database
it found::

    timer_nets: abort _062578_, cut _062706_, fire_due _062698_, input_centre _062565_ _062973_, 1 gates of FORMAT_ERROR alone on the cut

Repair had put buffers and inverters on these nets; the script follows them
back to the gate that forms each signal.

The edit
--------

The patched RTL names ``later_line`` (1.1's abort), ``cut_mark`` (1.1's
cut), ``outstanding``, ``early`` and ``give_way_now``. The ECO forms them
from the nets found and the timer's own registers and puts them in front
of the old gates, so the 16-bit timer compare, the slot logic and the
counters are reused as they are:

==========================  ===============  ====================================================
cell                        kind             function
==========================  ===============  ====================================================
``timer_fix_outstanding``   ``and2_1``       ``timer_active & timer_complete``
``timer_fix_outstanding_n`` ``inv_1``        its inverse
``timer_fix_later_n``       ``nor2_1``       no later line and no cut (release 1.1 terms)
``timer_fix_pending``       ``nor3_1``       outstanding, no timer line running, no line 171
``timer_fix_early``         ``nor2b_1``      ``early``
``timer_fix_abort``         ``a21o_1``       ``abort``, kept at a later line 171
``timer_fix_cut``           ``and2_1``       ``cut``
``timer_fix_cut_mark_n``    ``inv_1``        the cut as the mark made it, for ``FORMAT_ERROR``
``timer_fix_fire_due_0``    ``or2_1``        ``fire_due | early``
``timer_fix_give_way``      ``mux2_1``       ``give_way_now``
``timer_fix_centre_0, _1``  ``nor2b_1``      the centre event without the later lines' share
``giving_way``              ``sdfrbpq_1``    the register of the give-way, scan-stitched
==========================  ===============  ====================================================

Three drafts were corrected by simulation before any layout was made. In
each, the edited netlist of the floorplan stage and a fresh synthesis of
the patched RTL were simulated on the same random register and input
values, and the next states of the 204 registers in the frame timing and
in the fanout of the edited nets were compared (a scratch script, not in
the repository; ``rtl`` and ``equiv`` are the checks that decide).

1. An OR on ``fire`` left 5 registers wrong (``timer_flagged``,
   ``timer_slot``, ``centre_slot``, ``centre_flagged`` among them),
   because synthesis forms ``fire_due & !abort`` in several gates of its
   own. The early start now joins ``fire_due`` itself.
2. ``abort & !outstanding`` left ``timer_running`` wrong when a later
   subframe's line 171 comes while the lines are outstanding, because in
   release 1.1 ``arm_full`` implied ``abort`` and synthesis dropped the
   ``!arm_full`` term. The RTL keeps ``abort`` at that line
   (``eco/frame_timing.patch``) and the ECO uses an ``a21o`` with
   ``arm_full``.
3. ``FORMAT_ERROR`` counts the cut as the mark made it. The one gate that
   serves it alone gets the raw cut back through its own inverter.

The first draft of the RTL dropped only the columns of a later line that
entered while the timer lines were out. The subframe-order bench then
tripped the temporal unit's assertion that an odd slot follows its even
slot, and the later line now gives way whole, which needs the register
``giving_way`` (:doc:`subframe_order_bench`).

Each new cell is put into the nearest run of filler cells that is wide
enough, next to the cells that its nets reach (4 to 20 um away), and the
rest of that run is filled again, so no cell of the base moves. Some runs
were filled again and then taken by a later cell, so the script's own
count (23 fillers removed, 12 added, on the final fixed base) includes
fillers of its own making; against the base, 19 fillers were removed and
8 added. The frozen check counts neither. The
register hangs on the clock leaf
``clknet_leaf_12_clock_tap_west_inner_middle_flops_net``, which had 7
sinks, and is stitched in front of ``blank_limit[17]``, a register of the
same leaf. The 28 touched nets are routed with the trunk nets held as in
the south-pin revision.

Equivalence before the ECO
--------------------------

So that ``equiv`` need not prove restructured multipliers, the fresh
synthesis of the patched RTL (``make fix-synth``) was compared with the
synthesized netlist of release 1.1 by ``signoff run --only equiv`` with
that netlist as the final one. Every output and all 4,744 macro inputs
proved equal, and 6,800 of the 6,890 registers. The 90 that differ are
all in ``u_filter.u_frame_timing`` (the timer, centre-event and
``centre_*`` registers), as the change requires, and ``giving_way`` has
no partner there::

    fail registers: 90 of 6890 registers' next states differ from the synthesised netlist: u_filter.u_frame_timing.centre_column[0], ...
    pass macros: 4744 of 4744 macro inputs proved equal to the synthesised netlist
    note: 1 registers of the synthesised netlist have no partner: u_filter.u_frame_timing.giving_way

The first fixed base
--------------------

The first fixed base (scripts of commit 1d1072d) passed every check of
``signoff run signoff/paua_tdn_fix.toml`` that had finished when it was
stopped (``equiv``, ``frozen``, ``slack``, ``clocks`` among them) except
one::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst place14296/X 10 (at most 8)

The new ``pending`` and ``abort`` gates read ``arm_full`` from the first
copy that the script found, a repair buffer that already drove 8 loads.
``eco/timer_nets.py`` now takes ``arm_full`` and ``new_line`` from the
copy with the most fanout to spare (the gate that forms ``arm_full``,
with 3 loads). Its own clock report had passed with the release 1.1
figures (``pix_clk`` insertion 2.769 ns, skew 0.538 ns, 6,913 sinks),
and ``make scan-shift`` shifted all nine chains, one of them now 832
flops long.

The second fixed base
---------------------

With ``arm_full`` and ``new_line`` taken from the copy with the fewest
loads, ``signoff run --release`` on the second fixed base (scripts of commit
285ec1b) failed ``equiv``::

    fail registers: 30 of 6891 registers' next states differ from the synthesised netlist: u_filter.u_frame_timing.centre_border, ...

The 30 are the centre-event registers and ``giving_way``, all behind the
new ``mux2`` that reads ``new_line``. The copy taken was not a copy: it
is a gate of the blanking logic, ``new_line | !(...)`` over four
``line_clock`` and compare bits, which agreed with ``new_line`` on all
4,096 random values because the compare inside it never fired on them.
The script now takes both signals only from the tree of buffers and
inverters under the gate that forms them for the timer, and the note in
its source says why; the register next states were decided by ``equiv``,
not by the simulation, from then on.

The final fixed revisions
-------------------------

With the scripts of commit 10f6e03, ``make fix`` found the same nets, put
``giving_way`` on ``clknet_leaf_12_clock_tap_west_inner_middle_flops_net``
(8 sinks with it) in front of ``blank_limit[17]``, and routed the 28
touched nets with no router or antenna violation. ``make eco-fix`` then ran
``eco/south_pins.tcl`` unchanged on the fixed base (36 buffers, 72 nets).
``signoff run`` with ``--record`` gave SIGNOFF PASS on each:

===================================  ==================  ==================
figure                               fixed base          fixed south-pin
===================================  ==================  ==================
cells added, removed, resized,       13, 0, 0, 0         36, 0, 0, 0
moved (``frozen``)
nets rerouted                        34                  -
setup WNS, slow, max RC              +0.413 ns           +0.413 ns
hold WNS, fast, min RC               +0.030 ns           +0.030 ns
power on the workload, typical       90.51 mW            90.56 mW
clock network power                  15.95 mW            15.95 mW
``rtl`` points on random cycles      22 of 26,209        8 of 26,204
===================================  ==================  ==================

The own clock report gave 2.769 ns of insertion and 0.538 ns of skew on
both, the figures of release 1.1, with 6,913 sinks; ``make scan-shift``
shifted all nine chains of both, and ``make order-bench-netlist`` passed
all twelve runs of the new bench on both gate netlists.

With five sign-off runs at once (the 1.1 base, both fixed revisions, and
``--release`` on both) the machine ran out of memory and killed the
fixed base's ``--release`` run after 22 checks, without a verdict; it was
started again alone.
