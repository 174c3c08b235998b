PAUA-TDN specification
======================

PAUA-TDN removes temporal noise from time-of-flight depth. It takes one
pixel per clock from the sensor interface, smooths I and Q with a guided
filter, takes the phase, blends it with per-pixel history, unwraps the two
modulation frequencies into depth and streams depth out with a fixed
latency. The block is one flat level, ``paua_tdn``, on IHP SG13G2 at
87.5 MHz, with 16 SRAM macros.

The ports, registers and the outcome of every conflict that software or
the sensor interface can see are given in :doc:`interface`. The floorplan,
clocking and power grid are derived in :doc:`floorplan`. Integration notes
are in :doc:`integration`.

Frame format
------------

A subframe is 224 pixels by 172 lines (38,528 pixels). Pixels of a line
arrive on consecutive clocks. Subframes alternate between the two
modulation frequencies: the subframe that starts with a frame mark is
frequency 0 and every later subframe mark toggles the frequency. The
frequencies have the ratio 4:3, so depth is unambiguous over the range
``R`` of their common divisor (7.495 m at 80 and 60 MHz).

The window size ``W`` is the parameter ``WINDOW_SIZE`` (3, 5 or 7). In
what follows ``h = (W - 1) / 2`` and ``N = W * W``. The block is built at
3x3. Trial synthesis at every window size came out well above the first
estimate of 32,000 cells, because the pixel data path holds fourteen
multipliers and squarers (six in the column statistics, seven in the guided
filter and one in the flying-pixel test) and a 12-step CORDIC. The planned
size is therefore that of the frozen netlist at 3x3, 45,377 logic cells
without the buffers that ABC adds (the counts at every size are in the
run records). The specification limits the block to 64,000 cells.

Legal input timing:

* at least 8 clocks without ``tap_valid`` between the last pixel of a line
  and the first pixel of the next line of the same subframe;
* a line period of at most 65,535 clocks;
* the first line of a subframe starts at least ``(h + 2) * L`` clocks after
  the start of the last line of the previous subframe, where ``L`` is the
  line period, measured between the starts of that subframe's last two
  lines. This leaves ``h + 1`` line periods of vertical blanking (3 at 5x5).

Pipeline and output order
-------------------------

The output for the pixel at column ``c`` and row ``r`` needs the window of
rows ``r - h`` to ``r + h`` and columns ``c - h`` to ``c + h``, so it is
produced after the pixel at ``(c + h, r + h)`` has entered. Every output
line therefore trails its input line by ``h`` lines and ``h`` columns.

* The last ``h`` columns of an output line are produced on ``h`` internal
  column slots that follow the last pixel of the input line. They need no
  memory access, so they do not collide with the next line even at zero
  blanking.
* The last ``h`` lines of a subframe are produced on an internal line
  timer. Each timer line reads the centre row from the row buffer and
  produces one output line. A timer line that starts at clock ``F`` makes
  the word of column ``c`` on clock ``F + c``, so it runs on clocks ``F``
  to ``F + 223``. That word leaves ``h + P`` clocks later, as the word of
  an input line leaves ``h + P`` clocks after its own pixel enters.
* In a complete subframe the first timer line starts one line period ``L``
  after the start of line 171, and each further one ``L`` after the start
  of the previous one. Here ``L`` is measured between the starts of lines
  170 and 171.
* A subframe that is cut short by an early subframe or frame mark after
  ``n`` lines starts its timer lines at that mark, and produces
  ``min(h, n)`` of them at its last line period, so the output still holds
  ``n`` lines. A line with row index ``h`` or more of the next subframe,
  the next cut or a pixel-domain reset ends them, and their words from
  that clock on are lost.

A line of output is 224 words on consecutive clocks. The latency of each
word, from the taps of its own pixel entering to the word leaving, is
``h * L + h + P`` clocks, where ``P`` is the fixed pipeline depth from the
window's last pixel entering to the word leaving. The bound is
``h * L + 40``, so ``P`` must not exceed ``40 - h`` (38 at 5x5). The
words of timer lines are exempt from the bound, because the timer lines of
a cut subframe start at the mark and those of a complete subframe can
start early (below). The design budget below gives ``P = 29``.

