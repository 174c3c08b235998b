Verification
============

The block is checked against a bit-exact reference model written from
the specification before the RTL. The model (``model/``) generates the
stimulus and the expected output of every testbench run
(``tests/gen_cases.py`` writes them to ``tests/cases/``). The
self-checking testbench (``tb/paua_tdn_tb.sv``) was written from the
specification by another author than the RTL's. It compares every depth
word and its marks with the model, checks the latency of every word, and
acts as the ring master with its own model of the ring node.

Testbench runs
--------------

Each run is one entry of the bench's plusargs in ``design.json``, and
sign-off runs all of them on the RTL and on the gate netlists.

===================  ===========================================================
run                  what it checks
===================  ===========================================================
``workload``         four subframes at the minimum blanking, with noise, motion
                     and saturation, after programming the registers; the
                     sustained rate and the smallest latency margin; the
                     pixels at all nine history bank ends; the activity for
                     power
``pix_reset``        pixel reset alone in mid-line; the first subframe after
                     it invalid; a frame mark in the first cycle after the
                     reset ignored until the configuration has arrived; the
                     programmed values back in force; a pixel reset while the
                     ring domain is held in reset
``ring_reset``       ring reset at each of the four byte positions, released
                     at each; packets on the second and third edge after
                     release; the depth stream unaffected
``registers``        defaults, read and write of every register, read-only and
                     unmapped addresses, other node addresses, runs of other
                     lengths, status resent after a ring reset
``config_crossing``  two writes, a frame, a ring reset in mid-frame; a write
                     swept across the frame mark one clock at a time; ring
                     resets during a transfer
``depth_step``       a patch stepping between 3.37 m and 7.00 m before either
                     frequency, with and without motion; every valid word
                     without the motion flag within 0.03 m of the old or the
                     new depth
``format``           first subframe after a reset cut at line 100; a subframe
                     starting one line period after the previous one, then a
                     legal one; short horizontal blanking; missing and early
                     subframe marks; the sticky status and its clear
``flat_field``       flat bands of odd amplitude at the eps floor, where the
                     variance clamp acts
``line_errors``      horizontal blanking of 5 and 7 clocks, which makes a
                     history read and write meet across a line boundary; long
                     lines at lines 100 and 171
``contrast``         amplitude contrast at eps 16, so that the reciprocal sees
                     every normalization shift from 3 to 20
===================  ===========================================================

The RTL also asserts that at most one history bank is enabled in any
clock, that at most one history write waits, and that every odd slot
that writes follows an unflagged even slot of the same word. A failed
assertion fails the run. The pair assertion also fires on a gap inside a
line, which is forbidden input, because the odd slot then writes without
its even half.

``tests/xcheck.sh`` simulates the RTL in Icarus with four-state values
from power-up through both resets and checks that no control output is
unknown afterwards. It fails when an input is driven unknown
(``--x-input``).

Results
-------

From ``signoff run signoff/paua_tdn.toml --only
lock,design,bench,coverage,mutants`` on commit 089a6fd:

=================================  ==========  ==============
item                               result      bar
=================================  ==========  ==============
bench, ten runs                    pass        every run
sustained rate                     1.0         at least 1.0
smallest latency margin            10 clocks   at least 0
line coverage                      100%        90%
branch coverage                    99.1%       90%
mutants over all modules           26 of 30    26 of 30
mutants in control logic           15 of 20    14 of 20
=================================  ==========  ==============

The complete sign-off run on the routed database (RTL of commit 41e0820,
flow of commit c5d06ba) also passed ``gatesim``: all ten runs on the
synthesized and on the final netlist, each from three random starts and
from all ones, 20 items. Equivalence of the final netlist to the RTL
passed with ``scan_en`` at 0. That proof is not complete: 19 of its 26,206
compare points (bits of the column statistics' ``enter_ai``,
``enter_aq`` and ``leave_ai`` registers among them) rest on 20,000 random
cycles, as the command notes, and the scan outputs were not compared. On the same database, ``make scan-shift``
shifted through all nine chains (6,890 flops), and ``make xcheck`` saw no
unknown control output after reset in 515 samples.

