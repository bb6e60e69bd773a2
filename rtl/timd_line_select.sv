// Reference lines of the phase in P0, shared by both reference shifters.
module timd_line_select
  import timd_pkg::*;
(
  input  logic                cu,
  // A template block reads no main sample beyond 42 and no side sample beyond 36.
  // verilator lint_off UNUSEDSIGNAL
  input  sample_t [TLINE-1:0] t_row,
  input  sample_t [TLINE-1:0] t_col,
  // verilator lint_on UNUSEDSIGNAL
  input  sample_t [CLINE-1:0] c_row,
  input  sample_t [CLINE-1:0] c_col,
  output sample_t [CLINE-1:0] row,
  output sample_t [CLINE-1:0] col
);

  localparam int TEMPLATE_REACH = 42;

  // Both banks are always in the same phase, so the template or CU choice is made once here
  // and each shifter keeps only its row or column choice.
  for (genvar k = 0; k < CLINE; k++) begin : g_sample
    if (k <= TEMPLATE_REACH) begin : g_both
      assign row[k] = cu ? c_row[k] : t_row[k];
      assign col[k] = cu ? c_col[k] : t_col[k];
    end else begin : g_cu
      assign row[k] = c_row[k];
      assign col[k] = c_col[k];
    end
  end

endmodule
