Sixteenth pass
==============

``make signoff`` from a clean checkout of commit a730c95 stopped in the
eco_vt stage, the first stage after fill, on two machines::

    [WARNING STA-0101] object 'NULL' not found.
    Error: eco_vt.tcl, 228 slew: pin clkbuf_2_1_0_u_fetch/u_t_lines/g_slot[1].g_group[3].col_clk/A not found

This pass finds the cause, mends it in the ECO stages' name lookups, and lays
the current RTL out again with ``make`` (run p17).

Name lookups by the timer's printed names
-----------------------------------------

The database keeps flat names with escapes (``g_bank\[1\].u_pred_bank\/_5_``);
the timer prints them without (``g_bank[1].u_pred_bank/_5_``). The eco_vt and
eco_fix_plan stages read the pins over a slew bound from the text of
``report_check_types`` and looked each up with ``sta::find_pin``. On this
machine's OpenROAD (26Q2), ``sta::find_pin`` and ``sta::find_instance`` return
NULL for every printed name that holds a bracket, and for ports, while
``get_pins``, ``get_ports`` and ``get_cells`` find the same names (a scratch
test on a netlist of such names; the lookup of 1,000 pins by ``get_pins`` took
35 ms on a flat netlist of 100,000 cells). On run p16's layout the fill
extraction puts a pin of the detoured gated tree of u_fetch/u_t_lines over the
250 ps bound, and the stage stopped there. The same lookup sat in four more
places:

* eco_vt's register slacks for useful skew, where a register whose name holds
  a bracket read as having no pins, hence 1e6 ps of slack on every side,
  without an error;
* eco_fix_plan's slew step, its setup edits (names from the timer's JSON path
  report) and its merge of the u_desc_in/header[58] copy, which named the copy
  as absent from any design, since its name holds a bracket.

The warning STA-0101 comes from an output pin over the bound that has no net:
``get_nets -of_objects`` answers NULL for it, and the next ``get_pins
-of_objects NULL`` warns.

flow/timer_names.tcl now holds the lookups: the name without escapes through
``get_pins`` (then ``get_ports``) or ``get_cells``, stopping the stage unless
exactly one object answers; ``slew_violations``, which stops on a violation line
that it cannot parse; ``timer_net``, which gives no net for an open pin and the
net of a port; and ``swap_master``, which stops where ``replace_cell`` changes
nothing (it answers 0 for a cell with other ports). ``make check-timer-names``
runs them on tests/cases/flow/timer_names.v (57 checks, 12 s), and ``make
fault-timer-names`` runs the same test with the lookups by ``sta::find_pin``
and ``sta::find_instance``, which must fail; both are in ``make ci``.

Trial runs of the two stages on run p17's tree
-----------------------------------------------

Before run p17 reached the fill stage, both stages ran on its CTS database in
scratch copies (not kept) that differ only in reading placement estimates for
the extraction and in leaving out the incremental global route; they check the
lookups on the design's own names, not the figures:

* eco_vt (8 min 11 s, 3.5 GB): slew rounds to 380 drivers in SLVT and 6 larger
  sizes, 403 pins left over 250 ps on the estimates; 10 clock-slew buffers;
  useful skew at 147 registers behind 47 buffers in 23 groups, most of them
  with bracketed names; 1,030 delay cells for hold; 7 tie nets split. It ran to
  its end.
* eco_fix_plan on that database (1 min 19 s): 475 delay cells; the merge step
  found the u_desc_in/header[58] copy and moved its 17 function loads onto the
  original. The current RTL's clone stage copies that register too (one copy,
  44 sinks, in run p17's clone report), which the README had denied on the
  strength of the failed lookup. No setup edit and no slew net came up on the
  estimates, so those two lookups were not reached in the trial.

Run p17
-------

``make FLOW_THREADS=14`` from synthesis on a clean build of commit a730c95's
scripts, with the fixed ECO scripts taken in before the eco_vt stage. The
stages up to the tree give p16's figures exactly:

=================  ===========  ===========  ==============
Stage              Ended        Setup (ps)   TNS (ns)
=================  ===========  ===========  ==============
place_repair       19:44        -349.9       -443.4
detail_place       19:57        -259.2       -142.5
cts                20:14        -159.6       -163.0
=================  ===========  ===========  ==============