Early next subframe
~~~~~~~~~~~~~~~~~~~

Under legal input timing the line ``h`` of a subframe starts at least
``(h + 2) * L + h * L'`` clocks after line 171 of the previous one (``L'``
being its own line period), when the previous subframe's timer lines are
out. When the next subframe comes earlier, the timer lines of a complete
subframe ``S`` still leave, and later subframes give way to them. Let
``t`` be the clock at which line 171 of ``S`` starts. A later subframe is
any subframe whose mark comes after ``t``, and ``S``'s timer lines are
outstanding from clock ``t + 1`` to the clock of the last word (column
223) of its last timer line.

* ``S``'s next timer line starts at the earliest of its own time (above),
  the first pixel of a later subframe's line with row index ``h`` or more,
  and a mark that cuts a later subframe short. The last two start nothing
  while one of ``S``'s timer lines is running. The first line of a later
  subframe starts one only as a mark that cuts another later subframe
  short.
* Output row ``r`` of a later subframe is made as its line ``r + h`` is
  taken. If the first pixel of that line (its line start or subframe mark)
  is taken while ``S``'s timer lines are outstanding, the whole row is
  dropped. None of its words leaves and it writes no history. A line that
  starts after that time is made as usual, so each output line of a later
  subframe either leaves whole, with its marks, or is missing. A subframe
  that drops a row does not set ``hist_valid`` (see History). Everything
  else about it is as usual, and a subframe with short vertical blanking
  is flagged whole.
* A cut while ``S``'s timer lines are outstanding produces none of the cut
  subframe's timer lines. It still sets ``FORMAT_ERROR``.
* Every word of ``S`` leaves before any word of a later subframe.
* At 5x5 and 7x7 the ``k``-th line taken after line 171 of ``S`` (``k = 0``
  for the first, counted across later subframes) writes the row slot of
  ``S``'s row ``165 + k``. If that line starts before the timer line of
  the same row, the words of that timer line are not specified. This needs
  later lines less than 224 clocks apart, which are flagged, and cannot
  happen at 3x3.
* A pixel of a later line with row index ``W`` or more reads the pixel
  that leaves its column window from the row buffer. It uses the read
  port that the word made on the clock before by a running timer line of
  ``S`` needs as well, and when both columns are even or both are odd the
  pixel's read wins and that word is not specified. This also needs later
  lines less than 224 clocks apart.
* A pixel-domain reset drops the timer lines that have not started and
  ends a running one.
* A later subframe that starts its own line 171 at clock ``E`` while
  ``S``'s timer lines are outstanding arms the timer for itself, and
  ``S``'s timer lines end at ``E``. A running timer line that started at
  ``F`` leaves columns 0 to ``E - F - 1`` only, and the timer lines that
  have not started are dropped. ``S``'s timer lines count as outstanding
  up to and including ``E``, so that line 171 gives way as well. The timer
  lines of the later subframe then follow as for any complete subframe.
  This needs lines of one or two clocks.

For example, at 3x3 a later subframe that starts 4 clocks after the end
of ``S``'s line 171 and sends its lines without blanking starts its line 1
at ``t + 452``. With ``L = 524`` that line starts ``S``'s timer line, which
runs until ``t + 675``. With ``L = 232`` the timer line starts at
``t + 232`` and runs until ``t + 455``, so only the first 4 pixels of
line 1 come while it runs. In both cases output row 0 of the later
subframe is dropped whole, and row 1, made from line 2 at ``t + 676``,
leaves whole with its ``depth_line_start``. No word of that subframe
carries ``depth_subframe_start``.

Front end
---------

Right shifts of signed quantities (``>>>``) are arithmetic, so they round
toward minus infinity, and ``abs`` and ``max`` are exact. For each pixel,
with taps ``t0`` to ``t3`` (12 bits, unsigned):

