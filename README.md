# lecco-timd

`timd` is the template-matched intra mode fusion predictor of the luma path of a 4K60 video decoder. For each coding
unit from 4x4 to 32x32 it predicts the CU's template with up to eight candidate angular modes, scores them by SATD
against the reconstructed template, and blends the predictions of the best two with cost-inverse weights. It is one
flat ASAP7 macro with ten SRAM macros in an L-shaped outline, clocked at 1.0 GHz.

<img src="runs/routed.png" width="320" alt="routed layout">

The design is not signed off, and no layout of the RTL at this commit has been finished. The RTL and constraints
differ from those of the released layout: every input of the descriptor, reconstruction and line-buffer streams is
captured by a register with nothing in front of it, reconstruction blocks move at one a cycle, the fetch no longer
holds back 4x4 CUs whose reference lines need substitution, and the scan enable is timed in shift mode
(runs/pass13.rst); the sequencer counts a beat's departure from the output FIFO one cycle later, from a register, so
that `pred_ready` reaches only the output FIFO's registers in the same cycle, and the fetch plan compiles in Icarus
Verilog, so that the four-state reset check runs on the RTL (runs/pass17.rst). The bench, coverage and mutants pass on it.

Run p18, `make signoff` from a clean checkout of commit d8ad2d6 (this RTL), is the layout of this RTL under way. Its
global route did not converge with a quarter of M3 to M7 held back (73 of 100 extra iterations after 2 h 40 min) and
was run again, by `make`, with the fifth of commit 5513038: no overflow after 12 extra iterations, setup -174.2 ps
(TNS -132.5 ns) on the routed estimates. Its detailed route was running when this commit was made; the ECO stages,
the GDS, the views, the sign-off run and the own checks have not run on it (runs/pass17.rst). `make signoff` goes on
from the last stage whose inputs are unchanged.

The last finished layout is run p17's, `make` from synthesis on a clean build of the RTL at commit 7f54baa. It lacks
the last two RTL changes: `pred_ready` reaches u_seq's credit register in the same cycle, and the fetch plan does not
compile in Icarus Verilog. Its `make signoff` went through both eco_fix rounds (setup -111.5 ps at SS, hold -24.7 ps
at FF on our extraction), the GDS and the views, then stopped at the views check, which wanted the case analysis on
`scan_en` that the shift constraints no longer have (mended in commit 3cfc6c7; its views pass the mended check). Its
`signoff run` was started by hand, with its own output folder, and gives SIGNOFF FAIL (runs/pass17.rst). It is not
released. The current RTL's table gives run p18's figures through the global route and run p17's after it.

