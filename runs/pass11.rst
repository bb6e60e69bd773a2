Eleventh pass
=============

The eleventh pass widens the eco_fix stage (runs/pass10.rst) from hold and
slew to the causes of the worst setup paths and to the register copy that
leaves equiv's 149 registers undecided, and gives the stage a route schedule
of its own. It runs on the ninth pass's final database (run p10_eco)
unchanged, as run p12 in build/s12, taken into build/flow for the views and
the sign-off runs.

What the worst setup paths show
-------------------------------

A session on the final database of run p11_eco_fix with its extraction at SS
(worst -61.1 ps, as in the sign-off; 146 failing endpoints in this
reading, one path each, where the sign-off counts 183) read the paths point by point, with each pin's place:

- u_fetch, 5 endpoints, -61.1 ps (state[1] copy to cand_addr[16] copy).
  The enable from the inverter u_fetch/_15934_ (77.0, 142.8 um) runs through
  a chain of seven BUFx12f, placed alternately near x = 22 to 35 um and
  x = 75 to 78 um, over 356 um of wire, to the OR3 u_fetch/_19685_, 5.4 um
  from where it started: 350 ps between the two pins. The pass 7 to 9
  records named this path as one with no room for a later clock; the cause
  is the winding chain, not the clock.
- u_best_two, 54 endpoints, -56.6 ps (g_bank[1].u_satd cost_block to
  param2). All of them start on one wire: the cost_block[7] register at
  (263.4, 44.1) um drives 104 um of wire to the buffer wire4003 (76.7 ps,
  236 ps of slew at its input). The path then takes about 25 cells, three of
  them of the low threshold (OA211x2, AO221x1), and its launch clock is 85 ps
  later than its capture clock (48.6 ps given back as reconvergence).
- recon_valid into u_recon_in, 83 endpoints, -25 to -13 ps. The port's fanout
  runs through BUFx2 and BUFx3 cells that drive 13 to 23 fF each (up to
  66 ps a stage and 99 ps of slew).

The eco_vt stage had swapped Vt on the fill stage's extraction; the ECO
stage's repair and route came after it, and the paths above still hold cells
of the low and regular thresholds.

Changes (commits 0110194, b3322ca, ba69976)
-------------------------------------------

- flow/eco_fix_setup.py (new) reads the timer's failing paths at SS (JSON)
  and names four kinds of edit, each at a cause that the path shows: a tap
  (the pin after a run of three or more buffers whose start lies within a
  quarter of the run's wire length goes onto the run's first net, 100 ps
  gained at least), a midpoint buffer (BUFx12f, SLVT) on a wire of over
  40 ps and 60 um, a 6-drive size for a buffer of size 2 to 4 whose stage
  takes over 45 ps, and SLVT for a logic cell of the low or regular
  threshold (same layout; delay, clock and sequential cells keep theirs).
