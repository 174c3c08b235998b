Mend of five RTL faults
=======================

Five faults were found at the ports in the RTL of release 1.3 (``rtl/``
with ``eco/frame_timing.patch``) and of release 2.0 (``rtl_100/`` on the
same files): depth marks left high between lines after a one-word line,
the pair assertion firing on a short line 170, ``hist_valid`` set by a
subframe that dropped rows while giving way, the temporal stage's
configuration switched at the frame mark's clock instead of at the mark's
own position in the pipeline, and the 2.0 read guard withholding the read
of an unflagged word at 5x5. The causes and the changes are in the commit
messages of 918a785 and ac5f8b4 and in ``doc/verification.rst``
(releases 1.4 and 2.1).

Runs
----

``make window-bench window-bench-100`` ran the same cases on the RTL
before the mend (``RTL_ROOT`` set to a copy of commit 59d51c2's ``rtl/``
with the patch applied, and its ``rtl_100/``) and on the RTL of commit
ac5f8b4. Before the mend every one of the 15 runs failed::

    WINDOW BENCH FAIL: 3 of 3 runs failed at 3x3 on design.json's files
    WINDOW BENCH FAIL: 1 of 1 runs failed at 5x5 on design.json's files
    WINDOW BENCH FAIL: 3 of 3 runs failed at 7x7 on design.json's files
    WINDOW BENCH FAIL: 3 of 3 runs failed at 3x3 on design_100.json's files
    WINDOW BENCH FAIL: 2 of 2 runs failed at 5x5 on design_100.json's files
    WINDOW BENCH FAIL: 3 of 3 runs failed at 7x7 on design_100.json's files

with, for example::

    marks line/subframe/frame 100 with depth_valid low                      (short_row)
    temporal_unit.sv:272 ... odd slot without its even slot                 (late_line)
    word (206, 98) is 00018b01, expected 841d8ae0                           (frame_mark_config)
    word (0, 0) is 2234d190, expected 0000d181                              (dropped_rows)
    temporal_unit.sv:290 ... history read not issued for an unflagged word  (cut_timer_read)

After the mend all 15 passed, and so did the locked bench, the
subframe-order bench (12 of 12 on each grade), the status bench, the
four-state check of each grade and the history assertion's mutant.

Mutants
-------

``make bench`` and ``make bench-100`` on commit 3cb03f4 (the RTL of
ac5f8b4):

===========================================  ============  ============  =====
figure                                       release 1.4   release 2.1   bar
===========================================  ============  ============  =====
mutants over all modules, all benches        90.0%         86.7%         85%
mutants in control logic, all benches        90.0%         90.0%         70%
over all modules, locked bench alone         86.7%         86.7%         85%
in control logic, locked bench alone         70.0%         75.0%         70%
line and branch coverage                     100%, 99.1%   100%, 99.1%   90%
===========================================  ============  ============  =====

With all benches, release 1.4 leaves survivors 3, 7 and 8 over all
modules (registers without reset that are used only behind their valid)
and 103 and 106 in control, and release 2.1 also survivor 11 (a
capture-gate enable, ``doc/verification.rst``, release 2.0). ``signoff
run --release`` on the release run's bases, which counts the locked bench
alone, lists 3, 7, 8 and 25 (1.4) or 11 (2.1) over all modules, and 100,
101 and 107 in the timer logic among the control survivors of both
(:doc:`release21`). Release 1.4's
control figure with the locked bench alone is at its bar, so one more
survivor there would fail a release.

Not run
-------

The window bench runs on RTL only; the gate netlists are built at 3x3 and
run the benches of the sign-off and the subframe-order bench. Synthesis,
timing and power of the mended RTL are in :doc:`release21`.
