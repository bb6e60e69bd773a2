Interface of timd
=================

``timd`` takes CU descriptors from the parser, reconstructed 4x4 blocks of the
current CTU from the reconstruction unit and the rows above and columns left of
the CTU from the loop filter's line buffers. For every template-matched CU it
returns the fused prediction, one 4x4 block after another. Every port is
synchronous to ``clk`` and every stream uses a valid/ready handshake: a beat
moves at a rising edge of ``clk`` at which both valid and ready are high. A
sender must hold valid and data until the beat moves. Ready may depend on valid.

This document gives everything that is seen at the ports. The function that
the predictions follow is in `Function`_, and the sizes and the schedule in
plan.rst.

Ports
-----

==================  ====  =====  ==========================================
Port                Dir   Width  Use
==================  ====  =====  ==========================================
``clk``             in    1      core clock, 1.0 GHz
``rst_n``           in    1      reset, active low, asynchronous
``desc_valid``      in    1      descriptor beat offered
``desc_ready``      out   1      descriptor beat taken
``desc_data``       in    64     descriptor beat
``recon_valid``     in    1      reconstructed block offered
``recon_ready``     out   1      reconstructed block taken
``recon_data``      in    160    16 samples of one 4x4 block
``recon_addr``      in    10     block position in the CTU
``recon_first``     in    1      first block of a new CTU
``lb_valid``        in    1      line-buffer word offered
``lb_ready``        out   1      line-buffer word taken
``lb_data``         in    64     four samples in bits 39:0
``lb_addr``         in    9      line-buffer macro and word
``lb_last``         in    1      last word of a CTU's load
``pred_valid``      out   1      prediction beat offered
``pred_ready``      in    1      prediction beat taken
``pred_data``       out   80     eight predicted samples
``pred_last``       out   1      last beat of a CU
``scan_en``         in    1      scan shift enable, 0 in functional mode
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
==================  ====  =====  ==========================================

Samples are 10-bit unsigned. Wherever a port carries several samples, sample
``i`` occupies bits ``10i+9:10i``.

Every input of the descriptor, reconstruction and line-buffer streams goes
straight to a register that captures the pin in every cycle, with no gate or
enable in front of it (``clk``, ``rst_n`` and the scan ports aside, see
`Reset`_ and `Scan`_). Bits 63:40 of ``lb_data`` are ignored and go nowhere. ``pred_ready`` passes the AND gate of
the reset gate and then decides, in the same cycle, whether the output register
takes the next beat. It cannot be registered first, because that register must
load the next beat at the edge at which the current one moves. Every output
comes from a register, and the four handshake outputs pass through one AND gate
with the reset gate (`Reset`_).

Ready is registered, and a port learns of a beat that moved only in the cycle
after the edge. Each port therefore keeps room for the beat that may be moving
while it decides the next ready:

* The reconstruction and line-buffer ports each have a queue of two entries.
  Ready is high in a cycle when the queue is empty at its start, or holds one
  entry and ready was low in the cycle before. With the queue empty, a beat is
  written in the cycle after it moves, so blocks and words move at one a cycle
  while nothing holds them.
* The descriptor port takes a CTU start or a filter-table header even when it
  has to wait (rules 3 and 5), and holds it inside. It may take one more beat
  behind it, and ``desc_ready`` then stays low until the waiting header has
  passed and that beat has been handled.

Coordinates
-----------

Positions are in luma samples. ``(x, y)`` inside the CTU runs from ``(0, 0)``
at its top-left sample to ``(127, 127)``. A 4x4 block ``(bx, by)`` covers
``x = 4bx .. 4bx+3`` and ``y = 4by .. 4by+3``. Positions relative to a CU count
from its top-left sample ``(x0, y0)``. Row ``-1`` is the row directly above the
CU and column ``-1`` the column directly left of it.

Descriptor stream
-----------------

The parser sends three kinds of packet on ``desc_data``. The kind is in bits
63:62 of a packet's first beat.

====  ==================  =====
Kind  Packet              Beats
====  ==================  =====
0     CU descriptor       2
1     filter-table load   13
2     CTU start           1
3     unknown             1
====  ==================  =====