Release 1.0 is the layout of run p13_eco_fix2 (runs/pass12.rst) of the RTL at commit 318b938, judged by
`signoff run signoff/timd.toml --release`: SIGNOFF FAIL, 25 checks pass; routing, drc, lvs and slack fail
(runs/release.rst). It predates the changes above: its port paths pass through logic, `pred_ready` reaches the
sequencer, its reconstruction port takes a block every other cycle, its edge CUs take up to 58 cycles, its scan enable
is untimed. It is not what `make` rebuilds. Its detailed route (run p5_route) was ended by hand at iteration
24, and the routes of its ECO stage (run p10_eco) by a stop file after iteration 6. The committed flow ends those
routes after the same iterations by its own schedule (flow/route_steps.tcl), with the thread count of those runs,
but on the current RTL. One edit of the eco_fix stage serves only the release's netlist: the loads of the
u_desc_in/header[58] copy moved onto the original (flow/eco_fix_plan.tcl, run at commit 768a89d). The clone stage of
the current RTL copies the same register (one copy, 44 sinks, in run p17's clone report), and the step moves that copy's
loads in the same way.

## Targets and results

The current RTL, bench and constraints:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, 12 runs, bit-exact against the model | pass | pass | `make function` at commit d8ad2d6 and `make ci` on a clean clone of it, runs/pass17.rst |
| Latency, 4x4 CU, 8 candidates, every position | at most 26 + 192/LANES = 50 | 49 over 3,381 measured CUs at all 1,024 positions with codes that cut the lines short, one of them with a CU queued behind | bench run `latency`, `FIGURE latency4_cycles` |
| Latency at six and twelve lanes | at most 58 and 42 | 58 and 42 | bench run `latency` with `LANES` changed in a copy, runs/pass17.rst |
| 16x16 CUs with 8 candidates | 832/LANES, rounded up: 104 (139 at six, 70 at twelve lanes) | 104 (139 at six, 70 at twelve lanes) | bench run `workload`, `FIGURE cu16_cycles`, runs/pass17.rst |
| Reconstruction blocks and line-buffer words | one a cycle while nothing holds them | 1.000 and 1.000 | bench run `latency`, `FIGURE recon_blocks_per_cycle`, `FIGURE lb_words_per_cycle` |
| Inputs registered at the port | every input of the three streams straight to a register | pass (11 ports; `pred_ready` through the one AND gate that interface.rst gives, and in the same cycle into the output FIFO's registers only) | `make check-port-registers` |
| No control output unknown after reset, four-state RTL simulation | pass | pass: none unknown in 503 cycles, 2 prediction beats (Icarus Verilog 13.0) | `make check-reset-x-rtl` |
| Scan enable timed in shift mode | every SE pin timed from `scan_en` | pass, 26,252 pins; worst setup +2,142.4 ps, hold +73.7 ps with ideal clocks | `make check-scan-enable` on the stitched database of the `make final` run, runs/pass13.rst |
| Coverage | 90% lines and branches | 99.55% lines, 99.26% branches | `make function` at commit d8ad2d6, runs/pass17.rst |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (survivors 1 and 29; 97 proved equivalent in this run, left undecided in some earlier ones) | `make function` at commit d8ad2d6, runs/pass17.rst |
| Lanes a bank | 6, 8 or 12, nearest 50,000 cells | 8 | runs/synth_lanes8.rst |
| Size | about 50,000 cells | 138,474 cells, 27,235 um2 with the ten macros (about 18,808 um2 of standard cells; off plan) | synthesis of run p18 (`make` at commit d8ad2d6), runs/pass17.rst |
| Setup slack after detailed placement, func, SS, ideal clocks | at least 0 at sign-off; reported here | -186.8 ps (TNS -273.9 ns) | run p18, runs/pass17.rst |
| Setup slack after the clock tree, func, placement estimates | at least 0 at sign-off; reported here | -198.2 ps (TNS -345.3 ns); 1,276 hold buffers | run p18, runs/pass17.rst |
| Setup slack at global route, func, routed estimates | at least 0 at sign-off; reported here | -174.2 ps (TNS -132.5 ns); no overflow after 12 extra iterations | run p18 (`make` at commit 5513038), runs/pass17.rst |
| Detailed route (RTL before the last two changes) | no violation | 4 violations after 25 iterations, 1 h 41 min at 14 threads | run p17, runs/pass16.rst |
| Setup and hold slack after both eco_fix rounds (RTL before the last two changes), func, own extraction | at least 0 at sign-off; reported here | setup -111.5 ps at SS (TNS -3.94 ns); hold +11.1 ps at SS, -24.7 ps at FF; the sign-off's own timing: setup -111.6 ps at SS (109 endpoints), hold -24.7 ps at FF (70) | run p17, runs/pass17.rst |

Release 1.0 (run p13_eco_fix2, RTL of commit 318b938):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Release 1.0: `signoff run signoff/timd.toml --release` | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; routing, drc, lvs and slack fail, each on its pending row | commit 768a89d, runs/release.rst |
| Setup and hold, extracted, both modes | at least 0 | setup -64.4 ps at SS (111 endpoints, TNS -0.941 ns); hold +8.4 ps at SS, +5.6 ps at TT, +1.0 ps at FF | `slack` |
| Slew, capacitance, fanout | within limits | pass at every corner in both modes | `electrical` |
| Clock slew at the registers, TT | at most 60 ps | 47.7 ps, no pin over | `clocks` |
| Port registers from the mean clock arrival | within 30 ps (plan) | miss: 43.3 ps at SS (the sign-off's own bar of 50 ps passes) | `clocks`, runs/release.rst |
| Static IR drop | at most 2% a rail | VDD 1.99% (13.9 mV), VSS 1.05% (7.32 mV) | `ir` |
| Power on the workload | reported | 68.26 mW at TT on the bench workload (3,585 ns); the ten macros 41.43 mW of it | `power` |
| DRC and LVS | clean | DRC 3 violations (M4 and V4 spacing), each on a router leftover; LVS 13 shorts, no open | `drc`, `lvs` |
| Routing check | no marker, open or short | 46 markers, 16 shorts, no open; all but five at the coef nets into the u_pred_bank of both banks | `routing` |
| Equivalence | proved | rtl and equiv pass | `rtl`, `equiv` |
| SLVT share | at most 25% | 8.80% | `make own-checks`, runs/own_checks.rst |
| Register loads | at most 24 | fail: u_desc_in/header[58] drives 42 loads; every other register at most 24 | `make own-checks`, runs/own_checks.rst, runs/clone_report.rst |
| Utilization over the L | 52% at the floorplan; the final figure is reported | floorplan 52.39% (taps included), final 60.08% | `make own-checks` |
| Scan shift through 16 chains, final netlist | pass | pass, 25,768 flops | `make own-checks`, runs/own_checks.rst |

runs/runs.csv has every run of the flow and runs/pass2.rst to runs/pass15.rst the passes that led here.

What is closed: on the current RTL, the bench, coverage and mutants, the latency at every position and the
throughput at six, eight and twelve lanes, the port registers, the port rates and the scan enable's constraints; on
release 1.0, hold at every corner, slew, capacitance and fanout, clock slew, the RTL comparison and equivalence,
static IR drop, power, the grid, placement and parasitics checks, the GDS and the hand-off views with their own
check, and our own scripts but register loads. What is open (signoff/pending has each sign-off miss with its figure
and cause):

- A layout of the current RTL. Run p18 of `make signoff` reached the detailed route (runs/pass17.rst): 71
  minutes from synthesis to the clock tree and 34 minutes of global routing with the current settings. On run
  p17 the stages after it took: detailed route 1 h 41 min, fill 2 min, eco_vt 13 min, ECO 45 min, the two eco_fix
  rounds 1 h 12 min, GDS and views about 20 min, and the sign-off run over 2 hours at -j 7 beside other runs. The
  hand-off views, the clone report and the own checks are of release 1.0 until that layout exists; on run p17's
  layout the own checks fail reset-x (its RTL leg, on that RTL's fetch plan) and register loads
  (u_desc_in/header[58], 45 loads), and scan shift, SLVT share (10.99%) and utilization (60.67% final) pass.
- Release 1.0 misses: setup -64.4 ps at SS (nine attempts in signoff/pending; the fix at the cause is u_fetch's
  placement); routing 46 markers and 16 shorts, LVS 13 and DRC 3 at the coef nets of the u_pred_bank of both banks,
  where the pin density is highest (five attempts; the fix at the cause is a lower density there at placement);
  its desc_valid and recon_valid port paths missed setup by 38.6 and 1.2 ps, which the port registers of the
  current RTL remove.
- The port registers' 30 ps window of the plan: 43.3 ps at SS on release 1.0. The sign-off's clocks check measures
  it against its own bar of 50 ps; the project has no check of its own at 30 ps, so the figure stands here as a miss.
- Register loads: u_desc_in/header[58] drives 42 loads on release 1.0 (our register-loads check fails on it). Its
  copy made equiv leave 149 registers undecided (runs/pass7.rst), and the eleventh pass moved the copy's loads onto
  the original. Both hold only with an RTL change (the bit need not be stored), which was not part of this pass. The
  current RTL's clone stage makes the same copy and the eco_fix stage moves its loads the same way, so the same miss
  is to be expected on its layout. On run p17's layout, with the move, equiv passes and register loads fails
  (45 loads); whether equiv would pass without the move has not been tried.
- Mutants: #29 (rtl/timd_fetch.sv, the CU lines' second fill cycle always taken) survives. It makes a fetch that
  ends in a fill cycle one cycle longer, which delays only a CU without template blocks (25 to 26 cycles against
  50) and the release of a held first block; no figure of the specification bounds those cycles. #1 survives and
  is proved harmless by `make check-seq-reload`. #97 of the control draw (an unused queue slot's address load in
  u_recon_in) is proved equivalent by the sign-off in some runs and left undecided in others.
- Router memory: 44.7 GB at most in the eco_fix routes of release 1.0, near the machine's 48 GB.
- Clock gate input slew: u_filter_table's clock gate takes its clock over 67 um of wire (83.1 ps at SS on the fill
  stage's extraction of release 1.0, runs/pass9.rst); the sign-off's clocks check passes.
- The design is 2.8 times the plan's 50,000 cells. `LANES = 8` is the nearest of 6, 8 and 12 (six lanes
  synthesized larger, because a six-lane bank needs a second window). The limit of 150,000 synthesized cells holds.

## RTL freeze

The RTL and the outline were frozen at commit 5ff94a3. Later RTL changes each answer a report or a failing test:
commit 843f1ee has lb_valid select lb_in's next ready last (a sequential equivalence run proved the new module equal
to the old one, runs/pass3.rst), and the thirteenth pass (runs/pass13.rst) changes the port units, the fetch, the
sequencer's template order and the job word for the port registers, the port rates and the latency at every
position. The outline is sized for 52% utilization over the L from the measured areas:

| Figure | Value |
|---|---|
| Standard-cell area, synthesis at eight lanes | 18,943 um2 (runs/synth_lanes8.rst); 18,967 um2 on the current RTL (thirteenth pass) |
| Macro area, ten fakeram macros | 8,427 um2 |
| L area | 52,622 um2 |
| Box, 1.4:1 | 303.48 x 216.81 um |
| Notch, northeast corner | from (182.09, 108.27), 121.39 x 108.54 um |
| West part, macro row | 182.09 um wide (at least 133 um needed) |

## Test command

    make ci

On a clean clone with an empty HOME it took 29 minutes at commit d8ad2d6, beside two layout runs at 14 threads (17
to 22 minutes alone on earlier commits). It runs the model's self-checks, `signoff run signoff/timd.toml --only
lock,design,bench,coverage,mutants`, the port-register check and its planted faults, the four-state reset
simulation of the RTL and its planted fault, the sequencer reload proof and
its planted fault (SymbiYosys), the name lookups of the ECO stages and their routes' retry after a pin without an access point, on a small netlist, each with its planted fault, synthesis and the physical flow through scan stitching, the floorplan check, the
scan-enable check and their planted faults, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and calls it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys,
Verilator, Icarus Verilog 13.0 (first on the path; 12.0 cannot compile rtl/timd_ref_shift.sv, whose constant
functions call the package's), KLayout and Python 3.

The detailed router's memory does not depend on its thread count. With the router's usual clips of 7 gcells it
needed 48 GB in its first iteration; flow/route_steps.tcl runs it in steps on clips of 14 gcells while 2,000 or more
violations remain, which peaked at 41.6 GB at 14 threads (run p5_route, runs/pass4.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan.rst (specification, floorplan, clocking), interface.rst (ports and function), integration.rst (views and use), design_review.rst |
| rtl/ | SystemVerilog, one module per file; `LANES` in timd_pkg.sv |
| tb/ | top-level bench and local simulation models |
| model/ | reference model, case generator and its self-checks |
| tests/cases/ | bench cases, generated by model/gen_cases.py; flow/ the netlist of the ECO stages' tests |
| tests/flow/ | tests of the ECO stages' name lookups and route retry |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| checks/ | our own sign-off scripts and their fault tests |
| signoff/ | locked limits, configuration and open items |
| runs/ | run table, run records, layout picture |

## Make targets

| Target | What it does |
|---|---|
| `make model` | model self-checks |
| `make cases` | regenerates tests/cases/ and fails if it differs from the committed files |
| `make bench` | the bench with Verilator and local models, without signoff |
| `make function` | signoff's lock, design, bench, coverage and mutants |
| `make synth` | ORFS synthesis |
| `make place` | floorplan, power grid, scan swap, global placement, cloning, scan stitching, repair, detailed placement |
| `make check-floorplan` | the floorplan and scan check on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | the floorplan check, the scan-enable check (every SE pin timed from `scan_en` in shift mode), their fault tests and `signoff run --early` on the stitched database (CI) |
| `make check-timer-names` | the ECO stages' lookups of pins, ports and instances by the names that the timer prints (flow/timer_names.tcl) on tests/cases/flow/timer_names.v, and the slew report read back whole; `make fault-timer-names` runs it with the lookups by `sta::find_pin` and `sta::find_instance`, which must fail |
| `make check-route-access` | the ECO routes' retry after a pin without an access point (flow/route_access.tcl), with a stand-in for the router; `make fault-route-access` runs it without the retry, which must fail |
| `make check-port-registers` | every input of the three streams drives only register D pins, `pred_ready` one AND gate, and through it in the same cycle only the output FIFO's registers (tb/port_registers.py); `make fault-port-registers` plants a gate behind `desc_valid` and a register behind `pred_ready`'s gate |
| `make check-reset-x-rtl` | the four-state reset simulation (Icarus Verilog) of the RTL: no control output unknown after reset; `make fault-reset-x-rtl` runs it on a copy whose `pred_valid` passes an unreset register |
| `make cts` | clock tree with SRAM clock buffers, fanout copies and branch balancing, register copy names, scan chains reordered by leaf, then setup and hold repair |
| `make global-route` | hold repair, global route, slew and setup repair on the routed parasitics, antenna check |
| `make route` | detailed route in steps (flow/route_steps.tcl), ended after iteration 24 unless clean before |
| `make final` | fill and extraction; on the extracted wires, Vt swaps, useful skew by buffer chains at capture registers, hold delay cells and wide tie nets split (eco_vt); then the ECO stage: scan enable port buffer, slew and hold repair, comb guides for detoured clock and scan enable nets (flow/detour.tcl), routing of what changed (eco.odb and its extraction); last, on that extraction, delay cells at the hold misses, buffers at the far loads of nets whose slew the wire makes, edits at the causes that the failing setup paths show (taps off winding buffer runs, midpoint buffers, buffer sizes, Vt swaps; flow/eco_fix_setup.py), the u_desc_in/header[58] copy's loads moved onto the original, and their routing, Vt swaps made before the incremental global route so that they keep their wires (eco_fix, writing eco_fix.odb and its extraction); then a second round of the same on that extraction, without taps (eco_fix2); it writes build/flow/final.odb, .def, .v and final.png |
| `make clone-report` | each cloned register's loads and slack on the final database |
| `make gds` | build/flow/final.gds by KLayout, checked against the DEF |
| `make views` | LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode in build/flow/views/, checked |
| `make views-fault` | the views check on planted faults |
| `make own-checks` | our own scripts on the final layout: scan shift, four-state reset, register loads, SLVT share, utilization |
| `make own-checks-faults` | our own scripts on planted faults, each of which must fail |
| `make signoff` | everything above from a clean checkout, `signoff run signoff/timd.toml` and our own scripts; from a clean checkout at least 10 hours on this machine (detailed route 5 h 7 min at 14 threads, eco_vt and ECO stages 3 h 8 min on run p9, the two eco_fix rounds 2 h 13 min on run p13, sign-off run about 1.5 h at -j 7); run p17 went from one through the GDS and the views, and run p18 of the current RTL reached the detailed route (runs/pass17.rst) |
