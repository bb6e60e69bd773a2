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
  input  logic               step_slot,
  input  logic               step_tok,
  input  logic [1:0]         step_pair,
  input  logic               step_pair_first,
  input  logic               step_pair_last,
  input  logic               step_second,

  // TEMPLATE BLOCKS
  input  logic               recon_we,
  input  logic               recon_entry,
  input  logic [159:0]       recon_data,

  // COST
  output logic               cost_valid,
  output logic [23:0]        cost,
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
      .enable  ((recon_we && (ENTRIES == 1 || 32'(recon_entry) == e)) || rst),
      .scan_en (scan_en),
      .gclk    (recon_clock)
    );

    always_ff @(posedge recon_clock) begin
      entry <= recon_data;
    end

    assign recon[e] = entry;
  end

  // E1: RESIDUAL AND ROW TRANSFORM
  // Each beat holds two rows of the block in raster order. The cost is transpose-invariant,
  // so rows are transformed first whatever the orientation of the bank.
  function automatic logic [3:0][12:0] row_transform(logic [39:0] recon_row, sample_t [3:0] predicted);
    logic signed [12:0] r0;
    logic signed [12:0] r1;
    logic signed [12:0] r2;
    logic signed [12:0] r3;
    logic signed [12:0] p0;
    logic signed [12:0] p1;
    logic signed [12:0] p2;
    logic signed [12:0] p3;
    logic [3:0][12:0]   z;
    r0 = 13'(recon_row[9:0]);
    r1 = 13'(recon_row[19:10]);
    r2 = 13'(recon_row[29:20]);
    r3 = 13'(recon_row[39:30]);
    p0 = 13'(predicted[0]);
    p1 = 13'(predicted[1]);
    p2 = 13'(predicted[2]);
    p3 = 13'(predicted[3]);
    z[0] = r0 + r1 + r2 + r3 - p0 - p1 - p2 - p3;
    z[1] = r0 + r1 - r2 - r3 - p0 - p1 + p2 + p3;
    z[2] = r0 - r1 - r2 + r3 - p0 + p1 + p2 - p3;
    z[3] = r0 - r1 + r2 - r3 - p0 + p1 - p2 + p3;
    return z;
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

  logic [BEATS-1:0]              e1_valid;
  logic [BEATS-1:0]              e1_half;
  logic [BEATS-1:0][1:0][3:0][12:0] e1_rows;

  for (genvar o = 0; o < BEATS; o++) begin : g_row
    logic [159:0] block;
    logic [79:0]  half_rows;

    assign block = recon[(ENTRIES == 1) ? 0 : 32'(beat_parity[o])];
    assign half_rows = beat_half[o] ? block[159:80] : block[79:0];

    always_ff @(posedge row_clock) begin
      e1_rows[o][0] <= row_transform(half_rows[39:0], beat_data[o][3:0]);
      e1_rows[o][1] <= row_transform(half_rows[79:40], beat_data[o][7:4]);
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
    e1_slot <= step_slot;
    e1_pair <= step_pair;
    e1_pair_first <= step_pair_first;
    e1_pair_last <= step_pair_last;
    e1_second <= step_second;
  end

  // E2: COLUMN TRANSFORM
  // Rows 0 and 1 wait in the upper-half register until rows 2 and 3 of the same block arrive.
  logic [1:0][3:0][12:0] upper;
  logic [1:0][3:0][12:0] upper_next;
  logic                  upper_write;
  logic [1:0][3:0][12:0] top;
  logic [1:0][3:0][12:0] bottom;
  logic                  block_done;
  logic                  upper_clock;

  if (BEATS == 1) begin : g_one_beat
    assign block_done = e1_valid[0] && e1_half[0];
    assign upper_write = e1_valid[0] && !e1_half[0];
    assign upper_next = e1_rows[0];
    assign top = upper;
    assign bottom = e1_rows[0];
  end else begin : g_two_beats
    always_comb begin
      block_done = 1'b0;
      top = upper;
      bottom = e1_rows[0];
      if (e1_valid[1] && e1_half[1]) begin
        block_done = 1'b1;
        bottom = e1_rows[1];
        if (e1_valid[0] && !e1_half[0]) begin
          top = e1_rows[0];
        end
      end else if (e1_valid[0] && e1_half[0]) begin
        block_done = 1'b1;
      end
      upper_write = (e1_valid[1] && !e1_half[1]) || (e1_valid[0] && !e1_half[0]);
      upper_next = (e1_valid[1] && !e1_half[1]) ? e1_rows[1] : e1_rows[0];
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

  logic                  column_clock;
  logic [15:0][14:0]     e2_folded;      // coefficient xor its sign
  logic [15:0]           e2_sign;
  logic                  e2_block;

  timd_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (block_done || rst),
    .scan_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock) begin
    for (int c = 0; c < 4; c++) begin
      logic signed [15:0] z0;
      logic signed [15:0] z1;
      logic signed [15:0] z2;
      logic signed [15:0] z3;
      logic signed [15:0] y [4];
      z0 = 16'($signed(top[0][c]));
      z1 = 16'($signed(top[1][c]));
      z2 = 16'($signed(bottom[0][c]));
      z3 = 16'($signed(bottom[1][c]));
      y[0] = z0 + z1 + z2 + z3;
      y[1] = z0 + z1 - z2 - z3;
      y[2] = z0 - z1 - z2 + z3;
      y[3] = z0 - z1 + z2 - z3;
      for (int r = 0; r < 4; r++) begin
        e2_folded[4 * r + c] <= 15'(y[r] ^ {16{y[r][15]}});
        e2_sign[4 * r + c] <= y[r][15];
      end
    end
  end

  logic       e2_tok;
  logic       e2_slot;
  logic [1:0] e2_pair;
  logic       e2_pair_first;
  logic       e2_pair_last;
  logic       e2_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_block <= 1'b0;
      e2_tok <= 1'b0;
    end else begin
      e2_block <= block_done;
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

  // E3: ABSOLUTE SUM
  // All 16 coefficients share the parity of the residual sum, so S is even and (S + 1) >> 1
  // equals S >> 1.
  logic        sum_clock;
  logic [17:0] total;
  logic [16:0] e3_half;
  logic        e3_block;

  always_comb begin
    total = '0;
    for (int k = 0; k < 16; k++) begin
      total = total + 18'(e2_folded[k]) + 18'(e2_sign[k]);
    end
  end

  timd_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (e2_block || rst),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    e3_half <= total[17:1];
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
      e3_block <= e2_block;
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

  // E4: ACCUMULATION
  logic [23:0] accumulator;
  logic [23:0] sum;

  assign sum = accumulator + (e3_block ? 24'(e3_half) : 24'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= 24'd0;
      cost_valid <= 1'b0;
      cost <= 24'd0;
    end else begin
      cost_valid <= e3_tok;
      if (e3_tok) begin
        accumulator <= 24'd0;
        cost <= sum;
      end else if (e3_block) begin
        accumulator <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    cost_slot <= e3_slot;
    cost_pair <= e3_pair;
    cost_pair_first <= e3_pair_first;
    cost_pair_last <= e3_pair_last;
    cost_second <= e3_second;
  end

endmodule
