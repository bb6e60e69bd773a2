Fourth pass
===========

The fourth pass takes the third pass's global-route database (run p4_grt,
commit 6c08b06) through detailed routing to its end, fill and extraction,
and an ECO that is now two stages: setup by Vt swaps on the extracted wires
(flow/eco_vt.tcl), and slew, hold and the routing of what changed
(flow/eco.tcl). Its runs are in build/cc, at the commit named with each
figure, and were then taken into build/flow for the views and the sign-off
run.

Detailed routing to the end
---------------------------

Run p5_route: flow/detail_route.tcl at commit d8cf7d2 with 14 threads, two
passes that route every net (the third pass of p4_route removed 905 of
28,660 violations in 48 minutes), then the repair phases of
flow/route_steps.tcl. The first two iterations repeat p4_route exactly
(73,893 and 28,660 violations): the router is deterministic at a fixed
thread count. Lines from build/cc/detail_route.log (costs: route shape,
marker and fixed shape; time in hours and minutes):

====  ====  ======  ====================  ========  =====  =======  ==========
Iter  Clip  Offset  Ripped up             Costs     Time   Peak GB  Violations
====  ====  ======  ====================  ========  =====  =======  ==========
0     14    0       all nets              8 0 8     00:41  34.1     73,893
1     14    -5      all nets              8 8 8     00:47  40.3     28,660
2     14    0       nets at violations    8 32 16   00:35  41.6     6,214
3     14    -2      nets at violations    8 32 16   00:19  41.6     3,606
4     14    -4      nets at violations    8 32 16   00:14  41.6     2,840
5     14    -6      nets near violations  8 32 16   00:32  41.6     2,761
6     14    -8      nets at violations    8 32 16   00:12  41.6     2,011
7     14    -10     nets at violations    8 32 16   00:13  41.6     1,501
8     7     -6      nets at violations    8 32 16   00:05  41.6     1,331
9     7     0       nets at violations    16 32 24  00:04  41.6     865
10    7     -1      nets at violations    16 32 24  00:04  41.6     606
11    7     -2      nets at violations    16 32 24  00:04  41.6     449
12    7     -3      nets near violations  8 32 24   00:06  41.6     447
13    7     -4      nets at violations    16 32 24  00:02  41.6     390
14    7     -5      nets at violations    16 32 24  00:03  41.6     322
15    7     -6      nets at violations    16 32 24  00:03  41.6     284
16    7     0       nets at violations    32 32 80  00:02  41.6     159
17    7     -1      nets at violations    32 32 80  00:03  41.6     122
18    7     -2      nets at violations    32 32 80  00:03  41.6     111
19    7     -3      nets near violations  8 32 80   00:06  41.6     111
20    7     -4      nets at violations    32 32 80  00:02  41.6     65
21    7     -5      nets at violations    32 32 80  00:08  41.6     56
22    7     -6      nets at violations    32 32 80  00:08  41.6     51
23    7     0       nets at violations    64 64 80  00:08  41.6     40
24    7     -1      nets at violations    64 64 80  00:04  41.6     34
====  ====  ======  ====================  ========  =====  =======  ==========

Peak memory is the router's own figure (DRT-0267, in GiB); the process's
high-water mark was 41.6 GiB (43.6 GB) and no swap was used. The run took
5 hours 7 minutes. Of the first iteration's violations, 21,426 were
end-of-line keep-outs on M2; after iteration 4, 900 of the 2,840 still were.
The 14-gcell clips cost the most in the step that reroutes the nets near each
violation (32 minutes to remove 79 violations in iteration 5); under 2,000
violations the 7-gcell clips took 2 to 6 minutes a step, and 8 to 9 minutes
from iteration 21 on, with 40 to 56 violations left and the maze iterations
raised.

The schedule runs to iteration 59 unless the count reaches zero, which at
that pace would have ended past the session. During iteration 24 its loop
counter (the global Tcl variable route_iteration) was set to 100 in the
running process with gdb (Tcl_SetVar2), so that the loop ended after that
step and the router wrote its layout; the log therefore names the last step
"route iteration 100". The layout keeps 34 violations: 20 on M2 (8 shorts,
9 end-of-line keep-outs, 3 end-of-line), 8 on M3, 3 on M4, 2 cut spacings
on V4, 1 on M5. flow/route_steps.tcl now ends its schedule after the running
step when build/<folder>/route.stop exists (commit 6950bb9), so a later run
needs no such intervention.

