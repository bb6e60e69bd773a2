Twelfth pass
============

The twelfth pass runs the eco_fix stage in two rounds, the second on the
first's routed database and extraction, and makes the Vt swaps of each round
before the incremental global route, where they keep their wires. It runs on
the ninth pass's final database (run p10_eco) unchanged, as run p13 in
build/s13, taken into build/flow for the views and the sign-off runs.

What run p12_eco_fix left (runs/pass11.rst)
-------------------------------------------

- The worst setup path (-66.7 ps at SS) runs through the net of the
  inverter u_fetch/_15934_ (u_fetch/_12497_), which the first round's four
  taps took from 29.7 fF to 39.0 fF (own extraction of p10_eco and of
  p12_eco_fix: 5.8 fF of it the inputs of two BUFx12f, 3.5 fF wire), then
  through the BUFx2 u_fetch/_19732_ (51.4 ps, 31.2 fF) and the OA211x2 of
  the regular threshold u_fetch/_19741_ (102 ps). The plan had read the
  tapped net without its wire, so it saw neither.
- The stage rerouted 282 nets for 112 edits. The 60 Vt swaps were made
  inside the incremental global route, where a new master counts as a moved
  cell and every net on it loses its wires: the record of the eleventh pass
  says that a swap keeps its wires, which held for the layout but not for
  the wires. The eco_vt stage had met the same effect and swaps before the
  incremental route (runs/pass7.rst).

Changes (commit 768a89d)
------------------------

- flow/eco_fix.tcl makes the plan's Vt swaps before
  ``global_route -start_incremental``; the other edits follow inside it.
- flow/eco_fix_plan.tcl and flow/eco_fix.tcl read the database, extraction
  and plan that TIMD_FIX_IN and TIMD_FIX_NAME name and write TIMD_FIX_OUT;
  new cells and nets take the round's name (eco_fix_..., eco_fix2_...).
  flow/flow.mk runs two rounds: eco_fix on eco.odb writes eco_fix.odb and
  its extraction, eco_fix2 on those writes final.odb. The second round takes
  no taps (TIMD_FIX_TAPS=0): a tap moves a pin onto a net that the timer
  then reads without its wire, so only the first round takes them, and the
  second reads what they cost. A register copy with no function load left
  is passed over.

Run p13
-------

Both rounds at 14 threads in build/s13 from p10_eco's database and
extraction (build/lead/s13/chain.sh, the commands that flow/flow.mk gives),
no swap used.

First round, eco_fix (plan 3 min 34 s, 5.3 GB): the same 112 edits as on
run p12_eco_fix (4 taps, 11 midpoint buffers, 19 resizes, 60 Vt swaps,
15 delay cells, 2 slew buffers, 1 merged copy). With the swaps out of the
incremental route, 86 nets are left without wires (282 on p12_eco_fix).

==========  ======  =====  ====
iteration   0       1      2
==========  ======  =====  ====
clip        14      14     14
violations  1,418   308    64
minutes     20.1    22.1   13.0
==========  ======  =====  ====

1 h 4 min 48 s, 44.7 GB resident at most. Own extraction: setup -67.9 ps
at SS, TNS -0.682 ns; hold +8.5 ps at SS, +1.0 ps at FF. The first pass's
violations hardly fell with the number of nets (1,418 for 86, 1,569 for
282): most of them are on the wires that the pass crosses, not on the new
ones.

Second round, eco_fix2 (plan 3 min 36 s), on the first round's extraction:
the net of u_fetch/_15934_ reads 39.0 fF, and the plan takes 77 edits:
1 delay cell, 5 midpoint buffers (four on g_bank[1].u_satd's cost wires,
one in u_fetch), 7 resizes (u_fetch/_19732_ from BUFx2 to BUFx6f among
them), 64 Vt swaps (u_fetch/_19741_ and _19742_ among them); the four taps
that it names (u_fetch/rebuffer4397, rebuffer4386, _17855_, rebuffer4352,
134 to 261 ps through their runs) are left, as the round takes none.
26 nets without wires.

==========  ======  =====  ====
iteration   0       1      2
==========  ======  =====  ====
clip        14      14     7
violations  965     185    50
minutes     20.1    24.1   6.9
==========  ======  =====  ====

1 h 0 min 54 s, 42.6 GB resident at most. Own extraction of the final
database: setup -64.4 ps at SS, TNS -0.374 ns, 53 failing endpoints; hold
+8.4 ps at SS, +1.0 ps at FF; SLVT 8.80% of cells. Of the 50 violations
left, 45 are at x = 25 to 60 um, y = 25 to 60 um (the coef nets into the
u_pred_bank of both banks) and 5 elsewhere, one each; none is left at
u_template_store (25 on p12_eco_fix): 18 shorts, 12 end-of-line keep-outs,
12 metal spacings, 3 end-of-line spacings, 3 cut spacings, 2 cut shorts.

