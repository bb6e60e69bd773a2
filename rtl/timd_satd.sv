// Template cost engine: residual, 4x4 Hadamard, absolute sum and per-candidate accumulation.
module timd_satd
  import timd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // BEATS OF THE BANK
  // The beat buses are two wide at every LANES, and only twelve lanes use the second beat.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         beat_valid,
  input  sample_t [1:0][7:0] beat_data,
  input  logic [1:0]         beat_half,
  input  logic [1:0]         beat_parity,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               step_valid,
  input  logic               step_cu,
  input  logic               step_slot,        // a cycle ahead of step_valid
  input  logic               step_tok,
  input  logic [1:0]         step_pair,
  input  logic               step_pair_first,
  input  logic               step_pair_last,
  input  logic               step_second,

  // TEMPLATE BLOCKS
  input  logic               recon_we,
  input  logic               recon_entry,
  input  logic [159:0]       recon_data,

  // COST: cost_sum + cost_block when cost_valid
  output logic               cost_valid,
  output logic [23:0]        cost_sum,
  output logic [16:0]        cost_block,
  output logic               cost_slot,
  output logic [1:0]         cost_pair,
  output logic               cost_pair_first,
  output logic               cost_pair_last,
  output logic               cost_second
);

  localparam int BEATS = (PAIRS == 6) ? 2 : 1;
  localparam int ENTRIES = (PAIRS == 4) ? 1 : 2;

  // TEMPLATE BLOCK BUFFER
  logic [ENTRIES-1:0][159:0] recon;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_recon
    logic         recon_clock;
    logic [159:0] entry;

    timd_clock_gate u_recon_gate (
      .clk     (clk),
      .enable  ((recon_we && (ENTRIES == 1 || recon_entry == 1'(e))) || rst),
      .scan_en (scan_en),
      .gclk    (recon_clock)
    );

    always_ff @(posedge recon_clock) begin
      entry <= recon_data;
    end

    assign recon[e] = entry;
  end

  // E1: RESIDUAL AND FIRST ROW BUTTERFLY
  // Each beat holds two rows of the block in raster order. The cost is transpose-invariant,
  // so rows are transformed first whatever the orientation of the bank.
  function automatic logic [3:0][11:0] row_butterfly(logic [39:0] recon_row, sample_t [3:0] predicted);
    logic [3:0][11:0] residual;
    logic [3:0][11:0] u;
    for (int k = 0; k < 4; k++) begin
      residual[k] = 12'(recon_row[10 * k +: 10]) - 12'(predicted[k]);
    end
    u[0] = residual[0] + residual[1];
    u[1] = residual[0] - residual[1];
    u[2] = residual[2] + residual[3];
    u[3] = residual[2] - residual[3];
    return u;
  endfunction

  logic [BEATS-1:0] take;
  logic             row_clock;

  for (genvar o = 0; o < BEATS; o++) begin : g_take
    assign take[o] = beat_valid[o] && step_valid && !step_cu;
  end

  timd_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (|take || rst),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  logic [BEATS-1:0]                 e1_valid;
  logic [BEATS-1:0]                 e1_half;
  logic [BEATS-1:0][1:0][3:0][11:0] e1_rows;

  for (genvar o = 0; o < BEATS; o++) begin : g_row
    logic [159:0] block;
    logic [79:0]  half_rows;

    assign block = (ENTRIES == 1 || !beat_parity[o]) ? recon[0] : recon[ENTRIES - 1];
    assign half_rows = beat_half[o] ? block[159:80] : block[79:0];

    always_ff @(posedge row_clock) begin
      e1_rows[o][0] <= row_butterfly(half_rows[39:0], beat_data[o][3:0]);
      e1_rows[o][1] <= row_butterfly(half_rows[79:40], beat_data[o][7:4]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        e1_valid[o] <= 1'b0;
      end else begin
        e1_valid[o] <= take[o];
      end
    end

    always_ff @(posedge clk) begin
      e1_half[o] <= beat_half[o];
    end
  end

  logic       e1_tok;
  logic       e0_slot;
  logic       e1_slot;
  logic [1:0] e1_pair;
  logic       e1_pair_first;
  logic       e1_pair_last;
  logic       e1_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_tok <= 1'b0;
    end else begin
      e1_tok <= step_valid && step_tok;
    end
  end

  always_ff @(posedge clk) begin
    e0_slot <= step_slot;
    e1_slot <= e0_slot;
    e1_pair <= step_pair;
    e1_pair_first <= step_pair_first;
    e1_pair_last <= step_pair_last;
    e1_second <= step_second;
  end

  // E2: SECOND ROW BUTTERFLY AND ROW PAIRS
  // The two rows of a beat are combined at once into their column sums and differences.
  function automatic logic [1:0][3:0][13:0] row_pairs(logic [1:0][3:0][11:0] u);
    logic signed [13:0] a0;
    logic signed [13:0] a1;
    logic signed [13:0] a2;
    logic signed [13:0] a3;
    logic signed [13:0] b0;
    logic signed [13:0] b1;
    logic signed [13:0] b2;
    logic signed [13:0] b3;
    logic signed [13:0] sum_a0;
    logic signed [13:0] difference_a0;
    logic signed [13:0] sum_a1;
    logic signed [13:0] difference_a1;
    logic signed [13:0] sum_b0;
    logic signed [13:0] difference_b0;
    logic signed [13:0] sum_b1;
    logic signed [13:0] difference_b1;
    logic [1:0][3:0][13:0] pairs;
    a0 = 14'($signed(u[0][0]));
    a1 = 14'($signed(u[0][1]));
    a2 = 14'($signed(u[0][2]));
    a3 = 14'($signed(u[0][3]));
    b0 = 14'($signed(u[1][0]));
    b1 = 14'($signed(u[1][1]));
    b2 = 14'($signed(u[1][2]));
    b3 = 14'($signed(u[1][3]));
    sum_a0 = a0 + a2;
    difference_a0 = a0 - a2;
    sum_a1 = a1 + a3;
    difference_a1 = a1 - a3;
    sum_b0 = b0 + b2;
    difference_b0 = b0 - b2;
    sum_b1 = b1 + b3;
    difference_b1 = b1 - b3;
    pairs[0][0] = sum_a0 + sum_b0;
    pairs[0][1] = difference_a0 + difference_b0;
    pairs[0][2] = difference_a1 + difference_b1;
    pairs[0][3] = sum_a1 + sum_b1;
    pairs[1][0] = sum_a0 - sum_b0;
    pairs[1][1] = difference_a0 - difference_b0;
    pairs[1][2] = difference_a1 - difference_b1;
    pairs[1][3] = sum_a1 - sum_b1;
    return pairs;
  endfunction

  logic                              pair_clock;
  logic [BEATS-1:0]                  e2_valid;
  logic [BEATS-1:0]                  e2_half;
  logic [BEATS-1:0][1:0][3:0][13:0]  e2_pairs;     // sums, differences

  timd_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (|e1_valid || rst),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    for (int o = 0; o < BEATS; o++) begin
      e2_pairs[o] <= row_pairs(e1_rows[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= '0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_half <= e1_half;
  end

  logic       e2_tok;
  logic       e2_slot;
  logic [1:0] e2_pair;
  logic       e2_pair_first;
  logic       e2_pair_last;
  logic       e2_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_tok <= 1'b0;
    end else begin
      e2_tok <= e1_tok;
    end
  end

  always_ff @(posedge clk) begin
    e2_slot <= e1_slot;
    e2_pair <= e1_pair;
    e2_pair_first <= e1_pair_first;
    e2_pair_last <= e1_pair_last;
    e2_second <= e1_second;
  end

  // E3: COLUMN TRANSFORM
  // Rows 0 and 1 wait in the upper-half register until rows 2 and 3 of the same block arrive.
  logic [1:0][3:0][13:0] upper;
  logic [1:0][3:0][13:0] upper_next;
  logic                  upper_write;
  logic [1:0][3:0][13:0] top;
  logic [1:0][3:0][13:0] bottom;
  logic                  block_done;
  logic                  upper_clock;

  if (BEATS == 1) begin : g_one_beat
    assign block_done = e2_valid[0] && e2_half[0];
    assign upper_write = e2_valid[0] && !e2_half[0];
    assign upper_next = e2_pairs[0];
    assign top = upper;
    assign bottom = e2_pairs[0];
  end else begin : g_two_beats
    always_comb begin
      block_done = 1'b0;
      top = upper;
      bottom = e2_pairs[0];
      if (e2_valid[1] && e2_half[1]) begin
        block_done = 1'b1;
        bottom = e2_pairs[1];
        if (e2_valid[0] && !e2_half[0]) begin
          top = e2_pairs[0];
        end
      end else if (e2_valid[0] && e2_half[0]) begin
        block_done = 1'b1;
      end
      upper_write = (e2_valid[1] && !e2_half[1]) || (e2_valid[0] && !e2_half[0]);
      upper_next = (e2_valid[1] && !e2_half[1]) ? e2_pairs[1] : e2_pairs[0];
    end
  end

  timd_clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (upper_write || rst),
    .scan_en (scan_en),
    .gclk    (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper <= upper_next;
  end

  logic [15:0][14:0] folded;
  logic [15:0]       sign;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic signed [15:0] high;
      logic signed [15:0] low;
      logic signed [15:0] plus;
      logic signed [15:0] minus;

      assign high = 16'($signed(top[k][c]));
      assign low = 16'($signed(bottom[k][c]));
      assign plus = high + low;
      assign minus = high - low;
      assign folded[8 * k + c] = 15'(plus ^ {16{plus[15]}});
      assign sign[8 * k + c] = plus[15];
      assign folded[8 * k + 4 + c] = 15'(minus ^ {16{minus[15]}});
      assign sign[8 * k + 4 + c] = minus[15];
    end
  end

  logic              column_clock;
  logic [15:0][14:0] e3_folded;      // coefficient xor its sign
  logic [15:0]       e3_sign;
  logic              e3_block;

  timd_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (block_done || rst),
    .scan_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock) begin
    e3_folded <= folded;
    e3_sign <= sign;
  end

  logic       e3_tok;
  logic       e3_slot;
  logic [1:0] e3_pair;
  logic       e3_pair_first;
  logic       e3_pair_last;
  logic       e3_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_block <= 1'b0;
      e3_tok <= 1'b0;
    end else begin
      e3_block <= block_done;
      e3_tok <= e2_tok;
    end
  end

  always_ff @(posedge clk) begin
    e3_slot <= e2_slot;
    e3_pair <= e2_pair;
    e3_pair_first <= e2_pair_first;
    e3_pair_last <= e2_pair_last;
    e3_second <= e2_second;
  end

  // E4: ABSOLUTE SUM
  // All 16 coefficients share the parity of the residual sum, so S is even and (S + 1) >> 1
  // equals S >> 1.
  logic [17:0] total;

  always_comb begin
    total = '0;
    for (int k = 0; k < 16; k++) begin
      total = total + 18'(e3_folded[k]) + 18'(e3_sign[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_block <= 17'd0;
    end else begin
      cost_valid <= e3_tok;
      cost_block <= e3_block ? total[17:1] : 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    cost_slot <= e3_slot;
    cost_pair <= e3_pair;
    cost_pair_first <= e3_pair_first;
    cost_pair_last <= e3_pair_last;
    cost_second <= e3_second;
  end

  // ACCUMULATION
  // The selector adds the last block of a candidate to the accumulator in its own stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_sum <= 24'd0;
    end else if (cost_valid) begin
      cost_sum <= 24'd0;
    end else begin
      cost_sum <= cost_sum + 24'(cost_block);
    end
  end

endmodule