- flow/eco_fix_plan.tcl takes each edit only where the paths through the
  pins that it speeds up keep more hold slack at SS and FF than the delay
  that it can remove plus 5 ps, makes it in the timer, and reads again, four
  rounds over up to five paths an endpoint. On p10_eco it read -60.7,
  -58.2, -54.3 and -50.7 ps after the rounds (the nets of taps and new
  buffers without parasitics, so these figures lean optimistic): 4 taps
  (all onto u_fetch/_15934_'s net, 244 to 319 ps through their runs),
  11 midpoint buffers (10 on g_bank[1].u_satd's cost wires, 1 in u_fetch),
  19 resizes (17 in u_recon_in) and 60 Vt swaps (u_best_two 17, u_fetch 16,
  u_weight 13, g_bank[1].u_pred_bank 12, 2 others); none was refused for
  hold. The hold and slew edits of the tenth pass are unchanged (15 HB1
  cells, 2 slew buffers).
- The same plan moves the 18 function loads of the register copy
  u_desc_in/header[58]$clone0 onto the original's output through a
  BUFx4f at their centre; the copy keeps only its scan output. Its bit is
  cleared by every write and holds only its power-up value until then
  (runs/pass7.rst), and equiv passed on the clone stage's database with no
  copy (runs/pass3.rst). Before the route, the edited database (written by
  the stage's edit part alone, build/s12/edit_test.odb) was given to
  ``signoff run --only equiv`` through a copy of the configuration that
  names it: equiv passed every item but its pending row ("nothing fails
  under the pending row"), 66 s; ``--only rtl`` passed, 700 s.
- flow/eco_fix.tcl carries out the new kinds (a Vt swap keeps its wires;
  every other edit has its nets routed again) and routes with a schedule of
  its own: the first pass over the nets without wires at four times the
  shape cost on other nets' shapes and with the marker cost on, then repair
  steps on 14-gcell clips while 300 violations or more are left, 7-gcell
  after. It makes the report's folder first: the first attempt of run p12
  (below) lost its route when the router could not write its report.

Run p12
-------

``flow/eco_fix_plan.tcl`` (3 min 45 s, 5.3 GB): 112 edits as above.

First attempt of ``flow/eco_fix.tcl`` (schedule to iteration 6, 14
threads): 282 nets without wires after the edits; violations by iteration
1,569 (14-gcell clips, 20 min), 432 (14, 22 min), 85 (14) and 83 (7-gcell,
27 min, after route.stop was set by hand to end the schedule for the
session's time); 43.2 GB resident at most, no swap. The stage then stopped
with ODB-0269: the folder for the route report did not exist in build/s12,
and the routing was lost (1 h 26 min). Against the tenth pass's route (33
nets: 1,075 after the first pass, and a 7-gcell step that swapped 28 GB),
the first pass over 282 nets left 1,569 violations, and the 14-gcell steps
took them to 85 within the machine's memory.

Second attempt (commit ba69976, schedule to iteration 2; 1 h 7 min 37 s at
14 threads, 43.3 GB resident at most, no swap): the same plan and edits;
112 edits, 48 new or resized cells legalized with every other cell locked (largest move
10.7 um, a resized buffer); 282 nets without wires. The route:

==========  ======  =====  ====
iteration   0       1      2
==========  ======  =====  ====
clip        14      14     14
violations  1,569   432    85
minutes     21.5    24.0   11.8
==========  ======  =====  ====

The 85 violations left are 26 shorts, 24 end-of-line keep-outs, 21 metal
spacings, 6 end-of-line spacings, 6 cut spacings and 2 cut shorts: 42 at
x = 25 to 50 um, y = 25 to 50 um (the coef nets into the u_pred_bank of the
banks) and 25 at x = 100 to 125 um, y = 75 to 100 um (u_template_store),
the same two places as on p10_eco and p11_eco_fix.

Own extraction of the final database (the stage's report): setup -66.7 ps
at SS, TNS -0.659 ns (-2.579 ns on p11_eco_fix), 54 failing endpoints (146
in the same reading of p11_eco_fix); hold +8.1 ps at SS, +1.0 ps at FF; two
pins over 300 ps at SS, the worst 313.0 ps (under the 0.32 ns limit). SLVT
is 8.8% of cells.

The worst path is worse by 5.6 ps, and its cause is the plan's own tap. The
four taps put four BUFx12f inputs and their wires on the net of the inverter
u_fetch/_15934_, which now carries 39.0 fF: its far load u_fetch/_16980_ at
x = 34 um reads 137 ps of slew and 43.5 ps of wire. The path then runs
through the BUFx2 u_fetch/_19732_, which drives 31.2 fF to x = 85 um (51 ps,
135 to 197 ps of slew), and the OA211x2 u_fetch/_19741_ of the regular
threshold, 102 ps behind that slew. The plan read the tapped net without
parasitics, so it saw neither the inverter's new load nor this path. Of the
54 failing endpoints, 34 are in u_fetch, 16 from g_bank[1].u_satd to
u_best_two, 2 from desc_valid, 1 from u_seq and 1 from recon_valid.

Repeated code (``duplicates --change``): the phase loop of the stage's route
schedule in flow/eco_fix.tcl repeats that of flow/route_steps.tcl, and the
midpoint buffer's insertion in flow/eco_fix_plan.tcl repeats the slew
split's. Sharing them changes route_steps.tcl, which every routing stage
reads, or eco_fix_plan.tcl, and so runs those stages again; they are left
as they are in this release and listed here.

What the next round would do, not run here: one tap at most on a net, or the
tapped net's load estimated before the next round reads it; u_fetch/_19732_
and u_fetch/_19741_ to the edits of the next plan.

Sign-off of run p12_eco_fix
---------------------------

``signoff run signoff/timd.toml --release -j 7`` at commit d33d5e7 (the
scripts of ba69976 with the equiv pending row removed), beside a recording
run (runs/release.rst, 1 h 19 min): SIGNOFF FAIL, 25 checks pass; failed
routing, drc, lvs and slack, each on its pending row. equiv passes (6 of 6
items): the first release run in which it does. Against the release run on
p11_eco_fix:

=========================  ==========================  ==========================
Figure                      p11_eco_fix                 p12_eco_fix
=========================  ==========================  ==========================
checks passed               23                          25
equiv                       149 registers undecided     pass
setup, SS, func             -61.1 ps, 183 endpoints,    -66.7 ps, 134 endpoints,
                            TNS -3.49 ns                TNS -1.135 ns
hold, SS / TT / FF          +8.2 / +5.5 / +1.0 ps       +8.1 / +5.4 / +1.0 ps
slew, SS                    0 pins over, 0.313 ns       0 pins over, 0.313 ns
clock slew, TT              47.4 ps                     47.5 ps
port-register skew, SS      43.6 ps                     43.6 ps (limit 50)
router checker markers      93                          72
trace shorts                23                          22
LVS shorts                  16                          16
DRC violations              3 (2 rules)                 3 (2 rules, same places)
IR drop VDD / VSS           1.99% / 1.05%               1.99% / 1.05%
power, workload, TT         68.25 mW                    68.25 mW
=========================  ==========================  ==========================

Our own checks on the layout (``make own-checks``, runs/own_checks.rst)
pass but for one: register-loads fails, since u_desc_in/header[58] now
drives 42 loads, counted behind buffers and inverters as the clone stage
counts them (the specification's limit for a broadcast register is 24). The
two requirements meet at this register: equiv passes only with no copy that
has loads (runs/pass7.rst), and the load limit holds only with a copy. The
fix of both is the one named in runs/pass7.rst, in the RTL: the bit is
cleared by every write and need not be stored. The release takes the
equivalence and lists the load miss.

Release 1.0 is re-declared on this run (runs/release.rst): two checks more
pass (equiv, and electrical without its stale row), TNS falls to a third
and the routing leftovers by a fifth; the worst setup path is 5.6 ps worse.

runs/routed.png is this run's build/flow/final.png (written by the eco_fix
stage's save_image), scaled to 800 pixels wide by ``convert -resize 800x``.
