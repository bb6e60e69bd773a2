# lecco-timd

`timd` is the template-matched intra mode fusion predictor of the luma path of a 4K60 video decoder. For each coding
unit from 4x4 to 32x32 it predicts the CU's template with up to eight candidate angular modes, scores them by SATD
against the reconstructed template, and blends the predictions of the best two with cost-inverse weights. It is one
flat ASAP7 macro with ten SRAM macros in an L-shaped outline, clocked at 1.0 GHz.

<img src="runs/routed.png" width="320" alt="routed layout">

The design is not signed off. Release 1.0 is the layout of run p13_eco_fix2 (twelfth pass, runs/pass12.rst), built by
the committed scripts and judged at commit 768a89d by `signoff run signoff/timd.toml --release`:
SIGNOFF FAIL, 25 checks pass; routing, drc, lvs and slack fail (runs/release.rst). The flow runs from synthesis through the clock tree, global and detailed routing,
fill and three ECO stages to the GDS and the hand-off views, and `make signoff` runs the whole chain, the `signoff`
command and our own scripts. The first pass (runs/route.rst, runs/signoff.rst) routed with only the router's first
iteration. The second pass (runs/pass2.rst) fitted the wire estimates and changed the port buffers, hold cells,
clusters, reset bound and supply grid. The third pass (runs/pass3.rst) finds where the detailed router's memory
goes and routes within the machine, designs the clock tree from the floorplan, reorders the scan chains by clock
leaf, renames register copies so that the RTL comparison pairs them, and shortens the line-buffer ready path. The
fourth pass (runs/pass4.rst) routes that layout in detail within the machine and splits the ECO into a setup stage
(Vt swaps on the extracted wires) and a hold stage. The fifth pass (runs/pass5.rst) finds that the Vt swaps had
skipped every cell with an escaped name (all of both banks), adds delay cells on the extracted hold misses, and
runs the ECO route to 46 violations. The sixth pass (runs/pass6.rst) finds that the fifth pass's split of detoured
clock leaves had moved the detour onto the gates' trunks, routes such nets along comb guides of their own instead,
and adds useful skew by buffer chains at capture registers that have room: hold then passes at every corner, and
setup TNS falls from 9.95 to 3.57 ns. The seventh pass (runs/pass7.rst) itemizes the sixth pass's misses on the
sign-off's own extraction, repairs slew on the extracted wires (257 pins over the limit at SS fall to 5), holds
delay cells to their delay at SS (worst setup -78.4 to -60.9 ps), and finds why equiv leaves 149 registers
undecided (a stored bit that every write clears); its wider comb guides did not give the u_ref_shift clock trunk
room, and the layout keeps more router leftovers than the sixth pass's. The eighth pass (runs/pass8.rst) leaves tree
trunks on the global router's route, gives the far clock pins of 21 nets a buffer of their own and lets registers
take SLVT for slew: slew passes, clock slew falls from 39 pins to 10, router markers from 101 to 70 and LVS shorts
from 19 to 14, but two of those buffers stand in front of clock gates, whose trees moved later unseen by the
stage's timer, and hold now misses by up to 24.1 ps at FF. The ninth pass (runs/pass9.rst) leaves the clock gates
alone and gives each compact group of far registers its own buffer: clock slew passes (worst 47.4 ps at TT), hold
misses only at FF, by 5.6 ps on 4 endpoints, setup is -61.1 ps, but 4 slew pins at SS now read up to 5.4 ps over.
The tenth pass (runs/pass10.rst) adds a last ECO stage on the routed wires, which reads the ECO stage's own
extraction (it gave exactly the sign-off's figures) and puts 15 delay cells at the hold inputs and two buffers at
the far loads of the one net whose slew the wire makes: hold and slew pass, setup stays at -61.1 ps, and the
layout's router leftovers grow from 78 to 93 markers and from 20 to 23 shorts. The eleventh pass (runs/pass11.rst)
reads the worst setup paths point by point and edits at their causes on the routed wires (a winding run of seven
buffers bypassed, midpoint buffers on long wires, slow buffers resized, 60 Vt swaps), moves the loads of the
u_desc_in/header[58] copy onto the original, and routes with a schedule that keeps new nets off the standing wires:
equiv passes, setup TNS falls from 3.49 to 1.135 ns and the router markers from 93 to 72, but the worst path is
5.6 ps worse (-66.7 ps), since the plan's taps loaded one inverter's net that it read without parasitics, and the
header[58] register now drives 42 loads, over the 24 of the specification. The twelfth pass (runs/pass12.rst) makes
the eco_fix stage's Vt swaps before the incremental global route, where they had lost their wires, and runs the stage
in two rounds, the second on the first's extraction and without taps: the routes rework 86 and 26 nets instead of 282,
the router markers fall from 72 to 46 and the shorts from 22 to 16 (none left at u_template_store), and setup reads
-64.4 ps (111 endpoints, TNS 0.941 ns).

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
| Setup and hold, fifth pass, own extraction after the ECO stages | at least 0 | setup -75.9 ps (TNS -9.1 ns) after 6,376 Vt swaps, hold -175.6 ps on split u_fetch clock leaves | run p6_eco, commit 32d10a8, runs/pass5.rst |
| Router violations after the ECO route, fifth pass | none | 46 (3,054 after the incremental pass; ended by route.stop after 6 repair steps) | run p6_eco, runs/pass5.rst |
| Setup and hold, sixth pass, own extraction after the ECO stages | at least 0 | setup -78.4 ps (TNS -2.83 ns) after useful skew at 244 registers (214 buffers); hold +1.6 ps | run p7_eco, commit f9f2d29, runs/pass6.rst |
| Router violations after the ECO route, sixth pass | none | 95 (3,774 after the incremental pass of 1,102 nets; ended by route.stop after 13 repair steps) | run p7_eco, runs/pass6.rst |
| Setup and hold, seventh pass, own extraction after the ECO stages | at least 0 | setup -60.9 ps (TNS -2.62 ns) after slew repair on the extracted wires (576 drivers to SLVT, 17 resized) and delay cells held to their delay at SS; hold +1.7 ps | run p8_eco, commit 4af0f2e, runs/pass7.rst |
| Router violations after the ECO route, seventh pass | none | 174 (4,078 after the incremental pass of 1,113 nets; ended by route.stop after 7 repair steps; 90 on one comb-guided u_ref_shift clock trunk) | run p8_eco, runs/pass7.rst |
| Setup and hold, eighth pass, own extraction after the ECO stages | at least 0 | setup -65.5 ps (TNS -1.77 ns); hold -24.1 ps at FF (290 endpoints behind two clock gates that the clock-slew step buffered) | run p9_eco, commit 1c56299, runs/pass8.rst |
| Router violations after the ECO route, eighth pass | none | 87 (3,972 after the incremental pass of 934 nets; ended by route.stop after 7 repair steps; none on a clock trunk) | run p9_eco, runs/pass8.rst |
| Setup and hold, ninth pass, own extraction after the ECO stages | at least 0 | setup -61.1 ps (TNS -2.57 ns); hold -5.6 ps at the worst corner | run p10_eco, commit 324061d, runs/pass9.rst |
| Router violations after the ECO route, ninth pass | none | 88 (3,935 after the incremental pass of 1,138 nets; ended by route.stop after 6 repair steps) | run p10_eco, runs/pass9.rst |
| Setup and hold, tenth pass, own extraction after the eco_fix stage | at least 0 | setup -61.1 ps (TNS -2.58 ns); hold +8.2 ps at SS, +1.0 ps at FF | run p11_eco_fix, commit dc5f65e, runs/pass10.rst |
| Router violations after the eco_fix route, tenth pass | none | 108 (1,075 after the pass over 33 nets; end of the stage's schedule after 3 repair steps) | run p11_eco_fix, runs/pass10.rst |
| Router memory in the eco_fix route | within the 48 GB machine | 48.9 GB resident and about 28 GB of swap in its first 7-gcell repair step (1,075 violations) | run p11_eco_fix, runs/pass10.rst |
| Setup and hold, eleventh pass, own extraction after the eco_fix stage | at least 0 | setup -66.7 ps (TNS -0.659 ns, 54 endpoints); hold +8.1 ps at SS, +1.0 ps at FF | run p12_eco_fix, commit ba69976, runs/pass11.rst |
| Router violations after the eco_fix route, eleventh pass | none | 85 (282 nets: 1,569 after the first pass, 432 and 85 after two 14-gcell steps; end of the stage's schedule) | run p12_eco_fix, runs/pass11.rst |
| Router memory in the eco_fix route, eleventh pass | within the 48 GB machine | 43.3 GB resident at most, no swap | run p12_eco_fix, runs/pass11.rst |
| Setup and hold, twelfth pass, own extraction after the first eco_fix round | at least 0 | setup -67.9 ps (TNS -0.682 ns); hold +8.5 ps at SS, +1.0 ps at FF | run p13_eco_fix, commit 768a89d, runs/pass12.rst |
| Router violations after the first eco_fix round, twelfth pass | none | 64 (86 nets: 1,418 after the first pass, 308 and 64 after two 14-gcell steps) | run p13_eco_fix, runs/pass12.rst |
| Setup and hold, twelfth pass, own extraction after the second eco_fix round | at least 0 | setup -64.4 ps (TNS -0.374 ns, 53 endpoints); hold +8.4 ps at SS, +1.0 ps at FF | run p13_eco_fix2, commit 768a89d, runs/pass12.rst |
| Router violations after the second eco_fix round, twelfth pass | none | 50 (26 nets: 965, 185, 50; none at u_template_store) | run p13_eco_fix2, runs/pass12.rst |
| Router memory in the eco_fix routes, twelfth pass | within the 48 GB machine | 44.7 GB and 42.6 GB resident at most, no swap | runs p13_eco_fix and p13_eco_fix2, runs/pass12.rst |
| Release 1.0: `signoff run signoff/timd.toml --release` | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; routing, drc, lvs and slack fail, each on its pending row; 1 h 28 min | run p13_eco_fix2, commit 768a89d, runs/release.rst |
| Release 1.0 as declared on the eleventh pass | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; routing, drc, lvs and slack fail; setup -66.7 ps (134 endpoints, TNS -1.135 ns), 72 markers, 22 shorts, LVS 16, DRC 3 | run p12_eco_fix, commit d33d5e7, runs/release.rst |
| Release 1.0 as declared on the tenth pass | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; equiv, routing, drc, lvs and slack fail, and electrical on its stale pending row alone; setup -61.1 ps (183 endpoints, TNS -3.49 ns), 93 markers, 23 shorts, LVS 16, DRC 3 | run p11_eco_fix, commit dc5f65e, runs/release.rst |
| Release 1.0 as declared on the ninth pass | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; equiv, routing, drc, lvs, slack, electrical and clocks (stale row) fail; setup -61.1 ps, hold -5.6 ps at FF (4 endpoints), 4 slew pins at SS (worst 0.3254 ns), 78 markers, 20 shorts, LVS 14 shorts, DRC 3 | run p10_eco, commit 324061d, runs/release.rst |
| Release 1.0 as declared on the eighth pass | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; the same seven fail; setup -65.5 ps, hold -24.1 ps at FF (289 endpoints), electrical passing, clock slew 69.4 ps on 10 pins, 70 markers, 23 shorts, LVS 14 shorts, DRC 3 | run p9_eco, commit 1c56299, runs/release.rst |
| Release 1.0 as declared on the seventh pass | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; the same seven fail; setup -60.9 ps, hold passing, 5 slew pins, clock slew 111.9 ps on 39 pins, 101 markers, 46 shorts, LVS 19 shorts, DRC 14 | run p8_eco, commit 4af0f2e, runs/release.rst |
| Release 1.0 as declared on the sixth pass | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; equiv, routing, drc, lvs, slack, clocks and electrical fail; setup -78.4 ps, 257 slew pins, 45 markers, 25 shorts, LVS 9 shorts, DRC 2 | run p7_eco, commit ada4b30, runs/release.rst |
| Setup and hold, release run, extracted, both modes | at least 0 | setup -64.4 ps at SS (111 endpoints, TNS -0.941 ns); hold +8.4 ps at SS, +5.6 ps at TT, +1.0 ps at FF | release run, `slack`, runs/release.rst |
| Slew, capacitance, fanout, release run | within limits | pass at every corner in both modes | release run, `electrical` |
| Clock slew at the registers, TT, release run | at most 60 ps | 47.7 ps, no pin over; port registers within 43.3 ps of the mean | release run, `clocks` |
| Static IR drop, release run | at most 2% | VDD 1.99% (13.9 mV), VSS 1.05% (7.32 mV) | release run, `ir`, runs/release.rst |
| Power on the workload, release run | reported | 68.26 mW at TT on the bench workload (3,585 ns); the ten macros 41.43 mW of it | release run, `power`, runs/release.rst |
| DRC and LVS, release run | clean | DRC 3 violations (M4 and V4 spacing), each on a router leftover; LVS 13 shorts, no open | release run, `drc`, `lvs` |
| Routing check, release run | no marker, open or short | 46 markers, 16 shorts, no open; all but five at the coef nets into the u_pred_bank of both banks | release run, `routing` |
| Equivalence, release run | proved | rtl and equiv pass (equiv for the first time: the u_desc_in/header[58] copy no longer has function loads) | release run, `rtl`, `equiv`, runs/pass11.rst |
| Release 1.0 as first declared (fifth pass) | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; setup -75.9 ps, hold -175.7 ps at FF, 33 markers and 11 shorts, 10 LVS shorts | run p6_eco, commit 32d10a8, runs/release.rst |
| Equivalence to the RTL with renamed copies | proved | rtl passes on the clone-stage database and on eco_v1 renamed | `signoff run --only rtl`, runs/pass3.rst |
| Gate simulation of the final netlist | pass | 24 of 24 | first full sign-off run (eco_v1), runs/signoff.rst |
| Port registers from the mean clock arrival | within 30 ps, every corner | pass | first full sign-off run (eco_v1), `clocks` |
| Clock slew at the registers, TT | at most 60 ps | 156.8 ps, 65 of 25,753 pins over | first full sign-off run (eco_v1), `clocks` |
| Static IR drop, each rail | at most 2% | VDD 5.83%, VSS 3.31% | first full sign-off run (eco_v1), `ir` |
| DRC and LVS | clean | fail: 4,137 shorts of the first-iteration routing, 693 opens of the ECO stage | first full sign-off run (eco_v1), `drc`, `lvs` |
| Routing check | no marker, open or short | 84,801 markers, 14,719 shorts, 693 opens | first full sign-off run (eco_v1), `routing` |
| Equivalence, final netlist | proved | 149 registers undecided; against the RTL 15,770 unmatched | first full sign-off run (eco_v1), `equiv`, `rtl` |
| SLVT share | at most 25% | 8.80% | `make own-checks` on run p13_eco_fix2, commit 768a89d, runs/own_checks.rst |
| Register loads | at most 24 | fail: u_desc_in/header[58] drives 42 loads through the buffer that took its copy's loads; every other register at most 24 (on p11_eco_fix: pass) | `make own-checks` on run p13_eco_fix2 (p12_eco_fix the same), runs/own_checks.rst, runs/clone_report.rst |
| Utilization over the L | 52% at the floorplan; the final figure is reported | floorplan 52.39% (taps included), final 60.08% | `make own-checks` on run p13_eco_fix2 |
| Scan shift through 16 chains, final netlist | pass | pass, 25,768 flops | `make own-checks` on run p13_eco_fix2, runs/own_checks.rst |

What is closed: the bench on RTL, the synthesized and the final netlist; coverage and mutants (the surviving mutant
is proved harmless by `make check-seq-reload`); the latency and throughput targets at eight lanes; the constraints'
early check; the floorplan and scan check; global routing without overflow; our own scripts on the final layout but register loads (below); the
GDS and the hand-off views with their own check; RTL freeze; on the release layout, hold at every corner, slew,
capacitance and fanout everywhere (`electrical`), clock slew at the registers and port-register skew (`clocks`), the RTL comparison (`rtl`) and equivalence (`equiv`), static IR drop on the committed grid, power on the workload,
the grid, placement and parasitics checks and the record (runs/signoff.csv, written by a recording run on the same
layout). What is open (signoff/pending has each miss with its figure and cause):

- Release 1.0 (run p13_eco_fix2, judged at commit 768a89d) ends SIGNOFF FAIL under `--release` (runs/release.rst):
  25 checks pass; slack, routing, drc and lvs fail on the misses below.
- Setup: -64.4 ps at SS on the release layout (111 endpoints, TNS -0.941 ns). Nine attempts are recorded in
  signoff/pending. The eleventh pass found the causes of the worst paths on the routed wires (runs/pass11.rst); its
  taps loaded the inverter u_fetch/_15934_ with 39 fF, which the plan read without parasitics. The twelfth pass's
  second eco_fix round reads that net extracted, takes no taps, and edits the path through u_fetch/_19732_ and
  _19741_ (runs/pass12.rst). The worst path now runs through the last winding run of four BUFx12f behind the same
  inverter (220 ps to a pin 44 um away), and u_fetch's logic runs back and forth between x = 19 and 80 um: the fix
  at the cause is u_fetch's placement, which reruns every stage from placement. The miss stays.
- Layout: the second eco_fix round's route (26 nets) ended with 50 violations; the routing check finds 46 markers and
  16 shorts, LVS 13 shorts and DRC 3 violations, all but five at the coef nets from u_filter_table into the
  u_pred_bank of both banks, where the block's pin density is highest (21 to 27.6 pins per um2 in 5 um bins against
  a median of 15.4; runs/pass12.rst). Five attempts at the ECO routes' leftovers are recorded in signoff/pending; the
  fix at the cause, padding or a lower density for those cells at placement, reruns every stage from placement and
  was not run.
- Register loads: u_desc_in/header[58] drives 42 loads (our register-loads check fails on it). Its copy made equiv
  leave 149 registers undecided, since the bit is cleared by every write and holds only its power-up value until
  then (runs/pass7.rst); the eleventh pass moved the copy's loads onto the original behind a buffer, and equiv
  passes. Both requirements hold only with the RTL fix (the bit need not be stored); the RTL is frozen for this
  release, so the load miss stays listed here.
- Router memory: the tenth pass's eco_fix route swapped (28 GB); the schedule since the eleventh pass stays on
  14-gcell clips while 300 violations or more are left and peaked at 44.7 GB with no swap on the twelfth pass
  (runs/pass12.rst), near the machine's 48 GB.
- Clock gate input slew: u_filter_table's clock gate takes its clock over 67 um of wire from a latency buffer
  (83.1 ps at SS on the fill stage's extraction). The sign-off's clocks check passes, and its timer's clock sink rows
  name no gate pin; the gate's own input slew stays a weakness of this layout (runs/pass9.rst).
- The design is 2.8 times the plan's 50,000 cells. `LANES = 8` is the nearest of 6, 8 and 12 (six lanes
  synthesized larger, because a six-lane bank needs a second window). The limit of 150,000 synthesized cells holds.
- At six and twelve lanes the corner 4x4 CU misses its latency by one cycle (59 against 58, 43 against 42): at
  the CTU corner one line buffer must deliver 13 or 14 words at one a cycle (doc/plan.rst, Latency and throughput);
  it stays listed for a derivative at another lane count.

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
| `make final` | fill and extraction; on the extracted wires, Vt swaps, useful skew by buffer chains at capture registers, hold delay cells and wide tie nets split (eco_vt); then the ECO stage: scan enable port buffer, slew and hold repair, comb guides for detoured clock and scan enable nets (flow/detour.tcl), routing of what changed (eco.odb and its extraction); last, on that extraction, delay cells at the hold misses, buffers at the far loads of nets whose slew the wire makes, edits at the causes that the failing setup paths show (taps off winding buffer runs, midpoint buffers, buffer sizes, Vt swaps; flow/eco_fix_setup.py), the u_desc_in/header[58] copy's loads moved onto the original, and their routing, Vt swaps made before the incremental global route so that they keep their wires (eco_fix, writing eco_fix.odb and its extraction); then a second round of the same on that extraction, without taps (eco_fix2); it writes build/flow/final.odb, .def, .v and final.png |
| `make clone-report` | each cloned register's loads and slack on the final database |
| `make gds` | build/flow/final.gds by KLayout, checked against the DEF |
| `make views` | LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode in build/flow/views/, checked |
| `make views-fault` | the views check on planted faults |
| `make own-checks` | our own scripts on the final layout: scan shift, four-state reset, register loads, SLVT share, utilization |
| `make own-checks-faults` | our own scripts on planted faults, each of which must fail |
| `make signoff` | everything above from a clean checkout, `signoff run signoff/timd.toml` and our own scripts; from a clean checkout at least 10 hours on this machine (detailed route 5 h 7 min at 14 threads, eco_vt and ECO stages 3 h 8 min on run p9, the two eco_fix rounds 2 h 13 min on run p13, sign-off run about 1.5 h at -j 7), not yet run from one |