CU descriptor, first beat:

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
4:0      ``bx0``          ``x0 / 4``
9:5      ``by0``          ``y0 / 4``
11:10    ``wcode``        width ``W = 4 << wcode`` (4, 8, 16, 32)
13:12    ``hcode``        height ``H = 4 << hcode``
17:14    ``ncand``        number of candidate modes, 1 to 8
19:18    ``top_rows``     rows above the CU inside the picture: 0 none, 1
                          exactly four, 2 or 3 eight or more
21:20    ``left_cols``    columns left of the CU inside the picture, coded as
                          ``top_rows``
25:22    ``right_units``  available units of four samples right of column
                          ``W - 1`` in the rows above, 0 to 15
29:26    ``below_units``  available units of four samples below row ``H - 1``
                          in the columns left, 0 to 15
61:30    reserved         ignored
63:62    kind             0
=======  ===============  ==================================================

CU descriptor, second beat: candidate mode ``k`` (``k = 0 .. 7``) in bits
``7k+6:7k``. Bits 63:56 are ignored, and so are the modes from ``ncand`` on.

Filter-table load: a header beat of kind 1, whose other bits are ignored, then
twelve payload beats. Every bit of a payload beat is payload, so its bits 63:62
are not a kind. The twelve beats form a 768-bit word, beat ``j`` supplying bits
``64j+63:64j``. Coefficient ``c[p][t]`` of phase ``p`` (0 to 31) and tap ``t``
(0 to 3) is the 6-bit unsigned field at bit ``6(4p+t)`` of that word.

CTU start: one beat of kind 2, whose other bits are ignored. It is sent for
every CTU, with or without template-matched CUs, ahead of that CTU's CU
descriptors.

An unknown packet (kind 3) is one beat. It is accepted and dropped.

Illegal CU descriptors
~~~~~~~~~~~~~~~~~~~~~~

A CU descriptor is illegal when any of these holds:

* ``ncand`` is 0 or above 8,
* one of the modes ``0 .. ncand-1`` lies outside 2 to 66,
* the CU crosses the CTU: ``x0 + W > 128`` or ``y0 + H > 128``.

Both beats of an illegal descriptor are accepted and the CU is dropped. It
reads no memory, produces no output beat and waits for nothing. Packets after
it are handled as usual. ``top_rows`` and ``left_cols`` of 3 are legal and mean
the same as 2.

Reconstruction stream
---------------------

Each beat writes one 4x4 block of the current CTU.

===============  ============================================================
Field            Meaning
===============  ============================================================
``recon_data``   sample ``(i mod 4, i / 4)`` of the block in bits
                 ``10i+9:10i``, ``i = 0 .. 15``
``recon_addr``   ``{by, bx}``: bits 9:5 block row, bits 4:0 block column
``recon_first``  this block is the first of a new CTU
===============  ============================================================

The reconstruction unit sends every block of a CTU that a later CU of the same
CTU may read, and at least one block for every CTU. Blocks may arrive in any
order, and the first block of each CTU carries ``recon_first``. Block
``(bx, by)`` is stored in bank ``(bx + by) mod 4`` at word ``{by, bx[4:2]}``: bits 127:0 in the bank's
256x128 macro and bits 159:128 in its 256x32 macro.

Line-buffer stream
------------------

Each beat writes one 64-bit word of one line-buffer macro. ``lb_addr[8]``
selects the macro (0 for ``u_lb_a``, 1 for ``u_lb_b``) and ``lb_addr[7:0]`` the
word. Bits 39:0 of ``lb_data`` hold four samples, sample ``j`` in bits
``10j+9:10j``. Bits 63:40 are ignored. Positions are relative to the CTU.

