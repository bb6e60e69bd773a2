Fourteenth pass
===============

The fourteenth pass takes the layout of the thirteenth pass's RTL further
with ``make final``: register copies are balanced at detailed placement, and
the run reaches global routing. It also answers mutant 110 with a test that
the sign-off's mutant fails. Nothing is routed in detail yet, so no sign-off
run judges this layout.

Run p14 after detailed placement
--------------------------------

Run p14 (``make final`` at commit 6ecbfb0, 14 threads, runs/pass13.rst) went
on after detailed placement until the machine stopped it during its detailed
route:

- Clock tree: setup -160.5 ps at SS on placement estimates.
- Global route: 1,668 hold buffers on placement parasitics; the route ended
  without overflow after 64 extra iterations, one non-default rule dropped by
  the router (the root net of a u_fetch/u_t_lines row clock), and 27 more,
  1 hour 51 minutes in all, 37.2% of the M2 to M7 tracks. Slack on the
  routed estimates -998.7 ps before repair (883 slew and 7 capacitance
  misses), then -212.2 ps, TNS -69.3 ns after ``repair_design`` (1,442
  buffers in 873 nets) and ``repair_timing`` (1,562 failing endpoints). The
  worst path runs from g_bank[1].u_satd's cost_block through about 25 levels
  of u_best_two into a copy of result_cost2.

The log of that global route was overwritten by run p15; the figures above
were read from it before.

Copies whose D wire fails
-------------------------

After p14's bounded repair, 1,368 endpoints failed. The worst groups were the
u_best_two result copies (170 endpoints, -155.3 ps), u_template_store's read
data (160), the p1_pair_offset and base copies of both u_pred_bank (179 and
176) and u_blend (198). Many of them are register copies: the clone stage
puts each copy at the centre of its group of loads, so the whole wire from the
logic to a far group lies before the copy, on its D path, while the copy's
output paths keep 100 to 600 ps of slack. At u_best_two's result_cost2 copies
the last wire into the D pin took 80 to 130 ps.

flow/balance_copies.tcl, run in flow/detail_place.tcl after the first
legalization, moves each such copy back along the line to its original
register by the share of the distance that gives both sides the same slack
(the wire's delay per micron is the copy's own D arrival less the original's,
over their distance). It takes out the buffers that feed only the group's D
pins, since they were placed for the old span, and ``repair_design`` buffers
the nets again before the last ``repair_timing``. A copy whose D wire takes
under 10 ps stays. A first version that moved the copy's own buffers with it,
or took out only the buffers of its own branch, left the shared buffer trees
of the group far away, and the repair then started at -425 ps; it was
dropped.

Trial p15b (the committed scripts at eight threads on p14's place_repair
database, scratch build): 348 of 1,495 copies moved, 64.1 um on average, 163
buffers taken out; the repair starts at -241.8 ps (p14 -241.6) and detailed
placement ends at -92.2 ps, TNS -39.9 ns (p14: -155.3 ps, -67.8 ns).

Trial p15a ran global placement at eight threads in a scratch build: its
wire length equalled p14's at 14 threads (HPWL 882943170 in the placer's log), so the thread
count does not explain why p14_trial (runs/pass13.rst) placed better; the
RTL of the top-edge template order changed the placement.

Run p15
-------

``make final`` in the build of run p14 (a clone of the repository at commit
586c4c2, 14 threads). The stages up to place_repair have the same inputs as
in p14 and were kept; make ran from detailed placement on.

- Detailed placement: -92.2 ps, TNS -38.3 ns; cells LVT 44.7%, RVT 50.9%,
  SLVT 4.4%.
- Clock tree: setup -144.7 ps, TNS -91.8 ns; hold +4.6 ps. The worst path is
  the same u_satd to u_best_two path: about 950 ps of logic and wire in 29
  cells, launched at 615.9 ps of clock latency and captured at 496.1 ps.