====================  ==========================================  ==================
quantity              definition                                  format
====================  ==========================================  ==================
``I``                 ``t0 - t2``                                 13 bits, signed
``Q``                 ``t1 - t3``                                 13 bits, signed
``A``                 ``(abs(I) + abs(Q)) >> 1``                  12 bits, unsigned
residual ``E``        ``(t0 + t2) - (t1 + t3)``                   14 bits, signed
motion                ``abs(E) > MOTION_LIMIT``                   1 bit
saturated             any tap ``>= SAT_LEVEL``                    1 bit
====================  ==========================================  ==================

Each pixel is stored in the row buffer as one 32-bit word
``{4'b0, motion, saturated, I, Q}``. The amplitude is recomputed from
``I`` and ``Q`` whenever a stored pixel is read.

Guided filter
-------------

Column and window sums
~~~~~~~~~~~~~~~~~~~~~~

The products are truncated by ``D = 2`` bits before they are summed, so
that the sums of seven rows fit the column-statistics word:

* ``pAA = (A * A) >> 2`` (22 bits, unsigned)
* ``pAI = (A * I) >>> 2`` and ``pAQ = (A * Q) >>> 2`` (23 bits, signed)

For every column the block keeps the sums over the last ``W`` rows of
``A``, ``I``, ``Q``, ``pAA``, ``pAI`` and ``pAQ``. A row that lies above
row 0 of the subframe counts as zero. The sums are updated once a line,
by adding the entering row and subtracting the row that leaves the window.
The widths below hold seven rows, and the same widths are used for every
window size.

=========  ======  ========  ===============
sum        bits    signed    column word bits
=========  ======  ========  ===============
``cA``     15      no        14:0
``cI``     16      yes       30:15
``cQ``     16      yes       46:31
``cAA``    25      no        71:47
``cAI``    26      yes       97:72
``cAQ``    26      yes       123:98
=========  ======  ========  ===============

Bits 127:124 of the column word are zero. Bits 31:0 are stored in the
first column-statistics macro, 63:32 in the second, and so on.

The window sums ``SA``, ``SI``, ``SQ``, ``SAA``, ``SAI`` and ``SAQ`` are the
sums of the column sums of columns ``c - h`` to ``c + h`` (18, 19, 19, 28,
29 and 29 bits). They are formed only for interior pixels, whose window
lies inside the subframe.

Means
~~~~~

Division by ``N`` is a multiplication by ``K = round(2**20 / N)``
(116,508 at 3x3, 41,943 at 5x5, 21,400 at 7x7):

==========  ======================================  ==========================
mean        definition                              format
==========  ======================================  ==========================
``mA``      ``(SA * K) >> 16``                      16 bits, 4 fraction bits
``mI``      ``(SI * K) >>> 16``                     18 bits signed, 4 fraction
``mQ``      ``(SQ * K) >>> 16``                     18 bits signed, 4 fraction
``mAA``     ``(SAA * K) >> 18``                     24 bits, integer
``mAI``     ``(SAI * K) >>> 18``                    25 bits signed, integer
``mAQ``     ``(SAQ * K) >>> 18``                    25 bits signed, integer
==========  ======================================  ==========================

The shift of 18 for the product sums restores the two truncated bits.

Variance, covariance and eps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``var = mAA - ((mA * mA) >> 8)``, 26 bits signed
* ``covI = mAI - ((mA * mI) >>> 8)`` and ``covQ`` alike, 27 bits signed
* ``den = max(var, 0) + max(EPS, 16)``, 25 bits unsigned, so ``den >= 16``

Because the column sums drop two bits of each product, ``var`` can come out
slightly negative on a flat patch. It is clamped at zero before eps is
added, and eps has a floor of ``2 ** (2 * D) = 16``.

Reciprocal and gain
~~~~~~~~~~~~~~~~~~~

``den`` is normalized: ``z`` is the number of leading zeros of ``den`` in
25 bits (0 to 20), ``m = (den << z) >> 14`` (11 bits, 1,024 to 2,047) and
``rec = floor(2**22 / m)`` (13 bits, 2,049 to 4,096). The gains, with 12
fraction bits, are

* ``aI = sat16((covI * rec) >>> (24 - z))``
* ``aQ = sat16((covQ * rec) >>> (24 - z))``

where ``sat16`` saturates to the 16-bit signed range (-32,768 to 32,767,
that is -8 to nearly +8).

Filtered I and Q
~~~~~~~~~~~~~~~~

With ``Ac`` the amplitude of the centre pixel:

* ``dA = (Ac << 4) - mA``, 17 bits signed, 4 fraction bits
* ``I' = sat18(mI + ((aI * dA) >>> 12))``
* ``Q' = sat18(mQ + ((aQ * dA) >>> 12))``

``I'`` and ``Q'`` are 18 bits signed with 4 fraction bits (``sat18``
saturates to -131,072 to 131,071). This is the single-pass guided filter
``X' = a * Ac + b`` with ``b = mean(X) - a * mean(A)``. The second
averaging of ``a`` and ``b`` in the textbook filter would cost another
half-window of lines, which the latency bound does not allow.

Border pixels
~~~~~~~~~~~~~

A pixel within ``h`` of any edge of the subframe is a border pixel. It is
not filtered: ``I' = Ic << 4`` and ``Q' = Qc << 4`` from its own stored
I and Q, and it is never flagged as flying.

Phase
-----

Arctangent
~~~~~~~~~~

The phase is ``atan2(Q', I')`` in turns, as a 12-bit unsigned fraction,
computed by a 12-step CORDIC:

1. If ``I' < 0``: ``x = -I'``, ``y = -Q'`` and ``base = 2048``; otherwise
   ``x = I'``, ``y = Q'`` and ``base = 0``. ``x`` and ``y`` are 20 bits
   signed, and ``z = 0`` (17 bits signed, in units of 1/65,536 turn).
2. For ``i`` from 0 to 11: if ``y >= 0``, then ``x += y >>> i``,
   ``y -= x_old >>> i`` and ``z += T[i]``; otherwise ``x -= y >>> i``,
   ``y += x_old >>> i`` and ``z -= T[i]``, where ``x_old`` is ``x`` before
   this step.
3. ``phase = ((base << 4) + z + 8) >>> 4``, taken modulo 4,096.

``T[i] = round(65536 * atan(2 ** -i) / (2 * pi))``:

===  ======  ===  ======  ===  ======  ===  ======
i    T[i]    i    T[i]    i    T[i]    i    T[i]
===  ======  ===  ======  ===  ======  ===  ======
0    8192    3    1297    6    163     9    20
1    4836    4    651     7    81      10   10
2    2555    5    326     8    41      11   5
===  ======  ===  ======  ===  ======  ===  ======

Flying pixels
~~~~~~~~~~~~~

An interior pixel is flying when its raw I/Q lies far from the window mean:

* ``dev = abs((Ic << 4) - mI) + abs((Qc << 4) - mQ)``
* ``flying = dev > ((mA * FLY_GAIN) >> 4)``

A flying pixel does not update the history (see below) and leaves with the
flying flag set.

Temporal stage
--------------

History
~~~~~~~

Each pixel owns 32 bits of history. Two horizontally adjacent pixels
(columns ``2k`` and ``2k + 1``) share one 64-bit word, the even pixel in
bits 31:0. The word address is ``r * 112 + c / 2`` (0 to 19,263), the bank
is ``address / 2048`` and the macro address ``address % 2048``.

=============  ========  =============================================
field          bits      meaning
=============  ========  =============================================
``phase0``     11:0      blended phase at frequency 0, turns / 4,096
``phase1``     23:12     blended phase at frequency 1
``age0``       25:24     measurements blended at frequency 0, 0 to 3
``age1``       27:26     measurements blended at frequency 1, 0 to 3
``conf``       31:28     history confidence, 0 to 15
=============  ========  =============================================

An age of 0 means that the frequency has no history for this pixel.
History is not cleared at reset. Instead a valid flag for each frequency
(``hist_valid[f]``) is cleared by a pixel-domain reset. Otherwise it
changes only as words leave, in output order. The last word of a subframe
of that frequency that had all 172 lines, no flagged line and no dropped
output row (see "Early next subframe") sets it, and a flagged word of that
frequency clears it. A subframe that leaves no word, or drops a row and
flags none, does not change it.
While ``hist_valid[f]`` is clear, ``age_f`` is read as 0 for every pixel,
and while both flags are clear, ``conf`` is read as 0 as well, so no
output depends on memory contents from before the reset.

Blend
~~~~~

A subframe at frequency ``f`` updates ``phase_f``; ``g`` is the other
frequency. For each pixel, with measured phase ``p``, the history read as
``(phase_f, phase_g, age_f, age_g, conf)`` after the valid-flag masking
above, and the measurement confidence ``cm = min(15, Ac >> CONF_SHIFT)``:

1. ``d = ((p - phase_f + 2048) mod 4096) - 2048`` (the wrapped phase
   jump, -2,048 to 2,047).
2. If the pixel is flying: nothing changes (``phase_f' = phase_f``,
   ``age_f' = age_f``, ``age_g' = age_g``, ``conf' = conf``), and steps 3
   to 6 are skipped.
3. Restart this frequency if ``age_f == 0`` or the pixel has motion:
   ``phase_f' = p``, ``age_f' = 1``, ``age_g' = age_g``, ``conf' = cm``.
4. Otherwise, restart both frequencies if ``abs(d) > JUMP_LIMIT``:
   ``phase_f' = p``, ``age_f' = 1``, ``age_g' = 0``, ``conf' = cm``.
5. Otherwise blend, with ``s = min(age_f, BLEND_SHIFT)`` (a
   ``BLEND_SHIFT`` of 0 counts as 1) and ``s' = s - 1`` if ``cm > conf``,
   else ``s' = s``:
   ``phase_f' = (phase_f + (d >>> s')) mod 4096``,
   ``age_f' = min(age_f + 1, 3)``, ``age_g' = age_g``,
   ``conf' = conf + ((cm - conf) >>> s')``.