RTL freeze
----------

The RTL is frozen at commit 41e0820. The routed runs called for no RTL
change: their setup misses lie behind weak drivers on long wires in the
column statistics, not in the logic depth of a stage. The outline was
fixed from this RTL's synthesized area (``doc/floorplan.rst``).

Release 1.2
-----------

The timer change of release 1.2 (:doc:`spec`, early next subframe) is a
patch to the frozen RTL (``eco/frame_timing.patch``), which ``make
fix-rtl`` applies to a copy in ``build/fix/rtl/``; ``design_fix.json``
names that copy. The model follows the changed specification, and
regenerating the 90 files of the locked bench from it leaves every one
byte for byte as it was.

A second self-checking bench, ``tb/subframe_order_tb.sv``, was written
from the changed specification by another author than the patch's. Its
case files are ``tests/cases/order/``, written from the model by
``tests/gen_order_cases.py``, which also works out the timer lines'
starts and the dropped lines on its own and stops unless the model agrees.
Each of its twelve runs streams a legal, complete subframe ``A`` and then a
subframe ``B`` whose mark falls between the end of ``A``'s line 171 and
``(h + 2)L`` after its start, at the points where the outcome changes.
Only the last line period of ``A`` is long, since the timer measures that
one alone. The bench checks every word of both subframes with its marks
and its clock against the model, and reads ``STATUS`` over the ring after
each pair. ``tests/order_bench.sh`` builds and runs it (``make
order-bench``).

==========================  ==================================================
run                         point
==========================  ==================================================
``slot_reuse``              ``L = 1,800``, ``L' = 232``: ``B``'s line 6 writes
                            row 171's slot before ``t + L``
``timer_minus_1``           ``B``'s line 1 one clock before ``t + L``
                            (``L = 1,700``)
``timer_minus_1_short``     the same at ``L = 465``
``timer_at``                ``B``'s line 1 at ``t + L`` (``L = 500``)
``timer_plus_1``            ``B``'s line 1 one clock into ``A``'s running
                            timer line (``L = 465``)
``timer_plus_1_long``       the same with ``L`` near 40,000
``timer_plus_223``          ``B``'s line 1 on the timer line's last clock
``timer_plus_224``          ``B``'s line 1 on the clock after it
``vblank_edge``             ``B``'s mark at ``(h + 2)L`` and one clock earlier
``cut_pending``             ``B`` cut by a third mark while ``A``'s timer line
                            waits
``cut_running``             ``B`` cut while it runs; then a later subframe
                            whose line 171 ends a running timer line
``frame_mark``              a frame mark in place of ``B``'s subframe mark;
                            ``hist_valid`` after the pair
==========================  ==================================================

On the release 1.1 RTL ten of the twelve runs fail, every one on
``A``'s row 171 (``runs/subframe_order_bench.rst``). On the patched RTL
all twelve pass, and so do the ten runs of the locked bench.
The four-state check ran on the patched RTL as well. ``signoff/paua_tdn_fix.toml`` names the new bench under
``[[extra_bench]]``, so coverage and mutants count both benches.

From ``signoff run signoff/paua_tdn_fix.toml --only
lock,design,bench,coverage,mutants`` on the patched RTL of this release:

=================================  ==========  ==============
item                               result      bar
=================================  ==========  ==============
locked bench, ten runs             pass        every run
line coverage                      100%        90%
branch coverage                    99.1%       90%
mutants over all modules           26 of 30    26 of 30
mutants in control logic           15 of 20    14 of 20
=================================  ==========  ==============

The locked bench alone catches 86.7% and 70%, the figures that bind at a
release. That run drew one survivor in the changed logic (101, ``!arm_full``
stuck at 1 in ``abort``). The specification had left the case open (a
later subframe reaching its own line 171 while the timer lines are out).
It is now specified and modelled, and ``cut_running`` fails on the mutant
(``runs/subframe_order_bench.rst``). The mutant run was not repeated after
that change.

Surviving mutants
-----------------

Each survivor was read, and none changes anything that the specification
fixes at the ports:

* Four registers without their reset (in the reciprocal, the CORDIC, the
  filter pipeline's tag and the temporal unit's result valid) are loaded
  whenever their stage becomes valid and are used only behind that valid.
