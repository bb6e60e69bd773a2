Sixth pass
==========

The sixth pass starts again from the fourth pass's filled layout (run p5_fill:
the routed database of run p5_route and its extraction) and runs the two ECO
stages again, with the fifth pass's split of detoured clock leaves replaced
and a useful-skew step added. Its runs are in build/s7 (run p7), at commit
f9f2d29, and were then taken into build/flow for the views and the sign-off
runs.

Where the fifth pass's hold miss came from
------------------------------------------

Run p6_eco's worst hold endpoints (-175.7 ps at FF) were u_fetch line-buffer
registers behind the new buffers of the split leaves (eco_clkbuf_2 to _6),
whose inputs hung on the gates' trunk nets. The database of run p6_eco_vt
holds the guides that the incremental global route gave those trunks: for
``clknet_0`` of ``u_fetch/u_t_lines/g_slot[0].g_group[6].row_clk``, 223
guides over x = 160 to 264 um and y = 2 to 108 um, for six pins within
x = 177 to 234 um and y = 89 to 99 um (26 guides before the split). The
trunk of ``u_c_lines/g_slot[0].g_group[6].row_clk`` had 185 guides down to
y = 0. The detailed router followed them: 183 um of wire on the first trunk
in the final DEF (74 um on M4, 88 um on M5, 17 um on M6), 10.1 kOhm in the
extraction. The trunks carry the tree's double-spacing rule, and the global
router found no room for them on M4 and M5 between the line buffers and the
gate. The original leaves had gone round the same congestion in the main
global route (325 um of guide for pins 65 um apart). The split only moved
the detour from the leaf to the trunk: the router asks for the detour, not
the pins.

The far sinks were also not one group: in u_c_lines ``g_group[6]``, the
row_q[9] and col_q[9] registers of every sample sit near x = 173 um, 40 to
60 um west of the rest of their group, and one split took sinks at both
x = 173 and x = 223 um (both more than 25 um from the leaf buffer) and put
its buffer between them.

Comb guides in place of the split
---------------------------------

flow/detour.tcl now finds the clock and scan-enable nets whose guides run at
least twice their pins' half perimeter plus 10 um, and 60 um in all (20 nets
on p5_fill: 16 u_fetch and u_filter_table leaves, three u_ref_shift tree
nets, scan_en_net_939 and scan_en_net_1236). The ECO stage, after its
incremental global route, takes their wires and guides away and gives each a
comb of its own: a trunk on M4 along the driver's row or on M5 along its
column, whichever is shorter, a tooth on the other layer to each pin, and
M1 to M5 in each pin's gcell. A comb no shorter than three quarters of the
old guides is not made (scan_en_net_1236: 569 um of comb for 508 um of
guide), so 19 nets get one. On p5_fill the combs come to 44 to 94 um of
guide for leaves that had 104 to 325 um. The pins stay where they are, so no
trunk changes. eco_vt leaves the registers on these leaves out of its hold
repair and its useful skew, since their clock moves.

Useful skew at capture registers
--------------------------------

After the Vt swaps, the worst setup paths of run p6_eco ended at registers
whose own paths had room. From the timer on p6_eco's extraction (SS, func):

============================================  =========  ============  ==========
Capture registers                              setup      setup of the  hold at D
                                                          paths they
                                                          launch
============================================  =========  ============  ==========
u_fetch cand_addr[0] copies                    -73 to -76  157 to 195   105 to 108
u_best_two result_cost2 copies                 -60 to -74  118 to 334   31 to 67
u_best_two param2                              -60 to -69  24 to 36     22 to 36
============================================  =========  ============  ==========

(ps; 346 registers missed setup in all.) A register of the first two kinds can
take its clock later: the capture edge moves by the added delay at SS, where
setup is read, and by about two thirds of it at FF, where hold is read.
flow/eco_vt.tcl now does this after the swaps, on the same extraction. The
registers that miss setup are grouped by their clock leaf, and within a leaf
into those with room for at least 40 ps and those with less (room: the
launched paths' setup less 5 ps, and twice the hold slack at D above the
4 ps margin). Registers on a port's path (707, from the timer's fan-out of
the inputs other than scan_en and fan-in of the outputs) are left out, since
the sign-off holds their clock within 30 ps of the tree's mean. Each group's
clock pins move to a chain of BUFx4f (LVT) fed by the leaf, grown a buffer
at a time while the group's worst setup slack at D still gains 2 ps, the
paths it launches keep 5 ps and its D inputs keep the hold margin; the
buffer that breaks one of those goes again. A scan input that then misses
hold gets a delay cell in the hold step that follows, which costs it no setup
in the functional mode.