Setup by Vt swap on extracted wires
-----------------------------------

The resizer crashes (signal 11) on parasitics read from SPEF, and on
placement estimates it chose only 230 swaps in run eco_v1. flow/eco_vt.tcl
therefore chooses the swaps with the timer alone, on the fill stage's
extraction: every cell on a path within 5 ps of setup at SS goes from RVT
or LVT to SLVT, round by round, with clock-tree and hold cells left alone
and the SLVT share capped at 22% of cells. The flavors share their layout,
so no wire changes.

Trial on the p4 global-route database (its estimates in place of the
extraction): 2,401 cells in two rounds, WNS -100.9 to -96.5 ps, TNS -50.7 to
-15.4 ns. On the worst path after the swaps (u_satd cost_block[5] to
u_best_two result_cost2[8]) 26 of 28 cells are already SLVT; the launch
register's clock arrives at 639.6 ps and the capture register's at 532.5 ps
(47.9 ps of common path), and one BUFx12f takes 131 ps over a long wire. The
stages before and after it (u_best_two to u_pred_bank's base copies, those
to the p2 samples) miss by similar amounts, so moving clock edges between
them does not help: the remaining setup miss is in the pipeline's depth.

On the routed layout (run p5_eco_vt, on the extraction of run p5_fill, 5
minutes, 6.8 GB): eight rounds took 2,087, 233, 109, 73, 60, 33, 17 and 12
cells to SLVT, 2,624 in all; setup went from -110.8 to -87.4 ps at SS and
TNS from -45.2 to -17.8 ns, with 806 endpoints still within 5 ps of missing.
SLVT is 5.9% of cells after it (8,925 of 152,201). Hold was unchanged at
-166.6 ps, on the detoured clock leaves below.

Clock leaves routed round a detour
----------------------------------