- Global route: 1,732 hold buffers on placement parasitics (to +15.0 ps on
  that estimate). The route ended without overflow after 72 extra
  iterations, 2 hours 32 minutes, 39.1% of the M2 to M7 tracks, 1,816,409 um
  of wire (p14: 64 + 27 iterations, 37.2%). On the routed estimates slack
  was -1,063.7 ps before repair (1,082 slew and 23 capacitance misses, at
  u_template_store's read data and u_fetch's line registers); ``repair_design``
  added 1,868 buffers in 1,069 nets, and ``repair_timing`` on 343 of 3,437
  failing endpoints ended at -277.5 ps (end-point TNS -81.4 ns, 1,888 failing
  endpoints), worst at u_fetch/a_addr[3], against -212.2 ps on p14.
- The incremental route after that repair ended with congestion (GRT-0116):
  two gcells over by one track each, at x = 210 to 215 um, y = 97 to 99 um,
  among u_fetch's u_t_lines and u_c_lines registers, where the root nets of
  their gated row and column clocks (with the tree's double-spacing rule),
  phase_col and phase_row nets and scan enable nets cross. As the flow
  prescribes for that case, the block was routed again in full; that route
  had begun at 18:40 and was still running when this record was written, so
  the final figures of the stage are not in it.

The same few gcells among u_fetch's line registers are the likely cause of
the long overflow removal in both runs (72 and 91 extra iterations, against
27 on the released RTL's p4_grt, runs/pass4.rst): p14's router dropped the
non-default rule of one of these row clocks to end. This is read from the
congestion report of the failed incremental route and the nets it names. On
p15's clock-tree database, the standard-cell area in 5 um bins is 62% of the
bin at the median and 79% at the 90th percentile; in x = 190 to 235 um,
y = 85 to 100 um it is 69 to 100%, and the bin at x = 210 to 215 um,
y = 95 to 100 um, where the overflow was, is full (100%). The 25 by 15 um
window at x = 200 to 225 um, y = 90 to 105 um holds 603 u_fetch/u_t_lines
and 538 u_fetch/u_c_lines cells, 225 of u_line_select, 64 of u_seq and 97
clock tree cells; 486 nets of the block carry the tree's non-default rule
(a scratch script on the database, not kept). The fix at the cause is in placement or the
tree (less cell density at u_fetch's line registers, or no double spacing on
the gated clocks' root nets), and it reruns the stages from placement or the
clock tree; not run.

One step towards it was tried (trial p15c, scratch build, eight threads):
``set_placement_padding -left 1 -right 1`` on the 15,431 cells of
u_fetch/u_t_lines and u_fetch/u_c_lines ahead of flow/global_place.tcl's two
placements. Global placement ended with the same HPWL (882943170) and the same
5 um bin densities as p15's, so this placer does not take instance padding,
and another means is needed (a lower target density there, or padding at
legalization). In p15 those bins sit at 65% median and 78% at most after
global placement and at 72% and 100% after the clock tree, while the whole
block goes from 59% to 62% median: the repair and tree cells fill that area
more than others.

The picture runs/placed_p15.png is the layout after detailed placement, as
flow/detail_place.tcl wrote it in run p15.

Mutant 110
----------

The sign-off's mutant 110 takes only u_lb_a's template limit (``a_limit``)
from the descriptor unit's offer in every cycle; it survived the mutants
check of commit 9124ce7, since the ``cands`` case of commit fac870d needs
u_lb_b's limit. For a CU at ``x0 = 0`` the u_lb_a limit is met in the same
cycle as the other raise conditions (the template lines, the words per
macro), so a larger limit changes nothing. A smaller one holds the raise:
the ``latency`` run now measures the CU at (0, 4) with a CU at (8, 0),
``top_rows`` 0, queued behind it, whose limit is two words. On the sign-off's
bench build of that commit with ``+signoff_mutant=110`` the run fails at 52
cycles against 50 (runs/function.rst).

What was not run
----------------

- Detailed routing of p15, the fill and ECO stages after it, and the sign-off
  run on the result. The detailed route took 5 hours 7 minutes on the
  released RTL (run p5_route, runs/pass4.rst), and the stages after it and
  sign-off about three hours more, so they do not fit in what was left of
  this pass.
- The end of p15's global route stage (the full route after the failed
  incremental one, then its checks and database); ``make`` goes on from the
  clock tree's database if the stage's database is missing.
- A timing analysis of p15 on routed parasitics: the -277.5 ps figure is the
  repair's own last line, and its paths were not read.