* ``needs_status`` inverted, and the status sender's pending flag stuck,
  both make the pixel domain send its status continuously with correct
  values.
* The configuration sender ignoring the synchronized acknowledge changes
  only when a transfer completes, which the specification leaves free.
* ``timer_active`` cleared during a timer line has no effect at 3x3, where
  a subframe has a single timer line.
* The leading-zero constant for a denominator whose top bit is bit 3
  cannot act, because the eps floor keeps the denominator at 16 or more.

Release 1.3
-----------

Release 1.3 changes no RTL and no test, so coverage and mutants stand as
in release 1.2. The project's scan scripts (``tests/scan_shift_trace.py``,
``tests/check_floorplan.py``) now skip a scan flop only if its name starts
with ``spare_`` and its D, SCD and SCE pins are each driven by a tie cell,
and print how many they skip. Their self-tests add two bad netlists: a
functional flop taken out of its chain (``bypassed``, ``bypass_flop``),
and a ``spare_`` flop whose D is on a functional net and which is on no
chain (``untied_spare``). Both scripts reject both, on the base and on the
spared base, and ``check_floorplan.py`` also passes a tied spare flop that
its self-test adds. ``--eco`` mode now checks the chains too, and
``--base-pins`` holds a revision to the base's pin plan.
``tests/spare_report.py`` failed on the release 1.1 base (no spare cells)
and its self-test rejects five bad copies of the spared base: a kind
removed, the lattice thinned below 1%, the east end cleared of a kind, a
corridor buffer removed and a base cell moved.

Release 2.0
-----------

The model, the locked testbench and the subframe-order bench are those of
release 1.2 and run unchanged on the 2.0 RTL (``design_100.json``). The
locked cases carry 3.5 pixel clocks per 40-ns ring cycle, and the sign-off
command runs a bench at the first clock's period, so the 2.0
configurations run their own case set (``tests/cases/NAME_100``), made by
``tests/gen_cases.py --period-ns 10`` with the ring ratio as the only new
input. The 2.0 set also holds two cases of its own, ``status_latency_100``
and ``cut_timer_100`` (below), which the generator makes only for a period
other than 11.428 ns, so the 87.5-MHz set stays as locked. ``make
cases-check`` regenerates both sets into ``build/cases`` and compares all
198 files by sha256 with the
committed ones, and fails on a changed, missing or extra file. The
subframe-order bench fixes its period at 11.428 ns and so keeps the
87.5-MHz ratio on the 2.0 RTL. That ratio is legal, because the ring clock
is asynchronous, but the bench does not run the 2.0 RTL at 10 ns.

The ``registers`` case writes eps last and then waits for the shadow
transfer before its frame mark. Its margin from the ring edge that takes
the write's last byte to the frame mark, replayed from the case files at
the bench's clock phases:

=================  ==========  ===============
case set           period      margin (clocks)
=================  ==========  ===============
87.5 MHz           11.428 ns   406.8
87.5 MHz           10.0 ns     11.2
100 MHz            10.0 ns     405.2
=================  ==========  ===============

At 10 ns a transfer takes about 10 clocks, so the 87.5-MHz files leave
one or two clocks of slack, and the 100 MHz set restores the margin.

Each history bank of the 2.0 RTL holds two assertions, off in reset and
with ``test_enable`` high: no read of the bank in the clock after its own
read (``history bank read on consecutive clocks``), and a capture only on
the second edge after the bank's read (``history capture not on the second
edge``). ``rtl_100/temporal_unit.sv`` adds a third, that a word whose read
was not issued is flagged. Every bench run carries them. ``make
history-assertion`` applies ``tests/cases/mutants/history_read_twice.patch``
(the bank reads on write clocks too) to a copy and runs the subframe-order
bench, which must stop on the first assertion. The guard against a second
read is reached by ``cut_timer_100`` (below) and, at 5x5, by
``cut_timer_read``, in which the earlier of two reads of one bank is
withdrawn because its word is flagged.

