Subframe order bench
====================

Release 1.2 changes the line timer of a complete subframe A. Its next
timer line starts at the earliest of its own time, the start of a later
subframe's line from row h on, and a mark that cuts a later subframe. A
line of a later subframe that starts while A's timer lines are
outstanding gives way for its whole length, so the output row that it
enters is dropped and A leaves whole before any word of the next
subframe. The first RTL draft of the change dropped only the columns that
entered while A's timer lines were outstanding, and it tripped the
temporal unit's pairing assertion ("odd slot without its even slot") in
``timer_plus_1``, ``timer_plus_1_long`` and ``timer_plus_223``, which led
to the whole-line rule.

The testbench ``tb/subframe_order_tb.sv`` (top ``subframe_order_tb``)
checks the new order at the points where the outcome changes. Its cases
are written by ``tests/gen_order_cases.py`` from the reference model into
``tests/cases/order/``, and ``tests/order_bench.sh`` builds and runs it.

Bench
-----

Each run is a complete subframe A whose lines 0 to 169 come at the
minimum period of 232 clocks, with the period L between lines 170 and 171,
followed by a subframe B whose mark is placed against the start t of A's
line 171. B's line 1 starts at ``t + L + offset``. The generator works out
the start of A's timer line and the dropped lines from the timer rules
itself, and stops unless the model's ``timer_start`` fields and
``dropped`` list agree with it. They agreed in all 12 runs.

The bench checks every depth word at its exact clock, with its three
marks and its data under the model's mask, so a missing, extra, late or
reordered line is an error at the clock where it happens. A line of B
either leaves whole with its marks or is missing, and the bench stops
before the run if the case data holds any other line. STATUS is read over
the ring after each pair and compared with the model. The pipeline depth
P is taken from the first word (29 clocks), as in the locked bench. The
bench keeps the sign-off rules: one ``dut``, no hierarchical reference, no
DPI or file output, a watchdog, clocks at 11.428 ns and 40 ns.

==========================  =======  ===============================  ===============  =======  =======
run                         L        B's line 1, or the variant       dropped          1.1 RTL  1.2 RTL
==========================  =======  ===============================  ===============  =======  =======
``slot_reuse``              1,800    t + 464, line 6 before t + L     B's row 0        fail     pass
``timer_minus_1``           1,700    t + L - 1                        B's row 0        fail     pass
``timer_minus_1_short``     465      t + L - 1                        B's row 0        fail     pass
``timer_at``                500      t + L                            B's row 0        fail     pass
``timer_plus_1``            465      t + L + 1                        B's row 0        fail     pass
``timer_plus_1_long``       40,000   t + L + 1                        B's row 0        fail     pass
``timer_plus_223``          241      t + L + 223                      B's row 0        fail     pass
``timer_plus_224``          232      t + L + 224, mark at t + 224     nothing          pass     pass
``vblank_edge``             232      mark at t + 3L, then t + 3L - 1  nothing          pass     pass
``cut_pending``             1,800    one-line B cut at t + 700        B's timer line   fail     pass
``cut_running``             600      one-line B cut at t + 700, then  B's timer line,  fail     pass
                                     D and E (below)                  E's rows 0-170
``frame_mark``              500      frame mark, t + L + 100          B's row 0        fail     pass
==========================  =======  ===============================  ===============  =======  =======

In ``timer_plus_223`` B's line 1 starts on the clock of the last word of
A's timer line, which is still outstanding, and in ``timer_plus_224`` it
starts a clock later and nothing is dropped. ``timer_plus_224`` and
``vblank_edge`` drop nothing, so the two releases behave alike there. In
``vblank_edge`` STATUS reads ``0202`` after the legal pair and ``0305``
after the short one, so the blanking a clock short sets the format error.
The cut runs start with a complete f0 subframe, and STATUS reads ``0407``
in both, with ``hist_valid[0]`` still set because B leaves no word. In
``frame_mark`` both subframes are f0, and STATUS reads ``0201`` after the
pair, because the bit that A's last word sets is cleared by B's first
word (row 1), which leaves after it.

Results
-------

``tests/order_bench.sh`` (the files of ``design_fix.json``) passed all 12
runs::

    PASS timer_plus_1 (0.6 s)
    PASS timer_plus_1_long (1.0 s)
    PASS timer_plus_223 (0.4 s)
    ORDER BENCH PASS: 12 runs on design_fix.json's files

Every run reported P = 29 clocks, no missing or unexpected word and a
smallest latency margin of 10 clocks.

``tests/order_bench.sh --release-1.1`` (the files of ``design.json``)
failed 10 of 12 runs and exited with 1. Each failing run reports B's
words in the slot of A's row 171, with B's marks. In the ``timer_plus``
runs A's timer line is cut short at B's line 1, and B's words follow in
its place. The subframe number in the messages counts from the first
subframe of the run, so A is subframe 0 in the two-subframe runs and
subframe 1 in the cut runs::

    FAIL slot_reuse (0.5 s, exit 0)
      error: 483313.0 ns: word (0, 171) of subframe 0 marks line/subframe/frame 110, expected 100
      error: 483313.0 ns: word (0, 171) of subframe 0 is 0000d181, expected 00013a41 under mask ffffffff
    FAIL timer_plus_1 (0.6 s, exit 0)
      error: 468079.5 ns: word (1, 171) of subframe 0 marks line/subframe/frame 110, expected 000
    FAIL timer_plus_223 (0.7 s, exit 0)
      error: 465496.7 ns: word (223, 171) of subframe 0 marks line/subframe/frame 110, expected 000
      error: 465508.2 ns: unexpected depth word 0000d181 (marks 000) at step 40732; next is (0, 1) of subframe 1 at 40963
    FAIL cut_running (0.8 s, exit 0)
      error: 933621.9 ns: word (100, 171) of subframe 1 marks line/subframe/frame 110, expected 000
    ORDER BENCH FAIL: 10 of 12 runs failed on design.json's files