6. Consistency check, after step 3 or 5 and when ``age_g' > 0``: the
   unwrap residual ``u`` of ``(phase_0', phase_1')`` (below) is tested, and
   if ``abs(u) > RESIDUAL_LIMIT`` both frequencies restart as in step 4.

Steps 4 and 6 stop a depth step from pairing a fresh phase with a stale
one. After a restart of both frequencies the pixel stays invalid until the
other frequency has been measured again.

Unwrap
~~~~~~

With the final phases ``phase0'`` and ``phase1'`` (12 bits each):

* ``e = 3 * phase0' - 4 * phase1'``
* ``k = (e + 2048) >>> 12`` (-4 to 3)
* ``u = e - 4096 * k`` (-2,048 to 2,047), the unwrap residual
* ``depth = ((k & 3) * 4096 + phase0' - ((u * 31) >>> 8)) mod 16384``

``depth`` is a 14-bit fraction of ``R``. ``k & 3`` is the number of whole
turns of frequency 0, and the last term moves the estimate toward that of
frequency 1 with a weight of about 0.36, the ratio of the two
frequencies' phase noise.

Output word
~~~~~~~~~~~

``depth_data`` carries:

=========  =============  ==================================================
bits       field          value
=========  =============  ==================================================
31:18      depth          ``depth``, or 0 when invalid
17:10      amplitude      ``Ac >> 4``
9:4        confidence     ``{conf', min(age_0', age_1')}``
3          motion         motion flag of the centre pixel
2          flying         flying flag
1          saturated      saturated flag of the centre pixel
0          invalid        ``age_0' == 0``, ``age_1' == 0`` or a flagged line
=========  =============  ==================================================

The history word is written back with the primed values, except on a
flagged line, where nothing is written.

Format errors
-------------

Each of the following sets the sticky ``FORMAT_ERROR`` status bit:

==================================  ===========================================
error                               outcome
==================================  ===========================================
fewer than 8 blanking clocks        output lines from ``j - h`` on are flagged,
before line ``j`` (``j >= 1``)      where ``j`` is the line that came early
vertical blanking short             the whole new subframe is flagged
subframe cut after ``n`` lines by   the ``min(h, n)`` timer lines of the cut
an early subframe or frame mark     subframe are flagged, or dropped while
                                    the timer lines of a complete subframe
                                    are outstanding
line ``j`` with more than 224       extra pixels are ignored; lines from
pixels                              ``j + 1 - h`` on are flagged
line ``j`` with fewer than 224      detected at the next line start (line 171
pixels                              at its first timer line, if that comes
                                    first); lines from ``j + 1 - h`` on are
                                    flagged
a line after line 171 without a     the line is dropped, and taps are ignored
subframe mark                       until the next frame mark
==================================  ===========================================

A flagged line leaves with the invalid flag on every word and depth 0,
and writes no history. The subframe's frequency loses ``hist_valid``.
The other fields of a flagged line are not specified. A frame mark applies
the pending configuration even when it comes early. If it changes the
configuration while the timer lines of a complete subframe are
outstanding, the contents of their words that leave after the mark are not
specified (either configuration may apply), but their number, order and
marks are. A gap inside a line is forbidden input. It is not detected and
sets no error, the words of the output lines that need that line are not
specified, and a line 171 that has not ended when its first timer line
starts is judged short then. When the previous subframe had a single
line, its line period is unknown and the vertical blanking is not
checked. The missing columns of a short line are never written, so output
lines ``j - h`` to ``j`` may also be short, and their words are not
specified. When line 171 starts less than 224 clocks after line 170, the
timer lines start before the lines ahead of them have left. A timer line
then ends a timer line that is running, and loses its own words on the
clocks of the last input line, with its ``depth_line_start`` when its
first word is among them, so the timer lines may be short as well.

History written by a word whose contents are not specified is not
specified either, so a later word that reads it while either history valid
flag is set is not specified.

Latency budget
--------------

Counted in register stages from the window's last pixel at the tap ports
to the depth word at the depth ports:

=========================================  ======  ==========
step                                       clocks  cumulative
=========================================  ======  ==========
input register and front end               3       3
row and column macro read, column update   4       7
horizontal window sum                      1       8
means                                      2       10
products of the means                      1       11
variance, covariance and denominator       1       12
reciprocal                                 3       15
gain product, shift and saturation         2       17
gain times amplitude offset, filtered I/Q  2       19
arctangent                                 6       25
blend and consistency check                2       27
unwrap and output register                 3       30
=========================================  ======  ==========

The word leaves on the clock edge after its last register stage. ``P = 29``
clocks is counted from the edge that samples the window's last pixel at
the tap ports to the edge that loads its word into the depth port
registers, as the workload measures it. The margin to the bound is
``40 - h - P``: 10 clocks at 3x3 and 8 at 7x7. The history read is
requested 6 clocks ahead of the blend, while the arctangent runs.

Memories
--------

=================  ==========================================  ===========================================
store              macros                                      schedule
=================  ==========================================  ===========================================
raw rows           2 x RM_IHPSG13_2P_1024x32_c2_bm_bist        7 row slots of 112 words in each macro,
                                                               address ``{slot, c >> 1}``; even columns in
                                                               the first macro. Port A writes the entering
                                                               pixel, port B reads the leaving row and the
                                                               centre row on consecutive clocks.
column statistics  4 x RM_IHPSG13_2P_256x32_c2_bm_bist         address ``c``; read on port B as the column's
                                                               pixel enters, updated sum written on port A
                                                               a few clocks later
history            10 x RM_IHPSG13_1P_2048x64_c2_bm_bist       one read and one write per pixel pair, never
                                                               in the same clock
=================  ==========================================  ===========================================

The row slot of a line advances by one, modulo 7, for each input line. The
leaving row is the one ``W`` lines back. At 7x7 it shares the slot of the
entering row, and each of its pixels is read before the entering pixel of
the same column is written. Timer lines read only, and the first ``h``
lines of the next subframe only write, so the two can run together. A
later line that starts on the clock on which the timer line of the row
whose slot it takes starts writes each pixel one clock late, after the
timer line has read that column, and so does a line that follows such a
line on the next clock.

A column is read and written once a line, at least 232 clocks apart, so
the read-modify-write of the column sums has no hazard. A history word is
read and written once a subframe, so a read never meets a pending write of
the same word. A write that meets a read waits one clock. While a write
waits, the history read of a flagged word is not issued, so timer lines and
lines of one clock that request reads on consecutive clocks never hold
back the write of an unflagged word.

Only the addressed history bank has its memory enable asserted. A bank's
``A_MEN``, ``A_WEN`` and ``A_REN`` registers and its read-select register
are never clock-gated and reset to 0, so a bank drops its enable in the
clock after its last access. The address and data registers are gated,
open in the cycle that the bank is addressed and the next. The
read-capture register is enabled by the read request delayed to its
capture edge, so the last word of a bank is captured even when the next
request already goes to the next bank. This is the enable scheme of the
banked data array in "The Design and Verification of a Low-Power
Instruction Cache Architecture for 32-bit Embedded Microprocessors",
chapter on data memory banking.

Bit masks are tied to all ones, BIST ports are tied inactive and
``A_DLY``/``B_DLY`` are tied to 1 as the datasheets require. Every macro
output is captured by a register at the macro's pin edge, and every macro
input is launched from one, because the clock-to-output reaches 9.0 ns at
the slow corner (1024x32: 7.4 ns, 256x32: 5.3 ns).

Clocks, resets and modes
------------------------

=============  ===============  ===========  ======
clock          period (func)    shift        domain
=============  ===============  ===========  ======
``pix_clk``    11.428 ns        40 ns        pixel pipeline, memories
``ring_clk``   40 ns            40 ns        ring node, registers
=============  ===============  ===========  ======

The clocks are asynchronous in both modes. In ``shift`` mode ``scan_en``
and ``test_mode`` are 1. Each domain has an active-low reset, asserted
asynchronously and released through a two-stage synchronizer, which
``test_mode`` bypasses.

Configuration crosses from the ring domain by a four-phase request and
acknowledge handshake, and status returns the same way:

* The ring side keeps hold registers that its reset does not clear. It
  loads them from the register file only while the handshake is idle, then
  raises the request, so the data are stable for as long as the pixel side
  may sample them. A ring-domain reset while the request is high leaves
  the hold registers as they were.
* The ring side's pending flag is set by its reset, by any write to a
  configuration register, and while the pixel side reports that it needs
  data. A write that arrives during a transfer leaves the flag set, so
  another transfer follows.
* The acknowledge synchronizer on the ring side resets to 1, so after a
  ring-domain reset no new request is raised until the pixel side has
  dropped the acknowledge of an earlier one.
* The pixel side copies the hold registers into a shadow on the
  synchronized request and applies the shadow at the next frame mark.
* A pixel-domain reset returns the applied configuration to the defaults
  and sets a needs-data flag, which is synchronized to the ring side. While
  it is set, frame marks are ignored, so no frame runs on defaults that the
  ring has not sent. The next transfer clears it, and its configuration is
  applied as it arrives, because no frame can be running then.
* Status (the sticky format error, the history valid flags, a count of
  accepted subframes and the applied eps) is sent whenever it changes and
  whenever the ring side needs it after its own reset.

Every crossing of data between the domains is bounded by one pixel-clock
period (``set_max_delay 11.428``), and every control bit crosses through a
two-stage synchronizer.

A pixel-domain reset clears the pipeline, position counters and history
valid flags, and taps are ignored until the first frame mark after the
reset has been released and a configuration has been received. A
ring-domain reset returns the registers to their defaults and forwards
them, drives ``ring_out_valid`` low and drops ring input while in reset.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from
``scan_en`` or ``test_mode``) sit on each history bank's address and data
registers and on each unit's pipeline registers, keyed on that stage's
valid.

Power budget
------------

From release 1.1 the block is held to the budget below, measured by
sign-off at the typical corner (1.20 V, 25 C) with extracted parasitics,
on the activity of the testbench's sustained workload at 87.5 MHz. The
clock network is the clock trees' buffers and gates with the wires that
they drive. The registers' own clock-pin power counts as sequential power.

================  ==========  ===========  ===========
figure            budget      release 1.0  release 1.1
================  ==========  ===========  ===========
total power       95 mW       104.4 mW     90.5 mW
clock network     20 mW       28.9 mW      15.9 mW
================  ==========  ===========  ===========

Release 1.0 built its clock trees of the largest buffer down to leaves
that drive eight registers, and made up skew with delay stages at the
leaves. The budget is what the block draws with trees sized to their
loads, with the RTL, the outline and the macro places of release 1.0
unchanged. Both revisions are held to it.

100 MHz grade
-------------

Release 2.0 runs ``pix_clk`` at 10.0 ns with the function of the 87.5 MHz
grade.
Every other figure above holds: the uncertainties, the insertion and skew
limits, the port budgets in nanoseconds, ``ring_clk`` and scan shift at
40 ns, and the outline, pins, layers and power grid. Every crossing is
bounded by one pixel period, now 10.0 ns.

The history banks' clock-to-output (9.0 to 9.15 ns at the slow corner,
about 9.6 ns with 5% late derate) leaves no room for a capture on the next
edge, so each bank's capture register takes ``A_DOUT`` on the second edge
after the read. The macro's output changes only on a read, and no bank is
read in the clock after its own read, so the word is still valid then.
When the reads of two words of one bank would fall on consecutive clocks,
the earlier read is withdrawn before it reaches the bank if its word is
flagged, and otherwise the later read is not issued. Except after a gap
inside a line, the earlier word is then the last word of a timer line of a
cut subframe, which is always flagged, so every unflagged word gets its
own history read. The capture enable, the read select and the read-word delay each
have one more stage than at 87.5 MHz, and the read is still requested 6
clocks ahead of the blend, because the read word is first used two clocks
after it is loaded. The constraint is a two-cycle setup and one-cycle hold
multicycle from each bank's ``A_DOUT`` to its own capture register, and an
assertion in each bank checks both the read spacing and the capture edge
in every simulation, outside reset and with ``test_enable`` low.

