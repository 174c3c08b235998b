Integration notes
=================

PAUA-TDN is delivered as one hardened block, ``paua_tdn``, in two
revisions with the same function and netlist apart from buffers on the
depth outputs:

==========  ========================================  ===================================
revision    depth pins                                port budgets (input, output)
==========  ========================================  ===================================
base        east edge, Metal3                         taps 4.0 ns, depth 4.6 ns
south-pin   east half of the south edge, Metal2       taps 5.1 ns, depth 6.2 ns
==========  ========================================  ===================================

Every other port, the ring at 16 ns and the scan ports at 16 ns in the
``shift`` mode, is the same in both. Budgets count from the mean clock
arrival at the port registers, every input is driven by ``sg13g2_buf_4``
and every output drives 20 fF.

Views
-----

The views of each revision are built from its final database by ``make
views`` (87.5 MHz base), ``make views-eco`` (87.5 MHz south-pin revision),
``make views-100`` and ``make views-eco-100`` (100 MHz), under
``build/views/base``, ``eco``, ``base_100`` and ``eco_100``. Both grades
have the same ports, outline and pin places, and each south-pin revision
moves only the depth pins of its base. Each folder holds:

=============================  ====================================================
file                           contents
=============================  ====================================================
``paua_tdn.gds``               layout, SRAM macros included
``paua_tdn.lef``               abstract: pins on their edges and layers, Metal1 to
                               Metal5 and TopMetal1 obstructed, supply pins as the
                               full TopMetal1 straps
``paua_tdn_slow.lib``          timing model at 1.08 V, 125 C, maximum RC
``paua_tdn_typ.lib``           timing model at 1.20 V, 25 C, nominal RC
``paua_tdn_fast.lib``          timing model at 1.32 V, -40 C, minimum RC
``paua_tdn.v``                 gate netlist
``paua_tdn_max.spef`` and so   parasitics at maximum, nominal (``typ``) and minimum
on                             RC (1.12 and 0.88 times the nominal extraction)
``paua_tdn_func.sdc``,         the constraints of each mode as read on the final
``paua_tdn_shift.sdc``         database, port budgets resolved
``paua_tdn_pins.csv``          pin plan: every port with its edge, layer and position
=============================  ====================================================

Each Liberty corner is written in an OpenROAD session of its own, so that
the fast model does not take the slow corner's clock-to-output, and
without a driving cell on the inputs, since the timing model would
otherwise count it into every arc from an input. The top level applies
its own drivers when it reads the model. The standard cells are read from the
platform's Liberty, the files that the flow and sign-off read. The views
are built from the final databases and are not kept in the repository.

Pins
----

====================================  =======  =========  ===================================
ports                                 edge     layer      position (base)
====================================  =======  =========  ===================================
``pix_clk``                           west     Metal3     mid-channel
``tap_*``                             west     Metal3     above ``pix_clk``, 5.04-um pitch
``pix_rst_n``, ``test_mode``,         west     Metal3     below ``pix_clk``, 5.04-um pitch
``scan_*``
``depth_*``                           east     Metal3     above the south bank lane, 5.04-um
                                                          pitch
``ring_*``                            north    Metal4     in the gap between the third and
                                                          fourth north banks, 1.92-um pitch
``VDD``, ``VSS``                      top      TopMetal1  straps, 75.6-um pitch for each net
====================================  =======  =========  ===================================

In the south-pin revision the 36 ``depth_*`` pins lie on the south edge in
the corridor east of the last south bank, on Metal2 at a pitch of
2.88 um, in port order from ``depth_valid`` to ``depth_data[31]``. The pin
plans give every position.

Clocks and resets
-----------------

``pix_clk`` is shared with the sensor interface and the output formatter,
so the top balances them to the block's mean clock arrival at its port
registers (sign-off ``clocks`` check, releases 1.7 and 2.5):

