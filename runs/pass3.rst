Third pass
==========

The third pass rebuilds the block from synthesis with one RTL change (the
line-buffer ready, below) and changes the clock tree, the scan order, the
names of register copies, the global router's M2 reserve and the detailed
router's schedule. Each change answers a figure of the second pass
(runs/pass2.rst). Runs of this pass are in build/flow (placement) and
build/cc (clock tree onwards), at the commit named with each figure.

Detailed router memory
----------------------

The first and second passes stopped the detailed router after its first
iteration because it outgrew the machine's 48 GB. We measured where the
memory goes before changing anything, on the global-route database of run p3
(166,724 nets, 1,770,445 guides, 171,671 instances), stopping each run once
the figure was read:

=====================================  =======  ===========  ===========  ===========
Run                                    Threads  Pin access   10% of iter  20% of iter
                                                peak, GB     0, GB        0, GB
=====================================  =======  ===========  ===========  ===========
p2 route, stock schedule (7 gcells)    8        3.7          19.6         33.7
same, 4 threads (b4)                   4        3.7          19.8         30.4
same, without -save_guide_updates      8        3.7          20.7         \-
same, MALLOC_ARENA_MAX=2               8        \-           \-           \-
clips of 3 gcells (s3)                 8        3.5          31 before    \-
                                                             10%
clips of 14 gcells (s14)               8        3.5          13.2         20.8
=====================================  =======  ===========  ===========  ===========

- Pin access (3.7 GB) and track assignment (6.6 GB) are small. The growth is
  in the routing iterations, and it is the same at four and at eight
  threads, so the thread count is not the cause. Saving guide updates is
  not either.
- A glibc arena limit slowed pin access more than threefold (over 27
  minutes against 8) and was stopped.
- The router cuts the block into clips of a few gcells, four checkerboard
  colours of them, and runs up to 1,024 clips of a colour as one batch. A
  clip's data stays until its whole batch ends. With the stock clips of 7
  gcells (4 um, plus the 2 um margin that each clip reads around it) this
  block has 1,045 clips to a colour, so one batch held all of them: about
  30 MB a clip, which is the 33.7 GB at 20% and the 47.8 GB peak of the
  second pass.
- Clips of 3 gcells did not help (31 GB before 10%): more, smaller clips
  still fill batches of 1,024. Clips of 14 gcells make batches of 266, and
  each clip takes about 70 MB. The first iteration read 22.6 GB at 30% and
  23.3 GB at 40%, against 37.6 GB with 7-gcell clips, and its violations at
  30% were 17,951 against 25,500.

flow/detail_route.tcl now runs the router in steps (detailed_route
-single_step_dr and one drt::step_dr per iteration): three passes that route
every net on clips of 14 gcells, then phases that raise the violation and
fixed-shape costs, on 14-gcell clips while 2,000 violations or more remain
and on 7-gcell clips after that, when only clips with a violation are loaded.

Line-buffer ready
-----------------

The lb_valid input reached lb_in's ready register through about ten cells
(-23 ps at placement in the second pass). The ready is now worked out from
registered state for both outcomes of the cycle's transfer, and lb_valid
selects between the two last (rtl/timd_lb_in.sv). A Yosys sequential
equivalence run (equiv_make, equiv_simple -seq 2, equiv_induct,
equiv_status -assert) proved the new module equal to the old one, and failed
on a copy with the first-word count off by one. The bench, coverage and
mutants checks passed on the new RTL (CI, commit 89548b4).

Clock tree
----------

The tree builder's call is unchanged. flow/clock_report.tcl measures the
tree by branch kind, and its walk of run p3's tree showed where the skew is
born:

- register groups hung straight on the H-tree's last level, one buffer short
  of the rest, and three gated subtrees 25 to 31 ps early;
- the SRAM clock pins, at the north ends of the macros up to 84 um up the
  channels, each loading 25 fF and hung on a register leaf (620 to 647 ps,
  161 ps of slew);
