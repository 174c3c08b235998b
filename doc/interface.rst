PAUA-TDN interface
==================

The block has a pixel input on the west edge, a depth output on the east
edge, the register ring on the north edge and scan ports on the west
edge. Every input and output is registered inside the block. The
arithmetic behind the depth word is given in :doc:`spec`.

Ports
-----

=========================  =====  ====  ========  ==============================================
port                       dir    bits  clock     meaning
=========================  =====  ====  ========  ==============================================
``pix_clk``                in     1               pixel clock, 87.5 MHz
``pix_rst_n``              in     1     async     pixel-domain reset, active low
``tap_valid``              in     1     pix_clk   a pixel is on the tap bus
``tap_frame_start``        in     1     pix_clk   first pixel of a frame
``tap_subframe_start``     in     1     pix_clk   first pixel of a subframe
``tap_line_start``         in     1     pix_clk   first pixel of a line
``tap_0`` ... ``tap_3``    in     12    pix_clk   the four taps of the pixel
``depth_valid``            out    1     pix_clk   a depth word is on the bus
``depth_frame_start``      out    1     pix_clk   first word of a frame
``depth_subframe_start``   out    1     pix_clk   first word of a subframe
``depth_line_start``       out    1     pix_clk   first word of a line
``depth_data``             out    32    pix_clk   depth word
``ring_clk``               in     1               ring clock, 25 MHz, asynchronous to pix_clk
``ring_rst_n``             in     1     async     ring-domain reset, active low
``ring_in_valid``          in     1     ring_clk  a ring byte is on the input
``ring_in_data``           in     8     ring_clk  ring byte
``ring_out_valid``         out    1     ring_clk  a ring byte is on the output
``ring_out_data``          out    8     ring_clk  ring byte
``scan_en``                in     1     static    scan shift enable
``test_mode``              in     1     static    reset synchronizer bypass, clock gates open
``scan_in``                in     9               chain inputs; chains 0 to 7 on pix_clk, 8 on ring_clk
``scan_out``               out    9               chain outputs, 0 while ``scan_en`` is 0
=========================  =====  ====  ========  ==============================================

All inputs are sampled on the rising edge of their clock. The marks are
qualified by ``tap_valid``. A frame mark implies a subframe mark, which
implies a line mark. ``scan_en`` and ``test_mode`` are 0 in functional
operation.

Budgets at the ports, counted from the mean clock arrival at the port
registers:

============================  ==============  ==============
interface                     input delay     output delay
============================  ==============  ==============
taps (functional)             0 to 4.0 ns
depth (functional)                            0 to 4.6 ns
ring                          0 to 16 ns      0 to 16 ns
scan (shift, 25 MHz)          0 to 16 ns      0 to 16 ns
============================  ==============  ==============

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

Pixel input
-----------

A subframe is 172 lines of 224 pixels with no gaps inside a line. The
input timing rules, and what happens when they are broken, are in the
sections on frame format and format errors of :doc:`spec`. In short, the
block needs at least 8 idle clocks between lines and ``h + 1`` idle line
periods between subframes (3 at 5x5). It never stalls the input.

Taps are ignored:

* while the pixel domain is in reset;
* after a pixel-domain reset, until the first frame mark that arrives once
  the reset is released and a configuration has been received from the
  ring domain (within 20 ring clocks after both domains are out of reset);
* after a line beyond line 171 without a subframe mark, until the next
  frame mark.

Depth output
------------

Each input line ``r`` of a subframe yields output line ``r``, 224 words on
consecutive clocks, in column order. Output line ``r`` leaves while input
line ``r + h`` arrives; the last ``h`` lines leave on the internal line
timer after the last input line. The word of pixel ``(c, r)`` leaves
``h * L + h + P`` clocks after that pixel's taps entered, where ``L`` is
the line period and ``P`` the pipeline depth. The bound is
``h * L + 40`` clocks.

``depth_line_start`` is high on the first word of every output line.
``depth_subframe_start`` is high on the first word of line 0 of every
subframe, and ``depth_frame_start`` in addition on that word when the
subframe started with a frame mark. Between lines ``depth_valid`` and the
three marks are low and ``depth_data`` holds its last value. The timer
lines of a subframe cut short by an early mark start at that mark, so
their words are not held to the latency bound.

