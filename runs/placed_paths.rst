Worst placed paths
==================

These are the worst setup paths of the placed design (``make place``, second
synthesis, 139,076 cells) at the slow corner, with 5% OCV derates, 30 ps of
setup uncertainty, ideal clocks and wires estimated from placement. The
database is build/flow/detail_place.odb, the report
build/flow/reports/detail_place.timing.txt.

Summary
-------

Worst slack is -23.1 ps and the total negative slack -802.4 ps. The last
repair ended with 148 failing endpoints. Hold is -2.5 ps with ideal clocks.
Levels count the cells between start and end.

==================================================  ======  ======  =====================================
Endpoint                                            Slack   Levels  Start
==================================================  ======  ======  =====================================
``u_lb_in/ready_q``                                 -23.1   10      port ``lb_valid`` (450 ps outside)
``u_weight/s1_remainder[27]``                       -23.1   17      ``u_best_two/result_cost1[6]``
``g_bank[1].u_satd/e1_rows[59]``                    -22.6   18      ``g_bank[1].u_pred_bank/``
                                                                    ``out_beat_half`` (clone 1)
``g_bank[1].u_satd/e1_rows[58]``                    -19.8   18      as above
``scan_out[2]`` (port, 500 ps outside)              -18.4   n/a     last flop of chain 2
``u_fetch/u_t_lines`` column register ``col_q[5]``   -16.5   n/a     (both slots)
``u_weight/s1_remainder[24]``                       -16.4   17      as the second
==================================================  ======  ======  =====================================

The first path breaks the rule that every input is registered at the port:
``lb_valid`` goes through seven gates of ``timd_lb_in`` into ``ready_q``, and
the register sits 120 ps of buffered wire away from the north-edge pins. The
second is one step of the divider in ``timd_weight``, 16 gates and a buffer
from the best-two selector's cost register. The third is a residual and
Hadamard stage of the SATD engine whose sum ripples through nine ``MAJx2``
carry cells (the netlist is mapped without ABC and with no adder map), 347 ps
of its 964 ps. The divider and SATD paths have no long wire, and their slowest stage is the
AO21 behind the clone's inverter in the SATD path (103 ps into 15 fF).

Line-buffer valid into the ready register
-----------------------------------------

