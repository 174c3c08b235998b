Placement
=========

First placement, 5x5
--------------------

The first full placement read the RTL at 5x5, before the mean products were
split over two stages, with the interface registers of the macros left to
the placer. Timing at the slow corner after global placement::

    worst slack max -7.84
    tns max -33.94
      -7.84 scan_en -> scan_out[*]
      -2.00 u_filter.u_window_sums.window_aa[*]/Q -> u_filter.u_guided_filter.mean_aa[*]/D

Three causes were read from the paths:

* ``scan_en`` to ``scan_out[8]``: in the flow's own mode, chain 8's ports
  were timed on ``ring_clk`` with the 16-ns shift budget, and the path from
  ``scan_en`` crossed from ``pix_clk`` under the one-period crossing bound.
  In the sign-off modes ``scan_en`` is held by case analysis, so the path
  does not exist there. The flow mode now times every scan port on
  ``pix_clk`` at the tap and depth budgets.
* ``window_aa`` to ``mean_aa``: the product of a 28-bit window sum and the
  17-bit reciprocal of N sat in one stage, which ABC's area script mapped
  to ripple-carry adders (13.2 ns in the synthesized netlist). The means
  went back to two stages, as the latency budget allows.
* The history read (bank ``A_DOUT`` to the capture register) was
  -0.17 ns, with four buffers between the macro and the register that the
  placer had put in the channel.

The fix for the last one is in ``flow/floorplan.py``: every register that
serves exactly one macro pin is placed on that macro's 80-um lane, in the
order of the pins, and released to the placer only after global placement.

Placement at 3x3 with lane registers
------------------------------------

Run on the RTL of commit 41e0820 with the flow of commit 11be82f, 8 threads,
26 minutes from synthesis to detailed placement. ``make timing`` on
``3_place.odb``::

    slow setup wns 0.003 tns 0.000 hold wns -0.711 tns -486.703
    fast setup wns 5.552 tns 0.000 hold wns -0.296 tns -207.125

===========================  ==================  ==================
path                         first placement     this placement
===========================  ==================  ==================
history read, slow corner    -0.17 ns            +1.27 ns
mean products                -2.00 ns            met (two stages)
worst setup, slow corner     -7.84 ns            +0.003 ns
===========================  ==================  ==================

The worst path is now the reciprocal's restoring division step
(``u_reciprocal.divisor`` to ``remainder``). Every hold miss is a macro
input (883 endpoints at the slow corner, ``A_DIN`` worst), which the hold
repair after the clock tree is expected to fix with delay cells on the
lanes.

``tests/check_floorplan.py`` passes on the placed design, and its
self-test fails each of its bad copies (a flipped bank, a moved pin, a cell
in a keep-out, a stray lane register, a floating supply pin, a broken
chain). ``signoff run --early`` on the placed database gives SIGNOFF
PARTIAL with ``lock``, ``sdc``, ``constrained`` and ``exceptions`` passing.

Not run: clock tree, routing, and congestion beyond placement.
Routability-driven global placement was turned off after it had not
converged within 32 minutes on a trial top with the block's ports and
macros.
