Worst placed paths
==================

These are the worst setup paths of the placed design (``make place``, second
synthesis, 139,076 cells) at the slow corner, with 5% OCV derates, 30 ps of
setup uncertainty, ideal clocks and wires estimated from placement. The
database is build/flow/detail_place.odb, the report
build/flow/reports/detail_place.timing.txt.

Summary
-------

Levels count the cells between the two registers. Worst slack is -23.6 ps and the total negative slack is -1,206.8 ps, over 148
failing endpoints at the last repair. Hold is -2.5 ps with ideal clocks.

========================================================  =======  ======  ==============================
Endpoint                                                  Slack    Levels  Start
========================================================  =======  ======  ==============================
``g_bank[1].u_satd/e1_rows[59]``                          -23.6    18      ``g_bank[1].u_pred_bank/``
                                                                           ``out_beat_half`` (clone 1)
``u_weight/s1_remainder[27]``                             -23.1    17      ``u_best_two/result_cost1[6]``
``g_bank[1].u_satd/e1_rows[58]``                          -20.8    18      as the first
``g_bank[1].u_pred_bank/p1_pair_offset[7]`` (clones 0-4)  -20.3    n/a     (D side of a cloned register)
``scan_out[2]`` (port, 500 ps outside)                    -18.4    n/a     last flop of chain 2
``g_bank[1].u_satd/e1_rows[70]``                          -17.0    18      as the first
========================================================  =======  ======  ==============================

Both leading paths are arithmetic in the RTL and no longer a placement
matter. The SATD path is a residual and Hadamard stage whose sum ripples
through nine ``MAJx2`` carry cells (the netlist is mapped without ABC and with
no adder map), 347 ps of its 965 ps. The weight path is one step of the
divider in ``timd_weight``: 16 gates and a buffer from the cost register of
the best-two selector. Neither has a long wire. The slowest stage is the AO21
behind the clone's inverter in the SATD path (103 ps into 15 fF).

SATD residual into the Hadamard row register
--------------------------------------------