- leaf nets with registers 48 um from their driver (108 ps of slew);
- the H-tree's last level, which drove 27 and 26 leaf buffers against the
  limit of 24.

flow/cts.tcl now gives each SRAM two BUFx12 (one at the channel mouth, one
at the pin), copies an overloaded driver on its own input net, puts a buffer
in front of a branch more than 25 ps early, and splits a leaf whose
registers see more than 60 ps of slew at SS. On p3's placement (run C of the
study, placement parasitics, SS late arrival):

==============================  ==============  ==============
Figure                          p3              run C
==============================  ==============  ==============
spread, every clock sink        143.9 ps        62.6 ps
spread, ungated registers       98.9 ps         42.3 ps
SRAM clock arrival              570 to 647 ps   554 to 585 ps
worst tree driver fanout        27              22
pins over 60 ps slew at TT      70              1 (a gate pin)
setup after the stage's repair  -137.4 ps       -137.4 ps
==============================  ==============  ==============

Setup did not move on p3's placement: its worst path there is 1,028 ps of
logic, and of its remaining skew 29 ps is the slower south-wing branch and
29 ps the late and early difference below the split at the tree's root. The
TT slew figures came from a session with the TT libraries in place of SS;
the committed report script measures at SS.

Scan order
----------

The chains are stitched by location at placement, before any leaf exists.
With the hold cells of p3's tree removed, every scan input that failed hold
at FF sat where two neighbours on a chain hang on different leaves (5,589
pins, none on a same-leaf hop). flow/scan_reorder.tcl, called in the clock
tree stage before hold repair, splits the flops again by leaf into the same
16 chains of 1,609 and 1,610 flops, and walks each chain leaf by leaf,
avoiding steps to a later-clocked leaf. On a copy of p3's tree with its hold
cells removed, the same hold repair then needed 821 cells instead of 8,792
(2,186 leaf crossings instead of 21,346, hop length 81.7 mm instead of
76.1 mm), and checks/scan_shift passed on all 16 chains.

Note that the stage log's "Inserted N hold buffers" is not the number of
cells: p3's log says 1,155 where its database holds 8,831 hold cells, and the
second pass record quotes the log. Hold cells are counted in the database
from here on.

Register copy names
-------------------

rtl failed on every layout with register copies, and passed on the
synthesized netlist and on the scan-swapped placement before cloning (runs
of signoff --only rtl, about 8 minutes each). The check finds a register's
RTL name by cutting the cell type off its instance name, but not when
"_clone<N>" follows it, and with 1,218 copies unnamed none was paired.
Copies renamed to <register>$clone<N> passed rtl on the clone-stage database
and on the first pass's final database (24,904 of 25,087 registers proved,
183 on 64 random runs without a difference). flow/clone_names.tcl does the
rename at the start of the clock tree stage. equiv still leaves 149
registers undecided on any database with copies, and all of them go with
the single copy of u_desc_in/header[58]; with that copy left out, equiv
passed. A run with patience raised from 4 to 16 left the same 149 undecided
after 133 s, so the proof does not time out; why that copy does this is not
found.

Global route
------------

The global router plans about twice the M2 length that the detailed router
keeps, so a run held half of M2 back instead of a third. On the third pass's
tree its overflow removal had not ended after 33 extra iterations (35
minutes), where the same run with a third held back ended without overflow
after 27 (19 minutes), 37.1% of the M2 to M7 tracks used. The change was
taken back; M2 keeps a third.

Figures
-------

Placement (build/flow, commit 843f1ee, six threads) and the stages after it
(build/cc, commit 6c08b06 scripts; the global route ran in build/cc33 and was
moved to build/cc). Slack on the fitted estimates, setup at SS, hold at the
worse of SS and FF:

============================  ========  ==========  ========  ============
Stage                         Setup     TNS         Hold      Hold cells
============================  ========  ==========  ========  ============
detailed placement            -93.7     -36.8 ns    +0.7      0
clock tree, before repair     -171.2    -216.1 ns   -88.5     0
clock tree, after repair      -92.2     -64.6 ns    +4.5      821
global route, after repair    -100.9    -50.7 ns    -207.7    not counted
============================  ========  ==========  ========  ============