Latency budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial at speed (``runs/trial_100.rst``) placed the release 1.2
function at 10 ns and repaired it at placement. Only the history capture
then failed, so no register stage was added to the path from the taps to
depth, and the latency budget above holds unchanged at 10 ns: ``P = 29``
clocks, a margin of 10 clocks at 3x3.

Power budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is held to the energy per pixel of the 87.5-MHz budget. At one
pixel a clock, 95 mW at 87.5 MHz is 1.086 nJ a pixel, and 20 mW of clock
network is 0.229 nJ. At 100 MHz these give the budget below, measured the
same way (typical corner, extracted parasitics, the sustained workload run
at 10 ns):

================  ==========  ====================
figure            budget      energy per pixel
================  ==========  ====================
total power       108.5 mW    1.086 nJ
clock network     22.8 mW     0.229 nJ
================  ==========  ====================

Both figures are rounded down from 108.57 and 22.86 mW.

Verification
------------

The reference model (``model/``) follows this specification bit for bit
and generates the stimulus and expected output of the testbench. The
testbench (``tb/``) compares every depth word with the model, checks the
latency bound on every word, and prints ``FIGURE pixels_per_clock`` (depth
words out over readout clocks in) and ``FIGURE latency_margin_clocks``
(the smallest margin to ``h * L + 40``).
