Release 1.0 sign-off run
========================

Release 1.0 is the layout of run p13_eco_fix2 (runs/pass12.rst): the
eco_fix stage in two rounds, the second on the first's extraction and
without taps, with Vt swaps made before the incremental global route, on the
final database of run p10_eco (runs/pass9.rst), whose ECO stages ran on the
routed database of run p5_route. Its last two stages were built by the
committed scripts at commit 768a89d in build/s13 and taken into build/flow (every stage found up
to date by ``make build/flow/final.odb`` with the tools replaced by
``false``), with build/flow/final.gds from ``make gds``. The stages below
them were not: the detailed route of p5_route was ended by hand at iteration
24 (runs/pass4.rst) and the ECO route of p10_eco by a stop file after
iteration 6 (runs/pass9.rst), so ``make`` from a clean checkout does not
rebuild this layout. The flow now ends those routes after the same iterations
by its schedule, and the RTL has changed since (runs/pass13.rst).
``signoff run signoff/timd.toml --release -j 7`` was run on it at commit
768a89d, beside a recording run (``--record -j 7 --out
build/signoff_record``, started two minutes before, which wrote
runs/signoff.csv and ended SIGNOFF OPEN with 24 checks passing and routing,
drc, lvs and slack open on their rows). The release run ended after 1 hour
28 minutes with the verdict::

   SIGNOFF FAIL timd (not signed off): 25 passed; failed: routing, drc, lvs,
   slack; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, so each pending row counts as a
failure here. Every failing check has its row in signoff/pending, brought to
this run's figures after it.

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  placement    4 of 4 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 539 s
   PASS  crossings    3 of 3 items passed, 749 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  rtl          7 of 7 items passed, 1092 s
   PASS  power        3 of 3 items passed, 1730 s
   PASS  parasitics   3 of 3 items passed, 1955 s
   PASS  electrical   19 of 19 items passed, 1955 s
   FAIL  slack        41 of 42 items passed, 1959 s
   PASS  corners      11 of 11 items passed, 1959 s
   PASS  macros       15 of 15 items passed, 1959 s
   PASS  exceptions   3 of 3 items passed, 3443 s
   PASS  constrained  19 of 19 items passed, 3443 s
   PASS  clocks       10 of 10 items passed, 3444 s
   PASS  sdc          22 of 22 items passed, 3444 s
   PASS  ir           2 of 2 items passed, 3705 s
   FAIL  lvs          6 of 7 items passed, 3838 s
   FAIL  drc          3 of 5 items passed, 4873 s
   FAIL  routing      3 of 19 items passed, 5263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Figures
-------

From build/signoff/timd/report.json and the run's log:

- power on the workload at TT: 68.26 mW over the bench's workload (3,585 ns);
  the ten macros 41.43 mW of it
- static IR drop: 1.99% (13.9 mV) worst, on VDD; VSS 1.05% (7.32 mV)
- setup -64.4 ps at SS (111 of 52,574 endpoints, 0.941 ns in all), +85.7 ps
  at TT, +154.7 ps at FF (func); hold +8.4 ps at SS, +5.6 ps at TT and
  +1.0 ps at FF in both modes
- clock arrival at the registers, mean: 520.7 ps at SS, 385.6 ps at TT,
  309.9 ps at FF; port registers within 43.3 ps at SS (0 of 703 over);
  clock slew 47.7 ps at TT, no pin over 60 ps
- 23,008 um2 of cells, 1,403,332 um of signal wire; router checker markers
  46, trace shorts 16; drc violations 3
- bench: latency 50 cycles, 104 cycles a 16x16 CU, 8 lanes

What failed and why
-------------------

- slack: setup -64.4 ps at SS in func, worst from the u_fetch state[1] copy
  to the cand_addr[16] copy, through the last winding run of four BUFx12f
  behind u_fetch/_15934_ (runs/pass12.rst). Hold passes at every corner.
- routing: 3 of 19 items pass: 46 checker markers and 16 shorts, all but
  five at the coef nets into the u_pred_bank of both banks (x = 28 to 54 um,
  y = 36 to 53 um), where the block's pin density is highest; three metal
  spacings at the macro row's pins and one at an obstruction; no open. The
  eco_fix2 route ended after 2 repair steps with 50 violations.
- lvs: 13 shorts, no open, at the coef nets.
- drc: 3 violations (two M4 spacings and one V4 spacing) on the deck's
  sampled windows, at markers on the coef nets, the same as on p12_eco_fix.

