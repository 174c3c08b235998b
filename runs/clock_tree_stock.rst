Clock tree from the stock tree builder
======================================

Run on the placed database of the flow at commit 11be82f (RTL of commit
41e0820), clock tree and hold repair by ``make cts`` at 8 threads.

The clock tree was built by the stock step (CTS_CLUSTER_SIZE 8,
CTS_BUF_DISTANCE 100), without the scripted trunk, on the placed design
of 3_place.odb. ``make clock-report`` read 4_cts.odb (after the hold
repair in ``flow/post_cts.tcl``) with parasitics estimated from
placement, at the slow corner with derates of 0.95 and 1.05, in the
``func`` mode::

    clock pix_clk
      sinks       6654 flops, 22 macro clock pins
      tree        2376 buffers, 90 clock gates, 381 dummy loads, 18 to 27 cells from the source
      insertion delay (ns)   sinks  min early  mean early  mean late  max late
        flops                  6654      3.228       3.477      3.932     4.638
        macro pins               22      3.418       3.628      4.080     4.326
      skew        1.343 ns, late at one sink minus early at another less their common-path credit
                  1.410 ns without the credit
        late  u_temporal.gen_bank[4].u_bank.memory_enable$_DFF_PN0_/CLK    4.638
        early u_filter.centre_amplitude[104]$_DFF_PN0_/CLK                 3.228
        credit 0.067 at wire25685/X
    FAIL pix_clk insertion delay 4.638 ns, limit 3.0 ns
    FAIL pix_clk skew 1.343 ns, limit 0.6 ns
    PASS ring_clk insertion delay 1.354 ns, limit 3.0 ns
    PASS ring_clk skew 0.108 ns, limit 0.6 ns
    PASS all 6912 sinks on a clock

The skew is the largest difference, over every pair of sinks, between the
late arrival at one and the early arrival at the other, less the
difference of late and early arrival at the last pin that their clock
paths share. A brute-force search over the 300 latest and 300 earliest
sinks of pix_clk, and over all pairs of ring_clk, found the same pairs.
On a setup path from ``zero_count[3]`` to ``centre_motion[3]``, OpenSTA's
reconvergence pessimism term (0.115 ns) equals the script's credit at
their common pin ``clkbuf_0_pix_clk/X``.

Cause
-----

The tree builder splits pix_clk into a macro tree and a register tree.
The macro tree's 112 sinks are the 22 SRAM clock pins and the 90 clock
gates, clustered in fours over up to 1,569 um. The register tree serves
the 542 ungated flops, and each gate output gets a tree of its own (2 to
7 levels). The two trees are then balanced by 194 delay buffers. Every
buffer is an ``sg13g2_buf_16``. The 2,376 buffers are 1,867 tree buffers,
310 leaf buffers, the 194 delay buffers and a few long-wire buffers.

Every sink is late, not only a tail. The earliest late arrival is
3.653 ns and the median 3.915 ns. The first 2 mm cost 1.04 ns. The port's
driving cell from the SDC (``sg13g2_buf_4``) drives 1,012 um of wire to
the first buffer (``wire25685``, 0.34 ns at its input), and the next
971 um reach the macro tree's root at 1.04 ns. From there the H-tree
steps 189 um at a time, at 0.11 to 0.13 ns a stage (0.6 to 0.7 ns/mm),
while the 971-um stage into the root took 0.42 ns.