==========  ==========  ====================================================
Macro       Words       Contents of word ``w``, sample ``j``
==========  ==========  ====================================================
``u_lb_a``  0 .. 47     row -5, ``x = 4w - 8 + j``
``u_lb_a``  48 .. 175   columns -4 .. -1 at ``y = w - 48``, column ``j - 4``
``u_lb_a``  176 .. 223  row -1, ``x = 4(w - 176) - 8 + j``
``u_lb_a``  224 .. 255  unused. A write is taken and never read.
``u_lb_b``  0 .. 31     column -5, ``y = 4w + j``
``u_lb_b``  32 .. 223   rows -4 .. -1 at ``x = w - 40``, row ``j - 4``
``u_lb_b``  224 .. 255  column -1, ``y = 4(w - 224) + j``
==========  ==========  ====================================================

The rows above cover ``x = -8 .. 183`` and the columns left cover
``y = 0 .. 127``. Row -1 and column -1 are stored twice, once across the words
(one word a column or a row) and once along them (four samples a word), so
that a CU at ``y0 = 4`` or ``x0 = 4`` reads its outer reference line four
samples a cycle. The sender must write both copies with the same samples.

Every CTU has exactly one load, ended by a word with ``lb_last``. A CTU without
neighbours above or left still sends one word with ``lb_last``. That word is
written like any other, and its contents are not read, because no CU of the
CTU finds that area available.

Prediction stream
-----------------

Every legal CU produces ``W * H / 8`` beats in the order of the descriptors.
The CU's 4x4 blocks come in raster order, and each block as two beats: rows 0
and 1 first, then rows 2 and 3. Within a beat, sample ``(i mod 4, i / 4)`` of
the two rows is in bits ``10i+9:10i``. ``pred_last`` is high on the CU's last
beat only.

CTU counts and ordering
-----------------------

Each input stream keeps its own count of CTUs, two bits wide. All three are 0
after reset.

* The descriptor count ``D`` goes up when a CTU start packet passes rule 3.
  A CU descriptor belongs to CTU ``D``.
* The reconstruction count ``R`` goes up when a block with ``recon_first`` is
  written to its bank. Blocks are written in the order in which they are
  accepted, and a block belongs to CTU ``R`` as it is written.
* The line-buffer count ``L`` goes up when a word with ``lb_last`` is written.
  Words are written in order and belong to CTU ``L + 1``: a CTU's load is
  complete when ``L`` reaches it.

The written map has one bit a block. A bit is set when its block is written,
and every bit clears when a block with ``recon_first`` is written (that block
then sets its own bit). The line-buffer map has one bit a word, and clears when
the first word after ``lb_last`` (or the first word after reset) is written.

These rules hold between the streams. The design enforces them by holding the
beat inside its port, and ready falls once the port has no room for more, so a
sender needs no knowledge of them beyond keeping its own order.

1. A block with ``recon_first`` is accepted like any other block and waits at
   the head of the port's queue until ``D > R`` and every CU of CTU ``R`` has
   finished its fetch. The blocks behind it wait in the queue.
2. The first word of a load (the first word after reset or after ``lb_last``)
   waits at the head of the port's queue until ``D > L`` and every CU of CTU
   ``L`` has finished its fetch. The words behind it wait in the queue.
3. A CTU start packet waits in the descriptor port until ``R >= D`` and
   ``L >= D``. So no count runs more than one CTU ahead of another, and the
   two-bit counts never wrap into each other.
4. A CU reads every bank block and line-buffer word that holds an available
   sample of its four reference lines or of a used template block, whatever
   its modes. A CU of CTU ``m`` reads a bank block only when ``R = m`` and the
   block's bit in the written map is set, and a line-buffer word only when
   ``L = m`` and the word's bit is set. Until then its fetch waits. A CU that needs nothing
   from a map does not wait for that map. A CU at ``(0, 0)`` of its CTU reads
   only the line buffers, so it never waits for ``recon_first``.
5. A filter-table load waits, at its header, in the descriptor port until
   every earlier CU has left the lanes. Each CU is predicted with exactly one
   table.
6. CUs are fetched one at a time, in order, and their outputs leave in order.

A first block that waits in the queue never holds up a fetch of CTU ``R``.
Every block of CTU ``R`` comes ahead of it in the stream, so it has been
written by the time the first block reaches the head of the queue. The same
holds for the words of a load and rule 2.

