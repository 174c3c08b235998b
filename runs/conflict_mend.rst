Mend of the history-write and row-buffer conflicts
==================================================

Two faults of the RTL of releases 1.4 and 2.1 were found at the ports. In
the temporal unit, timer lines that start on consecutive clocks request
history reads of flagged words on every clock. The single pending-write
register then held one write of an unflagged word back while the next
one arrived, and the second was lost. In the row buffer, a later line that
started with the timer line of the row whose slot it takes wrote each
column on the clock on which the timer line read it. The causes and the
changes are in the commit messages of 0322372 and e803d01 and in
``doc/verification.rst`` (releases 1.5 and 2.2).

Runs
----

The new cases ran on the RTL before the mend (``RTL_ROOT`` set to a copy
of commit 87b93be's ``rtl/`` and ``rtl_100/``) and on the RTL of commit
0322372, with ``tests/window_bench.sh`` at each window size. Before the
mend all 10 runs failed::

    FAIL flagged_read_burst          temporal_unit.sv:239: ... two history writes waiting
    FAIL window5/flagged_read_burst  temporal_unit.sv:239: ... two history writes waiting
    FAIL window5/timer_slot_write    row_buffer.sv:104: ... row buffer word read and written in the same clock
    FAIL window7/flagged_read_burst  temporal_unit.sv:239: ... two history writes waiting
    FAIL window7/timer_slot_write    row_buffer.sv:104: ... row buffer word read and written in the same clock

and the same five with the ``_100`` cases on the 2.0 files
(``temporal_unit.sv:253`` for the history write). ``make window-bench
window-bench-100`` then passed all 25 runs on the mended RTL, the ten new
ones included. The locked bench (``signoff run --only
lock,design,bench`` on both grades), the subframe-order bench of each
grade (12 of 12), the four-state check of each grade and the history
assertion's mutant passed as well.

========================================  ==============  ==============
runs                                      before          after
========================================  ==============  ==============
new window-bench runs, both grades        0 of 10 pass    10 of 10 pass
earlier window-bench runs, both grades    15 of 15 pass   15 of 15 pass
========================================  ==============  ==============

Probes
------

Before the cases were fixed, scratch inputs were run without expected
output on the RTL before the mend. The later subframe whose lines of one
clock end with its own line 171 while a complete subframe's timer line
runs fired ``two history writes waiting`` at 7x7 in both grades and not
at 3x3 or 5x5, where it starts only ``h`` timer lines. Chains of cut
one-pixel subframes fired it at every window size, which is why the fault
is mended and tested at 3x3 as well. A subframe cut right after its last
pixel and followed by one-pixel lines never fired it, because such lines
make no words. The row-buffer conflict cannot arise at 3x3, where the
timer line of row 171 starts by the second line after line 171.

Not run
-------

No compared word reads the lost history, so the history fault shows only
through the assertion (``doc/verification.rst``, known weaknesses). The
window bench runs on RTL only. Synthesis, layout, timing and power of the
mended RTL are in :doc:`release22`.
