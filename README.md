# lecco-timd

`timd` is the template-matched intra mode fusion predictor of the luma path of a 4K60 video decoder. For each coding
unit from 4x4 to 32x32 it predicts the CU's template with up to eight candidate angular modes, scores them by SATD
against the reconstructed template, and blends the predictions of the best two with cost-inverse weights. It is one
flat ASAP7 macro with ten SRAM macros in an L-shaped outline, clocked at 1.0 GHz.

<img src="runs/routed.png" width="320" alt="routed layout">

The design is not signed off. The flow runs from synthesis through the clock tree, global and detailed routing,
fill and an ECO stage to the GDS and the hand-off views, and `make signoff` runs the whole chain, the `signoff`
command and our own scripts. The first pass (runs/route.rst) and its full sign-off run (runs/signoff.rst, SIGNOFF
FAIL) come from the layout of commit 797b8e1 (run eco_v1), routed with only the router's first iteration. The second
pass (runs/pass2.rst) fitted the wire estimates and changed the port buffers, hold cells, clusters, reset bound and
supply grid. The third pass (runs/pass3.rst) finds where the detailed router's memory goes and routes within the
machine, designs the clock tree from the floorplan, reorders the scan chains by clock leaf, renames register copies
so that the RTL comparison pairs them, and shortens the line-buffer ready path. The fourth pass (runs/pass4.rst)
routes that layout in detail within the machine and splits the ECO into a setup stage (Vt swaps chosen on the
extracted wires) and a hold stage, which first splits the clock leaves and tie nets that no repair reached and buffers
the scan enable at its port. No SIGNOFF PASS exists yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, 12 runs, bit-exact against the model | pass | pass | `signoff run --only lock,design,bench`, runs/function.rst |
| Latency, 4x4 CU, 8 candidates | at most 26 + 192/LANES = 50 | 50 (worst: CTU corner) | bench run `latency`, `FIGURE latency4_cycles` |
| 16x16 CUs with 8 candidates | 832/LANES = 104 cycles | 104 | bench run `workload`, `FIGURE cu16_cycles` |
| Lanes a bank | 6, 8 or 12, nearest 50,000 cells | 8 | runs/synth_lanes8.rst |
| Size | about 50,000 cells | 139,076 cells, 18,943 um2 (off plan) | second synthesis, runs/synth_lanes8.rst |
| Coverage | 90% lines and branches | 99.1% lines, 98.8% branches | `signoff run --only coverage`, runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants`, runs/function.rst |
| Placed setup slack, func, SS, 5% OCV, 30 ps | no worse than -50 ps | -23.1 ps (TNS -802 ps), ideal clocks | run place_lanes8_v4, runs/placed.rst |
| Constraints before routing | `signoff run --early` passes | SIGNOFF PARTIAL, 5 checks pass | `make early`, runs/placed.rst |
| Global route overflow | none | none, 37.2% of M2 to M7 tracks used | run grt_v2, runs/route.rst |
| Setup slack, extracted, func, SS | at least 0 | -180.9 ps (TNS -48.6 ns), own extraction | run eco_v1, runs/route.rst |
| Hold slack, extracted, SS and FF | at least 0 | -54.8 ps | run eco_v1, runs/route.rst |
| Setup and hold, second pass, filled layout | at least 0 | setup -152.5 ps (TNS -31.0 ns), hold -29.4 ps | run p2, runs/pass2.rst |
| Static IR drop, grid now in flow/pdn.tcl | at most 2% | VDD 1.58%, VSS 0.97% on the eco_v1 layout with the grid swapped in | `signoff run --only power,ir`, runs/pass2.rst |
| Router violations | none | 109,617 (router stopped after its first iteration) | run route_iter0, runs/route.rst |
| Router memory, no swap | within the 48 GB machine | 41.6 GB peak at 14 threads, no swap (was 47.8 GB in the first iteration) | run p5_route, commit d8cf7d2, runs/pass4.rst |
| Router violations, fourth pass | none | 34 after 25 iterations (73,893 after the first), loop ended by hand at iteration 24 | run p5_route, runs/pass4.rst |
| Clock tree, third pass, SS | skew small, fanout at most 24 | every sink within 86.2 ps, worst tree fanout 24, 821 hold cells after the tree (p3: 8,831) | run p4_cts, commit 89548b4, runs/pass3.rst |
| Setup and hold, third pass, global route | at least 0 | setup -100.9 ps (TNS -50.7 ns), hold -207.7 ps on three u_fetch leaf nets | run p4_grt, commit 6c08b06, runs/pass3.rst |
| Setup and hold, fourth pass, own extraction of the routed layout before the ECO | at least 0 | setup -110.8 ps (TNS -45.2 ns), hold -166.6 ps | run p5_fill, runs/pass4.rst |
| Setup and hold, fourth pass, own extraction after the ECO stages | at least 0 | setup -87.4 ps (TNS -18.1 ns) after 2,624 Vt swaps, hold -154.7 ps on a split u_fetch clock leaf | run p5_eco, commit 3119a6d, runs/pass4.rst |
| Router violations after the ECO route | none | 645 (the ECO route was ended after one repair step) | run p5_eco, runs/pass4.rst |
| Sign-off groups on the fourth pass's final layout | pass | placement, grid and parasitics pass; setup -87.4 ps at SS (734 endpoints), hold -154.7 ps at FF (153 endpoints); slew over on 266 pins at SS (worst 0.589 ns); LVS 45 shorts, no open; routing 3 of 28 items pass (167 shorts); DRC 26 violations | `signoff run --only` by groups on run p5_eco, runs/pass4.rst |
| ECO stages on the third pass's global-route estimates (trial) | at least 0 | setup -96.5 ps (TNS -15.4 ns) after 2,401 Vt swaps; hold +3.0 ps with 341 hold cells after five clock leaves were split; no pin over its slew, capacitance or fanout limit | trial runs on p4_grt, commits d8cf7d2 to 964b54f, runs/pass4.rst |
| Equivalence to the RTL with renamed copies | proved | rtl passes on the clone-stage database and on eco_v1 renamed | `signoff run --only rtl`, runs/pass3.rst |
| Gate simulation of the final netlist | pass | 24 of 24 | full sign-off run, runs/signoff.rst |
| Port registers from the mean clock arrival | within 30 ps, every corner | pass | full sign-off run, `clocks` |
| Clock slew at the registers, TT | at most 60 ps | 156.8 ps, 65 of 25,753 pins over | full sign-off run, `clocks` |
| Static IR drop, each rail | at most 2% | VDD 5.83%, VSS 3.31% | full sign-off run, `ir` |
| DRC and LVS | clean | fail: 4,137 shorts of the first-iteration routing, 693 opens of the ECO stage | full sign-off run, `drc`, `lvs` |
| Routing check | no marker, open or short | 84,801 markers, 14,719 shorts, 693 opens | full sign-off run, `routing` |
| Equivalence, final netlist | proved | 149 registers undecided; against the RTL 15,770 unmatched | full sign-off run, `equiv`, `rtl` |
| SLVT share | at most 25% | 5.86% | `make own-checks` on run p5_eco, commit 3119a6d, runs/own_checks.rst |
| Register loads | at most 24 | pass, no register above 24 loads (481 cloned registers) | `make own-checks` on run p5_eco, runs/own_checks.rst |
| Utilization over the L | 52% at the floorplan; the final figure is reported | floorplan 52.39% (taps included), final 59.97% | `make own-checks` on run p5_eco |
| Scan shift through 16 chains, final netlist | pass | pass, 25,768 flops | `make own-checks` on run p5_eco, runs/own_checks.rst |

What is closed: the bench on RTL, the synthesized and the final netlist; coverage and mutants (the surviving mutant
is proved harmless by `make check-seq-reload`); the latency and throughput targets at eight lanes; the constraints'
early check; the floorplan and scan check; global routing without overflow; our own scripts on the final layout; the
GDS and the hand-off views with their own check; RTL freeze. What is open (signoff/pending has each miss with its
figure):

- No full sign-off run has been made on a layout of the second, third or fourth pass. The last one, on eco_v1, ended
  with SIGNOFF FAIL: 18 checks pass, routing fails, and equiv, rtl, ir, drc, lvs, parasitics, slack, clocks and
  electrical stand open (runs/signoff.rst, runs/signoff.csv). The fourth pass's final layout (run p5_eco) was judged
  by groups of checks only (runs/pass4.rst): placement, grid and parasitics pass; slack, electrical, lvs, routing and
  drc (26 violations) fail; clocks had not ended within the session.
  Release 1.0 is not declared, and `signoff run --release` has not been run on it.
- Detailed routing to a clean end: the fourth pass's router (run p5_route) fits the machine (41.6 GB peak, no swap)
  and took the violations from 73,893 after its first iteration to 34 after its twenty-fifth, where its loop was
  ended by hand because the last steps took 8 to 9 minutes each; routing, drc and lvs stay open.
- Timing: setup -100.9 ps at global route on the third pass (-152.5 ps extracted on the second pass's filled
  layout). The worst stages run from u_satd's costs through u_best_two to u_pred_bank's base copies and on to the
  p2 samples, and u_fetch's job information to the template store's read data. Each misses by about 100 ps with its
  cells already SLVT after the ECO's Vt swaps (-96.5 ps in the trial on the global-route estimates), so the miss is
  in the pipeline's depth, not in the layout (runs/pass4.rst). Hold read -207.7 ps at global route on u_fetch clock
  leaves that the global router took round a detour; with those leaves split, the ECO trial ends at +3.0 ps.
- Equivalence: equiv leaves 149 registers undecided, all tied to one register copy (u_desc_in/header[58]), which
  shares its original's D net and reads the original's QN in its enable's hold path; why this copy alone is
  undecided is not found. rtl passes once register copies are renamed, which the third pass does in the clock tree
  stage.
- Static IR drop on the committed grid: 1.58% and 0.97% measured on eco_v1 with the grid swapped in; a layout
  rebuilt with it is not measured yet. The ir check counts each macro's Liberty power on top of the limits' macro
  power, 41.4 mW for the ten macros against the 13.2 mW that the requirement assumes.
- Clock slew at TT: the third pass's tree measured one gate clock pin over 60 ps (62.4 ps) on p3's placement, and
  five detoured clock leaves read 805 ps at SS on the global-route estimate before the ECO split them; the sign-off's
  clocks check has not judged either.
- The design is 2.8 times the plan's 50,000 cells. `LANES = 8` is the nearest of 6, 8 and 12 (six lanes
  synthesized larger, because a six-lane bank needs a second window). The limit of 150,000 synthesized cells holds.
- At six and twelve lanes the corner 4x4 CU misses its latency by one cycle (59 against 58, 43 against 42).

## RTL freeze

The RTL is frozen as of commit 5ff94a3. Later RTL changes need a reason from a report or a failing test. One has
been made since: commit 843f1ee has lb_valid select lb_in's next ready last, because the port reached the ready
register through about ten cells (-23 ps at placement); a sequential equivalence run proved the new module equal
to the old one (runs/pass3.rst). The outline is frozen with it, sized for 52% utilization over the L from the
measured areas:

| Figure | Value |
|---|---|
| Standard-cell area, synthesis at eight lanes | 18,943 um2 (runs/synth_lanes8.rst) |
| Macro area, ten fakeram macros | 8,427 um2 |
| L area | 52,622 um2 |
| Box, 1.4:1 | 303.48 x 216.81 um |
| Notch, northeast corner | from (182.09, 108.27), 121.39 x 108.54 um |
| West part, macro row | 182.09 um wide (at least 133 um needed) |

## Test command

    make ci

On a clean clone with an empty HOME it took 22 minutes at eight threads (commit d904afc), 21 minutes at three
threads (commit 639023c), and 24 minutes at three threads beside a routing run (commits 89548b4 and 9c9102a). It
runs the model's self-checks, `signoff run signoff/timd.toml --only lock,design,bench,coverage,mutants`, the
sequencer reload proof and its planted fault (SymbiYosys), synthesis and the physical flow through scan stitching,
the floorplan check, and `signoff run --early` on the placed database. `.ci/run` installs what it needs and calls
it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys,
Verilator, Icarus Verilog, KLayout and Python 3.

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
| tests/cases/ | bench cases, generated by model/gen_cases.py |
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
| `make ci-flow` | the floorplan check, its fault test and `signoff run --early` on the stitched database (CI) |
| `make cts` | clock tree with SRAM clock buffers, fanout copies and branch balancing, register copy names, scan chains reordered by leaf, then setup and hold repair |
| `make global-route` | hold repair, global route, slew and setup repair on the routed parasitics, antenna check |
| `make route` | detailed route in steps (flow/route_steps.tcl) |
| `make final` | fill and extraction; Vt swaps on the extracted wires, split of detoured clock leaves and wide tie nets (eco_vt); then the ECO stage: scan enable port buffer, slew and hold repair, routing of what changed; it writes build/flow/final.odb, .def, .v and final.png |
| `make clone-report` | each cloned register's loads and slack on the final database |
| `make gds` | build/flow/final.gds by KLayout, checked against the DEF |
| `make views` | LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode in build/flow/views/, checked |
| `make views-fault` | the views check on planted faults |
| `make own-checks` | our own scripts on the final layout: scan shift, four-state reset, register loads, SLVT share, utilization |
| `make own-checks-faults` | our own scripts on planted faults, each of which must fail |
| `make signoff` | everything above from a clean checkout, `signoff run signoff/timd.toml` and our own scripts |