A beat that no rule above and no full queue holds back is taken by the second
rising edge at which it is offered.

The first CTU after reset is CTU 1. Its CTU start, its first reconstructed
block and its load's ``lb_last`` bring the counts to 1. The parser sends a CTU
start before the first CU descriptor after reset. A CU descriptor ahead of it
would belong to CTU 0, whose line buffers never fill, and is a fault of the
sender.

A CU whose availability calls for a block or word that its CTU's streams never
send is a fault of the sender. Such a CU may wait forever, or may be predicted
from stale samples when its job started before the missing word was due.

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================  =======================================
Meeting                                 Outcome
======================================  =======================================
A fetch read and a reconstruction        The read goes first and the write
write in the same bank in one cycle      waits in the port's two-entry queue.
                                         ``recon_ready`` falls as given in
                                         `Ports`_. A fetch lasts at most 76
                                         cycles (a 32x32 CU at the CTU's
                                         corner), which bounds the wait.
A fetch read and a line-buffer write     Cannot happen. A load's first word
in the same macro                        waits for every fetch of the earlier
                                         CTU (rule 2), and a CU reads the line
                                         buffers only once its own load is
                                         complete (rule 4). Should it happen,
                                         the read would go first.
Two writes to one block (or word) in     The later one replaces the earlier.
the same CTU                             A fetch that reads the block after
                                         its bit is set sees whichever was
                                         written last before the read. The
                                         sender must not rewrite a block that
                                         a CU of the CTU may already read.
A write and a read of the same block     The read sees the old contents. The
in one cycle                             write has waited, so this cannot
                                         happen at the memory.
Reconstruction and line-buffer writes    Independent. Each macro serves one
in the same cycle                        access a cycle.
``recon_first`` of CTU n+1 while a CU    The block is accepted and waits at
of CTU n has not finished its fetch      the head of the queue (rule 1). At
                                         most one more block is accepted
                                         behind it, then ``recon_ready`` stays
                                         low.
First word of load n+1 while a CU of     The word is accepted and waits at the
CTU n has not finished its fetch         head of the queue (rule 2). At most
                                         one more word is accepted behind it,
                                         then ``lb_ready`` stays low.
CTU start n+2 before reconstruction      The CTU start is accepted and waits
and line buffer have reached CTU n+1     in the port (rule 3). CU descriptors
                                         of CTU n+1 ahead of it are accepted
                                         as the CU queue allows.
Filter-table load and a CU in the        The header is accepted and waits in
lanes                                    the port (rule 5).
``pred_ready`` low                       Only the CU phase stops, once the
                                         24-beat output FIFO is full. The
                                         template phase of the next CU goes on.
Two CUs' fetches                         One at a time, in descriptor order.
An illegal CU between two legal ones     Dropped, and the order of the others
                                         is kept.
Descriptor beats of a CU while the CU    Behind a CU in its fetch, the queue
queue (two CUs) is full                  takes two more CUs and the port the
                                         first beat of the next one.
                                         ``desc_ready`` then stays low.
======================================  =======================================

The order of acceptance between different streams is free, apart from the
rules above. Within a stream the order is the sender's.

Reset
-----

``rst_n`` is asynchronous and active low. It resets the whole block.

* From the fourth rising edge of ``clk`` after ``rst_n`` falls until the reset
  has ended, ``desc_ready``, ``recon_ready``, ``lb_ready`` and ``pred_valid``
  are low, so no transfer completes. A transfer can still complete at one of
  the first three rising edges after the fall (the third only when the
  synchronizer resolves late), before the logic behind the port is reset, and
  is then lost.
* ``rst_n`` must stay low for at least 8 rising edges of ``clk``. This covers
  the two-stage synchronizer, the three register levels of the reset tree, the
  clock gates' enable registers and the port's gate register.
* After ``rst_n`` rises, the handshake outputs stay low until the reset tree
  has released every register. The port gate opens at the sixth rising edge
  of ``clk`` after ``rst_n`` rises, or the seventh when the synchronizer
  resolves late, and a transfer can complete in the first cycle in which a
  ready is high.
