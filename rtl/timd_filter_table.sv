// Coefficient table of the 4-tap interpolation filter, loaded by shifting payload beats.
module timd_filter_table (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  shift,          // one payload beat this cycle
  input  logic [63:0]           beat,
  output logic [31:0][3:0][5:0] coef
);

  // RESET TABLE
  // H.266 smoothing filter fG: (16 - p/2, 32 - p/2, 16 + p/2, p/2).
  logic [767:0] smoothing;

  for (genvar p = 0; p < 32; p++) begin : g_phase
    assign smoothing[24 * p +: 24] = {6'(p / 2), 6'(16 + p / 2), 6'(32 - p / 2), 6'(16 - p / 2)};
  end

  // CLOCK GATE
  logic table_clk;

  timd_clock_gate u_gate (
    .clk     (clk),
    .enable  (shift | rst),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  // SHIFT REGISTER
  // Beat j of twelve ends at bits 64j+63:64j, so each beat enters at the top.
  logic [767:0] table_bits;

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_bits <= smoothing;
    end else begin
      table_bits <= {beat, table_bits[767:64]};
    end
  end

  assign coef = table_bits;

endmodule
