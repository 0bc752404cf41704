Lowan-RMSC specification
========================

Lowan-RMSC converts one vertical stripe of a Quad-Bayer frame to standard Bayer
at full resolution, one pixel per ``pix_clk`` cycle. The camera ISP carries two
identical hard instances, each fed a stripe of at most 4096 pixels including
overlap. Together they give 2.0 Gpixel/s at 1.0 GHz, against the 1.5 Gpixel/s
that a 50 MP sensor needs at 30 fps. Nothing in the block depends on which
instance it is.

The block is built flat on ASAP7 (top module and sign-off level ``rmsc``) with
eleven fakeram macros and 58,346 standard cells (see Size). The ports, registers and
the ring protocol are given in the interface specification
(doc/interface.rst). This document gives the function, the pipeline, the
memories, the clocking and the physical plan.

Colour patterns
---------------

Pixel (r, c) of a frame is at row r and column c, both counted from 0. The
input carries a Quad-Bayer mosaic, in which each colour covers a 2x2 cluster.
Its colour follows from the cluster position ``((r mod 4) div 2, (c mod 4) div 2)``:

========== ============= =============
cluster    column 0 to 1 column 2 to 3
========== ============= =============
row 0 to 1 G             R
row 2 to 3 B             G
========== ============= =============

The output carries a standard Bayer mosaic, whose colour follows from
``(r mod 2, c mod 2)``: (0, 0) G, (0, 1) R, (1, 0) B and (1, 1) G. The tile
position of a pixel is ``(r mod 4, c mod 4)``, so 16 positions. At six of them
the native colour equals the output colour: (0, 0), (1, 1), (2, 2), (3, 3),
(0, 3) and (3, 0). The datapath is the same for every position.

Frame geometry
--------------

The active configuration gives the stripe width W and the frame height H. W is
a multiple of 4 from 64 to 4096, H a multiple of 4 from 8 to 16380. Each input
line carries exactly W pixels, and the frame exactly H lines. The output frame
has the same size and the same raster order.

Function
--------

Every output pixel is a function of the input frame, the active configuration,
the phase-detect map and the CNN weight memory. The reference model
(model/rmsc_model.py) implements this section bit for bit. All arithmetic is
on integers; ``>>`` on a signed value is an arithmetic shift (floor), and
``clip(v)`` limits v to 0 to 1023.

Window and borders
~~~~~~~~~~~~~~~~~~

Output pixel (r, c) is formed from a 7x7 window ``T[y][x]``, y and x from 0 to
6, whose tap (y, x) stands at the virtual position ``(r + y - 3, c + x - 3)``.
A virtual row v outside the frame is replaced by a row of the same colour
inside it: ``v + 4`` when v is below 0 and ``v - 4`` when v is above ``H - 1``.
Columns are treated alike with W. Since W and H are multiples of 4, the
replacement keeps the colour and the position within the cluster. The colour
of a tap is always that of its virtual position.

Phase-detect flags
~~~~~~~~~~~~~~~~~~

The phase-detect map holds two pages of 64x64 flags. When ``pd_enable`` is
set, the flag of a tap is ``map[page][R mod 64][C mod 64]``, where (R, C) is the
frame position that the tap was taken from after the border replacement;
otherwise every flag is clear.

A flagged tap is replaced once, ahead of every use, by the first of these
candidates that lies inside the window and is not flagged:

1. the horizontal cluster mate ``(y, x + 1)`` if the virtual column
   ``c + x - 3`` is even, else ``(y, x - 1)``;
2. the vertical cluster mate, chosen alike from the virtual row ``r + y - 3``;
3. the diagonal cluster mate (both moves);
4. ``(y, x + 4)`` when x is below 3, ``(y, x - 4)`` when x is above 3, and
   for x equal to 3, ``(y, 0)`` when the virtual column c is even, else
   ``(y, 6)``;
5. ``(y + 4, x)`` when y is below 3, ``(y - 4, x)`` when y is above 3, and
   for y equal to 3, ``(0, x)`` when the virtual row r is even, else
   ``(6, x)``.

Each candidate has the colour of the tap. A tap with no qualifying candidate
reads 0. The replaced window is called ``P[y][x]``; ``P[3][3]`` is the centre
value P0. No output depends on the raw value of a flagged pixel.