The path to the latest sink (bank 4's ``memory_enable``) has 27 cells
and 6,186 um of wire between stages::

    pix_clk                        port            0.4   1424.6       0.0   0.000
    wire25685/X                    sg13g2_buf_16  1009.9 1426.9    1011.8   0.622
    delaybuf_187_pix_clk/X         sg13g2_buf_16  1133.3 1426.9     123.4   0.825
    ...  (six more delay buffers, then the register tree's root)
    clkbuf_0_pix_clk_regs/X        sg13g2_buf_16  1912.3 1426.9      11.4   1.735
    ...  (15 register-tree stages, most of them 189 um)
    max_length25688/X              sg13g2_buf_16  2419.2 2182.9     318.5   3.972
    clkbuf_leaf_78_pix_clk_regs/X  sg13g2_buf_16  3779.5 2171.7    1371.6   4.638

Seven delay buffers in series ahead of the register tree add 0.89 ns,
and a leaf wire of 1,372 um to bank 4's lane adds 0.67 ns. The farthest
sink, ``captured_data[63]`` of bank 4 at 4,932 um from the port, arrives
at 3.998 ns through 19 cells. The 1,179-um wire to its capture gate,
the gate and the five levels below it take 1.30 ns of that.

The latest sinks are the enable registers of banks 4 and 3 (4.638 and
4.459 ns late), which sit on the ungated register tree. The earliest are
the gated branches of ``u_filter.g_lane[15]`` to ``[17]`` and
``u_guided_filter.g_gate[17]`` (3.228 to 3.247 ns early). The 99th
percentile of the late arrivals is 4.142 ns, so about 0.85 ns of skew
would remain without that tail.

Each SRAM clock is a macro-tree sink, so it is balanced against the
clock gates by chains of delay buffers (14 in series ahead of
``u_column_statistics.g_macro[1]``, 10 ahead of bank 3), while its
interface registers hang below gates. Against the mean late arrival of
the registers on its ports, an SRAM clock runs from 0.094 ns earlier
(bank 7) to 0.502 ns later (column-statistics macros 1 and 3, port B).
For the history read, a bank's clock is up to 0.68 ns later than its
earliest capture register (bank 3, 4.126 against 3.446 ns), out of the
+1.27 ns that the path showed with ideal clocks. At the inputs of
column-statistics macros 1 and 3, the clock is up to 1.03 ns later than
the earliest launch register, which fits the worst hold miss before
repair (-1.148 ns at ``g_macro[1]`` ``A_DIN[22]``).

ring_clk passes. It has 236 flops, 43 buffers and 5 levels, and its
first buffer sits 920 um from the port, which costs 0.56 ns.

Fix
---

The depth of the tree, not the wire, sets the miss. With every clock
wire estimated on Metal5 (0.68 ohm/um in place of the flow's 2.49
ohm/um for clocks), the same tree still reads 3.713 ns and 1.266 ns,
because each of its 18 to 27 stages costs at least 0.1 ns.

The scripted trunk cuts the stage count. For the farthest lane, a stage
count from the delays in this tree gives 0.1 ns for the port with a
trunk buffer beside it, four trunk stages of about 950 um, 0.2 to
0.35 ns for the 770-um branch to the lane, 0.2 ns along the lane,
0.3 ns through a clock gate and 0.45 to 0.7 ns for the leaf levels
below it. A 950-um stage costs 0.40 to 0.42 ns at the flow's clock
wire resistance and 0.16 ns on Metal5 (826 um of ring_clk's root took
0.162 ns there), so the total is 2.0 to 2.2 ns with the trunk on
Metal5 and 3.0 to 3.35 ns without. The channel has no Metal5 straps,
so the trunk can run there, and its double-width rule lowers the
resistance further. The plan's 2.6 ns therefore holds only with the
trunk on Metal5 or Metal4, and the gates and leaf levels are then
half of the budget.

A trunk fed from the west edge reaches the west lanes before the east
ones (0.6 to 1.6 ns, by the layer). The leaf step balances that with
delay on the west branches, which leaves the latest arrival as it is
but adds delay that no other branch shares. At 10% between the
derates, 2.0 to 2.6 ns of unshared delay gives 0.20 to 0.26 ns of
skew, as the plan assumes. The residual after balancing (0.85 ns here, outside the
tail) is the larger risk.

An SRAM clock on its interface registers' leaf branch would remove the
offset of up to 0.50 ns (mean) and 1.03 ns (against the earliest launch
register) from the macro paths, but not the macros' own hold times.

==============================  =================  ==================  =======
pix_clk, slow corner            stock tree         scripted trunk      limit
                                (measured)         (estimate)
==============================  =================  ==================  =======
insertion delay, late           4.638 ns           2.0 to 3.35 ns      3.0 ns
same, clock wires on Metal5     3.713 ns           2.0 to 2.2 ns       3.0 ns
skew with CPPR                  1.343 ns           0.26 + residual     0.6 ns
cells from port to sink         18 to 27           about 10
SRAM clock to its registers     -0.09 to +0.50 ns  under 0.1 ns
==============================  =================  ==================  =======

Not run or not checked: the figures use parasitics estimated from
placement, since global routing of this tree was still running. The
Metal5 row comes from a scratch copy of the script with
``set_wire_rc -clock -layer Metal5``. Only the slow corner was read. The insertion delay counts from the clock
edge at the port, so it includes the SDC's driving cell and the wire
to the first buffer (0.34 ns for pix_clk). Only the rising edge is
measured, which suits every sink here (rising-edge scan flops and
SRAM clock pins, no latches, and no sink sees an inverted clock, which
the script would report as a missing arrival). The trunk
figures are a stage count from this tree's delays, not a built tree.