equiv passes; the u_desc_in/header[58] register drives 42 loads through the
buffer that took its copy's loads, over the specification's 24, which our
register-loads check reports (runs/own_checks.rst).

The release before
------------------

Release 1.0 had been declared on run p12_eco_fix (commit d33d5e7,
runs/pass11.rst): SIGNOFF FAIL with 25 checks passing; setup -66.7 ps at SS
(134 endpoints, TNS -1.135 ns), hold +8.1, +5.4 and +1.0 ps at SS, TT and
FF, 72 checker markers and 22 trace shorts (at the coef nets and at
u_template_store's entry clocks), LVS 16 shorts, DRC 3; 1 hour 19 minutes.


Release 1.0 had been declared on run p11_eco_fix (commit dc5f65e,
runs/pass10.rst): SIGNOFF FAIL with 23 checks passing; setup -61.1 ps at SS
(183 endpoints, TNS -3.49 ns), hold +8.2, +5.5 and +1.0 ps at SS, TT and FF,
no slew pin over, 93 checker markers and 23 shorts, LVS 16 shorts, DRC 3,
equiv 149 registers undecided, electrical failing only on its stale pending
row; 1 hour 27 minutes.


Release 1.0 had been declared on run p10_eco (commit 324061d,
runs/pass9.rst), whose release run ended SIGNOFF FAIL with 22 checks
passing, failing equiv, routing, drc, lvs, slack, electrical and clocks (the
last only on its stale pending row): setup -61.1 ps at SS (183 endpoints,
TNS -3.47 ns), hold +1.8, +0.8 and -5.6 ps at SS, TT and FF (4 endpoints at
FF, g_bank[1].u_ref_shift registers behind the reference gate), slew over
0.32 ns at SS on 4 pins (worst 0.3254 ns, the loads of
u_template_store/_09840_), clock slew 47.4 ps at TT, 78 checker markers and
20 trace shorts, 14 LVS shorts, 3 DRC violations and the same equiv miss.


Release 1.0 had been declared on run p9_eco (commit 1c56299,
runs/pass8.rst), whose release run ended SIGNOFF FAIL with 22 checks
passing, on the same seven checks: setup -65.5 ps at SS (195 endpoints,
TNS -3.71 ns), hold -17.3, -21.8 and -24.1 ps at SS, TT and FF (7, 26 and
289 endpoints, behind the two clock gates that its clock-slew step had put
behind a buffer), electrical passing, clock slew 69.4 ps at TT on 10 pins,
70 checker markers and 23 trace shorts, 14 LVS shorts, 3 DRC violations and
the same equiv miss.

Release 1.0 had been declared on run p8_eco (commit 4af0f2e,
runs/pass7.rst), whose release run ended SIGNOFF FAIL with 22 checks
passing, on the same seven checks: setup -60.9 ps at SS (181 endpoints,
TNS -3.43 ns), hold passing at every corner (+6.7, +5.8, +1.7 ps at SS, TT,
FF), slew over on 5 pins at SS (worst 0.353 ns, behind scan flops), clock
slew 111.9 ps at TT on 39 pins, 101 checker markers and 46 trace shorts
(most where the comb-guided u_ref_shift clock trunk crossed
g_bank[0].u_ref_shift), 19 LVS shorts, 14 DRC violations and the same
equiv miss.


Release 1.0 had been declared on run p7_eco (commit ada4b30,
runs/pass6.rst), whose release run ended SIGNOFF FAIL with 22 checks
passing, on the same seven checks: setup -78.4 ps at SS (200 endpoints,
TNS -3.57 ns) behind a delay cell of the ECO's hold step, hold passing at
every corner, slew over on 257 pins at SS, 3 at TT and 3 at FF (worst
0.510 ns), clock slew 110.9 ps at TT on 41 pins, 45 checker markers and 25
trace shorts, 9 LVS shorts, 2 DRC violations and the same equiv miss.

Release 1.0 had first been declared on run p6_eco (commit 32d10a8,
runs/pass5.rst), whose release run ended SIGNOFF FAIL with 19 checks
passing: setup -75.9 ps at SS (376 endpoints, 9.95 ns in all), hold
-175.7 ps at FF on 14 endpoints at the split u_fetch leaves, slew over on
255 pins at SS (worst 0.577 ns at the split leaves' new buffers), clock
slew 172.3 ps at TT on 42 pins, 33 checker markers and 11 trace shorts, 10
LVS shorts, 1 DRC violation, the same equiv miss, and rtl and ir failing
only on stale pending rows (both removed then). Its record check failed
because runs/signoff.csv still held the first pass. Run p7_eco replaces it.
