Placement of the full design
============================

The whole design at ``LANES = 8`` was taken through floorplan, power grid,
scan swap, global placement, cloning, scan stitching, repair and detailed
placement (``make place``) on two netlists: the first synthesis (165,938
cells) and the synthesis after the area reduction (139,076 cells). The last
run places 141,880 cells and the ten macros in the L, and its worst setup
slack at the slow corner is -23.1 ps with ideal clocks.

Outline
-------

The box is sized from the synthesized cell area at 52% utilization over the L,
and its width is ``TIMD_BOX_WIDTH`` in flow/flow.mk, where the derivation is
repeated.

======================================  ==================  ==================
Figure                                  First synthesis     After the area
                                                            reduction
======================================  ==================  ==================
standard cells, synthesized             21,184 um2          18,943 um2
macros (LEF outlines)                   8,427 um2           8,427 um2
``TIMD_BOX_WIDTH``                      316                 303.5
box                                     316.01 x 225.72 um  303.48 x 216.81 um
notch from                              (189.59, 112.86)    (182.09, 108.27)
L area                                  57,062 um2          52,622 um2
starting utilization over the L         51.9%               52.0%
west part                               189.6 um            182.1 um
macro channels (four)                   22.0 um             20.1 um
======================================  ==================  ==================

The floorplan check reports, for the last run::

   ok   box 303.48 x 216.81 um, notch from (182.088, 108.270)
   ok   starting utilization 52.0% over the L (18942 um2 cells, 8427 um2 macros, L 52622 um2)
   ok   placed utilization 57.2% over the L (21657 um2 cells)
   ok   notch holds no row, cell, pin or strap
   ok   7 macro columns checked for orientation and channels
   ok   435 pins on their edges
   ok   16 chains of 1609 to 1610 flops cover 25751 of 25751 scan flops
   ok   signals on M1 to M7
   check_floorplan: clean

Runs
----

========================================  =========  ==========  ========  =====
Run                                       WNS ps     TNS ps      Failing   SLVT
========================================  =========  ==========  ========  =====
first netlist, after ``repair_design``    -604.3     -1,971,620  7,484
first netlist, placed                     -136.3     -215,918    3,669     1.2%
second netlist, after ``repair_design``   -596.7     -446,746    2,502
second netlist, placed                    -105.0     -22,882     671       1.5%
second netlist, repaired on legal places  -23.6      -1,207      148       2.5%
second netlist, stitch legalized          **-23.1**  -802        148       2.4%
========================================  =========  ==========  ========  =====

The failing count is the repair's own, at its end. runs.csv has every run,
stopped ones included.

Causes and fixes
----------------

**Placement density.** After the scan swap the cells take 55% of the free
core. At the stock density of 0.60 the placer did not converge (1,160
iterations, overflow stuck at 0.25, wire length growing to 2.3e7 um). At 0.70
it finishes in 4 minutes, but it still diverges near an overflow of 0.15 and
falls back to its best snapshot (0.195 and 0.209 in the two netlists)::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  413 overflow: 0.209 HPWL: 899361163

Detailed placement then moves cells by 0.3 um on average and 17.9 um at most.

**Timing-driven placement.** Its first reweighting rebuffered 45,000 of
150,741 drivers in 15 minutes, so the second pass places by wire length and
timing is left to the repair after cloning.

**Scan enable.** ``repair_design`` on the 26,823-pin ``scan_en`` net ran 25
minutes without finishing (the profile showed it in the pi-model reduction of
that one net). The stitch stage now builds the scan enable tree itself, by
location, 22 loads a buffer: 1,239 buffers in three levels, after which
``repair_design`` takes under three minutes.

**Unbounded repair.** ``repair_timing`` over the worst tenth of 7,484 failing
endpoints printed no iteration in 14 minutes. It is bounded to 1,500
iterations, which take about ten minutes.

**Long RTL paths.** On the first netlist the worst paths after
``repair_design`` were RTL paths: ``out_slot`` of a predictor bank through the
blend adder into the output FIFO (-604 ps, 25 cells, six of them synthesis
buffers in a chain of fanout ten), the fetch state into the cloned bank
addresses (-580 ps), and the sequencer's ``step_cu`` through a select tree and
an adder into the cloned ``base`` registers. They were reported and the RTL
was changed. The second netlist starts with a third of the failing endpoints.

**Legalization.** On the second netlist legalization cost 41 ps (-64.3 ps
after repair, -105.0 ps placed), mostly on cloned registers' D nets and fetch
address logic. Detailed placement now repairs setup once more on the legal
places (500 iterations), then legalizes the changes in place (1.1 um at
most)::

       0* | ... | -105.925 |   -25226.9 |   -24415.0 |    798 | u_fetch/cand_addr\[0\]$_DFFE_PP__clone3/D
    final | ... |  -24.302 |   -12198.2 |    -1438.3 |    148 | u_weight/s1_remainder\[27\]$_SDFF_PP0_/D
   tns max -1206.8
   worst slack max -23.6

**Cells over the notch.** Global placement stops at an overflow of about 0.2
and leaves a few dozen cells, clones and scan enable buffers over the notch
(the placement blockage binds only the legalizer). Legalization removed them
from the final placement, but ``make ci-flow``, which checks the stitched
database, failed on them::

   MISS u_fetch/u_t_lines/_06869_ lies in the notch
   ...
   MISS scan_en_buffer_1234 lies in the notch

The stitch stage now legalizes its result (0.3 um average move, 17.9 um at
most), and ``make ci-flow`` then passes. With a legal start, the first
legalization in the detailed placement stage no longer costs slack (-77.1 ps
before and after), and the last run ends at -23.1 ps.

Attempts that did not help
--------------------------

- Removing the synthesis buffers after placement, then the same repair
  (first netlist): -868.5 ps after ``repair_design`` and -198.7 ps after
  ``repair_timing``, against -604.3 and -131.6 with the buffers kept.
- Placing the clones again by an incremental global placement before
  stitching (second netlist): -628.8 ps after ``repair_design`` and -142.3 ps
  after ``repair_timing``, against -596.7 and -64.3.

Cloning
-------

457 registers were cloned on the second netlist, none left above 23 loads
before stitching (report build/flow/reports/clone.txt). The widest were the
sequencer's slot selects (``tsel`` 2,980 sinks in 135 copies, ``csel`` 2,660
in 120), the reset tree's ``rst_blend`` (2,117) and ``step_cu`` (1,941). The
D net of a cloned register reaches every copy, and repair buffers it. Those D
nets were the worst paths after legalization and are no longer among the
worst six.

Checks
------

- ``make check-floorplan``: clean on every placed run.
- ``make check-floorplan-fault``: the check fails on a macro turned to R180
  and on a cell moved into the notch, on every placed run.
- ``make early``: SIGNOFF PARTIAL, five checks passed (lock, placement,
  exceptions, constrained, sdc) and none failed, on the placements of both
  netlists.
- ``make ci-flow`` (the same three checks on build/flow/scan_stitch.odb): it
  failed on the unlegalized stitched design, as told above, and passes since
  the stitch stage legalizes (3 min 45 s for the checks).

Not checked
-----------

- Timing is the flow's own, with ideal clocks and wires estimated from
  placement, in functional mode only. Shift mode, the fast corner, clock tree,
  routing and congestion were not run.
- Hold (-2.5 ps) is with ideal clocks and means little before the tree.
- The global placement stops at an overflow of 0.209, not the target of 0.10.
- The SLVT share (2.5%) is counted by the flow, not by sign-off.
