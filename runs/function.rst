Function checks at eight lanes
==============================

``signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants``
was run on a clean export of commit ebf6d5d. The verdicts:

::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 358 s
   figures: bench_latency4_cycles=60 bench_cu16_cycles=104 bench_lanes=8

The lock check printed N/A in that export, which has no copy of the lock beside
it. In the checkout it passes (2 of 2 items).

Mutants
-------

The first draw on commit 7eb08cf caught 23 of the 30 mutants over all modules
(26 needed) and passed the control draw. The survivors were answered with
sharper cases and one exact check, not with design changes:

=======  ==============================================  ==============================
Mutant   What it changed at the ports                    New test
=======  ==============================================  ==============================
0        template column filled with 512 instead of the  CUs at ``x0 = 0`` with
         first template-row sample                       ``left_cols = 1`` (``cands``)
17       template corner not fetched for ``top_rows``    CUs at (0, 4) of a picture-top
         of 1                                            CTU (``cands``)
22       reset released one edge early                   exact port-gate release after
                                                         every reset (all runs)
25       third top template block overwritten at         16 and 32 wide CUs at
         ``y0 = 0``                                      ``y0 = 0`` (``cands``, ``shapes``)
27, 91   far end of the CU's column reference in slot 0  32x16, 16x32 and 32x32 CUs along
                                                         modes 2, 3, 65 and 66 (``shapes``)
1, 30    nothing: a reload of an unchanged register and  none possible
         a capture register that already holds its
         word
=======  ==============================================  ==============================

Each new case was checked against the tool's own mutated netlist. The same
draw now catches 28 of 30, and the draw on the current RTL 29 of 30 and 20 of
20 in control logic.

Coverage over the twelve runs: 99.1% of lines (1,612 of 1,627) and 98.4% of
branches (563 of 572). The lines not reached are in the fetch's handling of
rare word plans, the line-buffer port and the output FIFO's bypass.

After the area and latency changes
----------------------------------

The same checks on commit 2bc712e (datapath area down 28%, early job start for
edge CUs):

::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 406 s
   figures: bench_latency4_cycles=50 bench_cu16_cycles=104 bench_lanes=8

Coverage 99.1% of lines (1,722 of 1,737) and 98.6% of branches (646 of 655).
Mutants: 28 of 30 over all modules and 19 of 20 in control logic.

