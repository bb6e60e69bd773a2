Release 1.0 sign-off run
========================

Release 1.0 is the layout of run p6_eco (runs/pass5.rst): the fifth pass's
ECO stages on the routed database of run p5_route, built by the committed
scripts at commit 32d10a8 in build/s6 and taken into build/flow (make then
found every stage up to date), with build/flow/final.gds from ``make gds``.
``signoff run signoff/timd.toml --release -j 8`` was run on it at that
commit (a first attempt with ``--record`` added stopped at once: a release
run may not write the record). It ended after 1 hour 40 minutes with the verdict::

   SIGNOFF FAIL timd (not signed off): 19 passed; failed: equiv, rtl, routing,
   ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The release bars leave nothing open, so each pending row counts as a
failure here, and a row whose check now passes fails as stale (``rtl`` and
``ir``: both rows are removed with this record).

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 63 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  crossings    3 of 3 items passed, 272 s
   PASS  gatesim      24 of 24 items passed, 526 s
   ERROR equiv        5 of 6 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 543 s
   FAIL  lvs          6 of 7 items passed, 940 s
   PASS  placement    4 of 4 items passed, 1270 s
   FAIL  rtl          7 of 8 items passed, 1517 s
   FAIL  drc          3 of 4 items passed, 1630 s
   PASS  power        3 of 3 items passed, 2039 s
   PASS  grid         7 of 7 items passed, 2108 s
   FAIL  electrical   13 of 19 items passed, 2800 s
   PASS  parasitics   3 of 3 items passed, 2803 s
   FAIL  slack        35 of 42 items passed, 2809 s
   PASS  corners      11 of 11 items passed, 2809 s
   FAIL  ir           2 of 3 items passed, 3021 s
   PASS  exceptions   3 of 3 items passed, 4856 s
   FAIL  clocks       8 of 10 items passed, 4857 s
   PASS  constrained  19 of 19 items passed, 4857 s
   PASS  sdc          22 of 22 items passed, 4857 s
   PASS  macros       15 of 15 items passed, 4936 s
   FAIL  routing      3 of 13 items passed, 5999 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 20 items passed, 0 s

Figures
-------

From build/signoff/timd/report.json:

- power on the workload at TT: 67.66 mW (internal 43.75, switching 9.09,
  leakage 1.62 mW; clock 8.51, sequential 10.39, combinational 7.33, macros
  41.43 mW), over the bench's 3,585 ns workload (242.6 nJ)
- static IR drop: 1.99% (13.9 mV) worst, on VDD; VSS 1.05% (7.3 mV)
- setup -75.9 ps at SS, +83.5 ps at TT, +154.3 ps at FF (func); hold
  -147.0, -165.2, -175.6 ps at SS, TT, FF
- clock arrival at the registers, mean: 520.9 ps at SS, 385.9 ps at TT,
  310.3 ps at FF; skew 284.3 ps; port registers within 46.0 ps; clock slew
  172.3 ps at TT
- 152,553 placed cells, 22,967 um2 of cells, 1,404,815 um of signal wire,
  1,961,212 vias; router checker violations 33; drc violations 1
- bench: latency 50 cycles, 104 cycles a 16x16 CU, 8 lanes; coverage 99.1%
  of lines and 98.8% of branches; mutants 96.7%, control mutants 100%

What failed and why
-------------------

- slack: setup -75.9 ps at SS (376 endpoints, 9.95 ns in all), worst from
  u_fetch's state[1] copy to the cand_addr copies; hold -147.0 ps at SS,
  -165.2 ps at TT and -175.7 ps at FF on 9, 10 and 14 endpoints, all scan
  inputs and data inputs of u_fetch line-buffer registers on the split
  clock leaves (runs/pass5.rst), in both modes.
- electrical: slew over 0.32 ns on 255 pins at SS, 5 at TT, 4 at FF; the
  worst are the inputs of eco_clkbuf_2 and eco_clkbuf_5 (0.577 and
  0.565 ns at SS), the new buffers of the split leaves.
- lvs: 10 shorts, no open, among them VDD and clock nets of
  u_template_store entries, coef[108] to coef[468] and coef[496] to a
  u_pred_bank net: at the router's leftover violations.
- drc: 1 violation, V4 spacing (33 nm) at (42.13, 48.16); the other items
  pass.
- equiv: 149 of 24,903 registers undecided, all with the copy of
  u_desc_in/header[58] (signoff/pending).
- rtl: passes on its items; it fails here only because its pending row was
  still listed.
- ir: passes (VDD 1.99%, VSS 1.05%); it fails here only because its
  pending row was still listed.
- routing: 3 of 13 items pass; the router's checker finds 33 markers
  (cut spacing on V4, end-of-line keep-outs and spacings on M2, metal
  spacing on M2 to M5, 11 shorts on M2 and M3), mostly in g_bank[0]'s
  u_pred_bank region and at u_template_store's clock nets, with three M4
  spacings at SRAM pins of the macro row.
- record: the figures differ from runs/signoff.csv, which holds the first
  pass's run (setup -180.9 ps recorded against -75.9 ps now); a release
  run may not write the record, and no recording run was made.
