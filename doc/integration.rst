timd: integration notes
=======================

``timd`` is delivered as a hard macro for a flat ASAP7 top. It has one clock,
one asynchronous reset, four valid/ready interfaces and sixteen scan chains.
The ports and their behaviour are specified in interface.rst, and the timing
and floorplan in plan.rst. These notes cover what the top needs to place,
power, time and verify the block.

Views
-----

``make views gds`` writes the views from the final database into
``build/flow/views/`` and ``build/flow/final.gds``, and checks them
(flow/check_handoff.py; ``make views-fault`` plants eight faults, each of
which the check must catch). The check wants ``scan_en`` held at 0 in the
functional SDC and timed from the port, with no case analysis, in the
shift-mode SDC. Run p13_eco_fix2's views (commit 768a89d) passed the check of
that commit, which wanted ``scan_en`` held at 1 in shift mode, as its SDC
had it, and seven planted faults were caught::

    lef: SIZE 303.48 x 216.81 um, notch 121.392 x 108.540 um, 435 pins, OBS on 15 layers
    lib slow: 714 arcs, 435 pins, nominal 0.63 V, mean clock to output 740.6 ps over 101 arcs
    lib typical: 714 arcs, 435 pins, nominal 0.7 V, mean clock to output 539.9 ps over 101 arcs
    lib fast: 714 arcs, 435 pins, nominal 0.77 V, mean clock to output 426.7 ps over 101 arcs
    spef: 151581 nets in each corner's file
    netlists: 152919 cells in timd.v, 822334 in timd_pg.v (669415 physical)
    sdc timd_func.sdc: period 1000.0000; sdc timd_shift.sdc: period 5000.0000

That layout is release 1.0 and is not signed off (runs/pass12.rst,
runs/release.rst): its setup misses by 64.4 ps at SS (111 endpoints), hold
passes at every corner (+1.0 ps at FF), slew, capacitance and fanout pass,
clock slew passes at TT (47.7 ps), equiv passes, and the routing keeps 46
checker markers and 16 shorts. One register, u_desc_in/header[58], drives 42
loads through a buffer (over the 24 of the specification). The views
describe it as it is. Its RTL is that of commit 318b938: the port registers,
the port rates and the latency of the current RTL (interface.rst) are not in
this layout, and the shift-mode SDC it was written with holds ``scan_en`` by
case analysis. Hold inside the block has only 1.0 ps of margin at FF, so a
flat analysis of a top that includes the block can show internal hold
misses; the block has not been timed flat inside a top.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``timd.lef``           abstract, SIZE is the box, obstructions cover exactly the L
``timd_slow.lib``      timing model at SS (0.63 V, 100 C), functional mode
``timd_typical.lib``   timing model at TT
``timd_fast.lib``      timing model at FF
``timd.v``             netlist without supply pins or physical cells
``timd_pg.v``          netlist with supply pins, taps and fill, for LVS
``timd_*.spef``        parasitics, one file per corner (ASAP7 has one rule set,
                       so the three are equal)
``timd_func.sdc``      functional constraints as applied to the layout
``timd_shift.sdc``     scan shift constraints as applied to the layout
``final.gds``          layout, with the fakeram macros as empty cells
=====================  ==========================================================

Each timing model is written in its own session with one corner loaded. With
several corners loaded, the fast model would take the slow clock-to-output
and hide hold misses at the top. The models are written from the functional
SDC without its driving cell, and they carry the 5% OCV derates and the
SRAMs' 10%. A top that applies its own OCV to the model's arcs counts it twice.

Outline and placement
---------------------

The abstract's SIZE is the 303.48 x 216.81 um box. The northeast corner, from
(182.088, 108.270) to the box corner, belongs to the top, where the loop
filter's line buffers sit. It holds no rows, cells, pins, wires or straps of
ours. The obstructions on M1 to M9 and the implant layers cover exactly the
L, so a tool that honours obstructions sees the notch as free. A tool that
looks only at SIZE sees the box.

==========================  ===============================================
Edge                        Ports
==========================  ===============================================
west, below the macros      ``clk``, ``rst_n``, ``desc_*``
south, west part            ``recon_*``
south, south wing           ``pred_*``
north, beside the notch     ``lb_*``
east of the south wing      ``scan_*``
==========================  ===============================================