From ``signoff run signoff/paua_tdn_100.toml --only
lock,design,bench,coverage,mutants`` on the 2.0 RTL (``make bench-100``,
commit 69bbd7a):

=================================  ==========  ==============
item                               result      bar
=================================  ==========  ==============
locked bench, ten runs at 10 ns    pass        every run
line coverage                      100%        90%
branch coverage                    99.1%       90%
mutants over all modules           25 of 30    26 of 30
mutants in control logic           16 of 20    14 of 20
=================================  ==========  ==============

With those two benches the draw over all modules missed the bar by one.
Four survivors are those of release 1.2 (above). The fifth (11) inverts the enable of bank 3's capture clock gate, so that the
capture register loads on every edge except the second after a read. In a
zero-delay simulation the bank's output holds the read word from its read
until the bank's next read, which the RTL keeps at least two clocks away,
so the register holds the same word at the edge where it is read, and no
bench output differs. Only the capture edge in time differs. Mutant runs
leave the assertions out, so they cannot catch it either.

A third bench of the same top, ``tests/status_resend_tb.sv``, checks the
status return to the ring (:doc:`interface`, registers and resets, and
:doc:`spec`, clocks, resets and modes). It makes its own stimulus,
programs ``EPS`` to 0x0123 over the ring and reads ``STATUS`` and
``APPLIED_EPS`` back. ``signoff/paua_tdn_100.toml`` names it under
``[[extra_bench]]``, so coverage and mutants run it and the bench check
does not.

==============================  ================================================
run                             check
==============================  ================================================
``format_error``                a short line 0 sets the format error; after a
                                ring reset alone every read from edge 22 returns
                                the status read before the reset, and earlier
                                reads return it or 0
``format_error first_read=1``   the same, after a ``STATUS`` read on the first
                                edge after the release, which must be dropped
                                whole
``format_error first_read=2``   the same with the read on the second edge
``complete_subframe``           one complete subframe (``STATUS`` 0x0102), then
                                the ring reset as above
``frame_marks``                 16 frame marks at different clock phases, each
                                applying a new eps, which the read whose data
                                byte is sampled on the sixth ring edge after the
                                mark must return
==============================  ================================================

The ring-reset runs also check that a read sent during the reset is not
forwarded, that ``EPS`` and ``ID`` read their defaults afterwards, and that
the pixel side keeps the programmed eps until the next frame mark and
applies the defaults there.

The bounds are derived from the handshake. A transfer across the domains
is given the 20 ring clocks that the configuration takes after both
resets, and the ring logic leaves reset on the second edge, so the resent
status must be held from edge 22. A change at a frame mark takes three
pixel clocks on the pixel side (input register, applied set, request),
which end before the second ring edge after the mark at either period.
The request synchronizer then takes edges 2 and 3 and the capture edge 4.
One edge is left spare, so the read whose data byte is sampled on edge 6
must carry the change.

All five runs pass on the 2.0 RTL at 10 ns and at 11.428 ns. The status
is back by edge 11 after a ring reset. Every change is held by edge 4, and
a copy of the bench that reads on edge 4 sees 9 of 16 changes late.

Mutant 25 inverts ``needs_status`` for all its readers, its own hold among
them, so the flag toggles on every ring clock and the pixel side sends its
status continuously. The ring-reset runs pass on a copy with that change,
because a transfer is always under way. A change then waits for the
transfer in progress, and ``frame_marks`` sees 10 of 16 changes late at
10 ns (8 at 11.428 ns). A copy that inverts only the stored flag (reset to
0, set by the capture) never resends after a ring reset and fails every
run, first on ``APPLIED_EPS reads 0000 on edge 23``.

From ``signoff run signoff/paua_tdn_100.toml --only coverage,mutants`` on
the 2.0 RTL with the status bench:

=================================  ==========  ==============
item                               result      bar
=================================  ==========  ==============
line coverage                      100%        90%
branch coverage                    99.1%       90%
mutants over all modules           26 of 30    26 of 30
mutants in control logic           17 of 20    14 of 20
=================================  ==========  ==============

``frame_marks`` catches mutant 25 and mutant 92 (the status sender's
pending flag stuck at 1, which also sends continuously). The draw over all
modules now passes and its row in ``signoff/pending`` is removed. The
locked bench alone still catches 83.3% and 70%, and only it counts at a
release.

