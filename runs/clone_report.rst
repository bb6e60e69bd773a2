Cloning report, final layout
============================

``make clone-report`` (flow/clone_report.tcl) on run p13_eco_fix2 (build/flow/final.odb,
commit 768a89d). Its last log line::

    clone report: 481 cloned registers, most loads 42, worst final slack -64.4 ps; build/flow/reports/clone_final.txt

The 42 loads are u_desc_in/header[58]'s: its copy's function loads hang on
the original behind a buffer since the eleventh pass, so that equiv passes
(runs/pass11.rst); its row reads::

    u_desc_in/header\[58\]$_SDFFCE_PN0P_    41      1 42,1    -32.2      34.5

(41 loads before cloning, one copy, 42 loads on the original and 1, its scan
output, on the copy; slack -32.2 ps at placement before cloning and 34.7 ps
at its loads on the final layout; 34.7 ps on p12_eco_fix).

For each cloned register: the loads of the original before cloning (sinks),
the number of copies, the loads of the original and each copy on the final
layout (after the first six, "..."), the worst setup slack at its loads at
placement before cloning (slack_ps, placement estimates, SS) and on the final
layout (final_ps, the stage's own extraction, SS). The first 30 of 481
registers of build/flow/reports/clone_final.txt::

    # build/flow/final.odb, slack at SS on extraction
    register                                                          sinks copies loads (register, copies)      slack_ps  final_ps
    g_bank\[0\].u_pred_bank/base\[0\]$_DFF_P_                            65      2 23,22,23                         -83.0      36.6
    g_bank\[0\].u_pred_bank/base\[1\]$_DFF_P_                            71      3 19,19,18,19                      -45.1      83.4
    g_bank\[0\].u_pred_bank/base\[2\]$_DFF_P_                            68      3 18,18,18,18                     -234.5      14.2
    g_bank\[0\].u_pred_bank/base\[3\]$_DFF_P_                           167      7 22,21,22,22,22,22,...           -162.9      15.6
    g_bank\[0\].u_pred_bank/base\[4\]$_DFF_P_                           462     20 23,23,23,23,23,23,...           -249.2      17.7
    g_bank\[0\].u_pred_bank/base\[5\]$_DFF_P_                           636     28 23,23,23,22,23,23,...           -196.2      11.5
    g_bank\[0\].u_pred_bank/base\[6\]$_DFF_P_                           836     37 23,23,23,23,23,23,...           -251.3      16.4
    g_bank\[0\].u_pred_bank/beat_data\[25\]$_DFF_P_                      26      1 14,14                           -166.2      17.3
    g_bank\[0\].u_pred_bank/out_beat_half$_DFF_P_                       169      7 23,22,22,22,22,22,...            -11.0      51.2
    g_bank\[0\].u_pred_bank/p1_pair_offset\[0\]$_DFF_P_                 100      4 21,21,21,21,21                   598.1     556.5
    g_bank\[0\].u_pred_bank/p1_pair_offset\[1\]$_DFF_P_                 129      5 22,23,23,23,22,22                571.7     520.0
    g_bank\[0\].u_pred_bank/p1_pair_offset\[2\]$_DFF_P_                 100      4 21,21,21,21,21                   589.6     586.3
    g_bank\[0\].u_pred_bank/p1_pair_offset\[3\]$_DFF_P_                 138      6 20,21,21,21,21,20,...            588.3     541.4
    g_bank\[0\].u_pred_bank/p1_pair_offset\[4\]$_DFF_P_                 100      4 21,21,21,21,21                   576.7     522.1
    g_bank\[0\].u_pred_bank/p1_pair_offset\[5\]$_DFF_P_                 138      6 20,21,21,21,20,21,...            548.2     519.9
    g_bank\[0\].u_pred_bank/p1_pair_offset\[6\]$_DFF_P_                 100      4 21,21,21,21,21                   550.4     551.7
    g_bank\[0\].u_pred_bank/p1_pair_offset\[7\]$_DFF_P_                 129      5 22,23,22,23,22,23                570.3     519.5
    g_bank\[0\].u_pred_bank/p2_samples\[10\]$_DFF_P_                     26      1 14,14                            298.7     322.5
    g_bank\[0\].u_pred_bank/p2_samples\[110\]$_DFF_P_                    26      1 14,14                            314.0     311.5
    g_bank\[0\].u_pred_bank/p2_samples\[119\]$_DFF_P_                    25      1 13,14                            308.1     318.7
    g_bank\[0\].u_pred_bank/p2_samples\[120\]$_DFF_P_                    31      1 16,17                            284.7     320.6
    g_bank\[0\].u_pred_bank/p2_samples\[129\]$_DFF_P_                    25      1 13,14                            273.8     287.7
    g_bank\[0\].u_pred_bank/p2_samples\[130\]$_DFF_P_                    26      1 14,14                            292.3     328.2
    g_bank\[0\].u_pred_bank/p2_samples\[160\]$_DFF_P_                    26      1 14,14                            264.9     260.1
    g_bank\[0\].u_pred_bank/p2_samples\[169\]$_DFF_P_                    25      1 13,14                            255.2     266.3
    g_bank\[0\].u_pred_bank/p2_samples\[170\]$_DFF_P_                    31      1 16,17                            284.5     314.2
    g_bank\[0\].u_pred_bank/p2_samples\[179\]$_DFF_P_                    25      1 13,14                            243.6     259.9
    g_bank\[0\].u_pred_bank/p2_samples\[180\]$_DFF_P_                    26      1 14,14                            275.3     293.3
    g_bank\[0\].u_pred_bank/p2_samples\[19\]$_DFF_P_                     25      1 13,14                            287.0     306.9
    g_bank\[0\].u_pred_bank/p2_samples\[20\]$_DFF_P_                     31      1 17,16                            278.4     313.4

On run p5_eco the base registers of g_bank[0].u_pred_bank (base[0] to base[6])
read from 28.4 down to -51.8 ps at the end, five of the seven below zero, since the Vt swaps had skipped every cell of the banks
(runs/pass5.rst); with them swapped they read 11.0 to 48.5 ps on run p6_eco,
11.0 to 52.8 ps on run p7_eco, 10.4 to 50.4 ps on run p8_eco, 11.2 to
82.4 ps on run p9_eco, 11.4 to 83.4 ps on run p10_eco and
11.5 to 83.4 ps on run p11_eco_fix. The worst final slack at a cloned register's loads, -64.4 ps on
p13_eco_fix2, -66.7 ps on p12_eco_fix, -61.1 ps on p11_eco_fix and p10_eco (-65.5 ps on p9_eco, -60.9 ps on p8_eco), is at the loads of u_fetch state[1], whose copy
launches the worst path left after the useful skew, to the cand_addr[16]
copy (runs/pass6.rst to runs/pass9.rst). The register
loads check (``make own-checks``) counts the loads through buffers and
inverters and finds none above 24 on p11_eco_fix, and on p12_eco_fix and
p13_eco_fix2 one, u_desc_in/header[58] with 42.
