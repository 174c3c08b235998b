Window size from trial synthesis
================================

The specification lets the guided-filter window be 3x3, 5x5 or 7x7 and asks
for the size that brings the block nearest the planned 32,000 cells. The
RTL was synthesized at each size with the flow's settings (``ABC_AREA = 1``,
slang front end), by ``make synth`` with ``VERILOG_TOP_PARAMS`` set to the
window size. The counts leave out the buffers that ABC inserts, which the
flow removes before placement. The RTL was the working tree between commits
1e2ab3d and 871a3f7, the same for all three runs apart from the parameter.

=============  ==============  =================  =================
window         all cells       ABC buffers        logic cells
=============  ==============  =================  =================
3x3            90,544          45,024             45,504
5x5            90,894          45,032             45,846
7x7            93,302          46,087             47,199
=============  ==============  =================  =================

From the synthesis statistics of the 3x3 run::

    90544    7E+06 cells
    25811 1.87E+05   sg13g2_buf_1
     6596 3.23E+05   sg13g2_dfrbpq_1

The window changes the size little, because it sets only the length of the
column-sum delay line and the width of a few counters. The multipliers of
the guided filter and the CORDIC, whose widths the specification fixes for
every window size, make up most of the logic. The block is built at 3x3,
the size nearest the plan. All three sizes stay below the specification's
limit of 64,000 cells, and all exceed the planned 32,000 by 42% or more,
which stays listed as open in the README.

The bench and its generated cases were moved to 3x3 in commit 41e0820.
All eight runs of the bench then passed, with a latency margin of 10 clocks
against 9 at 5x5.
