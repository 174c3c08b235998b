Design review
=============

The plan was reviewed before any design work in independent passes that
had no part in writing it and received only the requirements and the
plan. The passes worked concrete cases through it by reading and
arithmetic on the kit's datasheets, LEF and Liberty, and no flow or
simulation was run for them.
A second review of the plan followed, also by reading alone. Every finding
below was checked against the plan and is fixed in the specification.
The last column names the testbench run (``+test=NAME``) or flow run that
covers the finding; its status is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - History-bank clock gates held ``A_MEN = A_WEN = 1`` after a bank's
       last access, so bank 0 rewrote word 2047 on every clock for the
       rest of the subframe (about 134 mW instead of 12 mW at typical).
       Gating the capture register the same way lost the last word of
       each bank, so pixels (62, 18) and (63, 18) blended against the
       wrong history.
     - high
     - ``A_MEN``, ``A_WEN``, ``A_REN`` and the read-select registers are
       never gated and reset to 0. Address and data registers are gated
       open for the addressed cycle and the next. The capture register is
       enabled by the read request delayed to its capture edge.
     - RTL assertion (at most one bank enabled) in every run;
       ``workload`` compares the pixels at all nine bank ends; power from
       the workload's activity
   * - R2
     - The first subframe after a pixel reset unwrapped against the other
       frequency's history, which was never written, so 38,528 words came
       from power-up memory without the invalid flag. A first subframe cut
       at line 100 marked 72 lines of stale history valid.
     - high
     - A valid flag for each frequency, set only after a complete
       subframe of that frequency without a flagged line. While the other
       frequency's flag is clear, depth is 0 with the invalid flag.
     - ``pix_reset`` and ``format`` (first subframe cut at line 100), on
       RTL and on the gate netlists from random and all-ones starts
   * - R3
     - The two phases were blended separately, so after a depth step (box
       at 3.37 m replaced by a wall at 7.00 m, 80/60 MHz) the unwrap paired
       a fresh phase with a stale one and output about 1.4 m, unflagged,
       for up to 11 subframes.
     - high
     - The wrapped phase jump and the unwrap residual are checked against
       register limits. On a failure both frequencies' history of the
       pixel restarts, and the pixel is invalid until both are measured
       again.
     - ``depth_step``
   * - R4
     - Ring packets had no framing. A ring reset at byte 2 left downstream
       nodes two bytes into a packet, so the next packet completed it and
       every later packet stayed shifted. A packet in the first cycle
       after release lost its first byte to the synchronizer.
     - high
     - Packets are exactly four bytes, separated by an idle cycle. A node
       applies only runs of exactly four bytes and, after its reset, takes
       the first packet that starts after the release has passed its
       synchronizer.
     - ``ring_reset``, ``registers``
   * - R5
     - A toggle-synchronized configuration crossing missed a ring reset
       after an even number of writes, and a write landing on the frame
       mark could be captured half old and half new (0x00FF to 0x0100 read
       as 0x01FF).
     - high
     - Four-phase request and acknowledge with the ring-side pending flag
       reset to 1. The pixel side copies a shadow on the synchronized
       request and applies it at the frame mark. A write during a transfer
       starts another.
     - ``config_crossing``
   * - R6
     - A deliberate 0.3-ns SRAM clock lead broke the 0.6-ns skew limit
       under 5% OCV (0.62 ns between a west-end row macro and a register).
       The macros' input hold times (up to 1.05 ns at slow) needed
       1,100 to 2,200 delay cells that the plan had not counted.
     - medium
     - No deliberate lead. Each macro clock hangs on the leaf branch of
       its interface registers, trunk buffers 800 to 1,000 um apart, and
       hold cells are budgeted in the lanes.
     - ``make clock-report`` at the slow corner with 5% derates over
       every flop and macro clock pin (the stock tree misses, the
       scripted trunk is not built yet); signoff setup and hold at slow
       and fast (not run yet)
   * - R7
     - The depth stream carried no subframe mark. After an early subframe
       mark at line 100 the formatter took frequency 1 lines 0 to 71 as
       frequency 0 lines 100 to 171.
     - low
     - ``depth_subframe_start`` on the first word of every subframe.
     - ``format`` (early and missing subframe marks)
   * - R8
     - Dropping the products' low bits made ``var(A)`` negative on a flat
       patch (at 7x7 with A = 1001, ``N * sum(A^2) - sum(A)^2 = -2,401``),
       so the reciprocal could divide by zero or flip the sign of the
       gain.
     - low
     - The variance is clamped at zero before eps is added, and eps has a
       floor of 16.
     - ``flat_field`` at 5x5; the model's unit test at 7x7

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After the ring had programmed new limits and the transfer had
       completed, a pixel reset alone would either fall back to defaults
       with nothing to resend the registers, or leave the applied
       configuration undefined at power-up. A ring reset alone likewise
       lost the ring's copy of the sticky status.
     - high
     - The pixel side resets to defaults and raises a needs-data flag,
       synchronized to the ring side, which resends. Frame marks are
       ignored until a configuration has arrived. Status is resent when
       the ring side needs it.
     - ``pix_reset``, ``ring_reset``
   * - S2
     - A ring reset on the clock edge that copies the held registers into
       the shadow could put a mixed configuration into use, some bits old
       and some default.
     - high
     - The configuration is sent from hold registers that the ring reset
       does not clear, loaded only while the handshake is idle.
     - ``config_crossing``
   * - S3
     - A subframe marked invalid for short blanking still wrote its phases
       into the history, so the next subframe of the other frequency
       paired its phase with the invalid one and left unflagged.
     - high
     - A flagged line writes no history, and a flagged subframe clears the
       valid flag of its frequency until a complete, clean subframe of
       that frequency has been written.
     - ``format``