Only the locked bench counts at a release, so the 2.0 set checks the same
bound in a case of its own, ``status_latency_100``. It writes ``EPS``
twelve times and lets each transfer complete before the frame mark of a
two-line frame applies the value. For each change the ring program reads
``APPLIED_EPS`` with byte 2 sampled on the sixth ring edge after the mark,
and the new value is the only one accepted. A read before each mark and
one after the last change are checked against the model as in every other
case. Each mark also counts a subframe, and the second sets the sticky
format error for the cut frame before it, on the same pixel clock as eps,
so each mark starts exactly one transfer.

The generator places these reads from the bench's clocks, not from the
ring ratio. The taps of step ``s`` are driven on falling ``pix_clk`` edge
``s + 1``, so the mark is sampled at ``(s + 1.5) P``. The ring clock rises
first at 23.001 ns and then every 40 ns, and the bench changes ring inputs
on falling edges. Byte 0 of the read is therefore driven after edge 3 and
sampled on edge 4, and byte 2 is sampled on edge 6, when the ring program
leaves its wait on the falling edge after edge 2. Each mark comes 0 to 7
pixel clocks after the first pixel edge that follows a ring edge, so at
10 ns the marks are sampled 1.999, 11.999, 21.999 and 31.999 ns after a
ring edge, three times each. The generator stops when the model's status
changes in the 300 clocks before a mark, when the model's value after the
mark is not the written one, when the ring program may still be busy at
the wait, or when an edge of one clock meets an edge of the other. Each of
these stops was seen once on a scratch input made to trip it, and
``tests/check_cases.py`` failed on a copy of the committed sets without
``status_latency_100`` and with a ``status_latency`` folder beside the
87.5-MHz cases.

A scratch run with a probe bound into the bench showed every read taking
byte 2 on edge 6 after its mark, at the time that the generator computes,
and the ring copy of ``APPLIED_EPS`` changing on edge 3 or 4. On a copy of
the RTL with mutant 25 the case fails on 7 of the 12 changes, first with::

    error: 11123.0 ns: status byte 00 (high) matches no expectation, first 0100 mask ffff, segment 0

The sign-off command's own run of mutant 25 stops on the same line.

From ``signoff run signoff/paua_tdn_100.toml`` with ``--only
lock,design,bench`` (18 s at ``-j 2``) and with ``--only coverage,mutants``
(10 minutes at ``-j 3``) on the 2.0 RTL with this case, and from the same
configuration without its ``[[extra_bench]]`` tables, ``--only mutants``
(9 minutes), which is the view of a release:

=================================  ===========  ============  ==========
item                               all benches  locked bench  bar
=================================  ===========  ============  ==========
locked bench, 11 runs at 10 ns     pass         pass          every run
line coverage                      100%         100%          90%
branch coverage                    99.1%        99.1%         90%
mutants over all modules           26 of 30     26 of 30      26 of 30
mutants in control logic           17 of 20     15 of 20      14 of 20
=================================  ===========  ============  ==========

