Release 1.0 sign-off run
========================

Release 1.0 is the layout of run p12_eco_fix (runs/pass11.rst): the eco_fix
stage, with the setup edits and the merged register copy of the eleventh
pass, on the final database of run p10_eco (runs/pass9.rst), whose ECO
stages ran on the routed database of run p5_route. It was built by the
committed scripts at commit ba69976 in build/s12 and taken into build/flow
(every stage found up to date by ``make build/flow/final.odb`` with the
tools replaced by ``false``), with build/flow/final.gds from ``make gds``.
``signoff run signoff/timd.toml --release -j 7`` was run on it at commit
d33d5e7 (ba69976 with the equiv pending row removed), beside a recording run
(``--record -j 7 --out build/signoff_record``, started two minutes before,
which wrote runs/signoff.csv and ended SIGNOFF OPEN with 24 checks passing
and routing, drc, lvs and slack open on their rows). The release run ended
after 1 hour 19 minutes with the verdict::

   SIGNOFF FAIL timd (not signed off): 25 passed; failed: routing, drc, lvs,
   slack; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, so each pending row counts as a
failure here. Every failing check has its row in signoff/pending, brought to
this run's figures after it.

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 61 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        15 of 15 items passed, 99 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  crossings    3 of 3 items passed, 725 s
   PASS  grid         7 of 7 items passed, 988 s
   PASS  rtl          7 of 7 items passed, 1021 s
   PASS  power        3 of 3 items passed, 1718 s
   PASS  macros       15 of 15 items passed, 1719 s
   FAIL  lvs          6 of 7 items passed, 1841 s
   PASS  electrical   19 of 19 items passed, 1922 s
   PASS  parasitics   3 of 3 items passed, 1925 s
   FAIL  slack        41 of 42 items passed, 1928 s
   PASS  corners      11 of 11 items passed, 1928 s
   FAIL  drc          3 of 5 items passed, 2464 s
   PASS  exceptions   3 of 3 items passed, 3503 s
   PASS  constrained  19 of 19 items passed, 3504 s
   PASS  clocks       10 of 10 items passed, 3504 s
   PASS  sdc          22 of 22 items passed, 3504 s
   PASS  ir           2 of 2 items passed, 3685 s
   FAIL  routing      3 of 24 items passed, 4739 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Figures
-------

From build/signoff/timd/report.json and the run's log:

- power on the workload at TT: 68.25 mW over the bench's workload
- static IR drop: 1.99% (13.9 mV) worst, on VDD; VSS 1.05% (7.32 mV)
- setup -66.7 ps at SS (134 of 52,574 endpoints, 1.135 ns in all), +83.5 ps
  at TT, +155.2 ps at FF (func); hold +8.1 ps at SS, +5.4 ps at TT and
  +1.0 ps at FF in both modes
- clock arrival at the registers (sink rows of timing/func/CORNER/sta.tsv,
  25,770 sinks), mean: 520.5 ps at SS, 385.5 ps at TT, 309.9 ps at FF;
  482.5 to 632.2 ps at SS; port registers within 43.6 ps at SS (0 of 703
  over); clock slew 47.5 ps at TT, no pin over 60 ps
- 23,006 um2 of cells, 1,403,490 um of signal wire; router checker markers
  72, trace shorts 22; drc violations 3
- bench: latency 50 cycles, 104 cycles a 16x16 CU, 8 lanes

What failed and why
-------------------

- slack: setup -66.7 ps at SS in func, worst from the u_fetch state[1] copy
  to the cand_addr[16] copy, through the net of u_fetch/_15934_, which the
  eco_fix plan's four taps loaded to 39 fF (runs/pass11.rst). Hold passes
  at every corner.
- routing: 3 of 24 items pass: 72 checker markers and 22 shorts, most at
  the coef nets into the u_pred_bank of both banks (x = 28 to 54 um,
  y = 36 to 53 um) and at u_template_store's entry clock nets and their
  neighbours (x = 98 to 103 um, y = 80 to 84 um); no open. The eco_fix
  route ended after 2 repair steps with 85 violations.
- lvs: 16 shorts, no open, at the same places.
- drc: 3 violations (two M4 spacings and one V4 spacing), each on a marker
  that the ECO routes left at the coef nets.

equiv passes: the function loads of the u_desc_in/header[58] copy now hang
on the original behind a buffer, so that register drives 42 loads through
it, over the specification's 24, which our register-loads check reports
(runs/own_checks.rst, runs/pass11.rst).

The release before
------------------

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
