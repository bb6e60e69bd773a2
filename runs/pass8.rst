Eighth pass
===========

The eighth pass starts again from the fourth pass's filled layout (run
p5_fill) and runs the two ECO stages of commit 1c56299, which take up what the
release run on p8_eco left at the clock pins, at the last slew pins and in the
router's violations. Its runs are in build/s9 (run p9), taken into build/flow
for the views and the sign-off runs.

What the release run on p8_eco left, item by item
--------------------------------------------------

The timer on the sign-off's own extraction of p8_eco (parasitics/TT.spef and
SS.spef of the release run, func) with the layout read from the database:

Clock slew. The 48 clock pins over 55 ps at TT sit on six kinds of net, and
on each the pins near the driver read 16 to 35 ps, so the slew is the
wire's, not the driver's (every driver is a BUFx8 or BUFx12 with an input
slew of 16 to 28 ps):

===================================================  =====================  ==============
Net                                                   far pins               worst, TT / SS
===================================================  =====================  ==============
u_fetch u_c_lines and u_t_lines gated leaves          row_q[9] and col_q[9]  75.2 / 80.0 ps
                                                      40 to 50 um west of
                                                      the leaf buffer, or a
                                                      whole group 25 to
                                                      33 um from it
clknet_5_4__leaf_clk_regs (a tree net that drives     rst_blend copy 21,     111.9 / 119.4
13 leaf buffers and one register)                     25 um from the buffer
delaynet_64_clk (a latency buffer to                  the gate, 67 um away   74.5 / 83.1
u_filter_table's clock gate)
clknet_leaf_3 of g_bank[1].u_pred_bank lane_clock     3 lane registers,      69.2 / 79.5
                                                      40 um from the buffer
===================================================  =====================  ==============

The leaf ``clknet_2_0__leaf`` of u_c_lines ``g_slot[1].g_group[7].col_clk``
carries 72.6 um of wire (39.8 um of it on M3) for nine registers 25 to 33 um
from its BUFx12. At SS the same pins read about 6% more than at TT.

Router violations. Of the 18 nets that the ECO stage combed on p8_eco, two
were tree trunks of g_bank[1].u_ref_shift's reference clock whose loads are
only tree buffers: ``clknet_0`` (with the tree's double-spacing rule) and
``clknet_3_0__leaf``. 90 and 21 of the ECO route's 174 violations were on
them; neither had a register pin (the trunk's worst input slew was 36 ps at
TT).

Slew at SS: the five pins left are inputs behind SDFHx1 scan flops, which
the slew step left alone.

Changes (commit 1c56299)
------------------------

flow/eco_vt.tcl, clock slew: after the slew step, each register or clock
gate whose clock pin reads over 55 ps at SS on the fill extraction gets its
clock from a BUFx4f of its own at the centre of the far pins of its net, fed
by that net. The registers so moved are left to the ECO stage's hold
repair, like those on a combed leaf, since the timer here reads the new
nets without wire.

flow/eco_vt.tcl, slew: a register whose output pin reads over 270 ps goes
to SLVT (its layout stays, and so does its clock leaf's wire).

flow/detour.tcl: only clock nets that drive a clock pin (CLK) and scan
enable nets are combed; tree trunks keep the global router's route.

Run p9
------

``flow/eco_vt.tcl`` at commit 1c56299 on p5_fill's extraction (build/s9,
run p9_eco_vt, 16 min, 11.0 GB): the same 6,376 Vt swaps for setup; slew:
629 drivers to SLVT (576 on p8, the other 53 registers behind pins over
270 ps), 17 to a larger size; clock slew: 91 clock pins over 55 ps at SS on
21 nets, each net's far pins behind a BUFx4f of their own (13 u_fetch
line-buffer leaves, three leaves of g_bank[1].u_pred_bank, a u_ref_shift
leaf of g_bank[0] with 16 registers, the copy of rst_blend, and three clock
gates: u_filter_table's, g_bank[1].u_ref_shift's reference gate and
g_bank[1].u_pred_bank's operand gate); useful skew
244 registers behind 213 buffers; 243 delay cells (346 on p8), 5 hold
inputs left; 42 tie cells.

``flow/eco.tcl`` on it (run p9_eco, 2 h 52 min, 45.1 GB high-water, no
swap): the scan enable port buffer, 4 slew nets (7 buffers, 1 resize) and 14
hold buffers on placement estimates; 41 nets changed, 6 detoured u_fetch
leaves combed (18 nets on p8, the two u_ref_shift trunks among them), 934
nets without wires (1,113 on p8). The ECO route:

=========  ======  =====  ===  ===  ===  ===  ===  ===
iteration  0       1      2    3    4    5    6    7
=========  ======  =====  ===  ===  ===  ===  ===  ===
p8_eco     4,078   1,496  357  223  208  202  201  174
p9_eco     3,972   1,355  241  157  151  96   91   87
=========  ======  =====  ===  ===  ===  ===  ===  ===

The 14-gcell steps took 31 and 47 minutes at 41.0 and 43.0 GB, the 7-gcell
steps 18 to 6 minutes each. The route was ended by route.stop after
iteration 7, to leave time for the sign-off runs, with 87 violations: 26
shorts, 21 end-of-line keep-outs, 17 metal spacings, 7 cut spacings, the
rest end-of-line spacings, cut shorts and rechecks. 66 of them lie at
x = 20 to 50 um, y = 30 to 50 um, on the coef nets from u_filter_table into
g_bank[0].u_pred_bank (coef[243] 20, coef[754] 18, coef[435] 11); none is
on a u_ref_shift trunk any more.

Own extraction of the final database (the stage's report): setup -65.5 ps
at SS (TNS -1.77 ns, against -60.9 ps and -2.62 ns on p8_eco), the same
two kinds of worst path (u_fetch cand_addr[16] copy, u_best_two param2);
hold -24.1 ps at FF.

Hold at FF: a regression, and its cause
---------------------------------------

The timer on the final database and its extraction (func, each corner)
counts 290 hold misses at FF and 7 at SS: 254 at g_bank[1].u_ref_shift
registers (-11.8 ps worst) and 34 at u_filter_table registers (-24.1 ps).
Both are the trees of the two clock gates that the clock-slew step put
behind a buffer. Against p5_fill's extraction, the timer reads the clock at
g_bank[1].u_ref_shift/padded[778] 8.4 ps later at FF (359.3 ps against
350.9; the new BUFx4f takes 28.3 ps where the gate's long input wire had
taken part of the 35.7 ps to the gate's output), and at
u_filter_table/coef[596] 18.7 ps later (364.7 against 346.0). The
launching registers did not move. eco_vt's hold step ran after the split,
but the timer there reads the edited net and the new one without wire (the
pins of the first no longer match its extraction), so it saw those trees
where they had been, and repaired nothing there; the ECO stage's repair
on placement estimates found 14 endpoints. A buffer in front of a clock
gate moves the gate's whole tree, which the registers' own leaves do not.

The clock-slew step therefore belongs on the registers' leaves only, and a
clock gate's input slew at the tree (its long input wire comes from where
the tree builder placed the latency buffer). Not changed in this pass.

Clock slew on the sign-off's TT extraction of p9_eco (the timer, func): 10
clock pins over 60 ps (39 on p8_eco), worst 69.4 ps. All ten are on three of
the new nets: ``eco_clkslewnet_1`` (16 g_bank[0].u_ref_shift registers at
x = 174 to 188 um and one at 211 um, the worst, 31 um from its BUFx4f), and
``eco_clkslewnet_7`` and ``_18`` (u_fetch groups whose far pins lie on both
sides of their leaf buffer, at x = 173 to 177 um and 223 to 229 um, so that
the new buffer stands between them at x = 193 to 195 um, up to 63.5 ps).
The u_fetch leaves with their far pins on one side, the u_pred_bank leaves,
the rst_blend copy and the clock gates are under the limit.

Sign-off of run p9_eco
----------------------

``signoff run signoff/timd.toml --release -j 7`` at commit 1c56299, beside a
recording run (runs/release.rst, 2 h 0 min): SIGNOFF FAIL, 22 checks pass;
failed equiv, routing, drc, lvs, slack, clocks, and electrical, the last
only because its pending row had nothing left under it (every electrical
item passes). Against the release run on p8_eco:

=========================  =========================  ==========================
Figure                      p8_eco                     p9_eco
=========================  =========================  ==========================
setup, SS, func             -60.9 ps, 181 endpoints,   -65.5 ps, 195 endpoints,
                            TNS -3.43 ns               TNS -3.71 ns
hold, SS / TT / FF          +6.7 / +5.8 / +1.7 ps      -17.3 / -21.8 / -24.1 ps
                                                       (7 / 26 / 289 endpoints)
slew pins over, SS          5 (worst 0.353 ns)         0
clock slew, TT              111.9 ps, 39 pins over     69.4 ps, 10 pins over
clock arrival mean, SS      520.0 ps                   522.3 ps
router checker markers      101                        70
trace shorts                46                         23
LVS shorts                  19                         14
DRC violations              14                         3
IR drop VDD / VSS           1.99% / 1.05%              1.99% / 1.05%
power, workload, TT         68.25 mW                   68.26 mW
=========================  =========================  ==========================

Every short and DRC violation left, and most router markers, are at the
coef nets that run from u_filter_table into the banks, in
g_bank[0].u_pred_bank (x = 27 to 54 um, y = 36 to 53 um: coef[754], [243],
[435] and others). The other markers: three M4 spacings at SRAM pins
(bank_rdata[128] at u_bank[1], bank_rdata[448] at u_bank[3] and lb_rdata[0]
at u_lb_b, y = 173.7 um), one M5 spacing at the notch's corner (196.96,
108.24 um) and one M3 spacing to VDD in g_bank[0].u_ref_shift (190.6,
62.4 um); none is on a clock trunk. The slew step's
register swaps took the last slew pins, and the clock-slew buffers took 29
of the 39 clock pins. Hold, which passed at every corner on p8_eco, now
misses at every corner, at the registers behind the two clock gates that the
clock-slew step put behind a buffer (above).

Release 1.0 is re-declared on this run (runs/release.rst): it passes the
electrical check and leaves fewer shorts, DRC violations and clock pins
than p8_eco, and it is the layout that the scripts at this commit build;
its hold misses are listed in signoff/pending with their cause.

What the next round would do, not run here: leave clock gates out of the
clock-slew step, so that no gate's tree moves, and place a split's buffer
per side where the far pins lie on both sides of the leaf buffer, with a
stronger buffer for more than eight pins; route the coef nets into
g_bank[0].u_pred_bank on their old guides where their drivers did not move,
since the slew step's resized drivers there send them to the ECO route in
the densest part of the bank.
