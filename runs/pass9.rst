Ninth pass
==========

The ninth pass starts again from the fourth pass's filled layout (run
p5_fill) and runs the two ECO stages of commit 324061d, which take up what
the release run on p9_eco left at the clock pins and behind the clock gates.
Its runs are in build/s10 (run p10), taken into build/flow for the views and
the sign-off runs.

What the release run on p9_eco left
-----------------------------------

Hold missed at every corner (-24.1 ps at FF, 289 endpoints) at the registers
of the two clock gates that p9's clock-slew step put behind a buffer, and ten
clock pins read 57 to 69 ps at TT on three of the new nets: a BUFx4f for 17
g_bank[0].u_ref_shift registers with one 31 um from the rest, and two u_fetch
nets whose far registers lie on both sides of the leaf buffer, so that the
buffer stood between them (runs/pass8.rst).

Changes (commit 324061d)
------------------------

flow/eco_vt.tcl, clock slew:

- the far register clock pins of a net are grouped, west to east, into
  groups that each fit a box of 20 um, and each group gets its own buffer at
  its centre, sized by its pin count (BUFx4f up to 4 pins, BUFx6f up to 10,
  BUFx8 above);
- clock gates are left out: a buffer before a gate moves its whole subtree,
  which neither the stage's timer (it reads the edited nets without wire)
  nor the ECO stage's hold repair sees.

Run p10
-------