::

   Startpoint: g_bank[1].u_pred_bank/out_beat_half$_DFF_P__clone1
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[1].u_satd/e1_rows[59]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ g_bank[1].u_pred_bank/out_beat_half$_DFF_P__clone1/CLK (SDFHx1_ASAP7_75t_L)
       13   10.6  137.4  114.6  114.6 ^ g_bank[1].u_pred_bank/out_beat_half$_DFF_P__clone1/QN (SDFHx1_ASAP7_75t_L)
       10    7.4   64.2   45.0  159.6 v g_bank[1].u_pred_bank/out_beat_half$_DFF_P__inv_clone1/Y (INVx2_ASAP7_75t_L)
        1    0.6   13.1   47.5  207.1 v g_bank[1].u_satd/_4714_/Y (AND2x2_ASAP7_75t_R)
        2   15.1  175.0  102.6  309.7 v g_bank[1].u_satd/_4715_/Y (AO21x1_ASAP7_75t_R)
        2    2.8   34.1  118.1  427.8 ^ g_bank[1].u_satd/_4789_/Y (XOR2x2_ASAP7_75t_R)
        3    3.0   27.3   69.5  497.3 v g_bank[1].u_satd/_4790_/Y (XNOR2x2_ASAP7_75t_R)
        1    1.0   43.0   27.5  524.9 ^ g_bank[1].u_satd/_4794_/Y (AOI22x1_ASAP7_75t_R)
        1    0.6   34.0   21.2  546.0 v g_bank[1].u_satd/_4795_/Y (NOR2x1_ASAP7_75t_R)
        2    3.2   36.6   52.9  598.9 v g_bank[1].u_satd/_4796_/Y (AO221x1_ASAP7_75t_L)
        2    7.4   43.6   53.4  652.4 v g_bank[1].u_satd/_4797_/Y (MAJx2_ASAP7_75t_L)
        2    2.1   21.3   47.3  699.7 v g_bank[1].u_satd/_4798_/Y (MAJx2_ASAP7_75t_L)
        2    2.2   21.8   38.4  738.1 v g_bank[1].u_satd/_4799_/Y (MAJx2_ASAP7_75t_L)
        2    2.2   21.3   40.9  779.0 v g_bank[1].u_satd/_4802_/Y (MAJx2_ASAP7_75t_L)
        2    1.8   20.1   39.5  818.5 v g_bank[1].u_satd/_4805_/Y (MAJx2_ASAP7_75t_L)
        2    1.7   19.4   35.4  853.8 v g_bank[1].u_satd/_4810_/Y (MAJx2_ASAP7_75t_L)
        1    1.1   21.6   18.5  872.3 ^ g_bank[1].u_satd/_4811_/Y (INVx1_ASAP7_75t_R)
        2    2.1   20.8   32.1  904.4 ^ g_bank[1].u_satd/_4812_/Y (MAJx2_ASAP7_75t_L)
        2    1.7   20.3   30.7  935.1 ^ g_bank[1].u_satd/_4813_/Y (MAJx2_ASAP7_75t_L)
        1    1.4   18.4   29.4  964.6 ^ g_bank[1].u_satd/_4816_/Y (MAJx2_ASAP7_75t_L)
                   18.4    0.2  964.7 ^ g_bank[1].u_satd/e1_rows[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                964.7   data arrival time
   
                    0.0 1000.0 1000.0   clock clk (rise edge)
                           0.0 1000.0   clock network delay (ideal)
                         -30.0  970.0   clock uncertainty
                           0.0  970.0   clock reconvergence pessimism
                                970.0 ^ g_bank[1].u_satd/e1_rows[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.9  941.1   library setup time
                                941.1   data required time
   -------------------------------------------------------------------------
                                941.1   data required time
                               -964.7   data arrival time
   -------------------------------------------------------------------------
                                -23.6   slack (VIOLATED)
   

Divider step of the weight unit
-------------------------------

::

   Startpoint: u_best_two/result_cost1[6]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_weight/s1_remainder[27]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_best_two/result_cost1[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        6   16.7  217.4  139.8  139.8 ^ u_best_two/result_cost1[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       13   23.0  142.6  103.2  242.9 v u_best_two/result_cost1[6]$_SDFFE_PP0P__inv_clone0/Y (INVx2_ASAP7_75t_SL)
        4    4.2  100.2   89.4  332.4 ^ u_weight/_2856_/Y (NAND2x1_ASAP7_75t_R)
        3    3.0   56.9   53.3  385.7 v u_weight/_2860_/Y (OAI22x1_ASAP7_75t_R)
        2    2.8   20.6   37.1  422.7 v u_weight/_2861_/Y (OA21x2_ASAP7_75t_L)
        2    2.8   22.8   35.9  458.6 v u_weight/_2880_/Y (OA31x2_ASAP7_75t_L)
        2    1.5   14.7   33.2  491.8 v u_weight/_2898_/Y (OA21x2_ASAP7_75t_L)
        5    4.3   26.8   37.3  529.1 v u_weight/_2899_/Y (OR2x2_ASAP7_75t_L)
        1    0.4   15.9   34.4  563.5 v u_weight/_3115_/Y (OR3x1_ASAP7_75t_L)
        1    0.6   20.6   42.4  605.9 v u_weight/_3116_/Y (OA211x2_ASAP7_75t_L)
        1    1.6   21.7   32.0  637.9 v u_weight/_3117_/Y (AO21x1_ASAP7_75t_L)
        2    2.6   36.9   33.0  670.9 v u_weight/_3118_/Y (XNOR2x1_ASAP7_75t_L)
        1    0.5   11.8   43.3  714.2 ^ u_weight/_3128_/Y (XOR2x2_ASAP7_75t_L)
        1    0.6   19.0   45.0  759.2 ^ u_weight/_3130_/Y (AND5x1_ASAP7_75t_L)
        2    1.7   28.7   37.0  796.3 ^ u_weight/_3301_/Y (AO221x1_ASAP7_75t_L)
        2    3.2   25.7   35.2  831.4 ^ u_weight/_3308_/Y (AO21x2_ASAP7_75t_L)
       10   14.1   62.9   46.1  877.5 ^ u_weight/_3955_/Y (BUFx3_ASAP7_75t_L)
        1    1.5   29.4   59.0  936.5 ^ u_weight/_4676_/Y (AND5x1_ASAP7_75t_L)
        1    0.8   16.3   28.0  964.4 ^ u_weight/_4677_/Y (OA21x2_ASAP7_75t_L)
                   16.3    0.1  964.5 ^ u_weight/s1_remainder[27]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                964.5   data arrival time
   
                    0.0 1000.0 1000.0   clock clk (rise edge)
                           0.0 1000.0   clock network delay (ideal)
                         -30.0  970.0   clock uncertainty
                           0.0  970.0   clock reconvergence pessimism
                                970.0 ^ u_weight/s1_remainder[27]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.6  941.4   library setup time
                                941.4   data required time
   -------------------------------------------------------------------------
                                941.4   data required time
                               -964.5   data arrival time
   -------------------------------------------------------------------------
