timd: plan
==========

``timd`` is the template-matched intra mode fusion predictor of the luma path
of a 4K60 video decoder. For every coding unit (CU) from 4x4 to 32x32 samples
the parser names up to eight candidate angular modes. Two predictor banks
predict the CU's template, an L of samples four thick above and left of it,
with every candidate. Two SATD engines compare those predictions with the
reconstructed template. The two cheapest candidates then predict the CU, and
their predictions are blended with cost-inverse weights, or the best one is
sent alone. The block is one flat ASAP7 macro with ten SRAM macros, clocked at
1.0 GHz. The ports, the formats and the exact function are specified in
interface.rst.

Data flow
---------

A CU goes through three steps.

#. Fetch. ``timd_fetch`` reads the CU's neighbours from the four reconstruction
   banks and the two line buffers, substitutes what is not available, and fills
   one of two slots with the template's reference lines (row -5 and column -5),
   the CU's reference lines (row -1 and column -1) and the reconstructed
   template blocks.
#. Template phase. Bank A predicts the template with candidates 0, 2, 4 and 6,
   bank B with 1, 3, 5 and 7, one 4x4 block at a time and the same block in
   both banks, so that both SATD engines take one reconstructed block from the
   template store and deliver a pair of costs together. ``timd_best_two`` takes
   one pair of costs a cycle.
#. CU phase. Bank A predicts the CU with the best mode and bank B with the
   second, in step. ``timd_blend`` turns both back to raster order, blends them
   with the weights from ``timd_weight`` and writes the 24-beat output FIFO.

The slots are double-buffered, so the next CU's fetch runs during the current
CU's phases. The next CU's template phase fills the lanes until the current
CU's best two are known, and ``pred_ready`` low stops only the CU phase, by
credits against the output FIFO.

Units
-----

The estimates are the plan's, at eight lanes. The counts of the first
synthesis are in runs/.

=======================  ===================================================  ========
Unit                     Function                                             Estimate
=======================  ===================================================  ========
``timd_desc_in``         port register, packet decode, CU queue of two,       1,500
                         CTU count
``timd_filter_table``    32 x 4 coefficients of 6 bits                        1,200
``timd_recon_in``        recon port, bank write arbitration, written map,     3,500
                         CTU count
``timd_lb_in``           line-buffer port, line-buffer map, CTU count         1,200
``timd_fetch``           read sequencer, availability, substitution,          9,000
                         reference lines of two slots
``timd_template_store``  template blocks of two slots                         7,500
``timd_ref_shift`` (2)   extended reference of a candidate, coarse window     9,000
``timd_pred_bank`` (2)   lane pairs with phase, offset and coefficients       14,000
``timd_satd`` (2)        residual, Hadamard, absolute sum, accumulation       7,000
``timd_best_two``,       selection, weights and blend decision                1,500
``timd_weight``
``timd_blend``           transposes, blend lanes, output FIFO                 4,500
``timd_seq``             CU sequencer                                         1,000
wrappers                 banks, SRAMs, clock gate, reset synchronizer         200
=======================  ===================================================  ========

A pair of lanes costs about 1,750 cells. The first synthesis at eight lanes
counts the cells, and ``LANES`` is then set to 6, 8 or 12, whichever comes
nearest 50,000 cells. Ten is excluded, because a 4x4 template of 48 samples and
a 16x16 template of 144 are not multiples of ten and a lane pair never spans
two candidates.

Memories
--------

====================  ===================  ========================================
Instance              Macro                Contents
====================  ===================  ========================================
``u_bank[b].u_low``   ``fakeram_256x128``  bits 127:0 of the blocks of bank ``b``
``u_bank[b].u_high``  ``fakeram7_256x32``  bits 159:128
``u_lb_a``            ``fakeram_256x64``   row -5, columns -4..-1, row -1 packed
``u_lb_b``            ``fakeram_256x64``   column -5, rows -4..-1, column -1 packed
====================  ===================  ========================================

Block ``(bx, by)`` lives in bank ``(bx + by) mod 4``, so four neighbouring
blocks of a row or a column are in four different banks and a reference line
is read four blocks a cycle. Each edge's outer line and its inner lines are in
different macros, so a CU on the CTU's top or left edge reads both line
buffers in one cycle. Row -1 and column -1 are also stored four samples a word
(words 176 to 223 of ``u_lb_a`` and 224 to 255 of ``u_lb_b``). Without that
copy, a 4x4 CU at ``y0 = 4`` would read its reference row -5, which is the
CTU's row -1, one sample a cycle from ``u_lb_b``: 19 reads, and the first
prediction about 11 cycles past the limit.

Latency and throughput
----------------------

The specification's limit for a 4x4 CU with eight candidates is
``26 + 192 / LANES`` cycles, 50 at eight lanes, from the acceptance of the
descriptor's first beat to the first ``pred_valid``. The budget at eight lanes:

