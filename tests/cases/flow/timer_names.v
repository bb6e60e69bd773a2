// Netlist of the test tests/flow/timer_names.tcl, not generated: flat cell names of the
// kinds that synthesis, cloning and the tree builder give, with brackets, dots, slashes and
// dollar signs, one long enough to fill a report column, and a name that differs from a
// bracketed one only by its brackets.
module timer_names (input clk, input a, output y, output z);
  wire \u_fetch/u_t_lines/g_slot[1].g_group[3].col_clk ;
  wire \g_bank[1].u_pred_bank/n1 ;
  wire \g_bank1.u_pred_bank/n1 ;
  wire \u_desc_in/header[58]$_SDFFCE_PN0P_$clone0_q ;
  wire \g_bank[0].u_pred_bank/u_filter_table/g_lane[11].g_tap[3].coef_stage_long_name_n ;
  BUFx2_ASAP7_75t_R \u_fetch/u_t_lines/g_slot[1].g_group[3].cg  (.A(clk), .Y(\u_fetch/u_t_lines/g_slot[1].g_group[3].col_clk ));
  BUFx2_ASAP7_75t_R \g_bank[1].u_pred_bank/_5_  (.A(a), .Y(\g_bank[1].u_pred_bank/n1 ));
  BUFx2_ASAP7_75t_R \g_bank1.u_pred_bank/_5_  (.A(\g_bank[1].u_pred_bank/n1 ), .Y(\g_bank1.u_pred_bank/n1 ));
  BUFx2_ASAP7_75t_R \u_desc_in/header[58]$_SDFFCE_PN0P_$clone0  (.A(\g_bank1.u_pred_bank/n1 ), .Y(\u_desc_in/header[58]$_SDFFCE_PN0P_$clone0_q ));
  BUFx2_ASAP7_75t_R \g_bank[0].u_pred_bank/u_filter_table/g_lane[11].g_tap[3].coef_stage_long_name_buf  (.A(\u_desc_in/header[58]$_SDFFCE_PN0P_$clone0_q ), .Y(\g_bank[0].u_pred_bank/u_filter_table/g_lane[11].g_tap[3].coef_stage_long_name_n ));
  BUFx2_ASAP7_75t_R \u_fetch/_7_  (.A(\g_bank[0].u_pred_bank/u_filter_table/g_lane[11].g_tap[3].coef_stage_long_name_n ), .Y(y));
  BUFx2_ASAP7_75t_R \u_fetch/_8_  (.A(\u_fetch/u_t_lines/g_slot[1].g_group[3].col_clk ), .Y(z));
endmodule