::

   Startpoint: lb_valid (input port clocked by clk)
   Endpoint: u_lb_in/ready_q$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                         450.0  450.0 ^ input external delay
        3   13.2  105.4   52.7  502.7 ^ lb_valid (in)
        1    0.7   29.1   28.0  530.7 v u_lb_in/_4573_/Y (INVx1_ASAP7_75t_R)
        2    2.7   37.1   57.9  588.6 v u_lb_in/_4575_/Y (OR4x1_ASAP7_75t_L)
        1   10.3   22.9   32.7  621.3 v u_lb_in/wire1475/Y (BUFx6f_ASAP7_75t_L)
        1   10.5   23.0   40.7  662.0 v u_lb_in/wire1474/Y (BUFx6f_ASAP7_75t_L)
        4    7.9   19.7   40.0  702.1 v u_lb_in/wire1473/Y (BUFx6f_ASAP7_75t_L)
        1    0.6   15.4   36.5  738.5 v u_lb_in/_4584_/Y (AND4x1_ASAP7_75t_R)
        1    0.6   16.9   38.4  776.9 v u_lb_in/_4589_/Y (OR4x1_ASAP7_75t_L)
        1    7.8   59.4   75.1  852.0 v u_lb_in/_4597_/Y (OA211x2_ASAP7_75t_R)
        1   10.6   59.6   66.9  918.9 v u_lb_in/_4611_/Y (OA211x2_ASAP7_75t_SL)
        1    2.1   17.7   49.9  968.8 v u_lb_in/_4612_/Y (BUFx2_ASAP7_75t_L)
                   17.8    0.4  969.3 v u_lb_in/ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                969.3   data arrival time
   
                    0.0 1000.0 1000.0   clock clk (rise edge)
                           0.0 1000.0   clock network delay (ideal)
                         -30.0  970.0   clock uncertainty
                           0.0  970.0   clock reconvergence pessimism
                                970.0 ^ u_lb_in/ready_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.8  946.2   library setup time
                                946.2   data required time
   -------------------------------------------------------------------------
                                946.2   data required time
                               -969.3   data arrival time
   -------------------------------------------------------------------------
                                -23.1   slack (VIOLATED)
   
   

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
       13   23.0  142.7  103.1  242.9 v u_best_two/result_cost1[6]$_SDFFE_PP0P__inv_clone0/Y (INVx2_ASAP7_75t_SL)
        4    4.2  100.2   89.5  332.3 ^ u_weight/_2856_/Y (NAND2x1_ASAP7_75t_R)
        3    3.0   56.9   53.3  385.6 v u_weight/_2860_/Y (OAI22x1_ASAP7_75t_R)
        2    2.8   20.6   37.1  422.7 v u_weight/_2861_/Y (OA21x2_ASAP7_75t_L)
        2    2.8   22.8   35.9  458.6 v u_weight/_2880_/Y (OA31x2_ASAP7_75t_L)
        2    1.5   14.7   33.2  491.7 v u_weight/_2898_/Y (OA21x2_ASAP7_75t_L)
        5    4.3   26.8   37.3  529.1 v u_weight/_2899_/Y (OR2x2_ASAP7_75t_L)
        1    0.4   15.9   34.4  563.4 v u_weight/_3115_/Y (OR3x1_ASAP7_75t_L)
        1    0.6   20.6   42.4  605.9 v u_weight/_3116_/Y (OA211x2_ASAP7_75t_L)
        1    1.6   21.7   32.0  637.9 v u_weight/_3117_/Y (AO21x1_ASAP7_75t_L)
        2    2.6   36.9   33.0  670.9 v u_weight/_3118_/Y (XNOR2x1_ASAP7_75t_L)
        1    0.5   11.8   43.3  714.2 ^ u_weight/_3128_/Y (XOR2x2_ASAP7_75t_L)
        1    0.6   19.0   45.0  759.2 ^ u_weight/_3130_/Y (AND5x1_ASAP7_75t_L)
        2    1.7   28.7   37.0  796.2 ^ u_weight/_3301_/Y (AO221x1_ASAP7_75t_L)
        2    3.2   25.7   35.2  831.4 ^ u_weight/_3308_/Y (AO21x2_ASAP7_75t_L)
       10   14.1   62.9   46.1  877.4 ^ u_weight/_3955_/Y (BUFx3_ASAP7_75t_L)
        1    1.5   29.4   59.0  936.4 ^ u_weight/_4676_/Y (AND5x1_ASAP7_75t_L)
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
                                -23.1   slack (VIOLATED)
   
   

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
       13   10.6  137.2  114.5  114.5 ^ g_bank[1].u_pred_bank/out_beat_half$_DFF_P__clone1/QN (SDFHx1_ASAP7_75t_L)
       10    7.3   63.5   44.6  159.1 v g_bank[1].u_pred_bank/out_beat_half$_DFF_P__inv_clone1/Y (INVx2_ASAP7_75t_L)
        1    0.6   13.0   47.4  206.4 v g_bank[1].u_satd/_4714_/Y (AND2x2_ASAP7_75t_R)
        2   15.1  175.0  102.6  309.0 v g_bank[1].u_satd/_4715_/Y (AO21x1_ASAP7_75t_R)
        2    2.8   34.1  118.1  427.1 ^ g_bank[1].u_satd/_4789_/Y (XOR2x2_ASAP7_75t_R)
        3    3.0   27.3   69.5  496.6 v g_bank[1].u_satd/_4790_/Y (XNOR2x2_ASAP7_75t_R)
        1    1.0   43.0   27.5  524.2 ^ g_bank[1].u_satd/_4794_/Y (AOI22x1_ASAP7_75t_R)
        1    0.6   32.2   21.2  545.3 v g_bank[1].u_satd/_4795_/Y (NOR2x1_ASAP7_75t_R)
        2    3.2   36.6   52.6  597.9 v g_bank[1].u_satd/_4796_/Y (AO221x1_ASAP7_75t_L)
        2    7.4   43.6   53.4  651.3 v g_bank[1].u_satd/_4797_/Y (MAJx2_ASAP7_75t_L)
        2    2.1   21.3   47.3  698.7 v g_bank[1].u_satd/_4798_/Y (MAJx2_ASAP7_75t_L)
        2    2.2   21.8   38.4  737.1 v g_bank[1].u_satd/_4799_/Y (MAJx2_ASAP7_75t_L)
        2    2.2   21.3   40.9  778.0 v g_bank[1].u_satd/_4802_/Y (MAJx2_ASAP7_75t_L)
        2    1.8   20.1   39.5  817.5 v g_bank[1].u_satd/_4805_/Y (MAJx2_ASAP7_75t_L)
        2    1.7   19.4   35.4  852.8 v g_bank[1].u_satd/_4810_/Y (MAJx2_ASAP7_75t_L)
        1    1.1   21.6   18.5  871.3 ^ g_bank[1].u_satd/_4811_/Y (INVx1_ASAP7_75t_R)
        2    2.1   20.8   32.1  903.4 ^ g_bank[1].u_satd/_4812_/Y (MAJx2_ASAP7_75t_L)
        2    1.7   20.3   30.7  934.1 ^ g_bank[1].u_satd/_4813_/Y (MAJx2_ASAP7_75t_L)
        1    1.4   18.3   29.4  963.6 ^ g_bank[1].u_satd/_4816_/Y (MAJx2_ASAP7_75t_L)
                   18.3    0.2  963.7 ^ g_bank[1].u_satd/e1_rows[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                963.7   data arrival time
   
                    0.0 1000.0 1000.0   clock clk (rise edge)
                           0.0 1000.0   clock network delay (ideal)
                         -30.0  970.0   clock uncertainty
                           0.0  970.0   clock reconvergence pessimism
                                970.0 ^ g_bank[1].u_satd/e1_rows[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.9  941.1   library setup time
                                941.1   data required time
   -------------------------------------------------------------------------
                                941.1   data required time
                               -963.7   data arrival time
   -------------------------------------------------------------------------
                                -22.6   slack (VIOLATED)
   
   