``flow/eco_vt.tcl`` at commit 324061d on p5_fill's extraction (build/s10,
run p10_eco_vt, 12 min, 11.0 GB): the same 6,376 Vt swaps for setup, 629 slew drivers
to SLVT and 17 resized as on p9; clock slew: 88 register clock pins over
55 ps at SS on 18 nets, 23 buffers (15 g_bank[0].u_ref_shift registers
behind a BUFx8 and the 16th, 31 um away, behind a BUFx4f of its own; the
u_fetch nets with far pins on both sides split in two); the three clock
gates over 55 ps at SS left out (g_bank[1].u_pred_bank operand gate
57.9 ps, g_bank[1].u_ref_shift reference gate 63.1 ps, u_filter_table's gate
83.1 ps); useful skew 244 registers behind 213 buffers (as on p9); hold
step: 353 data inputs under 4 ps in its first round (241 on p9, where the
timer read the two gates' trees where they had been before the buffer),
346 delay cells, 12 inputs left; setup -66.4 ps.

``flow/eco.tcl`` on it (run p10_eco, 2 h 31 min, 45.3 GB high-water, no
swap): the scan enable port buffer, 4 slew nets (7 buffers, 1 resize) and 14
hold buffers on placement estimates; 41 nets changed, 6 detoured u_fetch
leaves combed, 1,138 nets without wires (934 on p9, the difference mostly
the 103 more delay cells). The ECO route:

==========  ======  =====  ===  ===  ===  ===  ===  ===
iteration   0       1      2    3    4    5    6    7
==========  ======  =====  ===  ===  ===  ===  ===  ===
p9_eco      3,972   1,355  241  157  151  96   91   87
p10_eco     3,935   1,345  154  104  95   88   88
==========  ======  =====  ===  ===  ===  ===  ===  ===

The steps took about as long as on p9 (the later 7-gcell steps 12 to 16
minutes each). route.stop ended the route after iteration 6, to leave time
for the sign-off runs, with 88 violations: 27 end-of-line keep-outs, 23
shorts, 19 metal spacings, 8 end-of-line spacings, 8 cut spacings, 3 cut
shorts. 42 lie at x = 25 to 50 um, y = 25 to 50 um on the coef nets into
the u_pred_bank of both banks (coef[435], [243], [83], [73]) and 30 at
x = 75 to 125 um, y = 75 to 100 um in u_template_store, on its entry clock
nets and their neighbours, a place with no marker on p9.

Own extraction of the final database (the stage's report): setup -61.1 ps
at SS (TNS -2.57 ns), from the u_fetch state[1] copy to the cand_addr[16]
copy; hold -5.6 ps at the worst corner.

Sign-off of run p10_eco
-----------------------

``signoff run signoff/timd.toml --release -j 7`` at commit 324061d, beside
a recording run (runs/release.rst, 1 h 22 min): SIGNOFF FAIL, 22 checks
pass; failed equiv, routing, drc, lvs, slack, electrical, and clocks, the
last only on its pending row (every clock item passes). Against the release
run on p9_eco:

=========================  =========================  ==========================
Figure                      p9_eco                     p10_eco
=========================  =========================  ==========================
setup, SS, func             -65.5 ps, 195 endpoints,   -61.1 ps, 183 endpoints,
                            TNS -3.71 ns               TNS -3.47 ns
hold, SS / TT / FF          -17.3 / -21.8 / -24.1 ps   +1.8 / +0.8 / -5.6 ps
                            (7 / 26 / 289 endpoints)   (FF: 4 endpoints)
slew pins over, SS          0                          4 (worst 0.3254 ns)
clock slew, TT              69.4 ps, 10 pins over      47.4 ps, none over
port-register skew, SS      40.1 ps                    43.5 ps (limit 50)
clock arrival mean, SS      522.3 ps                   520.8 ps
router checker markers      70                         78
trace shorts                23                         20
LVS shorts                  14                         14
DRC violations              3 (3 rules)                3 (2 rules)
IR drop VDD / VSS           1.99% / 1.05%              1.99% / 1.05%
power, workload, TT         68.26 mW                   68.25 mW
=========================  =========================  ==========================

Clock slew. With each group of far registers behind a buffer of its own
and the clock gates left alone, no clock pin is over 60 ps at TT (worst
47.4 ps, u_fetch g_bank_data[1].data_q[123]). The three gates' own clock
pins were over 55 ps at SS on p5_fill's extraction (57.9, 63.1 and
83.1 ps). The sign-off's timer rows of registers and clock sinks
(timing/func/TT/sta.tsv of the release run) name no clock gate pin, so the
gates' input slew is not among the pins that its clocks check counts. It
stays a weakness of this layout: u_filter_table's gate takes its clock over
67 um of wire from a latency buffer (83.1 ps at SS on p5_fill's
extraction; its tree's registers themselves pass).

Hold. The four misses at FF end at g_bank[1].u_ref_shift registers
(padded[938], [822], [821], [818]), launched by u_fetch line-buffer
registers; the worst through four cells. The worst: launch clock at
u_fetch/u_c_lines/g_slot[1].g_group[14] col_q[8] at 280.5 ps, capture
clock at padded[938] at 357.1 ps, 76.6 ps later, behind the reference gate
and four tree levels of its own; data 73.7 ps. None of the four has a delay
cell in front of it in the final netlist. The eco_vt step reads the fill
stage's typical extraction for both corners and leaves an input alone when
it reads the hold as met with 4 ps or when its setup guard forbids a cell;
its log does not name the 12 inputs that it left, so which of the two kept
these four out was not found.

Slew. The four pins over 0.32 ns at SS are loads of one net,
u_template_store/_09840_, driven by a BUFx4 (SLVT) with 10 loads: 36.7 fF
on the stage's own extraction, against 35.6 fF on p9_eco, where the same
pin passed. The eco_vt slew step reads the typical extraction at SS and
resizes only above 290 ps there, so this pin, a few ps under the sign-off's
bound on the corner's own extraction, is not among those that it sees.
TT (0.3085 ns) and FF pass.

Routing. The u_template_store markers are new: the nets there
(clknet_0 and clknet_4_6__leaf of the entry clocks of g_slot[0], VDD, and
u_template_store/_10202_, _10525_, _10211_, _11480_) cross at x = 98 to
102 um, y = 81 to 84 um. The coef markers in the banks are the same kind as
on p9.

Release 1.0 is re-declared on this run (runs/release.rst): hold misses at
FF only, by 5.6 ps on 4 endpoints (24.1 ps on 289 on p9_eco), clock slew
passes, and setup is 4.4 ps better; electrical misses on 4 pins at SS by
5.4 ps at most, where p9_eco passed.

What the next round would do, not run here: a hold step that names each
input it leaves and why; slew repaired to a bound under 0.32 ns with the
SS extraction's margin (the corner reads 5 to 6% over the typical
extraction at these pins); the coef nets' guides kept where their drivers
did not move.