On commit 5ff94a3 (long paths fixed in the sequencer, pred bank, SATD and
blend), run again in a clean clone with the lock beside it: lock, design,
bench, coverage and mutants pass. Coverage 99.1% of lines (1,732 of 1,747) and
98.8% of branches (649 of 657), mutants 28 of 30 and 19 of 20. The survivors
are mutant 1 (a reload of an unchanged register in the sequencer, shown
earlier not to reach any port), mutant 30 (one coefficient bit stuck at 1 in
bank A, which fG already has at 1) and mutant 91 (the clock-gate enable of the
far end of the CU's column line in slot 0).

=====================  =======  =======  =======
Figure                 ba3ba3a  2bc712e  5ff94a3
=====================  =======  =======  =======
latency4_cycles        60       50       50
cu16_cycles            104      104      104
mutants, all modules   23/30    28/30    28/30
mutants, control       20/20    19/20    19/20
=====================  =======  =======  =======

The survivors of that draw were then answered with case content only: a
filter-table load of fG with every bit inverted, with CUs that carry every
coefficient bit of both banks to the output (the generator checks all 1,536),
answers mutant 30, and two 32x32 CUs in job slot 0 whose best mode reads the
far end of the column line answer mutant 91. Mutant 1 stays: an instrumented
copy compared the reloaded value with the held one at all 470 places where the
mutant reloads, over the twelve runs, and none differed. With the new cases:
29 of 30 over all modules, 20 of 20 in control logic, coverage unchanged.

Mutant 1: a reload of the CU reference
--------------------------------------

Mutant 1 holds ``cu_issue_task == 3'd0`` at 1 in the ``step_load`` term of a
CU step (``rtl/timd_seq.sv`` line 406). A CU step then reloads the main
reference at every step of block 0 instead of only the first. At eight lanes
this adds a load at the second step of block 0 (task 4), and only when no
template step came in between, because a template step clears
``reference_cu`` and the reload happens in both designs then.

We first checked that ``step_load`` is the only change at the sequencer's
ports. A Yosys sequential equivalence run (``equiv_make``, ``equiv_simple
-seq 4``, ``equiv_induct -seq 4``) of ``timd_seq`` against a scratch copy with
the change proved 554 of 555 ``$equiv`` cells and left ``step_load`` unproven,
as expected. In the block, ``step_load`` drives only the clock gate of the
reference register in each ``timd_ref_shift``. The mutant can therefore reach
``pred_data`` only if an extra load writes a value other than the one held.

The reference is built from ``step_cu``, the step parameter of its bank,
``step_wcode``, ``step_hcode`` and the CU lines of the slot in ``csel``. The
proof in ``checks/seq_reload_proof.sv`` (``make check-seq-reload``, SBY with
``abc pdr``) shows on the sequencer as written that every CU step that does
not load a bank finds that bank's reference loaded in the same job, with the
same slot, thread, size codes and parameter, and that ``csel`` names the
step's slot. Every extra load of the mutant falls on such a step, so it
writes the value already held. The sequencer's inputs are free, with these
limits taken from the logic that drives them:

* A slot's ``job_info`` does not change while ``job_valid`` is high, and
  ``job_valid`` falls only after ``job_release`` or a reset (``timd_fetch``).
* The last cost pair of a job reaches the selector once, after the last
  template step of that job, while the job is valid.
* The selector writes a slot's parameters and second flag only at that pair.
  It is modeled by its output registers, as written in ``timd_best_two``.

The CU lines are not part of the proof. They stay fixed from the first CU
step of a job until the slot is loaded again, which the fetch-order
assertions in ``timd.sv`` check in every bench run.

===========================================  ================================
Run                                          Result
===========================================  ================================
equivalence, ``timd_seq`` against the copy   554 of 555 proven, ``step_load``
                                             differs
``make check-seq-reload`` on the RTL         PASS in 6 s, both covers reached
                                             (steps 6 and 8)
same proof with the copy as ``timd_seq``     PASS
``make fault-seq-reload`` (CU reload after   FAIL as required, assertion at
a template step removed)                     step 18
===========================================  ================================

No case was added. The extra load always writes the held value, so no input
sequence can carry the change to ``pred_data`` and no case can tell the two
designs apart. Mutant 1 stays a survivor of the draw. The mutants check was not run again, since neither
the RTL nor the cases changed. Both targets run in ``make ci``. The proof
covers CU steps only, and template steps are left to the bench.

Thirteenth pass
---------------

``make ci`` on a clean clone of commit c60cc48 (the port registers, the early
raise with fills and the top-edge template order; runs/pass13.rst) ran the
same checks:

::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 652 s
   figures: bench_recon_blocks_per_cycle=1 bench_lb_words_per_cycle=1 bench_latency4_cycles=49 bench_cu16_cycles=104 bench_lanes=8

Coverage 99.6% of lines and 99.3% of branches. Mutants: 28 of 30 over all
modules and 18 of 20 in control logic. The survivors:

==========  ====================================================  ==========================
Mutant      What it changes                                       Answer
==========  ====================================================  ==========================
1           a reload of an unchanged register (timd_seq.sv)       the proof above
29          the CU lines' second fill cycle always taken          none: only cycles that no
            (timd_fetch.sv), so a fetch that ends in a fill       figure of the
            cycle takes one cycle more                            specification bounds
97          the address load of queue entry 1 always taken        none: the entry is empty
            (timd_recon_in.sv)                                    and rewritten before it is
                                                                  read; proved equivalent in
                                                                  an earlier draw
110         the fetch's ``u_lb_a`` template word limit taken    the ``latency`` run's
            from the next CU in every cycle (timd_fetch.sv)       queued pair (below)
==========  ====================================================  ==========================

The ``cands`` case that commit fac870d added for mutant 110 holds an 8x4 CU at
(4, 0) with ``top_rows`` 1 behind a quiet pause, with a 32x8 CU queued behind
it, in both job slots. On a mutant built by hand that takes both template
limits from the next CU, the CU is raised while nine template words are left
in ``u_lb_b`` against its own limit of eight, and its first output beat
differs from the model. The sign-off's mutant 110 changes only the enable of
the ``u_lb_a`` limit (``a_limit``, rtl/timd_fetch.sv:581), and it survived the
mutants check on the clean clone of commit 9124ce7 (``build/signoff/function``
of that run). For CUs at ``x0 = 0`` the ``u_lb_a`` limit meets the other
raise conditions (the template lines and the words per macro) in the same
cycle, so a larger limit changes nothing; only a smaller one does, and it
then holds the raise later.

The ``latency`` run therefore ends with the CU at (0, 4), full availability,
measured with the 4x4 CU at (8, 0), ``top_rows`` 0, queued right behind it:
that CU has no top or corner template block and a limit of two words. The
run with the new case, on the sign-off's bench build of commit 9124ce7 (the
same RTL) with ``+signoff_mutant=110``, ends in ``BENCH FAIL 1 of 3381 CUs
over the latency limit, worst 52 cycles at the 4x4 CU at (0, 4)``; without
the mutant it passes, worst 49 cycles.

Fourteenth pass
---------------

``make ci`` on a clean clone of commit abec009 (the ``latency`` run with the
queued pair above), with an empty HOME:

::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 478 s
   figures: bench_recon_blocks_per_cycle=1 bench_lb_words_per_cycle=1 bench_latency4_cycles=49 bench_cu16_cycles=104 bench_lanes=8

Coverage 99.6% of lines and 99.3% of branches. Mutants: 28 of 30 over all
modules and 19 of 20 in control logic. Mutant 110 is caught by
``test=latency``; 1, 29 and 97 survive, with the answers in the table above.