===========================================================  =========
Step                                                         Last cycle
===========================================================  =========
header registered, read addresses                            1
neighbour reads, at most five in one macro, data registered  6
extended reference of the first candidates                   7
coarse window and pair select                                8
filter: products, sum, round and clip                        10
template phase, 3 blocks x 4 candidates a bank (192/LANES)   34
SATD of the last block and accumulation                      37
best-two update of the last pair                             38
CU phase to the output register                              47
===========================================================  =========

Edge CUs read the line buffers in the same cycles as the banks:

======================  ================================================================
4x4 CU at               Reads for the reference lines
======================  ================================================================
interior                bank blocks only
top edge, ``x0 >= 8``   row -5 from ``u_lb_a``, rows -4..-1 from ``u_lb_b``, banks
left edge, ``y0 >= 8``  column -5 from ``u_lb_b``, columns -4..-1 from ``u_lb_a``, banks
CTU corner              both line buffers only
``y0 = 4``              row -5 is the CTU's row -1, packed in ``u_lb_a``
``x0 = 4``              column -5 is the CTU's column -1, packed in ``u_lb_b``
======================  ================================================================

The template phase starts as soon as the template's reference lines are
complete. The template blocks and the CU's lines follow from the same macros
and reach the template store before the datapath reads them. The fetch raises
the job early when its remaining words per macro are within that bound, and
assertions in the RTL fail on any read ahead of its write. Lines that need
substitution do not hold the raise back:

* The template lines are filled as soon as their last read is written, while
  the CU's lines are still being read. One fill cycle serves unless
  ``top_rows`` or ``left_cols`` is 0.
* The CU's lines are filled at the end of the fetch, and their fill cycles
  are counted against the words that may still be read at an early raise.
* A CU on the CTU's top edge reads its left template blocks ahead of its top
  blocks, and ``u_lb_b`` reads the template corner after the column words, so
  that neither line buffer is the last to finish.
* A CU without template blocks is raised at the end of its fetch.

Measured by the bench run ``latency`` (every 4x4 position with codes that cut
its lines short, tests/cases/README.rst), the worst of each class:

=====================  ========  =========  ==========
4x4 CU at              6 lanes   8 lanes    12 lanes
=====================  ========  =========  ==========
interior               58        49         41
top edge               58        49         41
left edge              58        49         41
CTU corner             58        49         42
``x0 = 4``             58        49         41
``y0 = 4``             58        49         41
(4, 4)                 58        49         41
(0, 4)                 58        49         42
(4, 0)                 58        49         42
limit                  58        50         42
=====================  ========  =========  ==========

The bench reports the worst over all of them as ``FIGURE latency4_cycles``.
The six- and twelve-lane figures come from builds with ``LANES`` changed in a
copy of timd_pkg.sv.

A 16x16 CU with eight candidates needs four candidates a bank over a template
of 144 samples and one CU phase of 256 samples:
``4 x 144 / LANES + 256 / LANES = 832 / LANES`` cycles, 104 at eight lanes,
with the lanes never idle at eight lanes. At twelve lanes the last step of
the CU phase is part-filled, and a CU takes 70 cycles. At twelve lanes the CU phase makes twelve samples a
cycle against eight on ``pred_data``, and the 24-beat output FIFO absorbs a
16x16 CU phase so that the lanes return to the next template phase on time.

At 1.0 GHz, 4K60 pictures of 8x8 CUs leave 128.6 cycles a CU for the decoder's
whole loop. This block's share is given by the latency and throughput figures
above, and the loop as a whole has no figure in this specification.

Clocking and reset
------------------

There is one clock, ``clk``, at 1.0 GHz in functional mode and 200 MHz in scan
shift. Integrated clock gates (``ICGx1`` behind ``timd_clock_gate``, test enable
on ``scan_en``) stop the lanes, the SATD engines, the reference lines and the
filter table when they are idle. The reset is ORed into every gate's enable,
so gated registers see their reset edges.

``rst_n`` enters ``timd_reset_sync``, two registers with asynchronous clear. Its
output feeds a reset tree of three register levels, cloned in the flow to at
most 24 loads each. Every other register has a synchronous reset or none. The
port gate is a separate register behind a two-stage synchronization of
``rst_n``. It closes one cycle before the tree's last level asserts and opens one
cycle after it releases, so the handshake outputs change only at clock edges.

The minimum reset length is 8 cycles:

=============================================  ======
Step                                           Cycles
=============================================  ======
``rst_n`` sampled, synchronizer may resolve    2
late
reset tree, three levels                       3
registers take the reset, clock gates open     1
margin for the gated registers' enable         2
=============================================  ======

In the clock tree the SRAM clock pins hang on the register tree, not on a
separate macro tree, so that the SRAMs and their address registers see nearly
the same arrival.

Timing plan
-----------

Every path closes at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and hold closes at SS and FF with 8 ps. The SRAMs have only a
typical view and carry a 10% derate.

