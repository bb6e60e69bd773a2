Own checks on the final layout
==============================

``make own-checks`` was run on the final database of run eco_v1
(build/flow/final.odb, routed with ``TIMD_ROUTE_END_ITER=0``, commit 797b8e1).
The netlist simulations read that database: clock tree buffers, clock gates,
the hold buffers and the Vt swaps of the ECO. Fill and tap cells are
left out of the netlist, since they have no function.

::

   SCAN SHIFT PASS: 16 chains, 25751 flops, each pattern after exactly its chain length
   RESET X PASS: 2 runs
   25753 registers, most loads 24, 1323 above 20
   REGISTER LOADS PASS: no register above 24 loads (457 cloned registers reported)
   SLVT SHARE PASS: 3.77% of standard cells are SLVT, limit 25%
   UTILIZATION PASS: 63.03% of the L, limit 65%

The five checks took 4 minutes 20 seconds. The simulations have no delays, so
they see neither hold nor races in the scan paths. Hold in shift mode is left
to the sign-off run.

The SDC sets no clock-path transition limit. flow/clock_report.tcl (third
pass) reports the tree's insertion by branch kind, the fanout of every tree
driver (and fails above 24) and the clock slew at the sinks at SS; the skew of
the port registers and the clock slew at TT are judged by the sign-off
command's ``clocks`` check, which the project does not copy.

Since the third pass the utilization check holds the floorplan to the
specification's starting 52% and reports the final figure, on which the
specification sets no bar; the 65% limit below was the project's own and is
gone. Run on the third pass's floorplan and the eco_v1 final database::

   UTILIZATION PASS: floorplan 52.39% of the L (start 52%), final 63.03%

and with a start of 40% it fails (``UTILIZATION FAIL: floorplan 52.39% of the
L, not within 0.5 of 40%``).

Placed design
-------------

``make own-checks CHECKS_DB=build/flow/detail_place.odb`` was run on the
placed database of run place_lanes8_v4 (commit d904afc). It is not the final
layout: there is no clock tree or routing yet, so these figures are early.

::

   SCAN SHIFT PASS: 16 chains, 25751 flops, each pattern after exactly its chain length
   RESET X PASS: 2 runs
   25753 registers, most loads 24, 1323 above 20
   REGISTER LOADS PASS: no register above 24 loads (457 cloned registers reported)
   SLVT SHARE PASS: 2.41% of standard cells are SLVT, limit 25%
   UTILIZATION PASS: 57.51% of the L, limit 65%

The reset check ran in Icarus on the RTL (with the local SRAM and clock-gate
models) and on the synthesized netlist. The utilization limit of 65% is the
project's own figure for the final layout, the starting 52% plus room for the
clock tree and repair buffers.

``make own-checks-faults`` on the same database: each script failed on its
planted fault::

   scan_bypass: failed as it must: SCAN SHIFT FAIL: 1 of 16 chains miss
   reset_x: failed as it must: MISS netlist: pred_valid unknown in 504 of 504 cycles from cycle 1
   register_loads: failed as it must: REGISTER LOADS FAIL: 1 registers above 24 loads, 0 unknown names
   slvt_share: failed as it must: SLVT SHARE FAIL: 41.44% of standard cells are SLVT, above 25%
   utilization_notch: failed as it must: FAIL expected one hard blockage at the die's northeast corner, found 0
   utilization_limit: failed as it must: UTILIZATION FAIL: 57.51% of the L, above 40%

The garbled chain and cloning reports also fail as unparsed lines.

The cloning report shows registers whose slack fell after cloning, for example
``u_seq/step_cu`` (-619.5 to -1022.6 ps) and ``u_seq/tpl_slot`` (148.6 to
-1304.2 ps), measured right after cloning and before repair. The placed design
after repair has a worst slack of -23.1 ps.

Fourth pass
-----------