=========  =============  ====================================================
bits       field          meaning
=========  =============  ====================================================
31:18      depth          fraction of the unambiguous range, 0 when invalid
17:10      amplitude      centre amplitude divided by 16
9:4        confidence     history confidence (bits 9:6) and the lower of the
                          two ages (bits 5:4)
3          motion         the four-tap residual exceeded ``MOTION_LIMIT``
2          flying         the pixel was rejected against its window
1          saturated      a tap reached ``SAT_LEVEL``
0          invalid        no depth: history of a frequency is missing, or
                          the line was flagged by a format error
=========  =============  ====================================================

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A packet is four bytes
on consecutive cycles with ``ring_in_valid`` high, and packets are
separated by at least one idle cycle:

====  ==============================================================
byte  content
====  ==============================================================
0     node address
1     bit 7: 1 for a write, 0 for a read; bits 6:0 register address
2     data, bits 15:8
3     data, bits 7:0
====  ==============================================================

The node forwards every byte one ``ring_clk`` cycle later, unchanged,
except that in a read addressed to it the data bytes are replaced by the
register's value as they pass. Both carry the value that the register
holds on the edge that samples byte 2. A write addressed to it is applied in the
cycle after the idle cycle that ends the packet, and only when the packet
was exactly four bytes long. A run of valid bytes that is shorter or
longer than four is forwarded but never applied; if it is a read
addressed to the node, its third and fourth bytes are replaced all the
same. ``ring_out_data`` is 0 during reset and holds its last value while
``ring_out_valid`` is low. The node address is the
parameter ``RING_ADDRESS`` (default ``8'h21``).

A packet that is cut by a reset is therefore lost at every node and never
combines with the next one. A checker or a downstream node must take only
runs of exactly four bytes.

Registers
---------

All registers are 16 bits. Unused bits read as 0 and are ignored on a
write. Writes to read-only or unmapped addresses are ignored, and reads of
unmapped addresses return 0.

=======  ==================  ====  ========  =========================================================
address  name                type  default   meaning
=======  ==================  ====  ========  =========================================================
0x00     ``ID``              RO    0x7D0W    0x7D00 plus ``WINDOW_SIZE``
0x01     ``CONTROL``         RW    0x0000    bit 0: hold the sticky status bits cleared
0x02     ``MOTION_LIMIT``    RW    0x0400    bits 12:0, motion threshold on the four-tap residual
0x03     ``SAT_LEVEL``       RW    0x0FFF    bits 11:0, tap level counted as saturated
0x04     ``EPS``             RW    0x0040    bits 15:0, guided-filter eps in amplitude squared; 16 is the floor
0x05     ``FLY_GAIN``        RW    0x0030    bits 7:0, flying threshold in sixteenths of the mean amplitude
0x06     ``CONF_SHIFT``      RW    0x0007    bits 2:0, measurement confidence is ``Ac >> CONF_SHIFT``
0x07     ``BLEND_SHIFT``     RW    0x0002    bits 1:0, weakest blend weight ``2 ** -BLEND_SHIFT`` (0 reads as set, acts as 1)
0x08     ``JUMP_LIMIT``      RW    0x0100    bits 11:0, largest phase jump blended, turns / 4,096
0x09     ``RESIDUAL_LIMIT``  RW    0x0100    bits 11:0, largest unwrap residual accepted, turns / 4,096
0x10     ``STATUS``          RO    0x0000    bit 0: format error (sticky); bit 1: ``hist_valid[0]``;
                                             bit 2: ``hist_valid[1]``; bits 15:8: accepted subframes, modulo 256
0x11     ``APPLIED_EPS``     RO    0x0000    the ``EPS`` value in force in the pixel domain
=======  ==================  ====  ========  =========================================================

Configuration registers (0x01 to 0x09) take effect at the first frame mark
after their transfer to the pixel domain has completed. A transfer
completes within 20 ring clocks of the write, also when another transfer
is under way. All of them change together: a frame runs entirely on the
old set or entirely on the new one. A format error that a frame mark
itself finds (a cut, or short vertical blanking) is judged under the
``CONTROL`` value in force before that mark. ``CONTROL`` bit 0 going to 1
at that mark therefore records the error and then holds it clear, and
going to 0 does not record it.
``STATUS`` and ``APPLIED_EPS`` are copies sent from the pixel domain, and
read 0 until the first status transfer after a ring-domain reset. A change
of either at a frame mark, with no status transfer under way, is readable
from the sixth rising edge of ``ring_clk`` after the ``pix_clk`` edge that
samples the mark: a read whose byte 2 is sampled on that edge or later
returns the new value. Any other change of ``STATUS`` is readable within
20 ring clocks of the ``pix_clk`` edge that makes it.

The count in ``STATUS`` bits 15:8 rises by one for every subframe mark or
frame mark that is taken. A mark that is ignored (before the
configuration has arrived after a pixel-domain reset, or after a line
beyond line 171) is not counted.

Resets
------

=======================  ===================================================================
event                    outcome
=======================  ===================================================================
``pix_rst_n`` low        Pipeline, position counters, history valid flags, status and the
                         applied configuration return to their reset values. Depth output
                         stops at once: ``depth_valid`` and the three marks go low and
                         ``depth_data`` goes to 0. The ring domain is not affected and
                         keeps its registers.
``pix_rst_n`` released   The pixel domain asks the ring domain for the configuration and
                         accepts taps from the first frame mark after it has arrived. The
                         programmed values, not the defaults, are then in force.
``ring_rst_n`` low       Registers return to their defaults. ``ring_out_valid`` is low and
                         ring input is dropped. The pixel domain keeps running on the
                         configuration it has applied.
``ring_rst_n`` released  The defaults are sent to the pixel domain and applied at the next
                         frame mark. Status is sent again. After a reset of the ring domain
                         alone it is readable within 20 ring clocks of the release. The node
                         takes the first packet that starts after the release has passed
                         its synchronizer.
=======================  ===================================================================

A reset is released through a two-stage synchronizer, so the logic behind
a port leaves reset on the second rising edge of its clock after the reset
input rises, and the first transfer that it accepts is sampled on the
third. A ring packet whose first byte is sampled on the second edge or
earlier is dropped whole, and the node forwards nothing until it has seen
an idle input cycle. A packet whose first byte is sampled on the third
edge or later is taken.

After a pixel-domain reset, ``STATUS`` and ``APPLIED_EPS`` keep the values
sent before the reset until the pixel domain has received its
configuration and sent a new status. A run of more than four bytes that a
reset cuts right after its fourth byte reaches the next node as a
four-byte packet, which that node cannot tell from a legal one. This
needs illegal traffic and a reset together.

Conflicts and ordering
----------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
history read against write of a word        each word is read and written once a subframe,
                                            and the write of a pixel pair precedes the next
                                            read of the same word by a whole subframe
row-slot reuse at 7x7                       the leaving pixel of a column is read before the
                                            entering pixel of that column is written
column-sum read-modify-write                one read and one write per column and line, at
                                            least 232 clocks apart
timer lines against the next subframe       the timer lines only read the row buffer, and the
                                            first ``h`` lines of a subframe only write it. A
                                            line that starts with the timer line of the row
                                            whose slot it takes writes each pixel after the
                                            timer line has read it
history read of a flagged word against a    the write goes first and the flagged word's read
waiting write                               is not issued
ring write against a frame mark             the whole new configuration applies at this frame
                                            mark if its transfer completed before the mark,
                                            else at the next one
ring write during a transfer                another transfer follows with the new value
pixel reset during a transfer               the transfer completes or is repeated; the
                                            programmed values are in force before a frame
                                            is accepted
ring reset during a transfer                the hold registers keep their values, so the pixel
                                            side copies a whole old set; the defaults follow
                                            in the next transfer
ring read and write of the same register    a read returns the value before any write that
                                            ends after the read passed the node
a reset against traffic                     see the table of resets; input during reset is
                                            dropped, output valid is low
==========================================  ==================================================
