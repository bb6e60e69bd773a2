Release 1.0 sign-off run
========================

Release 1.0 is the layout of run p8_eco (runs/pass7.rst): the seventh pass's
ECO stages on the routed database of run p5_route, built by the committed
scripts at commit 4af0f2e in build/s8 and taken into build/flow (every
stage found up to date by ``make build/flow/final.odb`` with the tools
replaced by ``false``), with build/flow/final.gds from ``make gds``.
``signoff run signoff/timd.toml --release -j 7`` was run on it at commit
4af0f2e, beside a recording run (``--record -j 7 --out
build/signoff_record``, started a minute before, which wrote runs/signoff.csv
and ended SIGNOFF OPEN with 21 checks passing). The release run ended after
2 hours 10 minutes with the verdict::

   SIGNOFF FAIL timd (not signed off): 22 passed; failed: equiv, routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The release bars leave nothing open, so each pending row counts as a
failure here. Every failing check has its row in signoff/pending; the rows
were brought to this run's figures after it.

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        15 of 15 items passed, 136 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 307 s
   FAIL  lvs          6 of 7 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 896 s
   ERROR equiv        5 of 6 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1161 s
   FAIL  drc          3 of 9 items passed, 2032 s
   PASS  rtl          7 of 7 items passed, 2302 s
   PASS  placement    4 of 4 items passed, 2375 s
   PASS  grid         7 of 7 items passed, 2575 s
   PASS  crossings    3 of 3 items passed, 2770 s
   FAIL  electrical   17 of 19 items passed, 3096 s
   PASS  parasitics   3 of 3 items passed, 3103 s
   FAIL  slack        41 of 42 items passed, 3110 s
   PASS  corners      11 of 11 items passed, 3111 s
   PASS  exceptions   3 of 3 items passed, 5538 s
   FAIL  clocks       8 of 10 items passed, 5539 s
   PASS  constrained  19 of 19 items passed, 5539 s
   PASS  sdc          22 of 22 items passed, 5539 s
   PASS  power        3 of 3 items passed, 5864 s
   PASS  macros       15 of 15 items passed, 5866 s
   PASS  ir           2 of 2 items passed, 6405 s
   FAIL  routing      3 of 24 items passed, 7746 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Figures
-------

From build/signoff/timd/report.json:

- power on the workload at TT: 68.25 mW (internal 44.17, switching 9.25,
  leakage 1.62 mW; clock 9.10, sequential 10.38, combinational 7.34, macros
  41.43 mW), over the bench's 3,585 ns workload
- static IR drop: 1.99% (13.9 mV) worst, on VDD; VSS 1.05% (7.32 mV)
- setup -60.9 ps at SS (181 of 52,574 endpoints, 3.427 ns in all), +84.4 ps
  at TT, +155.9 ps at FF (func); hold +6.7, +5.8, +1.7 ps at SS, TT, FF in
  both modes
- clock arrival at the registers, mean: 520.0 ps at SS, 385.0 ps at TT,
  309.3 ps at FF; skew 149.4 ps; port registers within 46.9 ps at SS (0 of
  703 over); clock slew 111.9 ps at TT, 39 pins over 60 ps
- 152,853 placed cells, 22,998 um2 of cells, 1,403,587 um of signal wire,
  1,962,604 vias; router checker violations 101; drc violations 14
- bench: latency 50 cycles, 104 cycles a 16x16 CU, 8 lanes; coverage 99.1%
  of lines and 98.8% of branches; mutants 96.7%, control mutants 100%

What failed and why
-------------------

- slack: setup -60.9 ps at SS in func, worst from the u_fetch state[1] copy
  to the cand_addr[16] copy, whose own launched paths leave no room for a
  later clock; u_best_two param2 follows. The delay cell that gave p7_eco's
  worst path is gone (runs/pass7.rst). Every hold item passes.
- electrical: slew over 0.32 ns on 5 pins at SS (from 257 on p7_eco), worst
  0.353 ns at u_template_store/_14497_/A1, inputs that scan flops drive; the
  ECO's slew step leaves registers at their size. TT and FF pass.
- clocks: 39 clock pins over 60 ps at TT, worst 111.9 ps at
  rst_blend$_DFF_P_$clone21/CLK, 36 of them on ten u_fetch gated leaves;
  port-register skew passes at every corner.
- routing: 3 of 24 items pass: 101 checker markers and 46 shorts, most where
  the comb-guided clock trunk of g_bank[1].u_ref_shift and its leaf cross
  g_bank[0].u_ref_shift (x = 195 to 208 um, y = 63 to 64 um), the rest in
  g_bank[0].u_pred_bank (x = 28 to 50 um, y = 37 to 53 um); no open. The ECO
  route was ended after 7 repair steps with 174 violations.
- lvs: 19 shorts, no open, at the same places.
- drc: 14 violations in 6 rules (M4.S.1, M4.S.2, M5.S.2, V4, V5 and V6
  spacing), each on a marker that the ECO route left.
- equiv: 149 of 24,903 registers undecided, all with the copy of
  u_desc_in/header[58], a stored bit that every write clears
  (signoff/pending, runs/pass7.rst).

Against the release run on p7_eco, setup (-78.4 to -60.9 ps, TNS 3.57 to
3.43 ns) and slew (257 to 5 pins) improved; the layout's router leftovers
grew (45 to 101 markers, 25 to 46 shorts, LVS 9 to 19, DRC 2 to 14), all at
the same two places. The failing checks are the same seven.

The release before
------------------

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