Gradients and edge direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gradient is a sum of ``|P[a] - P[b]|`` over same-colour pairs. A term
counts only when neither tap is flagged. "Even row" and "even column" below
refer to the virtual row ``r + y - 3`` and column ``c + x - 3``.

========= ======================================================================================
gradient  pairs
========= ======================================================================================
GH        ``(y, x)`` and ``(y, x + 1)`` for y 1 to 5, x 0 to 5, even column;
          ``(y, x)`` and ``(y, x + 4)`` for y 1 to 5, x 0 to 2 (30 terms)
GV        the transpose of GH (30 terms)
G45       ``(y + 1, x)`` and ``(y, x + 1)`` for y and x 0 to 5, even row and even column;
          ``(y + 4, x)`` and ``(y, x + 4)`` for y and x 0 to 2 (18 terms)
G135      ``(y, x)`` and ``(y + 1, x + 1)`` for y and x 0 to 5, even row and even column;
          ``(y, x)`` and ``(y + 4, x + 4)`` for y and x 0 to 2 (18 terms)
========= ======================================================================================

The scores ``3 GH``, ``3 GV``, ``5 G45`` and ``5 G135`` weigh each direction by
90 terms. The edge direction is the index (0 horizontal, 1 vertical, 2 for 45
degrees, 3 for 135 degrees) of the smallest score, the lowest index on a tie.
It is the direction along the edge.

Directional estimates
~~~~~~~~~~~~~~~~~~~~~

Let X be the output colour at (r, c) and Y the native colour there. Each
direction d has a strip of taps through the centre:

========= ===========================
direction strip
========= ===========================
0         rows 2 to 4, all columns
1         columns 2 to 4, all rows
2         ``|y + x - 6| <= 1``
3         ``|y - x| <= 1``
========= ===========================

``S_X`` and ``n_X`` are the sum and the count of the strip's taps of colour X,
``S_Y`` and ``n_Y`` those of colour Y. Every strip tap counts, flagged or not,
with its value in P. Every strip holds both colours. The mean of a sum is
``(S * R[n] + 8192) >> 14`` with ``R[n] = (32768 + n) div (2 n)``, which gives
the exact value for any set of equal taps up to the largest count of 21.
The estimate along d is ``E_d = clip(P0 + mean_X - mean_Y)`` where X differs
from Y, and ``E_d = P0`` where they are equal.

Classifier
~~~~~~~~~~

The chosen estimate M is the weighted median of the four estimates with the
one along the edge direction counted twice: the third smallest value of the
multiset ``{E_0, E_1, E_2, E_3, E_dir}``. This follows the weighted median
classifier of the advanced Bayer interpolation on FPGA (section II.A), with
one estimate doubled instead of two.

CNN residual
~~~~~~~~~~~~

``C = CNN_CHANNELS`` channels (3 to 5) each convolve the 3x3 centre of the
replaced window, ``t_i = P[2 + i div 3][2 + i mod 3]`` for i from 0 to 8. The
weight word for the pixel is word ``16 g + 4 (r mod 4) + (c mod 4)`` of the
weight memory, where g is the active gain set. Its fields, from bit 0:

============================ ======== ==========================================
field                        bits     meaning
============================ ======== ==========================================
``w1[k][i]``                 8        int8 at bit ``96 k + 8 i``
``b1[k]``                    16       int16 at bit ``96 k + 72``
``w2[k]``                    8        int8 at bit ``96 k + 88``
``b2``                       16       int16 at bit ``96 C``
``s1``                       4        unsigned at bit ``96 C + 16``
``s2``                       4        unsigned at bit ``96 C + 20``
============================ ======== ==========================================

The word holds ``96 C + 24`` bits; the bits above are not used. For each
channel k::

    a_k = sum_i w1[k][i] * t_i + b1[k]
    q_k = min(max(a_k, 0) >> s1, 255)

and then::

    y   = sum_k w2[k] * q_k + b2
    res = y >> s2          (arithmetic)

``a_k`` lies between -1,211,264 and 1,202,056 (22 bits signed), and ``y``
between -195,968 and 194,692 at C = 5 (19 bits signed), so only ``q_k`` and
the output saturate. When ``cnn_enable`` is clear, ``res`` is 0. The output pixel is
``clip(M + res)``.

Pipeline and latency
--------------------