The step takes 84 groups and 244 registers behind 214 buffers; one buffer
adds about 13 to 15 ps at SS and 8 to 9 ps at FF. The cand_addr copies go
from -74.7 ps to +14.7 ps with six buffers, the result_cost2 copies of
clknet_leaf_335 from -74.7 to -11.6 ps with four (hold at D then 4.4 ps);
the param2 registers gain almost nothing (their launched paths have 24 to
36 ps). Read again in a new session on the stage's database (timer only,
p5_fill's extraction): setup -74.7 to -66.4 ps, TNS -9.0 to -2.5 ns. The
worst path left runs from u_fetch's state copy to cand_addr[16] and [17],
whose own launched paths have no room (-62.8 and -6.5 ps).

Within the stage, after the hold step, the timer's worst setup slack read
-861.5 ps, where a new session read -66.4 ps on the same database and
extraction; the cause of the difference was not looked into. The stage's
figures below are all from new sessions.

Run p7
------

``flow/eco_vt.tcl`` at commit f9f2d29 on p5_fill's extraction (build/s7,
run p7_eco_vt, 7 min, 7.4 GB): the same 6,376 Vt swaps as run p6_eco_vt
(setup -110.8 to -74.7 ps); useful skew on 84 groups, 244 registers behind
214 buffers; 707 registers on port paths left out; hold: 370 inputs under
the margin, 348 delay cells in the first round and 6 in the second, 22 left
(all on the comb-guided leaves, whose clock moves); 42 tie cells. Read in a
new session on its database: setup -66.4 ps at SS, TNS -2.5 ns.

``flow/eco.tcl`` on it (run p7_eco, 2 h 22 min, 45.8 GB high-water, no swap):
on placement estimates, the scan enable port buffer, 6 slew nets (14
buffers, 4 resizes) and 14 hold buffers; 50 nets changed, 19 detoured nets
given comb guides, 1,102 nets without wires. The ECO route, now on 14-gcell
clips while 2,000 or more violations are left:

=========  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
iteration  0       1      2    3    4    5    6    7    8    9    10   11   12   13
=========  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
violations 3,774   1,246  241  167  166  156  152  151  118  113  110  102  96   95
=========  ======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The wide step took 27 minutes at 43.7 GB; the small steps 5 to 7 minutes
each. From iteration 8 each step removed about five violations, and the
route was ended by route.stop after iteration 13 with 95 (56 metal spacing,
27 shorts, 6 end-of-line keep-outs, 4 cut spacings, 2 end-of-line
spacings), against 46 on run p6_eco: the ECO routed 1,102 nets against 600.

Own extraction of the final database (the stage's report): setup -78.4 ps
at SS (TNS -2.83 ns, against -9.08 ns on p6_eco), hold +1.6 ps at the worst
corner (against -175.6 ps). The worst setup path is new: it ends at
``g_bank[1].u_ref_shift/padded[724]`` behind a hold delay cell of this
stage (eco_hold_131, HB1, 82.0 ps at SS behind an AO21x1 whose output slew
is 211 ps), with the capture clock 84 ps before the launch clock; the
cand_addr copies follow at -61.3 ps and the u_best_two param2 registers at
-48.7 to -56.9 ps. That a hold cell went in on a path that then misses setup
by 78 ps says that the hold step's setup guard read a slack that a new
session does not read (see the -861.5 ps above).

Sign-off of run p7_eco
----------------------

``signoff run signoff/timd.toml --release -j 7`` at commit ada4b30, beside a
recording run (runs/release.rst, 1 h 54 min each): SIGNOFF FAIL, 22 checks
pass. Against the release run on p6_eco:

=========================  =========================  ==========================
Figure                      p6_eco                     p7_eco
=========================  =========================  ==========================
setup, SS, func             -75.9 ps, 376 endpoints,   -78.4 ps, 200 endpoints,
                            TNS -9.95 ns               TNS -3.57 ns
hold, SS / TT / FF          -147.0 / -165.2 / -175.7   +6.4 / +5.6 / +1.7 ps
slew pins over, SS          255 (worst 0.577 ns)       257 (worst 0.510 ns)
clock slew, TT              172.3 ps, 42 pins over     110.9 ps, 41 pins over
clock arrival mean, SS      520.9 ps                   519.5 ps
router checker markers      33                         45
trace shorts                11                         25
LVS shorts                  10                         9
DRC violations              1                          2
IR drop VDD / VSS           1.99% / 1.05%              1.99% / 1.05%
power, workload, TT         67.66 mW                   68.24 mW
=========================  =========================  ==========================

Hold is closed. The comb guides took the detour out of the u_fetch leaves
(those registers no longer lead any list) but laid the three u_ref_shift
clock nets one gcell wide across g_bank[0].u_ref_shift, where most of the
new shorts are: a comb needs room the way the global router's guides have
it, and these do not. Setup TNS fell by two thirds; the worst path is now
one that eco_vt's own hold step made (the in-stage timer's figures after
many edits are not those of a new session, and the setup guard read them).
What the next round would do, not run here: time the hold step in a new
session after the skew edits, make the combs three gcells wide or let them
go where the global router finds room on M6, and repair slew on extracted
wires by the timer, as the hold step does.