On the p4 global route, hold read -207.7 ps at FF on u_fetch's c_lines leaf
nets. Their guides (database dbGuide boxes) ran far longer than their sinks'
spread: 327.8 um of guide for pins 64.9 um apart on the col_clk leaf of
g_slot[0].g_group[6], with the route going down to the south strip and back
(a dump of the net's guide boxes), and 175 to 240 um on four more u_fetch leaves. The
global router makes these detours while clearing overflow (27 extra
iterations on p4_grt), and the detailed router follows its guides: on the
estimate, the far sinks' clock pins read 805 ps of slew at SS.

Routing such a net again with its pins unchanged gave the same route (wire
capacitance 61.6 fF before and after, also with clock layers M2 to M7). With
the far sinks moved to a leaf buffer of their own, fed from the leaf
buffer's input, the global router took 29.6 um for the leaf, 14.8 um for the
new net and 73 um for the gate's net. flow/eco_vt.tcl does this for every
clock net whose guide exceeds 100 um and 2.5 times its pins' spread plus
10 um, for sinks over 25 um from the leaf buffer; on p4_grt, five nets. The
ECO stage then starts from hold -33.5 ps instead of -207.7 ps.

On the routed layout the same five leaves were found (their guides after
detailed routing 175.0 to 324.9 um) and split in run p5_eco_vt. On p5_fill's
extraction, before the split, one far sink's clock arrived at 796.2 ps
against 462.8 ps at the earliest register.

Tie cells and the scan enable port
----------------------------------

Two kinds of net were out of the resizer's reach:

- Seven tie cells drove 48 to 91 buffer inputs, one of them (u_desc_in)
  across 163 um, with 775 ps of slew at SS. flow/eco_vt.tcl cuts such a
  net's loads, in order of x, into groups of 12 and gives each group a tie
  cell at its centre (42 more cells on p4_grt).
- scan_en, held at 0 by case analysis in func mode, got no port buffer from
  buffer_ports: the port drove the scan enable tree's first three buffers,
  up to 323 um away, over 86 fF (1.15 ns of slew at SS). flow/eco.tcl puts a
  BUFx12f at the port (insert_buffer, after a detailed_placement so that its
  legalizer has the rows: without it, SIGFPE in Opendp::pointOffMacro), and
  lifts the case analysis while repair_design runs.

ECO round
---------

Trial on p4_grt (estimates from the global routes): hold 362 endpoints at
-33.5 ps to none at +3.0 ps with 341 hold buffers, 29 buffers and 7 resizes
for 16 slew misses, 2,163 nets to route again; afterwards no pin over its
slew, capacitance or fanout limit in func mode, with scan_en free as well.

On the routed layout (run p5_eco, on p5_eco_vt): the first attempt, on
estimates from the guides that the detailed router had updated, stopped in
repair_design with RSZ-0074 (a route to 1 of 2 pins of net4329); those
guides had read setup +32.0 ps where extraction read -87.4 ps, so they are no
trees to estimate from. The stage now works on placement estimates (commit
3119a6d). On them it read setup -124.4 ps and hold -5.6 ps on 3 endpoints; it
put a BUFx12f at the scan_en port, repaired 4 slew nets (11 buffers, 3
resizes) and the 3 hold misses (3 cells), and changed 22 nets, which with
the nets of eco_vt's splits made 86 nets without wires. The router's
incremental pass left 2,385 violations and its first repair step on
14-gcell clips 645; the stage was then ended by the route.stop file after
that step, so that the sign-off groups could run within the session. The
stage took 1 hour 12 minutes with a high-water mark of 43.6 GiB and no swap.

The stage's own extraction (flow/eco.tcl) of the final layout reads setup
-87.4 ps at SS (TNS -18.1 ns) and hold -154.7 ps. The placement estimate
did not show that hold miss: report_clock_skew names
u_fetch/u_t_lines/g_slot[0].g_group[6].g_sample[2].g_used.row_q[9] with a
clock arrival of 791.8 ps against 463.2 ps at the earliest register, a sink
of the u_t_lines leaf that eco_vt split (4 far sinks to eco_clkbuf_1). Why
its clock is still late after the split, whether the new nets were routed
round the same detour or the sink stayed on the old leaf, was not found in
this pass.

Register copy u_desc_in/header[58]
----------------------------------

equiv leaves 149 registers undecided, all tied to the copy of
u_desc_in/header[58] (run eco_v1). In the database the original and its copy
share one D net (u_desc_in/_01745_, from an AND2). The register is a
synchronous-clear flop with an enable (SDFFCE), so its next state is built
from the original's QN: the copy equals the original from the first clock
edge on, but not in an arbitrary first state, which an equivalence proof
without reset may start from. Why this copy alone, of 1,218 copies of which
many have enables, is left undecided is not found.

Sign-off run
------------

There was no time in the session for a full run (about 90 minutes at -j 8
on eco_v1). run p5_eco was taken into build/flow (the stages from the clock
tree on had been run by hand in build/cc with the committed scripts, and
make then found every stage up to date) and judged by groups of checks, each
with --only and a folder of its own, side by side:

=========================================  ==========================================
Group (folder)                             Result
=========================================  ==========================================
placement, grid (build/signoff/p5_layout)  both pass
parasitics (p5_timing)                     pass: every loaded net is extracted
slack (p5_timing)                          setup -87.4 ps at SS (734 endpoints, TNS
                                           -19.0 ns), hold -124.3 ps at SS, -143.6 ps
                                           at TT, -154.7 ps at FF (153 endpoints),
                                           the same in func and shift
electrical (p5_timing)                     slew over 0.32 ns on 266 pins at SS, 9 at
                                           TT, 8 at FF, worst 0.589 ns at the SE pins
                                           of u_fetch u_t_lines clock gates;
                                           capacitance, fanout and port buffers pass
lvs (p5_decks)                             45 shorts, no open; 6 of 7 items pass
routing (p5_layout)                        3 of 28 items pass: rule markers on M2 to
                                           M7 and V2 to V6, 167 shorts in the trace,
                                           many on the u_fetch gate nets that the
                                           ECO routed again; 43 minutes
drc (p5_decks)                             26 violations in 7 rules (M4 bends 6,
                                           M4, M5, V4, V5, V6 spacing); 3 of 10
                                           items pass
=========================================  ==========================================

The worst setup path runs from u_pred_bank's out_beat_half to u_satd's
e1_rows; the worst hold paths end at scan inputs of u_fetch c_lines
registers on the split leaves, which the placement estimate of the ECO did
not see. The clocks group had not ended when this record was written; no other check was run on this layout. The ECO's route, ended after
one repair step, leaves the layout worse than the main route's 34
violations: a next pass runs the ECO route to its bound of four steps, or
splits the detoured leaves before detailed routing.
