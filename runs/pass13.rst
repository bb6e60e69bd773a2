Thirteenth pass
===============

The thirteenth pass changes the RTL and the constraints at the ports, mends
the 4x4 latency at the edges of the stored lines and of the picture, and
makes the flow route to a committed end so that ``make`` rebuilds what it
records. Its tests were written first and fail on the released RTL (commit
318b938). A layout of the new RTL was started by ``make final`` from a clean
checkout; it is not routed yet.

What the released RTL missed
----------------------------

We measured the released RTL with the new bench cases before any RTL change.

- The ``latency`` run now places a 4x4 CU with eight candidates at every one
  of the 1,024 positions, with codes that cut its lines short (3,380 CUs,
  tests/cases/README.rst). Before, it held six positions with full
  availability, and their worst (50) was reported as the figure.
- 236 of the 3,380 CUs were over 50 cycles, worst 60 at the corner with
  ``right_units`` 0. Every CU whose reference lines need substitution was
  raised only at the end of its fetch, after the drain and the fill cycle
  (``raise`` in rtl/timd_fetch.sv required no fill).
- The reconstruction port took 1,023 blocks in 2,046 cycles
  (``FIGURE recon_blocks_per_cycle 0.500``). Its registered ready fell after
  every block, because it could not know whether the next one carried
  ``recon_first``.
- ``make check-port-registers`` (tb/port_registers.py) failed on 11 of 11
  ports: ``desc_valid`` fed the handshake and decode logic, and every data
  bit fed an enable mux.
- ``make check-scan-enable`` (flow/check_scan_enable.tcl) on the old shift
  constraints found all 26,001 SE pins of scan flops and clock gates untimed:
  ``set_case_analysis 1`` held ``scan_en`` constant.

=================  ============  ======  ======================================
4x4 CU at          CUs           Before  Worst case before
=================  ============  ======  ======================================
interior           2,484         50      (12, 8), ``below_units`` 0
top edge           210           54      (8, 0), ``below_units`` 2
left edge          210           55      (0, 8), ``below_units`` 0
CTU corner         14            60      (0, 0), ``right_units`` 0
``x0 = 4``         210           51      (4, 8), ``left_cols`` 1
``y0 = 4``         210           50      (8, 4)
(4, 4)             14            50
(0, 4)             14            59      ``below_units`` 2
(4, 0)             14            57      ``right_units`` 2
=================  ============  ======  ======================================

Changes
-------

- Ports (rtl/timd_desc_in.sv, rtl/timd_recon_in.sv, rtl/timd_lb_in.sv,
  rtl/timd.sv): every input of the three streams goes into a register that
  captures the pin in every cycle, together with the ready that was shown,
  and the decode follows that register. A CU head still reaches the header
  register at the same edge. The reconstruction and line-buffer ports write a
  beat from the port register when their queue is empty and keep two
  entries otherwise. A first block or first word is taken like any other and
  waits at the head of the queue, so ``R`` and ``L`` count at the write. A
  CTU start or table header that must wait is taken and held in the
  descriptor port, with a skid register for the one beat behind it.
  ``pred_ready`` still passes the reset gate's AND into the output register's
  load, since a register in front would halve the output rate; the
  specification states it.
- Fetch (rtl/timd_fetch.sv, rtl/timd_fetch_pkg.sv): the template pair is
  filled as soon as its last read is written, and the job is raised early
  also when a fill is needed. The CU pair's fill cycles count against the
  words still allowed at an early raise. ``u_lb_b`` reads the template corner
  after the column words.
- Template order (rtl/timd_pkg.sv, rtl/timd_seq.sv, rtl/timd_desc_in.sv): a
  CU on the CTU's top edge reads its left template blocks before its top
  blocks (job bit ``tpl_left_first``), so that at twelve lanes ``u_lb_b`` no
  longer needs all 13 words by the third cycle. The fetch's word limits are
  registered when a CU is loaded.
- Constraints: the shift SDC no longer holds ``scan_en`` by case analysis, so
  its tree is timed from the port's 2.5 ns budget.
- Flow: flow/route_steps.tcl ends the main route after iteration 24 and an
  ECO route after iteration 6 unless the violations reach zero first. The
  route.stop file is gone. ``FLOW_THREADS`` is 14 and is stamped into the
  routing stages.

Results on the RTL
------------------

The bench at eight lanes (``bash tb/run_local.sh``, 12 runs pass) and
builds with ``LANES`` set in a copy of rtl/timd_pkg.sv:

=================  =======  =======  ========
4x4 CU at          6 lanes  8 lanes  12 lanes
=================  =======  =======  ========
worst, before      69       60       52
worst, after       58       49       42
limit              58       50       42
=================  =======  =======  ========

The "before" row at six and twelve lanes and the per-step figures below come
from a wider sweep outside the bench (every position with 225 codes,
230,400 CUs a lane count, scratch files not kept): the early raise with fills
gave 59, 50 and 43, and the top-edge order 58, 49 and 42. No CU became
slower. At six lanes 14,822 CUs sit exactly at 58.

- ``FIGURE recon_blocks_per_cycle`` and ``FIGURE lb_words_per_cycle`` are
  1.000. ``FIGURE cu16_cycles`` stays 104 (70 at twelve lanes, 139 at six).
- ``make check-port-registers`` passes. A gate planted behind ``desc_valid``
  makes it fail, as does a second load planted on ``pred_ready``.
- ``make ci`` on a clean clone of commit c60cc48: lock, design, bench,
  coverage (99.6% of lines, 99.3% of branches) and mutants (28 of 30, 18 of
  20 in control) pass (runs/function.rst).
- A simulation of the port rules in doc/interface.rst (ready rules, rules 1
  to 6, the requests-that-meet rows, reset) with directed and random
  sequences found no statement that fails and no lost or duplicated beat. It
  read internal signals, so it is not part of the bench. It showed that the
  Ports paragraph had named every input where only the three streams are
  registered; the paragraph now says so.

Mutants
-------

Two mutants of the full draw survive, and two of the control draw:

- #1 (rtl/timd_seq.sv, a reload of an unchanged register) is proved harmless
  by ``make check-seq-reload``, as before.
- #29 (rtl/timd_fetch.sv, the CU lines' second fill cycle always taken)
  makes every fetch that ends in a fill cycle one cycle longer. Built by hand,
  it changes no output value. It delays a CU without template blocks (25 to
  26 cycles against 50), the next CU's fetch and the release of a held first
  block, and no figure of the specification bounds those cycles. It stays a
  survivor. A figure that would catch it is a latency for CUs without
  template blocks.
- #97 (rtl/timd_recon_in.sv, the address load of queue entry 1 always
  taken) changes only an entry that is empty and rewritten before it is
  read. The sign-off proved it equivalent in one run and left it undecided
  in another; a k-induction miter outside the repository showed equal
  outputs.
- #110 (rtl/timd_fetch.sv, the template word limits taken from the next CU
  in every cycle) lets a CU be raised with nine template words left in
  ``u_lb_b`` against its limit of eight when a 32x8 CU waits behind it. The
  ``cands`` case now holds that sequence in both job slots and fails on a
  mutant built by hand that changes both limits. The sign-off's mutant 110
  changes only the ``u_lb_a`` limit, and it survived the mutants check of
  commit 9124ce7 (runs/function.rst).

Placement of the new RTL
------------------------

Run p14_trial took the RTL before the top-edge order change through
detailed placement at eight threads (scratch build, not kept):
``repair_design`` left -667.2 ps (6,597 endpoints; the released RTL's
second netlist -596.7 ps), the bounded repair -129.8 ps, and the detailed
placement ends at -70.9 ps, TNS -17.7 ns (run p4_place of the third pass:
-93.7 ps, -36.8 ns). SLVT is 4.5% of the cells.

Run p14: ``make final`` from a clean clone of commit 6ecbfb0 (14 threads,
no setting on the command line) began at 21:33. Synthesis gives 138,292
cells and 18,967 um2 of standard cells (the released RTL: 139,076 and
18,943). After the bounded repair the worst path is -240.5 ps (3,688
endpoints), and the detailed placement ends at -155.3 ps, TNS -67.8 ns, SLVT
3.0%. Its worst paths end at the copies of u_best_two's result_cost2, which
the copy step placed away from their logic: the last wire into the worst one
takes 80.6 ps. The trial at eight threads, without the top-edge order, ended
at -70.9 ps on other paths, so the placement, not the logic, makes most of
the difference; it was not looked into further in this pass.

What was not run
----------------

- No layout of the new RTL has been routed, so no sign-off run judges it.
  The port paths' timing, the scan enable tree at SS and FF, and the port
  registers' window on a new tree are therefore not measured. Release 1.0
  stays the layout of run p13_eco_fix2 of the released RTL.
- The 76-cycle bound of a fetch in doc/interface.rst is checked by no run.