Second pass for comparison (run p3): -121.2 at placement, -137.4 after the
tree with 8,831 hold cells, -135.6 and -27.9 ps at global route.

The clock report on the third pass's tree (build/cc/cts.odb, SS late
arrival): 4,351 tree buffers (1,342 of them dummy loads) and 233 gates;
ungated registers 572 to 634 ps, gated registers 548 to 627 ps, the SRAM
clock pins 590 to 633 ps, every sink within 86.2 ps; worst tree driver
fanout 24. The stage's own report_clock_latency mixes the fast corner's
minimum with the slow corner's maximum and is not a skew figure.

The hold miss at global route sits on three leaf nets of u_fetch's c_lines
(g_slot[0].g_group[6] column and row clocks, g_slot[1].g_group[6] row
clock): the column clock's net reads 69.5 fF and 797 ps of slew at FF on the
global route's estimate, for eight sinks within 52 um of their driver, so the
global route of that clock net runs far longer than its sinks' spread. Of the
375 hold endpoints, the rest are u_ref_shift's reference-clock subtree of
bank 1 (-20 to -33 ps), which the tree stage had buffered as an early branch.

Detailed route
--------------

Run p4_route: flow/detail_route.tcl (commit 05d9617) on build/cc's global
route, 14 threads, nothing else of size on the machine.

=========  ======  ======  ===========  ===========  ==========
Iteration  Clip    Ripup   Violations   Time, min    Memory, GB
=========  ======  ======  ===========  ===========  ==========
pin access                 \-           6.2          3.7
0          14      all     73,893       42.6         34.4 peak
1          14      all     28,660       46.8         37.9 peak
2          14      all     27,755       47.7         38.7 peak
=========  ======  ======  ===========  ===========  ==========

The second pass's first iteration (7-gcell clips, 8 threads) ended with
104,505 violations at 47.8 GB. Iteration 0's violations here are mostly on
M2 (21,426 end-of-line keep-outs, 5,148 shorts, 5,430 rechecks); after
iteration 1, 8,538 end-of-line keep-outs on M2 and 3,185 on M4 lead, with
1,783, 953 and 1,071 shorts on M2, M3 and M4. The resident memory stays near
the peak after each iteration, since freed clips are reused rather than
returned. The third pass over every net removed only 905 violations, so the
rest do not yield to routing the same nets again on shifted clips; the
phases that raise the violation costs come next. The run was stopped with the
session in its fourth iteration (the first of those phases), which had
reached 10% in 2.3 minutes.

The hold miss at global route: the column-clock net of u_fetch's
c_lines g_slot[0].g_group[6] has 226 route guides whose lengths add up to
457 um on M1 to M6, for sinks in a box of 51 x 14 um, with a detour west to
x = 166 um. The clock nets' layer range (M4 to M7) did not keep its guides
off M1 to M3.

Not done in this pass
---------------------

- The router's schedule did not reach its end: three passes that route every
  net take about 45 minutes each at 14 threads, and the phases after them
  follow. The run is to be repeated from build/cc's global route to its end,
  then fill, the ECO stage and a full sign-off run.
- The ECO stage's hold repair on routed parasitics has not run on this pass,
  so the global route's hold miss on the three u_fetch leaf clock nets is not
  yet repaired or explained by the detailed routes.
- Setup: the worst paths at global route on p3 were u_fetch's job
  information to the template store's read data (-135.6 ps), u_best_two's
  parameters to u_pred_bank's base copies (-115 ps), u_satd's costs to
  u_best_two (-109 ps) and u_pred_bank's beat data to u_blend's FIFO
  (-105 ps), each a long logic path; no fix by class has been made yet.
- equiv: the copy of u_desc_in/header[58] reads the same D net as its
  register, and its register's own D cone reads only the register, not the
  copy, so a loop through the copy is not the cause either.