Pins on the west and east edges are on M4, and pins on the north and south edges on
M5. Signals stay on M1 to M7.

Power
-----

VDD and VSS are pins on the M9 straps, 2.0 um wide, a pair every 6.25 um,
with M8 straps of the same width a pair every 7.14 um (50/7 um). M8 and M9
carry the top's supply over the block, and the top's bumps are expected on the
M9 straps, one every 50 um for each rail, each on a crossing of M8 and M9
straps of its own rail (VDD bumps at x = 33.16 + 50i, y = 25 + 50j, and VSS
bumps at x = 6.08 + 50i, y = 50 + 50j, in um from the block's origin). The block's own
static drop is analysed with those bumps as sources and the macro powers of
the specification. The top's drop adds to it. On the release layout the
sign-off's ir check read a worst static drop of 13.9 mV on VDD (1.99% of
0.7 V) and 7.3 mV on VSS (1.05%), at the power of the sign-off's power
check on the bench's workload at TT, 68.25 mW (runs/release.rst).

Clock and reset
---------------

The port budgets count from the mean clock arrival at the block's registers.
The written SDCs name a register near that mean as the reference of every
port delay, so the top must balance its own registers to the block's
insertion delay, which the timing models give as the clock pin's latency.
Each SRAM clock pin has two buffers of its own, fed from the register tree's
last level, so that it arrives with the registers. On the release layout
(run p13_eco_fix2, extracted, func mode; the sink rows of the release run's timer
in build/signoff/timd/timing/func/CORNER/sta.tsv, 25,770 clock sinks) the
clock arrives after the clk pin at:

======  ========  ========  ========
Corner  Mean      Earliest  Latest
======  ========  ========  ========
SS      520.7 ps  482.6 ps  632.2 ps
TT      385.6 ps  355.8 ps  472.3 ps
FF      309.9 ps  284.6 ps  390.6 ps
======  ========  ========  ========

The latest arrivals are registers that take their clock late on purpose:
the useful-skew chains of the ECO put up to six buffers between a leaf and
the capture registers of the worst setup paths (u_fetch cand_addr copies,
u_best_two; runs/pass6.rst, runs/pass7.rst), and the buffers that the ninth pass put in front of groups of far clock pins (runs/pass9.rst). No register on a port's path
is behind a useful-skew chain, and the sign-off's clocks check finds every
port register within 43.3 ps of the mean at SS (run p13_eco_fix2). That misses the
plan's 30 ps by 13.3 ps, and the port budgets count from the mean. The timing models carry the
insertion delay as the clock pin's latency.

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer inside the block. It must stay low for at least 8 rising edges of
``clk`` (interface.rst, Reset): the synchronizer, the three register levels of
the reset tree, the clock gates' enable registers and the port gate register
each take one. It needs no timing from the top beyond the
set_max_delay bound in the SDC, which allows one period after the registers'
mean clock arrival, where its outside delay starts. The handshake gate closes by the fourth edge
after the fall and opens at the sixth edge after the release (interface.rst).

Port budgets
------------

Each port's outside delay is a share of the 1.0 ns period, counted from the
mean clock arrival at the block's registers (the reference register named in
the written SDC). The block meets its inside share with these outside delays
(constraints/timd_func.sdc); the top keeps its own share within them.

=================================================  =========  ==========
Ports                                              outside    min delay
=================================================  =========  ==========
``desc_valid``, ``desc_data``, ``desc_ready``      550 ps     0
``recon_*`` (inputs and ``recon_ready``)           400 ps     0
``pred_ready``, ``pred_valid/last/data``           400 ps     0
``lb_*`` (inputs and ``lb_ready``)                 450 ps     0
``scan_en``, ``scan_in``, ``scan_out`` (func)      500 ps     0
every port in shift mode (5.0 ns period)           2.5 ns     0
=================================================  =========  ==========

Inputs are driven by a BUFx2_ASAP7_75t_R and every port is loaded with 4 fF.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` under ``scan_en``.
Shift runs at 200 MHz with ``timd_shift.sdc``. The flow writes each chain's
length, polarity and register order into ``build/flow/reports/scan_chains.txt``
for pattern generation. The chain order is set after the clock tree, leaf by
leaf, so the report of the clock tree stage is the one to use.
