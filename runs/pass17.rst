Seventeenth pass
================

Two RTL changes that answer reports on the current RTL, their tests, and a new
layout of the RTL with them by ``make signoff`` from a clean checkout (run p18).

pred_ready into the sequencer's credit count
--------------------------------------------

interface.rst (Ports) and plan.rst (Timing plan) let ``pred_ready`` pass the
reset gate's AND and the output register's load decision, and nothing else, in
the cycle in which it arrives. In the RTL before this pass the output FIFO gave
``beat_taken = pop`` to the sequencer, whose ``credits`` register counted it at
the same edge, so ``pred_ready`` reached ``u_seq.credits`` through the AND
gate, the pop and the credit sum. On run p16's global-route estimates this was
the one input path that missed setup: -117.7 ps at SS into u_seq/credits[4].

The output FIFO now registers the pop (``beat_taken``, reset to 0), and the
sequencer counts a departure one cycle after the beat moves. For that cycle its
count of free places is one short, which cannot overfill the FIFO.

tb/port_registers.py now follows the cone of ``pred_ready`` through the
flattened RTL (Yosys ``proc; flatten``) to the first registers, latches and
memories, and fails where one of them lies outside ``u_blend.u_fifo``; a kind
of cell that it does not know stops it. On the RTL before the change::

    MISS pred_ready reaches in the same cycle 1 registers outside the output FIFO: u_seq.credits (rtl/timd_seq.sv:267.3)

After it, ``pred_ready`` reaches nine registers, all of the output FIFO:
``beat_taken``, ``count``, ``head``, ``pred_last_q``, ``pred_valid_q``,
``staged_write``, ``tail`` and the latches of the port and stage clock gates.
``make fault-port-registers`` now also hangs a register outside the FIFO on
the gate's output, and the check fails on it.

Bench figures on the changed RTL (tb/run_local.sh, all twelve runs pass at
each lane count, ``LANES`` changed in a copy for six and twelve):

=====  ====================  ======================  ==================
Lanes  ``latency4_cycles``   bound 26 + 192/LANES    ``cu16_cycles``
=====  ====================  ======================  ==================
6      58                    58                      139 (bound 139)
8      49                    50                      104 (bound 104)
12     42                    42                      70 (bound 70)
=====  ====================  ======================  ==================

``make function`` at eight lanes: bench 15 of 15 items, coverage 99.55% of
lines and 99.26% of branches, mutants 28 of 30 caught (survivors 1 and 29) and
20 of 20 in the control draw (97 proved equivalent in this run).

The fetch plan in Icarus Verilog
--------------------------------

