// One interpolation lane: four-tap filter, rounding and clip to 10 bits.
module timd_lane
  import timd_pkg::*;
(
  input  logic                clk,           // gated by the bank
  input  sample_t [3:0]       samples,
  input  logic [3:0][5:0]     taps,
  output sample_t             prediction
);

  // The filter sum with its rounding constant stays below 2^18, so every row is 18 bits.
  localparam int WIDTH = 18;
  localparam int ROWS = 25;
  localparam int LEVELS = 7;

  typedef logic [WIDTH-1:0] row_t;

  // Rows left after each carry-save level: every three rows become two.
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // PARTIAL PRODUCTS
  // One shifted sample per coefficient bit, and the rounding constant as the last row.
  row_t [ROWS-1:0] product_rows;

  for (genvar t = 0; t < 4; t++) begin : g_tap
    for (genvar j = 0; j < 6; j++) begin : g_bit
      assign product_rows[6 * t + j] = taps[t][j] ? row_t'(samples[t]) << j : '0;
    end
  end

  assign product_rows[ROWS - 1] = row_t'(32);

  // CARRY-SAVE TREE
  // The products are summed as one tree into a sum row and a carry row, and the single
  // carry-propagate addition is left to the next stage.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    row_t [rows_at(level)-1:0] rows;

    if (level == 0) begin : g_first
      assign rows = product_rows;
    end else begin : g_reduce
      localparam int IN = rows_at(level - 1);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        row_t a;
        row_t b;
        row_t c;

        assign a = g_level[level - 1].rows[3 * g];
        assign b = g_level[level - 1].rows[3 * g + 1];
        assign c = g_level[level - 1].rows[3 * g + 2];
        assign rows[2 * g] = a ^ b ^ c;
        assign rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign rows[2 * GROUPS + r - 3 * GROUPS] = g_level[level - 1].rows[r];
      end
    end
  end

  // SUM AND CARRY REGISTERS
  row_t sum_row;
  row_t carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
  end

  // SUM AND CLIP
  logic [11:0] rounded;

  assign rounded = 12'((sum_row + carry_row) >> 6);
  assign prediction = (rounded > 12'd1023) ? 10'd1023 : rounded[9:0];

endmodule