=================  ===========  ===========  ==============
Stage              Ended        Setup (ps)   TNS (ns)
=================  ===========  ===========  ==============
global_route       21:37        -216.1       -106.8
detail_route       23:19        4 violations after 25 iterations
fill               23:21        -152.0       -75.6
eco_vt             23:37        -133.0       -7.8 (useful skew step)
=================  ===========  ===========  ==============

The run started at 19:18. Global routing took 1 h 23 min with the same end
figures as p16. The detailed route took 1 h 41 min (p16: 2 h 13 min, beside
other runs) and peaked at 39.3 GB; its violations went 63,112, 20,892, 2,297
and 692 after iterations 0 to 3 (p16: 62,994, 21,510, 2,439, 938), so the route
is not the same as p16's although its input gave the same figures; it ends
with 4 violations. The fill stage's extraction reads setup -152.0 ps at SS (TNS
-75.6 ns) and 323.2 ps of setup skew.

The eco_vt stage, with the fixed lookups, ran through on the extraction:
7,515 cells to SLVT in eight rounds (setup -152.0 to -129.6 ps); 4,372 pins
over 250 ps at SS, of which 445 drivers went to SLVT and 86 to a larger size
(1,073 pins left over 250 ps, the worst 1,197 ps); 39 clock-slew buffers for
155 register clock pins on 37 nets; useful skew at 202 registers behind 105
buffers; 205 delay cells, after which 269 inputs still miss hold (-40.1 ps at
SS, -50.4 ps at FF), which the stage leaves to the later ones; 42 tie cells.

The ECO stage then stopped ten minutes into its route::

    [ERROR DRT-1231] Pin u_filter_table/coef\[106\]$_SDFF_PP1_/SE does not have access point

A scratch copy of the stage up to its route, written to a database, shows that
pin's net (scan_en_net_3, 23 pins) unchanged and still routed, and no new or
moved cell beside the register: the stage had changed 195 nets and left 847
without wires. The router gives no cause. flow/route_access.tcl now tees the
router's log; on that error the pin's net loses its wire and the stage's route
runs again in the same session, up to six times, and any other error still
stops the stage. The eco_fix rounds' route takes the same wrapper. ``make
check-route-access`` tests it with a stand-in router that raises the error,
and ``make fault-route-access`` runs the test without the retry, which fails.

In run p17 the second attempt of the ECO route, in the same session, took the
wire off scan_en_net_3, set up the router again and ended its first iteration
with 4,438 violations; the stage was still routing when this record was
written, and the eco_fix rounds, the GDS, the views, the sign-off run and the
own checks on the finished layout did not run in this pass.

CI
--

``.ci/run`` on a clean clone of commit b83acbb with an empty HOME passed in
1,502 s, beside run p17's global route at 14 threads. The new name-lookup test
passed and its planted fault failed as it must. The function checks gave the
same bench and mutants as before: latency4 49 cycles, survivors 1 and 29 in
the ``all`` draw.

On a clean clone of commit 216f6fc, with both flow tests and their faults, it
passed in 1,649 s beside run p17's ECO route at 14 threads; the two commits
after it change only runs/ and the README.

Own checks on p17's tree
------------------------

``make own-checks`` and ``make own-checks-faults`` ran on p17's CTS database
(``CHECKS_DB=build/flow/cts.odb``, a scratch output folder), to see the rest of
``make signoff``'s path work on this machine before the layout is finished:

* scan shift: pass, 16 chains, 26,019 flops (134 s);
* reset X: fail. Its netlist leg passes (no control output unknown after reset,
  2 prediction beats); its RTL leg does not compile with Icarus Verilog 13.0::

      rtl/timd_fetch_pkg.sv:337: error: A reference to a net or variable (`p') is not allowed in a constant expression.
      rtl/timd_fetch_pkg.sv:337: error: Array/part index expressions must be constant here.
      rtl/timd_fetch_pkg.sv:337: assert: ../elab_lval.cc:1406: failed assertion rc

  Line 337 assigns ``plan.fill_one[p]`` in a loop of an automatic function;
  it came with the fetch changes of commit 1b9bd7d, after the last run of this
  check (release 1.0's RTL). Icarus 12.0 in /usr/bin stops earlier, on the
  constant functions of rtl/timd_ref_shift.sv. The RTL is frozen, so the miss
  stands;
* register loads: pass, no register over 24 loads (the eco_fix stage's merge of
  the header[58] copy comes later);
* SLVT share 5.39%, utilization 59.94% of the L: pass;
* every planted fault made its check fail (scan bypass, scan report, reset,
  register loads, clone report, SLVT share, utilization notch and start).