Latency is counted in register stages from the input port to the output port.
Output pixel (r, c) is formed in stage 3 in the cycle in which input pixel
(r + 3, c + 3) is in stage 2, and leaves the output register 13 stages after
that pixel was at the input port. The last three outputs of a line, which need
no further input column, are formed in the first, second and third cycle
after the line's ``eol`` is in stage 2, whatever arrives then. The bound of
three line periods plus 18 cycles therefore holds with a margin of 2 cycles
for back-to-back lines, and for any gap at the start of a line.

Each row names what the stage's register holds.

.. list-table::
   :header-rows: 1

   * - stage
     - estimate and classifier path
     - CNN path
   * - 1
     - input register at the west pins
     - input register at the west pins
   * - 2
     - window (rows outside the frame replaced as each column enters), flags, formation control
     - as the estimate path
   * - 3
     - bordered window (column replacement and the offsets of a line's last three outputs)
     - as the estimate path
   * - 4
     - flagged-tap replacement, one-hot tile-position selects, parity copies
     - CNN tap copy, ``cnn_enable``
   * - 5
     - flag-masked gradient terms; line sums
     - weight word at the macro pins; taps and negatives
   * - 6
     - gradient partial sums; strip sums, reciprocals
     - Booth rows of the first layer in carry-save form
   * - 7
     - gradient sums; products, X minus Y
     - ``a_k``
   * - 8
     - scores and direction; clipped estimates
     - ``q_k``
   * - 9
     - rank and pick (the median M)
     - output-layer sum and carry
   * - 10
     - M held
     - residual ``y >> s2``
   * - 11
     - ``clip(M + res)``
     - joins the estimate path
   * - 12
     - transport east
     -
   * - 13
     - output register at the east pins
     -

Stage 4 replaces flagged taps for both paths, one stage more than the first
plan, so 13 of the 15 available stages are used.

The gradient terms choose their taps by the window's parity (bit 0 of the
tile row and of the tile column). Stage 4 holds one copy of that pair for
each of the 96 terms (192 registers), so that each copy drives only its own
term's selects; synthesis keeps the copies apart.

After the last line of a frame, the block drains three further lines from the
stored lines, one pixel a cycle, starting in the cycle after the last ``eol``.
These virtual lines take the rows that the border rule gives. The drain has
ended once the pixel standing for (H + 2, W - 1) has entered, 3 W cycles after
the last ``eol``. The source must
leave at least ``3 W + 32`` cycles between the last ``eol`` of a frame and the
next ``sof``.

Memories
--------

=================== ===== ========================================================
macro               count use
=================== ===== ========================================================
``fakeram_256x128`` 8     line buffer; bank ``b = column div 512``; word
                          ``(column mod 512) div 2`` holds columns ``2k`` and
                          ``2k + 1`` of the six stored lines; bits 127:120 are
                          written 0
``fakeram7_64x256`` 2     CNN weights, 64 words of 512 bits; macro 0 holds bits
                          255:0, macro 1 bits 511:256
``fakeram7_128x64`` 1     phase-detect map; word ``64 page + row``, bit = column
=================== ===== ========================================================

Each macro sits behind a wrapper (``rmsc_lb_ram``, ``rmsc_weight_ram``,
``rmsc_pdaf_ram``) and has a behavioural model of our own in tb/, because the
kit ships none or one that ORs writes.

In a line-buffer word, stored line k (0 the oldest, 5 the newest) holds its
even column at bits ``20 k + 9`` to ``20 k`` and its odd column at bits
``20 k + 19`` to ``20 k + 10``. The written word is the read word shifted down
by 20 bits with the new column pair as line 5. The read pointer stays two
words ahead of the word that feeds the window. Reads use even cycles and
writes odd cycles of a free-running phase, so each macro sees at most one
access a cycle. A read is made in every even cycle while a frame is open or
draining, and is kept in its channel's pair register only when the current
word moves on in that cycle or the next. At a ``sof`` the pointer restarts at
word 2, because the stored rows of line 0 are never read.

The pixel path reads the weight memory once for each output pixel that is
formed, whether or not ``cnn_enable`` is set. It reads the map twice in the
first line of a frame (rows 0 and 1) and once after every later line end,
drained lines included. A ring access to a macro takes the first cycle with no
such read.

The functional ECO ``rmsc_eco2`` reads the weight memory only for pixels
whose ``cnn_enable`` is set, so the weight macros stay idle in a CNN-off
frame except for ring accesses. The map reads and release 1.0 are unchanged
(Lowan-RMSC interface, Weight reads in rmsc_eco2).

Clocks and resets
-----------------