Column-statistics lane
----------------------

The change that widens the lane between the column-statistics pairs from
120 um to 180 um and places the unit in it (:doc:`floorplan`) was
reviewed by one pass that had no part in it and received the
requirements, the plan and the change, by reading and arithmetic alone.
Area, routing tracks through the gap and the clock's path into the lane
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The unit's own wires stay in the lane, but its boundary nets (128
       column-sum bits out, about 100 pixel bits in) still reach the window
       sums north of the upper pair through the gap: a register at x 361 um
       spans 147 um and routes about 850 um. The 500-um repeater rule sees
       the straight span and adds nothing.
     - medium
     - All boundary nets are driven by registers with a full cycle. The
       design repair at global route works on the routed length at
       sign-off's maximum RC and sizes or buffers their drivers.
     - the closure run's global-route and sign-off figures
       (``runs/column_lane.rst``)
   * - C2
     - The upper pair's origin, placed 180 um above the lower pair's top
       edge, falls off the 3.78-um row grid.
     - low
     - ``floorplan.py`` already rounds the origin up to the next row, so
       the lane is 180.55 um.
     - ``tests/check_floorplan.py``

Release 1.2 timer change
------------------------

The plan for release 1.2, in which a complete subframe keeps its last
lines when the next subframe starts early (:doc:`spec`, early next
subframe), was reviewed in one further pass by reading, against the
requirements and the released specification, verification notes and RTL
of the line timer. No flow or simulation was run for it. Times are at 3x3
(``h = 1``), with ``A`` the complete subframe, ``t`` the start of its line
171, ``L`` its line period and ``B`` the early subframe with period
``L'``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R9
     - Giving way at ``B``'s first output lines cannot save ``A``'s timer
       line, which waits a full ``L``. With ``L = 2,000`` and ``L' = 232``,
       ``B``'s line 6 (``t + 1,624``) writes row 171's slot of the
       seven-row buffer before the timer reads it at ``t + 2,000``. With
       ``L`` near 40,000, ``B``'s line 171 arms the single timer again, and
       a cut of ``B`` does so as well.
     - high
     - ``A``'s pending timer lines start no later than ``B``'s line ``h``
       or ``B``'s cut, never at ``B``'s mark itself (the locked
       ``line_errors`` run has ``B``'s mark one clock before ``A``'s timer
       line).
     - subframe-order bench ``slot_reuse`` (``L = 1,800``),
       ``timer_plus_1_long`` (``L`` near 40,000), ``cut_pending`` and
       ``cut_running``
   * - R10
     - ``B``'s lines could leave before ``A``'s last line. An early frame
       mark at ``t + 300`` with ``L' = 300`` lets ``B``'s rows 0 to 3,
       with their marks, leave before ``A``'s row 171 at about
       ``t + 2,030``. ``B``'s flagged rows clear ``hist_valid[0]`` and
       ``A``'s end sets it again.
     - medium
     - Every line of ``A`` leaves before any line of ``B``. The
       specification states ``B``'s first lines (dropped whole), the
       configuration of ``A``'s timer lines after an early frame mark
       (not specified when it changes) and ``hist_valid`` and
       ``FORMAT_ERROR``.
     - subframe-order bench ``frame_mark``: order of lines and marks,
       ``STATUS`` after the pair
   * - R11
     - The planned sweep over ``A``'s timer line cannot fail on release
       1.1, because ``B``'s line 1 then starts after the timer line's last
       column. The failing starts lie before ``t + L``.
     - medium
     - ``B``'s mark is placed from the end of line 171 to ``(h + 2)L``,
       at boundary points, with ``L`` short and at least 1,700, a cut of
       ``B`` and a frame-mark variant.
     - subframe-order bench on the release 1.1 RTL: 10 of 12 runs fail
       (``runs/subframe_order_bench.rst``)
   * - R12
     - Copying the fan-in cones of the changed registers pulls in the
       16-bit timer compare, the blanking compare and the slot logic,
       about 500 to 700 cells against the limit of 400. A fresh flat
       synthesis may restructure the multipliers, which ``equiv`` must
       then prove.
     - medium
     - Only the gates at ``abort``, ``cut``, ``fire_due`` and the centre
       event change, with one new register (scan-stitched, on a clock
       leaf with a free slot), and the timer's comparators and counters
       are reused (``eco/timer_fix.tcl``).
     - ``frozen`` (cells added, resized, moved), ``rtl`` and ``equiv`` on
       the fixed base
   * - R13
     - Two independent functional ECOs (base and south-pin) show nothing
       of the pin ECO's size on the fixed base, and four sign-off runs in
       series with the flow pass seven hours.
     - medium
     - The fixed south-pin revision is ``eco/south_pins.tcl`` run
       unchanged on the fixed base, frozen as in release 1.1, and the
       sign-off runs go two at a time.
     - ``frozen`` on the fixed south-pin revision; ``make signoff``