The 12 runs took 9.8 s of Verilator processor time on the 1.2 RTL and
11.4 s on the 1.1 RTL, from the runs' logs, with 1.6 s for the longest
run (``timer_plus_1_long`` on the 1.1 RTL).

With a design file that is ``design_fix.json`` with this bench in place
of the main one, ``signoff run --only design,bench -j 3`` passed 14 of 14
design items (12 runs, no reference inside the design, no DPI, no file
written) and 16 of 16 bench items (the 12 runs, the ``dut``, both clocks
and the reset), and reported ``rtl_simulation_s=8.766``. The verdict was
``SIGNOFF PARTIAL``, because the other checks were not run. The design
file is not part of the repository.

Mutant 101
----------

Mutation testing of the 1.2 RTL left mutant 101 alive. It holds the term
``!arm_full`` at 1 in ``abort = later_line & !(outstanding & !arm_full)``
of the patched frame timing. A later subframe that starts its own line
171 while A's timer line runs then lets that timer line make one more
word, on the clock of that line start. The specification called the case
unspecified, so no run could tell the two apart. It is now specified
(section "Early next subframe"): A's timer words from that clock on are
dropped, the line still gives way, and the timer lines of the later
subframe follow as for any complete subframe. The design is unchanged.

``cut_running`` now goes on after its pair, so the bench keeps 12 runs.
After a STATUS read (``0407``), the mark of a complete f0 subframe D with
L = 600 cuts C. D's line 171 starts at t', and the mark of E comes at
t' + 228. E's 172 lines are one pixel each without blanking, so E's line
1 starts D's timer line at t' + 229 and E's line 171 ends it at t' + 399,
after 170 words. E's rows 0 to 170 are dropped, E's own timer line (row
171, flagged) starts at t' + 400, and an 8-line subframe F follows at
t' + 631. STATUS reads ``0703`` at the end. D's last word never leaves,
but ``hist_valid[0]`` was already set, so the read cannot show that.

The bench needed two changes for this pair. A line record now carries
its length and an open-end bit (bit 96, which held the first column,
always 0), and the testbench allows both only on timer lines. D's row 171
is a timer line of 170 words, and E's row 171 follows E's short line 171,
so it may end early. The first run on the 1.2 RTL also failed on the data
of D's row 171, at every even column from 2 on. E's pixels from row 3 on
read the leaving row on the row-buffer port that the timer word of the
clock before needs, and the leaving read wins when both columns have the
same parity. The specification and the model had missed this, and now
state it, so 84 of D's 170 words are not specified. The generator works
out the same columns from its own timing.

On the 1.2 RTL ``tests/order_bench.sh`` passed all 12 runs, with no
missing or unexpected word, in 6.8 s of Verilator processor time (1.1 s
for ``cut_running``, from the runs' logs). With ``RTL_FILES`` set to the
files of ``design_fix.json`` and a copy of the patched frame timing that
holds the mutation, ``cut_running`` fails and the other 11 runs pass::

    FAIL cut_running (1.3 s, exit 0)
      error: 1429277.1 ns: unexpected depth word 00019a81 (marks 000) at step 125066; next is (0, 171) of subframe 5 at 125067
    ORDER BENCH FAIL: 1 of 12 runs failed on design_fix.json's files

Step 125066 is t' + 399 + h + P, the extra word of column 170. On the
1.1 RTL the same 10 runs fail as before. The figures in the Results
section and the ``signoff run --only design,bench`` result predate the
second pair and were not run again.

Gate netlists
-------------

``make order-bench-netlist`` writes a final database's gate netlist and
its cell models as ``make scan-shift`` does, and runs the bench on them
with the SRAMs' functional models, from Verilator's random initial values
(one start). On the fixed base and on the fixed south-pin revision of
release 1.2 all 12 runs passed (``ORDER BENCH PASS: 12 runs on the given
files``). On the release 1.1 base the same 10 runs fail as on its RTL::

    FAIL frame_mark (2.3 s, exit 0)
      error: 470010.8 ns: word (100, 171) of subframe 0 marks line/subframe/frame 111, expected 000
    ORDER BENCH FAIL: 10 of 12 runs failed on the given files

Not checked
-----------

The bench is built at 3x3 only, so the row-slot rule for 5x5 and 7x7 and
the case of a changed configuration applied by an early frame mark are not
exercised, and nor are a pixel reset during the timer lines or a cut
after A's lines are out. At 3x3 with legal horizontal
blanking at most B's row 0 can be dropped, so no run drops two rows. A
shift of every word by the same number of clocks is caught only by the
latency bound, because P comes from the first word. Of the mutants only
101 was run against it alone; the full draw of ``signoff run
signoff/paua_tdn_fix.toml --only coverage,mutants`` counts both benches
together.
The read-port rule is checked on the RTL only in ``cut_running``, where
all the contending pixels are in column 0.