``pix_clk`` (1.000 ns) drives all pixel logic and the eleven macros.
``ring_clk`` (4.000 ns) drives the ring client and the configuration
registers. The two are asynchronous.

Each reset port passes its own ``rmsc_reset_sync``: two non-scan
``DFFASRHQNx1`` cells with asynchronous assertion and synchronous release,
then two plain flops, so that every functional flop and clock-gate enable sees
the reset change on one clean edge. ``test_mode`` selects the reset port
directly. Every functional flop has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one; the synchroniser flops of ``rmsc_sync`` have no
reset.

The ring-to-pixel crossings are described in the interface specification.

Clock gating
------------

``rmsc_clock_gate`` wraps ``ICGx1_ASAP7_75t_L`` with its test enable on
``scan_en``. Each register bank with one enable has a gate: the window, the
stage valid banks, the weight word, the staging registers, the flag rows and
the configuration. Every gate's enable includes its domain's synchronised
reset, so a gated bank still resets. The held crossing data (the staging
registers, the held address and configuration, and the read data) has no
reset, so its gates leave the reset out and the staged lanes survive a ring
reset.

Clock tree
----------

Each clock has one tree from its port, built by OpenROAD's tree builder with
LVT ``BUFx12`` buffers, a ``BUFx16f`` root and balanced levels, on M4 to M7.
Leaf clusters hold at most 14 registers within 28 um, and the tree is
characterised for 50 ps of slew at SS, so that the clock-pin slew stays
under the 60 ps limit at TT. The macros' clock pins are taken off before the
tree is built. Afterwards each pair of facing macros gets one buffer, fed
from the tree net whose predicted arrival is nearest the registers' mean,
so that the macros are clocked with the registers. Next to the line-buffer
channels even the latest feed is early: in run clean_c5 banks 4 to 7 stayed
44 to 65 ps ahead of the mean, and at sign-off the macros were clocked up to
51 ps before the earliest register. A macro buffer that is still more than
15 ps early therefore gets ``BUFx4`` delay buffers in front of it, one at a
time, while each brings it nearer the mean (about 25 ps each at SS). On the
placed database of clean_c5 five were added (run clock_c6), and the macros'
offsets from the mean went from -65 to +22 ps to -16 to +22 ps at the tree
stage.

A feed is chosen by its estimated arrival, wire delay included, and so may
lie far from its macros. In run clean_c6 the buffer of line-buffer banks 0
and 1 hung on a driver about 280 um away. The routed wire broke the slew
limit at its input, the ECO stage's slew buffer on that wire clocked the two
banks 61 ps earlier, and the finished database missed the skew target with
the macros at every corner (103.2, 74.5 and 65.1 ps) while meeting every
other clock target. A feed longer than 60 um therefore gets ``BUFx12``
repeaters at most 60 um apart, along an L from its driver, and the feed
prediction counts each span as a buffer and a short wire, so that the
offsets and delay buffers are judged on buffered wires. On the routed
database of its trial every clock target was met at every corner, with the
macros inside the registers' span (runs/, tree trial with repeated macro
feeds), and the finished and signed-off database of run clean_c7 meets them
too (skew with the macros 60.3, 55.7 and 54.9 ps at SS, TT and FF).

The registers' arrivals spread mainly between clock-gate branches, since
the tree feeds the gates at different depths, while inside a branch they
lie within about 21 ps (runs/, clock tree of the clean-checkout run). The
spread costs hold buffers and on-chip variation on the uncommon part of the
tree. The best tree measured so far, that of run clean_c3, sets the
targets, a few ps above its figures, so that no later tree may be worse.
``make clock-report`` measures them on the finished database, one corner a
session, with the extracted wires.

============================ === === ===
target (ps, at most)         SS  TT  FF
============================ === === ===
clock-pin slew                   54
``pix_clk`` register skew    85  65  60
``pix_clk`` skew with macros 95  70  60
``pix_clk`` latest register  390 300 255
``ring_clk`` register skew   35  25  20
``ring_clk`` latest register 270 200 165
============================ === === ===

The slew target keeps 10% of the sign-off limit as margin.

Size
----