Release 1.3 spare cells
-----------------------

The release 1.3 plan, spare cells in the base layers and both late changes
in metal only (:doc:`release`), was reviewed in two further passes by
reading, against the requirements, the ECO and flow scripts, the scan and
floorplan checks, the run records and the kit's Liberty and LEF. No flow or
simulation was run for them. Their findings overlapped and are merged
below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - A spare flop fails a check however it is wired. With its clock pin
       tied it is an unclocked register, so ``constrained`` fails. Off the
       scan chains, ``tests/scan_shift_trace.py`` and
       ``tests/check_floorplan.py`` fail, and
       ``make order-bench-netlist``, which runs the scan shift first, never
       reaches a netlist. On a late ``sg13g2_buf_4`` leaf it adds about
       1.1 ps per fF against 62 ps of skew margin.
     - high
     - Spare flops hang on ungated ``pix_clk`` leaves with a free slot,
       at least 0.1 ns before the latest sink, by branches of at most
       about 50 um. The scan scripts skip exactly the flops named
       ``spare_`` whose D, SCD and SCE are tied, print how many, and still
       fail on a functional flop off its chain.
     - ``constrained`` and ``make clock-report`` on the spared base;
       ``make scan-shift`` and ``make order-bench-netlist``; the
       ``bypassed`` and ``untied_spare`` faults of both scan scripts'
       self-tests
   * - R15
     - The south-pin revision is not metal-only. ``eco/south_pins.tcl``
       releases the corridor blockage and inserts 36 ``sg13g2_buf_8``, so
       once the base layers are committed the package revision cannot be
       built, and the spare pool cannot stand in (the corridor is blocked,
       and the mix stops at drive 4).
     - high
     - The spare stage places the 36 corridor buffers with tied inputs
       where ``eco/south_pins.tcl`` computes them, and
       ``eco/south_pins_metal.tcl`` moves the pins and connects them in
       metal only.
     - ``frozen`` with ``base_layers`` and 0 cells added on the release
       1.3 south-pin revision; depth output slack, slew and capacitance at
       6.2 ns
   * - R16
     - With one NAND2, NOR2, AOI and multiplexer in a group, the release
       1.2 change spans at least three groups, the third up to 375 to
       500 um from ``frame_timing``, and the path through ``outstanding``,
       ``pending``, ``early`` and ``fire_due`` crosses groups three times
       (about 2 ns added, estimated).
     - medium
     - Two each of NAND2, NOR2 and multiplexer in a group, the reach
       measured by kind, and the change mapped onto the spared base with
       its slack reported before the metal step.
     - mapping report of ``eco/timer_metal.tcl`` (cells, distances, slack
       at both corners); setup and hold of the release 1.3 base
   * - R17
     - ``flow/antennas.tcl``, which both ECO scripts source, calls
       ``repair_antennas``, whose diodes break ``base_layers``. Rerouting
       to spare gates makes violations likely, and the design's reroutes
       have broken the rule before.
     - medium
     - A spare diode in each group. The metal-only scripts
       (``eco/metal_only.tcl``) repair with layer jumpers and spare diodes
       and stop with an error rather than add a cell.
     - ``antenna`` and ``frozen`` with ``base_layers`` on both release 1.3
       revisions
   * - R18
     - The spare count cannot meet a 1% floor and a 400-cell cap if the
       spared base is held to both, tie cells add three or four cells to
       each group, and a square grid with 250 um of reach needs about 94
       groups.
     - low
     - The spare count, ties included, is the spared base's own goal
       (1% to 3%), and the cap of 400 binds the changes made from it. The
       lattice is staggered.
     - ``spare_cells_pct`` goal; ``tests/spare_report.py`` (counts and
       reach by kind, self-test); ``frozen`` figures of each revision
   * - R19
     - The extra DRC rules take about five hours from a GDS, and the
       release 1.3 GDS exists only after the flow and three stages, so a
       verdict in the release session would come late, beside two sign-off
       runs on a machine on which five runs at once ran out of memory.
     - medium
     - The deck runs apart from ``make signoff``
       (``signoff/paua_tdn_drc_extra.toml``, its own ``--out``). Its
       front-end and latch-up parts may run on the spared base's GDS,
       since ``base_layers`` proves the base layers equal. The release run
       records its wall time and peak memory.
     - ``runs/drc_deck.rst``; the release run's record