The port budgets count from the mean clock arrival at the registers, so the
insertion delay is not charged, but the port registers must sit within 30 ps
of that mean. The release layout misses this by 13.3 ps: sign-off's clocks
check finds its port registers within 43.3 ps of the mean at SS (run
p13_eco_fix2).

==========  ===============  ==============  ====================
Ports       Outside (each    Inside, less    Edge
            way)             uncertainty
==========  ===============  ==============  ====================
``desc_``   550 ps           420 ps          west
``recon_``  400 ps           570 ps          south, west part
``pred_``   400 ps           570 ps          south, south wing
``lb_``     450 ps           520 ps          north, by the notch
==========  ===============  ==============  ====================

Every input of the three input streams is captured at the port by a register
with nothing in front of it, and every output comes from a register, so the
inside budget holds one wire and a buffer. ``pred_ready`` alone passes the reset
gate's AND and the output register's load decision (interface.rst, Ports); the
sequencer counts a beat's departure one cycle later, from a register. Phase, offset, coefficient,
weight and mode-select registers are cloned after global placement, grouped by
sink location, so that no register drives more than 24 loads. Synthesis maps
LVT and RVT cells, and repair may use SLVT up to 25% of the cells.

Floorplan
---------

The outline is a 1.4:1 box less its northeast corner, 40% of the width and 50%
of the height, where the loop filter's line buffers sit. The macros take
8,427 um2 (four 16.72 x 84 um, four 8.36 x 42 um and two 16.72 x 42 um). With
about 8,700 um2 of cells, 52% utilization over the L gives:

====================  =================================
Figure                Value
====================  =================================
L area                17,127 / 0.52 = 32,940 um2
box area              32,940 / 0.8 = 41,170 um2
box                   240 x 171.5 um
notch                 96 x 85.8 um
west part             144 um wide
south wing            96 x 85.7 um
====================  =================================

The RTL is frozen as of commit 5ff94a3, and the outline with it, from the
measured cell area. The synthesis at eight lanes measures 18,943 um2 of
cells, far above the estimate, so the box is sized from that figure:

====================  =================================
Figure                Value at RTL freeze
====================  =================================
standard cells        18,943 um2 (synthesis)
macros                8,427 um2
L area                52,622 um2 (52% gives 52,635 off the grid)
box                   303.48 x 216.81 um
notch                 from (182.09, 108.27), 121.39 x 108.54 um
west part             182.09 um wide (133 um needed)
====================  =================================

Later RTL changes need a reason from a report, a review or a failing test.

The macros stand in one row of 84 um columns, flush with the north edge of the
west part. From the west edge: bank 0's 256x128 (MY), a channel, bank 1's (R0),
bank 2's (MY), a channel, bank 3's (R0), the 256x32 macros of banks 0 and 1
stacked (MY), a channel, those of banks 2 and 3 (R0), the two 256x64 macros
stacked (MY), and a channel along the notch's west edge under the line-buffer
pins. All pins of a fakeram are on its west edge in M4, so R0 and MY alternate:
backs abut, and each channel serves two pin edges. The row takes 100.3 um of
macros and four channels of at least 8 um, 132.3 um, so the west part must be
at least 133 um wide.

Logic fills the south strip. The fetch and the reference lines sit at the inner
corner of the L below the channels' mouths. Bank A's lanes and SATD engine go
west of it, bank B's east into the south wing, and the selector, blend and
output FIFO toward the south edge between them.

===================  =====================================  ====
Edge                 Ports                                  Pins
===================  =====================================  ====
west, below macros   ``clk``, ``rst_n``, ``desc_``           68
south, west part     ``recon_``                             173
south, south wing    ``pred_``                               83
north, by the notch  ``lb_``                                 76
east of south wing   ``scan_``                               33
===================  =====================================  ====

At the M4 and M5 pitch of 48 nm every edge holds its pins many times over, so
the pins are spread along their part of the edge to meet the registers behind
them.

Power: M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps of
2.0 um (the M8 width limit) at 50/7 and 50/8 um, so that the top's 50 um bump
pitch lands every bump on straps of its own rail. M5 straps cross every macro's M4 supply pins. The notch holds
nothing of ours: no rows, cells, wires, pins or straps, blocked on every
layer. Signals and clocks stay on M1 to M7. The static drop is analysed with
the top's bumps as sources, one every 50 um for each rail, on the M9 straps,
and with the macro powers of the specification.

Verification
------------

The reference model (``model/timd_model.py``) follows interface.rst and writes
the bench's cases into tests/cases/. The self-checking bench (``tb/timd_tb.sv``)
was written from the specification, apart from the RTL. Its runs are listed in
the README. Our own scripts cover the scan chains, a four-state reset
simulation in Icarus, utilization over the L, the SLVT share, register loads
with the cloning report, and the floorplan, pin, macro, chain and layer check
that CI runs on the placed design.
