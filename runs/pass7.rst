Seventh pass
============

The seventh pass starts again from the fourth pass's filled layout (run
p5_fill) and runs the two ECO stages of commit 4af0f2e, which take up what the
release run on p7_eco left: slew on extracted wires, the hold step's setup
guard and the width of the comb guides. Its runs are in build/s8 (run p8),
taken into build/flow for the views and the sign-off runs.

What the release run on p7_eco left, item by item
--------------------------------------------------

The timer on the sign-off's own extraction of p7_eco (parasitics/SS.spef and
TT.spef of the release run, slow and typical libraries, func) gives the same
counts as the sign-off and names the cells.

Slew at SS: 257 pins over 0.32 ns, as the sign-off reads. 183 of them are
inputs in the two u_pred_bank units (92 and 91), driven by 25 INVx1 cells
(RVT) of u_filter_table, each with nine loads spread over a bank (0.32 to
0.47 ns); 44 are in u_ref_shift behind AO21x1 cells (RVT), the worst
(0.510 ns at g_bank[0].u_ref_shift/_08505_/A2) behind an AO21x1 of
u_line_select; the rest in u_filter_table and u_template_store. The ECO
stage sizes on placement estimates, which put these nets under the limit.

Clock slew at TT: 42 clock pins over 60 ps (the sign-off counts 41):

=====================================================  =====  ==========
Leaf net                                                pins   worst, ps
=====================================================  =====  ==========
u_fetch u_c_lines and u_t_lines gated leaves (9 nets)   38     75.3
g_bank[1].u_pred_bank lane_clock leaf 3                 3      69.3
clk_regs leaf 5_4 (rst_blend copy 21)                   1      110.9
delaynet_64_clk                                         1      74.5
=====================================================  =====  ==========

The u_fetch leaves are those whose row_q[9] and col_q[9] sinks sit 40 to
60 um from the rest of their group (runs/pass6.rst); they are routed along
comb guides now, and their slew comes from the distance the tree left, not
from a detour. Not changed in this pass: that needs the tree built again.

Delay cells at SS: the 353 delay cells of p7_eco, timed on the sign-off's SS
extraction, take 35 + 0.22 s ps (HB1), 48 + 0.27 s (HB2), 71 + 0.26 s (HB3)
and 97 + 0.26 s (HB4) for an input slew of s ps, within 6 ps but for a few
HB1 cells that drive a longer wire (up to 155 ps). The guard of the hold step
had asked for three times the hold needed plus 20 ps of setup slack: for an
HB1 (about 10 ps of hold at FF) 50 ps, where the cell behind a 211 ps slew
took 82 ps. That is the worst setup path of p7_eco.

equiv: ``u_desc_in/header[58]`` is ``header.lo[0][2]``, bit 2 of
``range_lo[0] = 2 - left_depth``, which is 0, 1 or 2: every write clears the
bit, and the register holds only its power-up value until its first write
(synthesis made its next state Q AND a hold condition). Eleven edits of its
copy on the clone stage's database, each timed by ``signoff run --only
equiv`` (2 to 2.5 minutes each), left the same 149 registers undecided
(the copy's loads moved either way, a next-state gate of its own that still
reads the original, its instance and net names), or, where the copy got a
next state of its own or held the complement, made real differences from an
arbitrary start state. Only a copy with no loads passes, which is the
uncloned netlist with 41 loads. The 149 are the registers that carry this
bit: the two copies, 25 one clock downstream, 86 three and 36 four clocks
downstream (the queue entries that hold the header and the u_fetch first,
count, start, bank_lo and line_lo fields). The fix is in the RTL: the bit
need not be stored. The RTL is frozen for this release, so the row stays
with this cause.

Changes
-------

flow/eco_vt.tcl, after the Vt swaps: slew on the extracted wires. The
timer reads the fill stage's extraction (the typical one; the sign-off
extracts at each corner, so the bounds lie under its 0.32 ns). The driver of
each pin over 250 ps at SS goes to SLVT, which keeps its layout; where a pin
stays over 290 ps, the driver goes to a larger size of its function, and is
legalized with the stage's new cells. Registers, tie, clock and delay cells
keep their cells.

flow/eco_vt.tcl, hold step: a delay cell goes in only where the setup slack
at SS at that input takes the cell's fitted delay at SS (above, from the
slew there) plus 10 ps for its wire and 5 ps of margin; and the timer reads
the extraction again before each round and after the step, as a new session
does.

flow/detour.tcl: combs three gcells wide, the trunk on M4 and M6 where it
runs along x.

Two trials were stopped by hand. The first (p8a, build/s8a) swapped and
resized every driver over 250 ps at once (605 cells): the ECO route of
2,773 nets had 18,555 violations at 80% of its first pass, against 3,774
after the whole pass on p7_eco, since each larger cell moved and its nets
met the routes of cells that had not. The step now swaps flavors first and
resizes only past 290 ps. The second (p8b) did so, but the swaps came after
``global_route -start_incremental``, which took the wires of every net of a
swapped cell: 2,702 nets went to the ECO route. The swaps now come before
the incremental route starts, since they keep every pin in place.

Run p8
------