The requirements planned about 52,000 standard cells with four CNN channels.
At ``CNN_CHANNELS`` = 3, the lowest count of its range, first synthesis gave
57,028 standard cells and the eleven macros (57,039 cells in Yosys's count),
against 61,811 standard cells at four channels. The stage-4 parity copies
added after the freeze (see RTL freeze) bring the count to 58,346 standard
cells (58,357 with the macros), 1,318 more. The planned size is therefore
58,346 standard cells, 12% over the first estimate. No logic was added to
reach this count and none was removed to meet the estimate.

Standard cells of each unit at first synthesis, at four channels, each unit
mapped on its own (runs/, first synthesis and the CNN channel count):

========================= =======
unit                      cells
========================= =======
``rmsc_cnn``              20,435
``rmsc_gradient``         13,683
``rmsc_estimate``         10,662
``rmsc_window``           9,924
``rmsc_ring_client``      3,244
``rmsc_line_buffer``      3,030
``rmsc_pdaf_map``         1,954
``rmsc_frame_control``    644
``rmsc_config``           544
``rmsc_classifier``       302
``rmsc`` output registers 95
``rmsc_reset_sync``, each 10
========================= =======

The units sum to 64,537 cells, and the flat netlist is 2,726 cells smaller.
Each CNN channel costs about 4,900 cells, so at three channels the CNN is
the unit that shrinks. The parity copies are 192 registers in the window,
kept apart in synthesis, and the 1,318 cells are the difference between the
two flat netlists, the gradient's selects that the copies drive included.

Power grid
----------

Each rail has M1 and M2 follow-pins, straps on M5 (5.4 um pitch), M6
(5.4 um), M7 (10.8 um), and an M8 and M9 mesh of 1.6 um straps at a 21.6 um
pitch. Each macro gets M5 straps over its M4 rails. The M9 straps run the
full height of the core and are the block's supply pins, 14 for ``VDD`` and
14 for ``VSS``.

In the ISP, the parent's grid connects to the block's M9 straps over the
whole of each M9 pin shape. This is what sign-off models: each rail is fed
at an ideal supply over its 14 pin shapes, and the drop is that of the
block's own grid below them. The limit of 3% is the block's share. The drop
of the parent's grid up to the straps comes on top, since the drops of the
levels add, and must be held within the parent's own share. On this basis
the sign-off of the clean-checkout run reads 1.12% (7.8 mV at TT, 0.70 V,
on the workload's power). A parent that feeds the straps only at points
(bumps or vias at their ends) adds the drop along the 143 um of thin M9 to
the block's figure. The figures and the flow's own estimate are compared in
runs/, static drop of the clean-checkout run.

RTL freeze
----------

The RTL is frozen at commit 2d4a7fb, in which ``CNN_CHANNELS`` became 3. From
then on an RTL change needs a reason from a report, a review or a failing
test, and the change and its reason are recorded in runs/.

Changes after the freeze:

- Stage-4 parity copies (one register pair for each gradient term, in place
  of the single tile row and column registers). Reason: the trial for the
  kit update, whose 46 failing endpoints all lay behind the fanout of the
  single pair. The function is unchanged; the bench's expected outputs are
  the same.

Frozen setup target
-------------------

The frozen design must keep enough setup slack at SS on ``pix_clk`` for the
kit update to be closed by ECO. The trial for the kit update on the routed
database of the clean-checkout run (runs/, second trial for the kit update)
swapped the 72 banned cells to their twins and raised the M1 to M4
capacitance by 10%, which cost 19.4 ps (+21.1 ps before, +1.7 ps after, no
failing endpoint). The ECO's own changes (hold and slew buffers, rerouted
nets, sizing) are given 5 ps on top. The frozen design's setup target is
therefore +25 ps at SS on ``pix_clk``, from 19.4 ps rounded up plus 5 ps.
The other targets are those of the requirements.

On the signed-off database of run clean_c6 (+28.3 ps) the update cost 28.4
ps, more than the trial's 19.4, and the ECO's sizing and swaps took it back
to +15.2 ps at sign-off (doc/eco.rst). The target still left the ECO room,
but it was set from a smaller cost than the one measured since. On run
clean_c7 (+30.2 ps) the update cost 27.5 ps and the ECO closed at +16.3 ps.
The flow's ECO stage swaps threshold voltages up to 5 ps beyond the target,
because the route of its own edits moved the slack by -0.5 to +2.5 ps.

The first trial, on the routed database before the stage-4 parity copies,
had cost 86 ps, and the target was first set at +86 ps from it. The parity
copies removed the cause of that cost (46 failing endpoints behind the
fanout of the single tile-parity pair), so that target no longer follows
from a trial of the design as it stands.