``make own-checks`` on run p5_eco (build/flow/final.odb taken from build/cc,
commit 3119a6d), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (184 s)
- reset X: 2 runs (78 s)
- register loads: no register above 24 loads, 481 cloned registers reported
- SLVT share: 5.86% of standard cells
- utilization: floorplan 52.39% of the L (start 52%), final 59.97%

Fifth pass
----------

``make own-checks`` on run p6_eco (build/flow/final.odb taken from build/s6,
commit 32d10a8), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (155 s)
- reset X: 2 runs (55 s)
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.31% of standard cells (12,677 of 152,553)
- utilization: floorplan 52.39% of the L (start 52%), final 60.00%

Sixth pass
----------

``make own-checks`` on run p7_eco (build/flow/final.odb taken from build/s7,
commit f9f2d29), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length; the useful-skew chains and the comb-guided leaves sit on the clock
  paths of this netlist
- reset X: 2 runs
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.29% of standard cells (12,677 of 152,867)
- utilization: floorplan 52.39% of the L (start 52%), final 60.06%

Seventh pass
------------

``make own-checks`` on run p8_eco (build/flow/final.odb taken from build/s8,
commit 4af0f2e), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (216 s)
- reset X: 2 runs
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.67% of standard cells (13,253 of 152,853)
- utilization: floorplan 52.39% of the L (start 52%), final 60.06%

Eighth pass
-----------

``make own-checks`` on run p9_eco (build/flow/final.odb taken from build/s9,
commit 1c56299), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (261 s)
- reset X: 2 runs
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.71% of standard cells (13,306 of 152,769)
- utilization: floorplan 52.39% of the L (start 52%), final 60.05%

Ninth pass
----------

``make own-checks`` on run p10_eco (build/flow/final.odb taken from
build/s10, commit 324061d), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (138 s)
- reset X: 2 runs
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.70% of standard cells (13,306 of 152,874)
- utilization: floorplan 52.39% of the L (start 52%), final 60.07%

Tenth pass
----------

``make own-checks`` on run p11_eco_fix (build/flow/final.odb taken from
build/s11, commit dc5f65e), all five passed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (201 s)
- reset X: 2 runs
- register loads: no register above 24 loads (most 24, 1,310 above 20), 481
  cloned registers reported
- SLVT share: 8.70% of standard cells (13,308 of 152,891)
- utilization: floorplan 52.39% of the L (start 52%), final 60.07%

Eleventh pass
-------------

``make own-checks`` on run p12_eco_fix (build/flow/final.odb taken from
build/s12, commit d33d5e7): four passed, register loads failed:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length (134 s)
- reset X: 2 runs
- register loads: FAIL, ``MISS u_desc_in/header\[58\]$_SDFFCE_PN0P_
  (SDFHx1_ASAP7_75t_L) drives 42 loads``; 25,770 registers, most loads 42,
  1,309 above 20. The eco_fix stage moved the 18 function loads of that
  register's copy onto the original behind a buffer, so that equiv passes
  (runs/pass11.rst); the check counts loads behind buffers and inverters, as
  the clone stage does, and finds the 41 loads of the uncloned register
  and the copy's scan output. The miss is listed in the README.
- SLVT share: 8.75% of standard cells
- utilization: floorplan 52.39% of the L (start 52%), final 60.08%

Twelfth pass
------------

``make own-checks`` on run p13_eco_fix2 (build/flow/final.odb taken from
build/s13, commit 768a89d): four passed, register loads failed, as on the
eleventh pass:

- scan shift: 16 chains, 25,768 flops, each pattern after exactly its chain
  length
- reset X: 2 runs
- register loads: FAIL, ``MISS u_desc_in/header\[58\]$_SDFFCE_PN0P_
  (SDFHx1_ASAP7_75t_L) drives 42 loads``; 1 register above 24 loads, 0
  unknown names. The cause is the one given for the eleventh pass.
- SLVT share: 8.80% of standard cells (13,449 of 152,909)
- utilization: floorplan 52.39% of the L (start 52%), final 60.08%