The failing endpoints on the final database by class (own extraction at SS,
one path each): u_fetch 15 (-64.4 ps; 34 on p12_eco_fix), desc_valid into
u_desc_in 2 (-38.6 ps), g_bank[1].u_satd to u_best_two 14 (-18.8 ps;
-25.5), u_seq to g_bank[1].u_pred_bank 1 (-8.9 ps; -12.3), recon_valid into
u_recon_in 21 (-1.2 ps; -3.1). The worst path no longer runs through
u_fetch/_16980_ and _19732_: it leaves u_fetch/_15934_ through the
remaining winding run of four BUFx12f (u_fetch/_15935_ to _15938_, at
x = 63, 35, 79 and 33 um), 220 ps from the inverter to u_fetch/rebuffer8289,
44 um from it; its last stage, the OR3x4 u_fetch/_22443_ at (26.3,
113.8) um, drives 33 ps of wire to the cand_addr[16] copy at (73.9, 137.3)
um. Launch clock 579.6 ps, capture 509.1 ps.

What is left of the idea: the four runs that the second round names would
need a tap each onto u_fetch/_12497_, and the plan cannot read what a tap
costs. A buffer of its own for each tapped pin, placed at the pin and fed
from the inverter, would give the plan a new net to read instead of a
loaded one; not written or run.

Sign-off of run p13_eco_fix2
----------------------------

``signoff run signoff/timd.toml --release -j 7`` at commit 768a89d, beside
a recording run (``--record -j 7 --out build/signoff_record``, SIGNOFF OPEN,
24 checks passing, which wrote runs/signoff.csv): SIGNOFF FAIL, 25 checks
pass; routing, drc, lvs and slack fail, each on its pending row; 1 h 28 min
(runs/release.rst).

=====================================  ===================  ===================
figure (release run)                   p12_eco_fix          p13_eco_fix2
=====================================  ===================  ===================
setup at SS, func                      -66.7 ps             -64.4 ps
failing endpoints, setup               134                  111
setup TNS                              -1.135 ns            -0.941 ns
hold at SS / TT / FF                   +8.1 / +5.4 / +1.0   +8.4 / +5.6 / +1.0
router checker markers                 72                   46
trace shorts (routing)                 22                   16
LVS shorts                             16                   13
DRC violations (sampled windows)       3                    3
clock slew at TT                       47.5 ps              47.7 ps
port register skew at SS               43.6 ps              43.3 ps
IR drop VDD / VSS                      1.99% / 1.05%        1.99% / 1.05%
power at TT on the workload            68.25 mW             68.26 mW
=====================================  ===================  ===================

The markers left are at the coef nets into the u_pred_bank of both banks
(x = 28 to 54 um, y = 36 to 53 um), as before; the three at
u_template_store's entry clocks are gone. Three new metal spacings on M4
lie at the macro row's pins (bank_rdata[128] at u_bank[1]'s high macro,
bank_rdata[448] at u_bank[3]'s, lb_rdata[0] at u_lb_b, y = 173.7 um), and
one M5 spacing to an obstruction. The DRC deck's sampled windows find the
same three violations as on p12_eco_fix (M4.S.2 twice at (47.4, 49.55) um,
V4.S at (42.13, 48.16) um).

Where the coef leftovers come from: a count of cell area and pins in
5 um bins on p12_eco_fix's final database (fillers, taps and macros left
out) gives 15.4 pins per um2 as the median bin and 24.5 at the 99th
percentile; the bins at x = 20 to 55 um, y = 30 to 50 um hold 21 to
27.6 pins per um2, the densest of the block (cell area 50 to 71%). Every
marker there is between two nets (no cell pin among them), on M2 in half of
them. The fix is fewer pins in that place: padding or a lower target
density for the u_pred_bank cells at placement, which reruns every stage
from placement (at least 10 hours here); not run.

Own checks on p13_eco_fix2 (``make own-checks``): scan shift through 16
chains (25,768 flops), reset X (2 runs), SLVT 8.80% and utilization 60.08%
pass; register loads fails on u_desc_in/header[58] (42 loads), as on
p12_eco_fix. Clone report: 481 cloned registers, most loads 42, worst final
slack -64.4 ps. Views pass, and all 7 planted faults are caught.

Repeated code (``duplicates --change`` on this pass's changes): none added.
The two repeats that the eleventh pass listed stay (the route schedule's
phase loop in flow/eco_fix.tcl against flow/route_steps.tcl, and the
midpoint buffer's insertion against the slew split in
flow/eco_fix_plan.tcl).
