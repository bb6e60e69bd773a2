// One pair of reference lines (row, column and their shared corner) for both job slots.
module timd_fetch_lines #(
  parameter int LENGTH = 75
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // WRITE
  input  logic                                   wr_slot,
  input  logic [(LENGTH + 2) / 4 - 1:0]          row_we,        // per group of four samples
  input  timd_pkg::sample_t [3:0]                row_bus,
  input  logic                                   row_alt,       // group 0 from the alternate word
  input  timd_pkg::sample_t [3:0]                row_alt_data,
  input  logic [(LENGTH + 2) / 4 - 1:0]          col_we,
  input  timd_pkg::sample_t [3:0]                col_bus,
  input  logic                                   col_alt,
  input  timd_pkg::sample_t [3:0]                col_alt_data,
  input  logic                                   corner_we,
  input  timd_pkg::sample_t                      corner_data,

  // READ
  input  logic                                   show_slot,
  output timd_pkg::sample_t [LENGTH-1:0]         row_out,
  output timd_pkg::sample_t [LENGTH-1:0]         col_out
);

  localparam int GROUPS = (LENGTH + 2) / 4;

  timd_pkg::sample_t [1:0][LENGTH-1:0] row_line;
  timd_pkg::sample_t [1:0][LENGTH-1:0] col_line;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    // CORNER
    logic              corner_clk;
    timd_pkg::sample_t corner_q;

    timd_clock_gate u_corner_gate (
      .clk     (clk),
      .enable  ((corner_we && wr_slot == 1'(s)) || rst),
      .scan_en (scan_en),
      .gclk    (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      corner_q <= corner_data;
    end

    assign row_line[s][0] = corner_q;
    assign col_line[s][0] = corner_q;

    // GROUPS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic row_clk;
      logic col_clk;
      logic row_from_alt;
      logic col_from_alt;

      assign row_from_alt = (g == 0) && row_alt;
      assign col_from_alt = (g == 0) && col_alt;

      timd_clock_gate u_row_gate (
        .clk     (clk),
        .enable  ((row_we[g] && wr_slot == 1'(s)) || rst),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      timd_clock_gate u_col_gate (
        .clk     (clk),
        .enable  ((col_we[g] && wr_slot == 1'(s)) || rst),
        .scan_en (scan_en),
        .gclk    (col_clk)
      );

      for (genvar e = 0; e < 4; e++) begin : g_sample
        if (4 * g + e + 1 < LENGTH) begin : g_used
          timd_pkg::sample_t row_q;
          timd_pkg::sample_t col_q;

          always_ff @(posedge row_clk) begin
            row_q <= row_from_alt ? row_alt_data[e] : row_bus[e];
          end

          always_ff @(posedge col_clk) begin
            col_q <= col_from_alt ? col_alt_data[e] : col_bus[e];
          end

          assign row_line[s][4 * g + e + 1] = row_q;
          assign col_line[s][4 * g + e + 1] = col_q;
        end
      end
    end
  end

  // SLOT SELECT
  always_comb begin
    for (int k = 0; k < LENGTH; k++) begin
      row_out[k] = ({10{!show_slot}} & row_line[0][k]) | ({10{show_slot}} & row_line[1][k]);
      col_out[k] = ({10{!show_slot}} & col_line[0][k]) | ({10{show_slot}} & col_line[1][k]);
    end
  end

endmodule
