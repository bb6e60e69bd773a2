First synthesis at eight lanes
==============================

The whole RTL was synthesized at ``LANES = 8`` by the ORFS Yosys step with
flow/config.mk as it stands: slang front end, slow corner, LVT and RVT cells,
an empty adder map and ``-noabc``, hierarchy kept so that cells can be counted
by unit. The step took 5 min 21 s. It gives 165,938 cells and 29,440 um2, of
which 8,256 um2 are the ten macros by their Liberty area (8,427 um2 by their
LEF outlines). That is 3.3 times the plan's 50,000 cells and 2.4 times its
8,700 um2 of standard cells.

The report's own lines (synth_stat.txt):

::

   === design hierarchy ===
      165938 2.94E+04 timd
   ...
      165938 2.94E+04 cells
        9082  662.078   BUFx2_ASAP7_75t_L
        3075  224.168   BUFx2_ASAP7_75t_R
           2    0.758   DFFASRHQNx1_ASAP7_75t_L
       24086 7.02E+03   DFFHQNx1_ASAP7_75t_L
         231   60.624   ICGx1_ASAP7_75t_R
       15573  681.163   INVx1_ASAP7_75t_R
      Chip area for top module '\timd': 29440.094400
        of which used for sequential elements: 7024.235760 (23.86%)

Cells by unit
-------------

Each unit is counted with everything below it, clock gates included. The
counts add up to the report's 165,938.

=======================  =====  =======  =========  ======  ==========
Unit                     Count  Cells    Area um2   Flops   Plan cells
=======================  =====  =======  =========  ======  ==========
``timd_pred_bank``       2      43,664   4,888.6    1,506   14,000
``timd_fetch``           1      29,584   4,155.3    7,328   9,000
``timd_ref_shift``       2      27,991   3,078.3    2,060   9,000
``timd_blend``           1      15,395   1,859.7    1,960   4,500
``timd_satd``            2      11,156   1,602.8    1,580   7,000
``timd_template_store``  1      10,973   2,255.3    5,600   7,500
``timd_recon_in``        1      6,739    860.1      1,373   3,500
``timd_desc_in``         1      6,061    718.1      868     1,500
``timd_lb_in``           1      3,043    423.9      622     1,200
``timd_weight``          1      2,558    301.4      123     1,500 (with
                                                            best two)
``timd_filter_table``    1      2,392    374.2      768     1,200
``timd_line_select``     1      2,391    209.3      0       (in fetch)
``timd_best_two``        1      2,383    275.8      150
``timd_seq``             1      1,553    176.2      141     1,000
``timd_reset_sync``      1      5        0.9        2       200 (with
                                                            wrappers)
top level                       40       4.4        7
macros                   10     10       8,255.7    0
**Total**                       165,938  29,440.1   24,088  61,100
=======================  =====  =======  =========  ======  ==========

Observations
------------

- The lanes dominate. One ``timd_lane`` is 1,541 cells, and a bank of eight
  lanes with its pair registers is 21,832 cells, so a lane pair costs about
  5,460 cells against the plan's 1,750.
- There are 24,088 flops against the plan's 14,000. The fetch, with its two
  ``timd_fetch_lines`` slots, and the template store hold 12,928 of them.
- ``-noabc`` maps the logic to simple gates: AO21, AND2, NAND2, OA211 and
  XNOR2 make up 63,000 cells, and there are 13,786 buffers and 16,142
  inverters.
- 231 integrated clock gates are in the netlist (60 unit gates and the fetch
  lines' row and column gates).

Other settings and lane counts
------------------------------

Two more syntheses of the same RTL were made to choose ``LANES`` and the
mapping, each with the same report section summed the same way.

==============================  ========  =========  ======  ===============  ================
Run                             Cells     Area um2   Flops   ``pred_bank``    ``ref_shift``
                                                             (two)            (two)
==============================  ========  =========  ======  ===============  ================
``LANES = 8``, flow/config.mk   165,938   29,440.1   24,088  43,664           27,991
``LANES = 8``, stock ABC        154,020   27,466.7   24,019  37,827           27,273
``LANES = 6``, flow/config.mk   177,782   30,552.0   24,340  39,681           42,508
==============================  ========  =========  ======  ===============  ================

Six lanes remove one lane pair from each bank (3,983 cells in the two banks),
but a six-lane bank needs a second window in each reference shifter, which
adds 14,517 cells, so six lanes come out larger than eight. Twelve lanes add
two lane pairs a bank and were not synthesized. ``LANES`` therefore stays at 8.

The stock adder map with ABC's script saves 7% of the cells, mostly in the
lanes and the SATD engines. Its timing was not measured, so the mapping of
flow/config.mk is kept.

No setting brings the design near 50,000 cells. The count rests on the
storage (24,000 flops) and the datapath width, more than on ``LANES`` or on the
mapping.

Synthesis after the area reduction
----------------------------------

The RTL was then reduced in the datapath and the front end, with the same
function, and synthesized again with the same flow/config.mk at
``LANES = 8`` (3 min 51 s). It gives 139,076 cells and 27,199 um2, of which
18,943 um2 are standard cells. The outline of the flow is sized from this run.

=======================  =====  =======  =========  ======
Unit                     Count  Cells    Area um2   Flops
=======================  =====  =======  =========  ======
``timd_pred_bank``       2      32,077   4,002.5    1,440
``timd_fetch``           1      31,384   4,246.8    7,332
``timd_ref_shift``       2      17,873   2,178.8    2,060
``timd_template_store``  1      12,794   2,433.1    5,600
``timd_satd``            2      8,866    1,364.3    1,590
``timd_blend``           1      8,470    1,325.6    2,069
``timd_recon_in``        1      6,739    860.1      1,373
``timd_desc_in``         1      6,595    782.7      952
``timd_lb_in``           1      3,043    423.9      622
``timd_weight``          1      2,436    285.0      123
``timd_filter_table``    1      2,392    374.2      768
``timd_line_select``     1      2,391    209.3      0
``timd_best_two``        1      2,370    274.5      150
``timd_seq``             1      1,591    177.3      145
``timd_reset_sync``      1      5        0.9        2
top level                       40       4.4        7
macros                   10     10       8,255.7    0
**Total**                       139,076  27,199.1   24,233
=======================  =====  =======  =========  ======