==================  =========  =========  =========
revision            slow       typ        fast
==================  =========  =========  =========
87.5 MHz base       2.492 ns   1.615 ns   1.119 ns
87.5 MHz south-pin  2.492 ns   1.615 ns   1.119 ns
100 MHz base        2.612 ns   1.684 ns   1.162 ns
100 MHz south-pin   2.612 ns   1.684 ns   1.162 ns
==================  =========  =========  =========

At the slow corner with 5% derates the latest clock pin is reached at
2.763 ns (87.5 MHz) and 2.884 ns (100 MHz), with a skew of 0.553 ns and
0.554 ns over every register and macro clock pin (``make clock-14
clock-100``). Each south-pin revision keeps every clock cell of its base,
and its clock trunk is held while the ECO's nets are routed, so its
arrivals equal the base's to the picosecond.

``ring_clk`` is asynchronous to ``pix_clk``. Both resets may be asserted
at any time, independently.

At power-up, the ring domain must leave reset for the pixel domain to
start: the pixel domain accepts no frame until it has received a
configuration from the ring domain (see :doc:`interface`).

Ring
----

The node takes the ring address ``RING_ADDRESS`` (``8'h21``). Software
programs the configuration registers between frames; a write takes
effect at the first frame mark after its transfer, which completes within
20 ring clocks, after both resets and after a write, also when another
transfer is under way.

Power
-----

The block has ``VDD`` and ``VSS`` pins on TopMetal1 vertical straps (2.2 um
wide, 75.6-um pitch for each net). The chip feeds them from its TopMetal2
straps where these cross the block's TopMetal1 straps. The block's IR-drop
figures assume horizontal TopMetal2 straps over the whole block, ``VDD``
and ``VSS`` alternating, each net at a pitch of 100 um (``VDD`` 25 um and
``VSS`` 75 um above the die's south edge, then every 100 um), which gives
about 1,600 feed points for each net. ``flow/power_sources.py`` writes
those points into the sign-off configuration. A coarser chip grid must be
checked again with the block.

On the workload (90.5 mW at the typical corner in the base) the block's
worst static drop is 0.894 mV, 0.075% of the supply, on ``VDD``, and the
south-pin revision gives the same figure. The rest of the 3% per rail is
left to the chip, whose drop from its pads to the TopMetal2 straps adds to
the block's.

TopMetal2 is not used inside the block and belongs to the top level.
Signals use Metal1 to Metal5 only.

100 MHz grade
-------------

Release 2.0 is a speed grade of the same block at 100 MHz (``pix_clk``
10.0 ns), with the same outline, pins, port budgets in nanoseconds, power
grid and views. ``ring_clk`` and scan shift stay at 25 MHz.

The kit gives no minimum cycle time for its SRAM macros. The Liberty has
only a minimum pulse width of 0.4 ns on the clock pins, and the datasheets
state a one-cycle data access. At 10 ns every macro's access still ends
within its cycle with 5% late derate at the slow corner: about 9.6 ns for
the 2048x64 history banks (9.0 to 9.15 ns of clock-to-output), 7.4 to
7.7 ns for the 1024x32 row macros and 5.3 ns for the 256x32 column
macros. The history banks' output is captured on the second clock edge
after the read, under a two-cycle multicycle that the RTL's own assertion
proves (:doc:`spec`, 100 MHz grade). The block's timing views are written
from its own constraints, so the exception stays inside the block.

Density fill
------------

The block's GDS holds standard-cell fill in its rows but no density fill
on any layer. Its sign-off runs leave the kit's density rules out (the
command prints ``density was not checked`` on every run), so the chip's
fill must cover the block's area and be checked for density at the top
level.

Scan
----

In ``shift`` mode (``scan_en`` and ``test_mode`` at 1, both clocks at
25 MHz) the block has nine chains: chains 0 to 7 on ``pix_clk`` and
chain 8 on ``ring_clk``. ``scan_out`` is 0 while ``scan_en`` is 0.