``flow/eco_vt.tcl`` at commit 4af0f2e on p5_fill's extraction (build/s8,
run p8_eco_vt, 14 min, 11.0 GB): the same 6,376 Vt swaps for setup as
before; slew: 576 drivers to SLVT took the pins over 250 ps at SS on this
extraction from 5,529 to 1,208, and 17 drivers to a larger size took those
over 290 ps from 250 to 142 (the rest behind registers, clock, tie and
delay cells, which the step leaves alone; the pin of the worst, 1.15 ns,
was not looked into); useful skew as before (244 registers, 214
buffers); 346 delay cells (343 in the first round, 3 in the second), 29
hold inputs left, all on comb-guided leaves or where setup cannot take the
cell; 42 tie cells. The timer, re-read before the later rounds, read setup
-66.4 ps after the step, as a new session did on p7_eco_vt.

``flow/eco.tcl`` on it (run p8_eco, 2 h 11 min, 45.1 GB high-water, no
swap): on placement estimates, the scan enable port buffer, 4 slew nets
(7 buffers, 1 resize) and 15 hold buffers; 43 nets changed, 18 detoured
nets given comb guides, 1,113 nets without wires. The ECO route:

=========  ======  =====  ===  ===  ===  ===  ===  ===
iteration  0       1      2    3    4    5    6    7
=========  ======  =====  ===  ===  ===  ===  ===  ===
violations 4,078   1,496  357  223  208  202  201  174
=========  ======  =====  ===  ===  ===  ===  ===  ===

The 14-gcell step took 43 minutes at 43.0 GB, the 7-gcell steps 16 to 3
minutes each. The route was ended by route.stop after iteration 7, to leave
time for the sign-off runs, with 174 violations: 54 metal spacings on M4,
16 shorts each on M2 and M4, 13 spacings on M2, 12 end-of-line keep-outs on
M4, the rest on M3, M5, M6 and V4. 90 of them involve one net,
``clknet_0`` of ``g_bank[1].u_ref_shift``'s reference clock, and 21 its
leaf ``clknet_3_0__leaf``; 116 lie at x = 180 to 210 um, y = 60 to 70 um,
where that comb-guided trunk, with the tree's double-spacing rule, crosses
g_bank[0].u_ref_shift. The wider comb did not give it room: the M4 tracks
there are taken by u_ref_shift's own wiring, and the global router's
original route went round that area for this reason. Most of the other
violations lie in g_bank[0].u_pred_bank (x = 20 to 50 um, y = 30 to
50 um).

Own extraction of the final database (the stage's report): setup -60.9 ps
at SS (TNS -2.62 ns, against -78.4 ps and -2.83 ns on p7_eco), hold +1.7 ps.
The worst paths are the ones that useful skew could not take: the u_fetch
cand_addr[16] copy (-60.9 ps) and cand_addr[17] (-56.7 ps), and u_best_two
param2 (-48.5 to -57.2 ps). The u_ref_shift register behind a delay cell
that led p7_eco is gone from the list. SLVT is 8.7% of cells.

Sign-off of run p8_eco
----------------------

``signoff run signoff/timd.toml --release -j 7`` at commit 4af0f2e, beside a
recording run (runs/release.rst, 2 h 10 min): SIGNOFF FAIL, 22 checks pass,
the same seven failing as on p7_eco. Against that run:

=========================  =========================  ==========================
Figure                      p7_eco                     p8_eco
=========================  =========================  ==========================
setup, SS, func             -78.4 ps, 200 endpoints,   -60.9 ps, 181 endpoints,
                            TNS -3.57 ns               TNS -3.43 ns
hold, SS / TT / FF          +6.4 / +5.6 / +1.7 ps      +6.7 / +5.8 / +1.7 ps
slew pins over, SS          257 (worst 0.510 ns)       5 (worst 0.353 ns)
slew pins over, TT / FF     3 / 3                      0 / 0
clock slew, TT              110.9 ps, 41 pins over     111.9 ps, 39 pins over
clock arrival mean, SS      519.5 ps                   520.0 ps
router checker markers      45                         101
trace shorts                25                         46
LVS shorts                  9                          19
DRC violations              2                          14
IR drop VDD / VSS           1.99% / 1.05%              1.99% / 1.05%
power, workload, TT         68.24 mW                   68.25 mW
=========================  =========================  ==========================

The slew step did what the diagnosis asked: the pins left over the limit
are inputs behind scan flops, which it leaves alone. The hold step's new
guard took out the worst path, and the worst paths left are the two kinds
that useful skew cannot reach. The layout got worse at the one place that
the wider combs were meant to mend: the trunk of g_bank[1].u_ref_shift's
reference clock still crosses g_bank[0].u_ref_shift, now with 90 of the
ECO route's 174 violations, and the ECO route was ended after 7 repair
steps against 13 on p7_eco. The global router had taken that trunk round
the area for want of room; the comb guides take every detoured net straight
over its pins, and this one has no room there at any width. What the next
round would do, not run here: comb only leaves whose detour costs slew or
hold (the u_fetch leaves) and leave tree trunks on the global router's
route; give the u_fetch leaves' far sinks a leaf of their own when the tree
is built again, for the clock slew at TT; and let the slew step size
registers with their clock leaf kept.