* Reset clears the three CTU counts, both maps, every beat waiting in a port,
  the CU queue, every CU in progress and the output FIFO, and it loads the
  filter table with the H.266 smoothing filter fG (`Filter table`_). The contents of the SRAMs survive
  reset, but the maps are clear, so nothing stale is read.
* ``pred_last`` and ``pred_data`` are undefined while ``pred_valid`` is low.

The handshake gate is a clocked register behind a two-stage synchronizer of
``rst_n``, so the four handshake outputs change only at rising edges of
``clk``. It closes before the reset tree's last level asserts and opens only
after it releases.

Scan
----

With ``scan_en`` high, every register but the two of the reset synchronizer
shifts along one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chain
registers are inverting, so a chain's output is the shifted pattern or its
complement, depending on the number of inverting stages in it. In functional
mode ``scan_en`` is held low and ``scan_out`` carries no function.

Function
--------

The numbers in this section are bit-exact. The reference model
(``model/timd_model.py``) follows them.

Candidate modes
~~~~~~~~~~~~~~~

Modes 2 to 66 are the H.266 angular modes, without wide-angle remapping,
reference smoothing or PDPC. Mode ``m`` has the angle ``A(m)`` of H.266's
``intraPredAngle`` table:

=======  ===============================================================
Modes    ``A``
=======  ===============================================================
2..17    32 29 26 23 20 18 16 14 12 10 8 6 4 3 2 1
18       0
19..33   -1 -2 -3 -4 -6 -8 -10 -12 -14 -16 -18 -20 -23 -26 -29
34       -32
35..49   -29 -26 -23 -20 -18 -16 -14 -12 -10 -8 -6 -4 -3 -2 -1
50       0
51..66   1 2 3 4 6 8 10 12 14 16 18 20 23 26 29 32
=======  ===============================================================

For ``A < 0`` the inverse angle is ``V = round(16384 / |A|)``:

=======  ===  ===  ===  ===  ===  ===  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
``|A|``  32   29   26   23   20   18   16    14    12    10    8     6     4     3     2     1
``V``    512  565  630  712  819  910  1024  1170  1365  1638  2048  2731  4096  5461  8192  16384
=======  ===  ===  ===  ===  ===  ===  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====

Predicting a block
~~~~~~~~~~~~~~~~~~

A ``w x h`` block whose top-left sample is ``(u, v)`` is predicted from its
reference row ``P(u - 1 + k, v - 1)`` and reference column
``P(u - 1, v - 1 + k)``, ``k = 0 .. w + h + 2``, after substitution. Both
lines start at the corner ``P(u - 1, v - 1)``.

Modes 34 to 66 are vertical. The main line ``M`` is the reference row, the side
line ``S`` the reference column, and the block is predicted as it stands, with
``(a, b) = (x, y)`` and ``(n, s) = (w, h)``. Modes 2 to 33 are horizontal:
``M`` is the column, ``S`` the row, and the block is predicted transposed, with
``(a, b) = (y, x)`` and ``(n, s) = (h, w)``.

The extended reference ``E[k]`` is ``M[k]`` for ``k = 0 .. n + s + 2``. For
``A < 0`` it also has ``E[k] = S[min((-k V + 256) >> 9, s)]`` for
``k = -s .. -1``. For sample ``(a, b)`` of the block:

* ``i = ((b + 1) A) >> 5`` (arithmetic shift) and ``f = ((b + 1) A) & 31``,
* ``q = c[f][0] E[a+i] + c[f][1] E[a+i+1] + c[f][2] E[a+i+2] + c[f][3] E[a+i+3]``,
* the prediction is ``min(1023, (q + 32) >> 6)``.

``c`` is the filter table. All coefficients are non-negative, so no lower clip
is needed. The indices stay within ``-s .. n + s + 2``.

Template and CU
~~~~~~~~~~~~~~~

The template of a ``W x H`` CU is the L of samples four thick above and left
of it, in 4x4 blocks:

* the corner block, ``x = -4 .. -1``, ``y = -4 .. -1``,
* ``W / 4`` top blocks, ``x = 0 .. W-1``, ``y = -4 .. -1``,
* ``H / 4`` left blocks, ``x = -4 .. -1``, ``y = 0 .. H-1``.

A 4x4 CU has three template blocks, a 16x16 nine and a 32x32 seventeen. The
template is predicted as part of the ``(W+4) x (H+4)`` block at ``(-4, -4)``,
from row -5 and column -5. The CU is predicted as the ``W x H`` block at
``(0, 0)``, from row -1 and column -1.

Availability and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``(x, y)`` near the CU is available when all of these hold:

* for ``y < 0``: ``-y <= T``, where ``T`` is 0, 4 or 8 for ``top_rows`` 0, 1
  or 2 and 3,
* for ``x < 0``: ``-x <= Lc``, with ``Lc`` coded by ``left_cols`` the same way,
* for ``y < 0``: ``x < W + 4 right_units``,
* for ``x < 0``: ``y < H + 4 below_units``,
* the sample is stored: inside the CTU it lies at ``x0 + x <= 127`` and
  ``y0 + y <= 127``, in a line buffer within its ``x`` or ``y`` range above.

Unavailable samples of a reference line pair are substituted as in H.266
clause 8.4.5.2.8. Take the column from its far end up to the corner and then
the row from the corner out, as one sequence. If no sample is available, all
become 512. Otherwise an unavailable first sample takes the first available
one, and every later unavailable sample takes the one before it.

A template block is used when it is available: the corner block when ``T`` and
``Lc`` are both at least 4, the top blocks when ``T >= 4`` and the left blocks
when ``Lc >= 4``.

Cost and selection
~~~~~~~~~~~~~~~~~~

For each candidate and each used template block, the residual is the
reconstructed template minus the prediction. Its 4x4 Hadamard transform
``Hd X Hd`` uses the unnormalized matrix with rows ``(1 1 1 1)``,
``(1 1 -1 -1)``, ``(1 -1 -1 1)`` and ``(1 -1 1 -1)``. The block cost is
``(S + 1) >> 1``, where ``S`` is the sum of the absolute values of the 16
coefficients. A candidate's cost is the sum of its block costs, 24 bits wide.
With no used template block every cost is 0.

The best candidate ``b1`` has the lowest cost ``c1`` and the second ``b2`` the
lowest cost ``c2`` among the rest, ties going to the lower candidate index.
Duplicate modes are separate candidates. The weights are
``w1 = floor(64 c2 / (c1 + c2))``, or 32 when both costs are 0, and
``w2 = 64 - w1``.

With ``ncand >= 2`` and ``c2 < 2 c1`` the output sample is
``(w1 P1 + w2 P2 + 32) >> 6``, where ``P1`` and ``P2`` are the CU's predictions
with modes ``b1`` and ``b2``. Otherwise it is ``P1``. With all costs 0 the
output is therefore the prediction of candidate 0.

Filter table
~~~~~~~~~~~~

Reset loads the H.266 smoothing filter fG:
``c[p] = (16 - floor(p/2), 32 - floor(p/2), 16 + floor(p/2), floor(p/2))``
for ``p = 0 .. 31``. A filter-table load replaces all 128 coefficients.

Timing at the ports
-------------------

=========================  =============================================
Figure                     Value at ``LANES`` lanes a bank
=========================  =============================================
Latency, 4x4 CU, 8         at most ``26 + 192 / LANES`` cycles from the
candidates, no stalls      acceptance of the descriptor's first beat to
                           the first ``pred_valid``
16x16 CUs with 8           ``832 / LANES`` cycles a CU, sustained,
candidates                 rounded up to a whole cycle (104 at eight
                           lanes, 70 at twelve)
Best-two update            one pair of costs a cycle
Reconstruction blocks and  one a cycle, sustained, while no fetch read
line-buffer words          takes the bank or macro and no first block
                           or word waits
=========================  =============================================

The latency counts from the rising edge at which the first descriptor beat
moves to the first rising edge at which ``pred_valid`` is high, with every
block and word that the CU reads already written, ``pred_ready`` high and no
other CU in the block.