The reset check's RTL leg stopped in compilation with Icarus Verilog 13.0::

    rtl/timd_fetch_pkg.sv:337: A reference to a net or variable (`p') is not allowed in a constant expression.
    rtl/timd_fetch_pkg.sv:337: Array/part index expressions must be constant here.

The function ``make_plan`` set ``plan.fill_one[p]`` and ``plan.fill_two[p]``,
bits of members of a packed struct selected by the loop variable. It now sets
two local two-bit variables in the loop and assigns the members whole after
it. No other line of the RTL stops Icarus 13.0; its remaining messages are the
"sorry" notes on constant selects in ``always_*`` blocks, which only widen a
block's sensitivity. Icarus 12.0 (/usr/bin) still cannot compile
rtl/timd_ref_shift.sv, whose constant functions call the package's; the
project uses 13.0.

``make check-reset-x-rtl`` runs the RTL leg alone and is part of ``make ci``:
no control output unknown in 503 cycles, 2 prediction beats. ``make
fault-reset-x-rtl`` folds an unreset toggling register into ``pred_valid`` in
a copy of rtl/timd.sv, and the check fails on it (pred_valid unknown in 503 of
503 cycles).

CI
--

``.ci/run`` on a clean clone of commit d8ad2d6 with an empty HOME passed in
1,720 s, beside runs p17 and p18 at 14 threads each: the bench, coverage and
mutants as above, the port-register check with both planted faults, the RTL's
reset check with its planted fault, the reload proof, the flow tests, and the
flow through scan stitching with ``signoff run --early``.

The rest of run p17
-------------------

Run p17 (the RTL before this pass) went on by ``make FLOW_THREADS=14 JOBS=7
signoff`` in its build at commit 7f54baa, from its eco_vt database; from the
start of run p18 it ran at the lowest CPU priority. The ECO stage ran again
from its start. Its route stopped once more at
``u_filter_table/coef\[106\]$_SDFF_PP1_/SE`` (DRT-1231); the retry took the
wire off scan_en_net_3 and the second attempt ended with 4 violations after 7
iterations, 45 minutes for the stage, 39.8 GB at most. Its extraction reads
setup -117.3 ps at SS (TNS -5.15 ns), hold -42.5 ps at SS and -52.4 ps at FF.

The first eco_fix round planned 494 edits on that extraction: 14 slew buffers,
240 delay cells, 9 midpoint buffers, 38 resizes and 192 Vt swaps from the
setup paths (whose names, with brackets, were all found), and the 17 function
loads of the u_desc_in/header[58] copy moved onto the original. Its route of
600 nets ended with 16 violations after 3 iterations; setup -111.5 ps at SS
(TNS -4.63 ns), hold -23.8 ps at SS and -42.5 ps at FF, 322.9 ps of setup
skew.

The second eco_fix round planned 228 edits (5 slew buffers, 136 delay cells,
1 midpoint buffer, 13 resizes, 73 Vt swaps; the header[58] copy had no
function load left to move) and routed 298 nets to 4 violations after 3
iterations in 36 minutes (37.0 GB at most): setup -111.5 ps at SS (TNS -3.94
ns), hold +11.1 ps at SS and -24.7 ps at FF. The GDS was written and passed
its check, and every view was written; then ``make`` stopped at the views
check::

    MISS build/flow/views/timd_shift.sdc: scan_en not held at 1

The check still wanted the case analysis on ``scan_en`` that commit 5f14dcc
had taken out of the shift-mode constraints. It now wants ``scan_en`` free in
the shift SDC, with both input delays, and held at 0 in the functional SDC;
run p17's views pass it, and ``make views-fault`` plants the old case
analysis, which fails. Pulling that mend into run p17's build also brought in
this pass's RTL, whose new synthesis stamp would have rebuilt the layout from
synthesis; that make was ended within seconds, in synthesis. ``signoff run``
was then started by hand on run p17's final database, at the RTL of commit
7f54baa that it was built from, with its own ``--out``.

Sign-off run on run p17's layout
--------------------------------

``signoff run signoff/timd.toml -j 7 --out build/signoff/p17`` on run p17's
final database (RTL of commit 7f54baa, configuration of that commit), at the
lowest CPU priority beside run p18, started at 05:48. The checks that had
ended when this record was written (after 5,450 s; routing was still running,
and levels, goals, faults and record after it):

===========  ======  ==========================================================
Check        Result  What it says
===========  ======  ==========================================================
size         pass
structure    pass
design       pass
bench        pass
coverage     pass
placement    pass
equiv        pass    6 of 6
gatesim      pass    24 of 24
mutants      pass
power        pass
rtl          pass
grid         pass
corners      pass
parasitics   pass
macros       pass
exceptions   pass
constrained  pass
sdc          pass
lvs          fail    only its pending row: nothing fails under timd:lvs
drc          fail    only its pending row: nothing fails under timd:drc
crossings    fail    rst_n into u_reset_sync unlisted in shift mode
ir           fail    VDD 2.11% (14.8 mV at the clock buffer of u_lb_a's macro)
electrical   fail    slew: 9 pins over 320 ps at SS, worst the gated row
                     clock of u_fetch/u_t_lines g_slot[1].g_group[4] (519 ps);
                     setup -111.6 ps at SS (109 endpoints, TNS -3.67 ns),
                     g_bank[1].u_satd cost_block to u_best_two param2; hold
                     -8.3 ps at TT (3) and -24.7 ps at FF (70), u_fetch/u_c_lines
                     to g_bank[1].u_ref_shift/padded[816]
clocks       fail    port skew 77.0 ps at SS (3 of 453 port registers over
                     50 ps), u_seq/step_cu copy 85
===========  ======  ==========================================================

LVS and DRC are clean on this layout, and the pending rows written for
release 1.0's leftovers now fail as stale; they stay until a layout of the
current RTL is judged. The crossings miss is answered by a reset entry for
shift mode in signoff/timd.toml (commit 00cc857): ``signoff run --only
crossings --out build/signoff/p17_crossings`` on the same layout then passes,
6 of 6 items.

Own checks on run p17's layout (``make own-checks own-checks-faults`` at
commit 7f54baa): scan shift passes (16 chains, 26,019 flops), SLVT share
10.99%, utilization 52.40% at the floorplan and 60.67% final; reset-x fails
on its RTL leg (the fetch plan of that RTL, mended in this pass; the netlist
leg passes); register loads fails on u_desc_in/header[58] (45 loads). Of the
fault tests, register loads failed as a test: the check named the planted
register, but with the layout's own miss it counted two registers, and the
test wanted one. Commit 7d4bd64 makes the test look for the planted
register's line; on run p17's database it passes, and with the unplanted
database it fails.

Run p18
-------

``make FLOW_THREADS=14 JOBS=7 signoff`` from a clean checkout of commit
d8ad2d6, started at 02:43, beside run p17 (lowest priority) and CI:

=================  ===========  ===========  ==============
Stage              Ended        Setup (ps)   TNS (ns)
=================  ===========  ===========  ==============
place_repair       03:15        -272.8       -681.5
detail_place       03:32        -186.8       -273.9
cts                03:55        -198.2       -345.3
global_route       07:38        -174.2       -132.5
=================  ===========  ===========  ==============

Synthesis gave 138,474 cells (run p17: 138,282). The first global route's
overflow removal had reached extra iteration 73 of 100 after 2 h 40 min, at
about four minutes an iteration, when it was stopped. Routed from the same
clock-tree database without the stage's hold repair and without extra
iterations, p18's placement starts at 24,310 gcell overflows and p17's at
14,185, nearly all on the horizontal layers (p18: M2 12,742, M4 8,300, M6
2,798) and in the tiles at x = 160 to 240 um, y = 40 to 120 um, the L's inner
corner, among u_ref_shift, u_fetch and repair buffers; 38% of the tracks of
M2 to M7 are used. With a fifth of M3 to M7 held back, and a third of M2, the
same route ended without overflow after 16 extra iterations (0.15 and 0.30:
after 13). Commit 5513038 sets the fifth. The stopped stage's database was
never written; ``make`` in the same build, at that commit, ran the
global_route stage again from the clock-tree database: no overflow after 12
extra iterations, 529 buffers from ``repair_design``, 91 from
``repair_timing``, 34 minutes, setup -174.2 ps (TNS -132.5 ns) with 298.6 ps
of setup skew (u_blend/u_fifo's port register against its stage clock gate).
The detailed route started at 07:38 and was running when this record was
written; it, the ECO stages, the GDS, the views, the sign-off run and the own
checks on this layout are still to come.