Release 2.0 review
------------------

The plan of the 100 MHz grade was reviewed in one pass by reading, against
the requirements, the released specification, the RTL of the temporal stage
and the history banks, both testbenches and the case generator, the scan
and spare scripts, the run records, and the kit's SRAM models, Liberty and
datasheets. No flow or simulation was run for it. The slack of the column
lane at 10 ns was not found in the records and was left to the trial at
speed (``runs/trial_100.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The released cases carry 3.5 pixel clocks per 40-ns ring cycle, and
       sign-off runs every bench at the configuration's first period. At
       10 ns (4.0 clocks a ring cycle) the ``registers`` case's last eps
       write ends about 11 clocks before its frame mark instead of about
       407, about the length of the shadow transfer, so the frame could run
       on the old eps. The subframe-order bench fixes its period at
       11.428 ns.
     - high
     - A 2.0 case set (``tests/cases/NAME_100``) made by the case
       generator with the pixel period as its only new input. The
       87.5-MHz set regenerates unchanged. The subframe-order bench keeps
       the 87.5-MHz ratio, which is legal because the ring is asynchronous,
       and the limit is listed.
     - ``bench``, ``gatesim`` and ``mutants`` of both 2.0 configurations;
       ``make cases-check``; the ``registers`` margins in
       ``doc/verification.rst``
   * - R21
     - Power, not latency, bounds added stages. The 1.3 base scaled to
       100 MHz draws about 103.7 mW against 108.5 mW, and a flop with its
       share of clock leaf costs about 5.4 uW, so a stage across the pixel
       lane (100 to 170 flops) costs 0.5 to 0.9 mW. The synthesized 1.x
       netlist holds 90,371 cells against the command's 96,000.
     - medium
     - The trial reports workload power at 10 ns before stages are chosen.
       Stages split only failing logic, and retiming and restructuring
       come first. Synthesis stays area-oriented and timing is repaired at
       placement.
     - ``power`` and ``size`` of both 2.0 configurations;
       ``runs/trial_100.rst``
   * - R22
     - Fixed even read and odd write slots do not exist. The RTL
       alternates read and write every clock, and a timer line cut by the
       next line (a subframe cut after 10 lines by the next mark at M,
       whose line 1 starts at M+101) reads bank 0 at M+100 and M+101, so a
       two-cycle capture takes the wrong word and an assertion fires on
       legal input.
     - medium
     - No bank is read in the clock after its own read, on every input: a
       flagged word whose read would follow a read of the same bank is not
       read. ``capture_enable``, ``read_select`` and ``read_delay`` each
       gain a stage, and HISTORY_LEAD stays at 6. The assertion is off in
       reset and with ``test_enable``.
     - The assertion in every bench run, seen firing on a mutated RTL
       (``make history-assertion``); the 2.0 case ``cut_timer_100``, in
       which the guard holds back one read; the subframe-order bench's cut
       runs;
       the multicycle in ``constraints/paua_tdn_100.sdc``
   * - R23
     - Spare flops present when ``flow/scan_stitch.tcl`` runs are chained,
       since it takes every ``sg13g2_sdf*`` on ``pix_clk``. With RESET_B
       tied low a chained spare holds Q at 0, and every bit behind it
       shifts out as 0.
     - medium
     - Spare groups and corridor buffers go in after scan stitching and
       before the clock tree, inputs and RESET_B tied, off the chains under
       the 1.3 skip rule.
     - ``make scan-shift`` through all nine chains of the 2.0 base; the
       scan scripts' self-tests; ``constrained`` and the clock report with
       the spare sinks
   * - R24
     - Neither the Liberty (a 0.4-ns minimum pulse width on A_CLK) nor the
       datasheet gives a minimum cycle time for the macros, and the history
       banks are accessed every clock with 9.0 to 9.15 ns of clock-to-output
       at the slow corner (about 9.6 ns derated), so no check would see a
       cycle-time limit at 10 ns. The datasheet states a one-cycle data
       access.
     - low
     - Every macro's derated access ends within the 10-ns cycle, the
       datasheet's own condition. The missing figure is stated in the
       integration notes.
     - The 2.0 timing report of the macro paths; :doc:`integration`