Both runs drew the same mutants. ``status_latency_100`` catches mutant 25
and mutant 92, and the draw over all modules now passes on the locked
bench alone. The survivors over all modules are 3, 7 and 8 (registers
without their reset) and 11 (bank 3's capture clock gate), as above. In
control logic 103 (the configuration sender ignoring the synchronized
acknowledge), 106 (the temporal unit's result valid without its reset) and
109 (the leading-zero constant) survive both runs, and 100 and 101 (the
timer line's ``timer_active`` and ``abort``) survive on the locked bench
alone, since only the subframe-order bench reaches them. The new run takes
0.1 s of the locked bench's 8.2 s of simulation.

Two history reads can be requested on consecutive clocks only when two
even words leave on consecutive clocks, and within a line even words are
two clocks apart. Two
output lines must therefore meet without an idle clock, which happens when
a later line ends a cut subframe's timer line (:doc:`spec`, pipeline and
output order) on the clock after an even word. ``cut_timer_100`` builds
that junction in bank 0:

==========================  ===============================================
step                        input
==========================  ===============================================
after the configuration     a frame of 2 lines, cut by ``B``'s mark ``M``
                            after legal vertical blanking
``M``                       ``B``'s line 0, 100 pixels (short line)
``M + 109``                 ``B``'s line 1, after 9 blanking clocks; it ends
                            the cut timer line (row 1) after 109 words
``M + 139``                 pixel reset, at column 30 of ``B``'s line 1
==========================  ===============================================

The timer line's last word is column 108, so the read for ``B``'s first
word of row 0 (address 0) follows the read of address 166 on the clock
before, and the guard holds it back. Both words are flagged (a cut timer
line, and a row from the short line 0 on). The reset comes at column
``h + P`` of line 1, on the clock on which row 0's first word would leave,
because the locked bench takes two output lines without an idle clock
between them for an error (see the weaknesses below). The junction's two
requests, the bank reads and captures, and both slots are all past before
the reset, so the three assertions see the junction. All 109 words of the
timer line leave and are compared, and the reset drops row 0.

A scratch copy of the bench with a probe bound into the temporal unit
counted one clock with ``repeat_read`` and ``history_request_valid`` high,
at address 0 in bank 0, 9.5 clocks before the reset. On a scratch copy of
``rtl_100/temporal_unit.sv`` with ``read_request`` tied to
``history_request_valid`` the case stops on::

    [16295000] %Error: history_bank.sv:104: Assertion failed in paua_tdn_tb.dut.u_temporal.gen_bank[0].u_bank: history bank read on consecutive clocks (bank 0)

The same copy simulated with ``+verilator+noassert`` passes the case, as
mutant runs would. The generator stops when the timer line would end on an
odd word or outside bank 0, which a scratch run with 8 blanking clocks and
one with a frame of 20 lines each showed. ``tests/check_cases.py`` failed
on a copy of the committed sets without ``cut_timer_100``. The release 1.2
RTL (``design_fix.json``) also passes the case at 10 ns.

From ``signoff run signoff/paua_tdn_100.toml --only lock,design,bench``
(23 s at ``-j 2``) on the 2.0 RTL with this case, all 12 runs of the locked
bench pass. ``cut_timer_100`` simulates 3,430 clocks in 0.03 s. ``make
history-assertion`` and ``tests/check_cases.py`` (198 files) pass as well.
Coverage and mutants were not run again for this case.

The 2.0 RTL gives the same output as the patched RTL on every project
run, word for word. It differs only in a timer line that the next
subframe's line 1 cuts short, where release 1.2 gave the cut line's last
word the next word's history. That word is flagged, and the fields that
differ (confidence and age) are not specified for a flagged word.

Releases 1.4 and 2.1
--------------------

Five faults of the RTL were found at the ports after release 2.0, and each
has a test that fails on the RTL before the mend and passes after it. The
benches build the block at its default window size, so
``tests/window_bench.sh`` builds a bench on a copy of the RTL whose top
has ``WINDOW_SIZE`` 3, 5 or 7, for either grade, and runs the named cases
(``make window-bench`` and ``make window-bench-100``, about a minute
each, in CI). ``tests/gen_cases.py --window`` and
``tests/gen_order_cases.py --window`` write the cases of the larger
windows under ``tests/cases/window5`` and ``tests/cases/window7``, and
``make cases-check`` now regenerates every window size and the
subframe-order runs, 361 files in all.

=====================================  ============  ==========================================================
test                                   window        failure on the RTL before the mend
=====================================  ============  ==========================================================
status bench ``short_row``             3             ``marks line/subframe/frame 100 with depth_valid low``
status bench ``late_line``             3, 7          ``odd slot without its even slot`` (assertion)
locked bench ``frame_mark_config``     3, 7          ``word (206, 98) is 00018b01, expected 841d8ae0``
locked bench ``dropped_rows``          5, 7          ``word (0, 0) is 2234d190, expected 0000d181``
order bench ``cut_timer_read`` (2.0)   5             ``history read not issued for an unflagged word``
=====================================  ============  ==========================================================

The status bench now checks on every clock of every run that the three
depth marks are low while ``depth_valid`` is low. ``short_row`` sends a
line 10 of ``h + 1`` pixels, so output row ``10 - h`` is a single word.
``late_line`` sends a line 170 of 61 pixels and line 171 eight clocks
later, and checks only that no assertion fires and the status that
follows. ``frame_mark_config`` writes ``RESIDUAL_LIMIT`` 0 during a frame
that an early frame mark cuts after line 99, and every word of the old
frame before the cut's timer lines is compared. ``dropped_rows`` is the
input of a pixel reset, a flagged subframe, a one-line subframe and a
subframe that drops its first output rows while giving way, followed by a
legal subframe, which must leave invalid, because frequency 0 has no
history since the reset. ``cut_timer_read`` ends a cut frame's timer line
with line 2 of a legal frame at 5x5. With its assertions off, the RTL
before the mend also fails the bench's value check (``word (0, 0) of
subframe 5 is 0000b141, expected 2214b150``).

The 1.4 configurations name the subframe-order bench and the status bench
under ``[[extra_bench]]``, as the 2.0 ones do, and both grades run
``frame_mark_config`` as a further entry of the locked bench, because the
locked run list of the 87.5 MHz grade is fixed and the 2.0 list holds its
twelve runs. The model's unit test ``test_dropped_rows_leave_hist_valid``
drives the ``dropped_rows`` input at 3x3, 5x5 and 7x7.

Releases 1.5 and 2.2
--------------------

Release 2.3 has the RTL, benches and cases of release 2.2; only its
layout is new. Two further faults showed at the ports at window sizes
beyond 3x3, and one of them also at 3x3. Each has window-bench cases of both grades that fail
on the RTL before the mend and pass after it. ``make cases-check`` now
regenerates 451 files.

=====================================  ============  ==========================================================
test                                   window        failure on the RTL before the mend
=====================================  ============  ==========================================================
locked bench ``flagged_read_burst``    3, 5, 7       ``two history writes waiting`` (assertion)
locked bench ``timer_slot_write``      5, 7          ``row buffer word read and written in the same clock``
                                                     (assertion, on every column)
=====================================  ============  ==========================================================

``flagged_read_burst`` ends a complete subframe and, 6 clocks after the
last word of its last timer line, sends the marks of one-pixel subframes
of ``h`` lines, each cut by the next. Their flagged timer lines start on
every clock while the write-back of the complete subframe's last history
words is in flight. A pixel reset drops the flagged words before the
first of them leaves, and a legal frame follows. ``timer_slot_write``
sends a complete subframe whose line 171 comes 3,000 clocks after line
170, then a later subframe whose seventh line after line 171 has 224
pixels and starts the timer line of row 171 on its own first clock, while
it writes that row's slot. Every word of row 171 is compared. The kit's
model returns the old word on such a clock, so before the mend the words
match and only the assertion fails.

Releases 1.6 and 2.4
--------------------

Releases 1.6 and 2.4 keep the RTL of releases 1.5 and 2.3, and releases
1.7 and 2.5 have the same RTL, benches and cases as 1.6 and 2.4. The
subframe-order bench has a new run, ``cut_single_line``, for a fault that
passed every earlier run. ``make cases-check`` now regenerates 458 files.

``cut_single_line`` streams a complete f0 frame, then after a legal
vertical blanking a one-line f1 subframe, which the frame mark of a
complete frame cuts one line period after its own mark. After that frame
comes a one-line frame, cut in the same way by a subframe mark, and then
a subframe of eight lines. Each cut subframe's only timer line starts at
the mark that cuts it and is its output row 0 (:doc:`spec`, pipeline and
output order), so its first word is the subframe's first word. The bench
checks that this word carries ``depth_line_start`` and
``depth_subframe_start``, and ``depth_frame_start`` for the cut frame,
that both flagged timer lines leave whole before the next subframe's
line 1, and every other word and mark as in its other runs. No other run
lets such a timer line leave. Each is dropped while a complete
subframe's timer lines are out, or by a reset.

``tests/subframe_start_mutant.sh`` (``make subframe-start-mutant``, in
CI) applies a patch under which a timer event keeps the previous centre
event's subframe mark. It passes only when ``cut_single_line`` fails on a
compared mark with the files of both grades (``word (0, 0) of subframe 1
marks line/subframe/frame 100, expected 110``), and it fails on a patch
that changes nothing at the ports.

Known weaknesses
----------------

These were found by reading or by scratch probes and are not covered by a
committed test:

* After a line with fewer than 224 pixels followed by zero blanking, a
  centre-row read can meet another on one row macro, and a word of a
  flagged line is missing.
* An even pixel without its odd neighbour at the end of a short line is
  written with the odd half as read; the specification does not cover it.
* The 7x7 case of the variance clamp is tested on the model only, because
  the block is built at 3x3.
* The crossings were simulated with random wire delays up to the
  one-period bound, but metastability was not modelled.
* ``cut_timer_100`` reaches the guard against a second read of a bank
  once, and only the read-spacing assertion catches its removal. Mutant
  runs leave the assertions out, so a mutant that removes the guard still
  survives on every bench. The two words at the junction never leave,
  because the case resets the pixel domain before them.
* The locked bench fails every input on which a later line or a later cut
  ends a cut subframe's timer line and the next line's words are let
  out. The specification and the model give the two lines on consecutive
  clocks, and the bench stops on ``no idle clock between output lines``.
  With the reset of ``cut_timer_100`` one clock later the 2.0 RTL fails so
  (``no idle clock between output lines at step 1636``), with or without
  the guard. The interface gives the outputs between lines, but it does
  not state that an idle clock must separate two lines.
* The status bench takes the configuration's bound of 20 ring clocks as
  the time of one transfer. Its frame-mark bound assumes that eps and
  the subframe count change on the same pixel clock, and a design that
  changes them a clock apart would send two transfers and could fail
  ``frame_marks`` within the specification. ``status_latency_100`` rests
  on the same assumption, and also on the format error being set on that
  clock.
* ``status_latency_100`` exists at 10 ns only, where the two clocks meet in
  four phases. The 87.5-MHz set is locked and has no case for the bound, so
  at 11.428 ns only the status bench checks it.
* No bench resets the ring domain during a status transfer, and the
  accepted-subframe count is checked only after one complete subframe.
* A gap inside a line (forbidden input, not detected) can bring two reads
  of one bank onto consecutive clocks with both words unflagged, and then
  the later read is not issued and the unflagged-word assertion fires.
* ``late_line`` checks only that no assertion fires. On that input the
  RTL and the model disagree on rows 170 and 171, whose words the
  specification does not give, and a run of the locked bench on it stops
  on ``no idle clock between output lines``.
* ``frame_mark_config`` cuts the frame after line 99. An early frame mark
  after a complete subframe, as in the input that found the fault, leaves
  the timer lines' words unspecified, so the locked bench's generator does
  not take it.
* ``cut_timer_read`` runs on the subframe-order bench, which keeps the
  11.428-ns period, because the locked bench rejects the two output lines
  that then leave back to back.
* ``flagged_read_burst`` and ``timer_slot_write`` catch their faults by
  the RTL assertions only. Gate-level and mutant runs leave assertions
  out, and a change that silenced the assertion would pass. No compared
  word reads the history whose write was lost, because the timer lines
  that cause it leave back to back, which the locked bench rejects, and
  the pixel reset that drops them also clears ``hist_valid``. On the
  input on which the fault was first seen (a later subframe that ends
  with lines of one clock, so that its own timer lines start on
  consecutive clocks) the case generator stops, because the read-port
  rule leaves words of the complete subframe's row 169 unspecified.
* ``cut_single_line`` exists at 3x3 only. At 5x5 and 7x7 a cut after one
  or two lines also makes row 0 on a timer line, and no case covers it.
  The run catches a lost subframe mark on such a word, not a stale one
  added to a later timer line, which would need a one-pixel line 1 whose
  words the specification leaves open.
* ``flagged_read_burst`` meets the write-back only through the RTL's
  pipeline, in which an odd word is written 8 clocks after the read of
  its pair. A change of that distance could make the case pass without
  reaching the fault, and the case's own check covers only the timing
  that the specification gives.
