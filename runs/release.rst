Release 1.0 sign-off run
========================

Release 1.0 is the layout of run p7_eco (runs/pass6.rst): the sixth pass's
ECO stages on the routed database of run p5_route, built by the committed
scripts at commit f9f2d29 in build/s7 and taken into build/flow (every
stage found up to date; detail_route's stamp was renewed by hand, since
flow/route_steps.tcl changed only in its ECO branch), with
build/flow/final.gds from ``make gds``. ``signoff run signoff/timd.toml
--release -j 7`` was run on it at commit ada4b30, beside a recording run
(``--record -j 7 --out build/signoff_record``, started three minutes before,
which wrote runs/signoff.csv and ended SIGNOFF OPEN). The release run ended
after 1 hour 54 minutes with the verdict::

   SIGNOFF FAIL timd (not signed off): 22 passed; failed: equiv, routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The release bars leave nothing open, so each pending row counts as a
failure here. Every failing check has its row in signoff/pending, and no
row is stale.

Checks::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  placement    4 of 4 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  gatesim      24 of 24 items passed, 687 s
   PASS  crossings    3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 753 s
   ERROR equiv        5 of 6 items passed, 868 s
   FAIL  lvs          6 of 7 items passed, 870 s
   FAIL  drc          3 of 5 items passed, 1842 s
   PASS  rtl          7 of 7 items passed, 2055 s
   PASS  power        3 of 3 items passed, 2745 s
   FAIL  electrical   13 of 19 items passed, 3022 s
   PASS  parasitics   3 of 3 items passed, 3025 s
   FAIL  slack        41 of 42 items passed, 3031 s
   PASS  macros       15 of 15 items passed, 3031 s
   PASS  corners      11 of 11 items passed, 3031 s
   PASS  exceptions   3 of 3 items passed, 5119 s
   PASS  constrained  19 of 19 items passed, 5121 s
   FAIL  clocks       8 of 10 items passed, 5121 s
   PASS  sdc          22 of 22 items passed, 5121 s
   PASS  ir           2 of 2 items passed, 5279 s
   FAIL  routing      3 of 17 items passed, 6824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Figures
-------

From build/signoff/timd/report.json:

- power on the workload at TT: 68.24 mW (internal 44.17, switching 9.25,
  leakage 1.62 mW; clock 9.10, sequential 10.38, combinational 7.33, macros
  41.43 mW), over the bench's 3,585 ns workload
- static IR drop: 1.99% (13.9 mV) worst, on VDD; VSS 1.05% (7.33 mV)
- setup -78.4 ps at SS (200 of 52,574 endpoints, 3.565 ns in all), +85.4 ps
  at TT, +155.0 ps at FF (func); hold +6.4, +5.6, +1.7 ps at SS, TT, FF in
  both modes
- clock arrival at the registers, mean: 519.5 ps at SS, 384.6 ps at TT,
  309.0 ps at FF; skew 150.3 ps; port registers within 47.0 ps at SS (0 of
  703 over); clock slew 110.9 ps at TT, 41 pins over 60 ps
- 152,867 placed cells, 23,000 um2 of cells, 1,403,866 um of signal wire,
  1,962,737 vias; router checker violations 45; drc violations 2
- bench: latency 50 cycles, 104 cycles a 16x16 CU, 8 lanes; coverage 99.1%
  of lines and 98.8% of branches; mutants 96.7%, control mutants 100%

What failed and why
-------------------

- slack: setup -78.4 ps at SS in func, worst from u_seq/param_source[1] to
  g_bank[1].u_ref_shift/padded[724], behind a delay cell of eco_vt's hold
  step; the useful skew took TNS from 9.95 to 3.57 ns and the missing
  endpoints from 376 to 200 (runs/pass6.rst). Every hold item passes.
- electrical: slew over 0.32 ns on 257 pins at SS, 3 at TT, 3 at FF; worst
  0.510 ns at g_bank[0].u_ref_shift/_08505_/A2; most are data inputs in the
  two u_pred_bank units, which the ECO's repair on placement estimates does
  not see.
- clocks: 41 clock pins over 60 ps at TT, worst 110.9 ps at
  rst_blend$_DFF_P_$clone21/CLK; port-register skew passes at every corner.
- routing: 3 of 17 items pass: 45 checker markers and 25 shorts, most where
  the comb-guided u_ref_shift clock nets cross g_bank[0].u_ref_shift
  (x = 187 to 203 um, y = 63 um), the rest in g_bank[0].u_pred_bank and at a
  u_template_store clock trunk; no open.
- lvs: 9 shorts, no open, at the same places.
- drc: 2 violations (V4 spacing at (42.13, 48.16), V5 spacing at
  (187.72, 63.57)) on the deck's 137 sampled windows.
- equiv: 149 of 24,903 registers undecided, all with the copy of
  u_desc_in/header[58] (signoff/pending).

The release before
------------------

Release 1.0 had first been declared on run p6_eco (commit 32d10a8,
runs/pass5.rst), whose release run ended SIGNOFF FAIL with 19 checks
passing: setup -75.9 ps at SS (376 endpoints, 9.95 ns in all), hold
-175.7 ps at FF on 14 endpoints at the split u_fetch leaves, slew over on
255 pins at SS (worst 0.577 ns at the split leaves' new buffers), clock
slew 172.3 ps at TT on 42 pins, 33 checker markers and 11 trace shorts, 10
LVS shorts, 1 DRC violation, the same equiv miss, and rtl and ir failing
only on stale pending rows (both removed then). Its record check failed
because runs/signoff.csv still held the first pass. Run p7_eco replaces it.
