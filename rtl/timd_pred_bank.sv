// Predictor bank: lane pair geometry, operand selection, lanes and the beat buffer.
module timd_pred_bank
  import timd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // STEP
  input  logic                  step_valid,
  input  logic                  step_cu,
  input  logic                  step_slot,
  input  logic                  step_enable,
  input  logic [2:0]            step_task,
  input  logic [2:0]            step_count,
  // Steps start on block origins, so bits 1:0 of a position are always zero and not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]            step_x0,
  input  logic [5:0]            step_y0,
  input  logic [5:0]            step_x1,
  input  logic [5:0]            step_y1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  step_parity,
  input  logic                  step_tok,
  input  logic [1:0]            step_pair,
  input  logic                  step_pair_first,
  input  logic                  step_pair_last,
  input  logic                  step_second,
  input  logic                  step_last,
  input  logic [7:0]            param,

  // REFERENCE WINDOWS AND FILTER TABLE
  output logic [1:0][6:0]       window_base,
  input  sample_t [1:0][7:0]    window,
  input  logic [31:0][3:0][5:0] coef,

  // BEATS
  output logic [1:0]            beat_valid,
  output sample_t [1:0][7:0]    beat_data,
  output logic [1:0]            beat_half,     // rows 2 and 3 of the block
  output logic [1:0]            beat_parity,   // template block entry
  output logic [1:0]            beat_last,
  output logic                  out_valid,
  output logic                  out_cu,
  output logic                  out_slot,      // a cycle ahead of the other out_* signals
  output logic                  out_tok,
  output logic [1:0]            out_pair,
  output logic                  out_pair_first,
  output logic                  out_pair_last,
  output logic                  out_second
);

  localparam int WINDOWS = (PAIRS == 4) ? 1 : 2;
  localparam int BEATS = (PAIRS == 6) ? 2 : 1;
  localparam int ENTRIES = (PAIRS == 4) ? 1 : 2;

  // GEOMETRY
  // Row b of a block sits at depth b + 1 below the reference. Its integer offset is
  // floor(depth A / 32) and its phase depth A mod 32. Every product is split into the block
  // row times |A|, one multiply per window, and a multiple of |A| that depends on the angle
  // alone, so no adder stands in front of the multiply. For a negative angle the row product
  // is inverted and the multiple is taken as 1 - e |A|, which gives -depth |A| directly.
  logic       vertical;
  logic       negative;
  logic [5:0] magnitude;

  assign vertical = param[7];
  assign negative = param[6];
  assign magnitude = param[5:0];

  logic [6:1][11:0] multiple;                    // e |A|
  logic [6:1][11:0] signed_multiple;             // e |A|, or 1 - e |A| for a negative angle
  logic [11:0]      base_positive;               // |A|
  logic [11:0]      base_negative;               // 1 - 2 |A| or 1 - 4 |A|

  for (genvar e = 1; e <= 6; e++) begin : g_multiple
    assign multiple[e] = 12'(magnitude) * 12'(e);
    assign signed_multiple[e] = negative ? 12'd1 - multiple[e] : multiple[e];
  end

  assign base_positive = multiple[1];
  assign base_negative = 12'd1 - (vertical ? multiple[2] : multiple[4]);

  logic [WINDOWS-1:0][6:0]      base_next;
  logic [WINDOWS-1:0]           complete_next;
  logic [WINDOWS-1:0][1:0]      beat_next;       // {second block, second half}
  logic [WINDOWS-1:0][3:0][1:0] offset_of;       // per task column
  logic [WINDOWS-1:0][3:0][4:0] phase_of;        // per row depth

  for (genvar w = 0; w < WINDOWS; w++) begin : g_geometry
    logic [1:0]       beat;
    logic [3:0]       x;                         // in blocks
    logic [3:0]       y;
    logic [3:0]       a0;
    logic [3:0]       b0;
    logic             shift;                     // row pair 2 and 3 of a vertical block
    logic [11:0]      product;                   // 4 b0 |A|
    logic [11:0]      oriented;                  // product, inverted for a negative angle
    logic [3:0][6:0]  depth_of;                  // +-(row + d + 1) |A|, low bits
    logic [3:0][1:0]  whole;
    logic [1:0]       reference;
    logic [3:0][1:0]  step_of;
    logic [6:0]       anchor;
    logic [11:0]      start;                     // 32 anchor - depth |A| of the window's first row
    logic [3:0]       last_task;

    assign beat = 2'(step_task[2]) + 2'(w);
    assign x = beat[1] ? step_x1[5:2] : step_x0[5:2];
    assign y = beat[1] ? step_y1[5:2] : step_y0[5:2];
    assign a0 = vertical ? x : y;
    assign b0 = vertical ? y : x;
    assign shift = vertical && beat[0];

    assign product = {10'(b0) * 10'(magnitude), 2'b00};
    assign oriented = negative ? ~product : product;

    // With floor taken on -depth |A|, the offsets of a negative angle come out as differences
    // of the same form as for a positive one.
    for (genvar d = 0; d < 4; d++) begin : g_row
      assign depth_of[d] = 7'(oriented) + 7'(shift ? signed_multiple[d + 3] : signed_multiple[d + 1]);
      assign whole[d] = depth_of[d][6:5];
      assign phase_of[w][d] = depth_of[d][4:0];
    end

    assign reference = !negative ? whole[0] : (vertical ? whole[1] : whole[3]);

    for (genvar d = 0; d < 4; d++) begin : g_step
      assign step_of[d] = whole[d] - reference;
    end

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign offset_of[w][c] = vertical ? step_of[c >> 1] + 2'(c & 1) * 2'd2 : step_of[c];
    end

    // The window starts at the lowest offset of its rows: the first row for a positive angle,
    // the last for a negative one.
    assign anchor = {5'(a0) + 5'd9, !vertical && beat[0], 1'b0};
    assign start = {anchor, 5'b00000} + oriented
                  + (negative ? base_negative : base_positive)
                  + (shift ? (negative ? -multiple[2] : multiple[2]) : 12'd0);
    assign base_next[w] = 7'(start >> 5);
    assign last_task = {beat, 2'b11};
    assign complete_next[w] = last_task >= 4'(step_task) && last_task < 4'(step_task) + 4'(step_count);
    assign beat_next[w] = beat;
  end

  logic [PAIRS-1:0]      pair_valid_next;
  logic [PAIRS-1:0]      pair_window_next;
  logic [PAIRS-1:0][1:0] pair_offset_next;
  logic [PAIRS-1:0][4:0] pair_phase_next;
  logic [PAIRS-1:0]      pair_half_next;
  logic [PAIRS-1:0][1:0] pair_column_next;       // task inside its beat

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_geometry
    logic [2:0]      task_index;
    logic            select;
    logic [1:0]      column;
    logic [1:0]      d;

    assign task_index = step_task + 3'(p);
    assign select = (WINDOWS == 1) ? 1'b0 : task_index[2] ^ step_task[2];
    assign column = task_index[1:0];
    assign d = vertical ? {1'b0, column[1]} : column;
    assign pair_valid_next[p] = step_valid && step_enable && 3'(p) < step_count;
    assign pair_window_next[p] = select;
    assign pair_offset_next[p] = select ? offset_of[WINDOWS - 1][column] : offset_of[0][column];
    assign pair_phase_next[p] = select ? phase_of[WINDOWS - 1][d] : phase_of[0][d];
    assign pair_half_next[p] = task_index[2];
    assign pair_column_next[p] = column;
  end

  // P1: GEOMETRY REGISTERS
  logic                  p1_valid;
  logic                  p1_enable;
  logic                  p1_cu;
  logic                  p1_slot;
  logic                  p1_tok;
  logic [1:0]            p1_pair;
  logic                  p1_pair_first;
  logic                  p1_pair_last;
  logic                  p1_second;
  logic                  p1_last;
  logic                  p1_parity;
  logic                  p1_vertical;
  logic [WINDOWS-1:0]    p1_complete;
  logic [WINDOWS-1:0][1:0] p1_beat;
  logic [PAIRS-1:0]      p1_pair_valid;
  logic [PAIRS-1:0]      p1_pair_window;
  logic [PAIRS-1:0][1:0] p1_pair_offset;
  logic [PAIRS-1:0][4:0] p1_pair_phase;
  logic [PAIRS-1:0]      p1_pair_half;
  logic [PAIRS-1:0][1:0] p1_pair_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_enable <= 1'b0;
      p1_pair_valid <= '0;
    end else begin
      p1_valid <= step_valid;
      p1_enable <= step_enable;
      p1_pair_valid <= pair_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    p1_cu <= step_cu;
    p1_slot <= step_slot;
    p1_tok <= step_tok;
    p1_pair <= step_pair;
    p1_pair_first <= step_pair_first;
    p1_pair_last <= step_pair_last;
    p1_second <= step_second;
    p1_last <= step_last;
    p1_parity <= step_parity;
    p1_vertical <= vertical;
    p1_complete <= complete_next;
    p1_beat <= beat_next;
    p1_pair_window <= pair_window_next;
    p1_pair_offset <= pair_offset_next;
    p1_pair_phase <= pair_phase_next;
    p1_pair_half <= pair_half_next;
    p1_pair_column <= pair_column_next;
  end

  logic [WINDOWS-1:0][6:0] base;

  always_ff @(posedge clk) begin
    base <= base_next;
  end

  assign window_base = 14'(base);

  // P2: OPERANDS AND COEFFICIENTS
  function automatic sample_t [4:0] pick(sample_t [7:0] samples, logic [1:0] offset);
    sample_t [4:0] picked;
    for (int k = 0; k < 5; k++) begin
      picked[k] = samples[k + 32'(offset)];
    end
    return picked;
  endfunction

  // A one-hot AND-OR maps to wide AO cells and takes fewer cells than a multiplexer tree.
  function automatic logic [3:0][5:0] select_taps(logic [31:0][3:0][5:0] table_in, logic [4:0] phase);
    logic [3:0][5:0] taps;
    taps = '0;
    for (int f = 0; f < 32; f++) begin
      if (phase == 5'(f)) begin
        taps = taps | table_in[f];
      end
    end
    return taps;
  endfunction

  logic                       operand_clock;
  sample_t [PAIRS-1:0][4:0]   p2_samples;
  logic [PAIRS-1:0][3:0][5:0] p2_taps;

  timd_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (|p1_pair_valid || rst),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int p = 0; p < PAIRS; p++) begin
      p2_samples[p] <= pick(window[p1_pair_window[p]], p1_pair_offset[p]);
      p2_taps[p] <= select_taps(coef, p1_pair_phase[p]);
    end
  end

  logic                    p2_valid;
  logic                    p2_enable;
  logic                    p2_cu;
  logic                    p2_slot;
  logic                    p2_tok;
  logic [1:0]              p2_pair;
  logic                    p2_pair_first;
  logic                    p2_pair_last;
  logic                    p2_second;
  logic                    p2_last;
  logic                    p2_parity;
  logic                    p2_vertical;
  logic [WINDOWS-1:0]      p2_complete;
  logic [WINDOWS-1:0][1:0] p2_beat;
  logic [PAIRS-1:0]        p2_pair_valid;
  logic [PAIRS-1:0]        p2_pair_half;
  logic [PAIRS-1:0][1:0]   p2_pair_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_enable <= 1'b0;
      p2_pair_valid <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_enable <= p1_enable;
      p2_pair_valid <= p1_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_cu <= p1_cu;
    p2_slot <= p1_slot;
    p2_tok <= p1_tok;
    p2_pair <= p1_pair;
    p2_pair_first <= p1_pair_first;
    p2_pair_last <= p1_pair_last;
    p2_second <= p1_second;
    p2_last <= p1_last;
    p2_parity <= p1_parity;
    p2_vertical <= p1_vertical;
    p2_complete <= p1_complete;
    p2_beat <= p1_beat;
    p2_pair_half <= p1_pair_half;
    p2_pair_column <= p1_pair_column;
  end

  // P3: LANES
  logic                     lane_clock;
  sample_t [PAIRS-1:0][1:0] prediction;

  timd_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (|p2_pair_valid || rst),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar l = 0; l < 2; l++) begin : g_lane
      timd_lane u_lane (
        .clk        (lane_clock),
        .samples    (p2_samples[p][l + 3:l]),
        .taps       (p2_taps[p]),
        .prediction (prediction[p][l])
      );
    end
  end

  logic                    p3_valid;
  logic                    p3_enable;
  logic                    p3_cu;
  logic                    p3_slot;
  logic                    p3_tok;
  logic [1:0]              p3_pair;
  logic                    p3_pair_first;
  logic                    p3_pair_last;
  logic                    p3_second;
  logic                    p3_last;
  logic                    p3_parity;
  logic                    p3_vertical;
  logic [WINDOWS-1:0]      p3_complete;
  logic [WINDOWS-1:0][1:0] p3_beat;
  logic [PAIRS-1:0]        p3_pair_valid;
  // Half and column steer the buffer writes only when a step can cover parts of two beats.
  // verilator lint_off UNUSEDSIGNAL
  logic [PAIRS-1:0]        p3_pair_half;
  logic [PAIRS-1:0][1:0]   p3_pair_column;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_enable <= 1'b0;
      p3_pair_valid <= '0;
    end else begin
      p3_valid <= p2_valid;
      p3_enable <= p2_enable;
      p3_pair_valid <= p2_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_cu <= p2_cu;
    p3_slot <= p2_slot;
    p3_tok <= p2_tok;
    p3_pair <= p2_pair;
    p3_pair_first <= p2_pair_first;
    p3_pair_last <= p2_pair_last;
    p3_second <= p2_second;
    p3_last <= p2_last;
    p3_parity <= p2_parity;
    p3_vertical <= p2_vertical;
    p3_complete <= p2_complete;
    p3_beat <= p2_beat;
    p3_pair_half <= p2_pair_half;
    p3_pair_column <= p2_pair_column;
  end

  // P4: BEAT BUFFER
  // A lane pair covers two samples along its prediction direction: a row pair for vertical
  // modes, a column pair for horizontal ones, so the buffer takes them in raster order.
  logic                        buffer_clock;
  sample_t [ENTRIES-1:0][7:0]  buffer;

  timd_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (|p3_pair_valid || rst),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  if (ENTRIES == 1) begin : g_single
    for (genvar q = 0; q < 8; q++) begin : g_sample
      always_ff @(posedge buffer_clock) begin
        buffer[0][q] <= p3_vertical ? prediction[q >> 1][q & 1] : prediction[q & 3][q >> 2];
      end
    end
  end else begin : g_double
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      for (genvar q = 0; q < 8; q++) begin : g_sample
        logic    write;
        sample_t value;

        always_comb begin
          write = 1'b0;
          value = prediction[0][0];
          for (int p = 0; p < PAIRS; p++) begin
            if (p3_pair_valid[p] && p3_pair_half[p] == 1'(e) && p3_pair_column[p] == 2'(p3_vertical ? q >> 1 : q & 3)) begin
              write = 1'b1;
              value = p3_vertical ? prediction[p][q & 1] : prediction[p][q >> 2];
            end
          end
        end

        always_ff @(posedge buffer_clock) begin
          if (write) begin
            buffer[e][q] <= value;
          end
        end
      end
    end
  end

  // BEAT OUTPUTS
  logic [BEATS-1:0] source;

  for (genvar o = 0; o < BEATS; o++) begin : g_source
    if (WINDOWS > BEATS) begin : g_choose
      assign source[o] = p3_complete[WINDOWS - 1];
    end else begin : g_fixed
      assign source[o] = 1'(o);
    end
  end

  logic [BEATS-1:0] out_beat_valid;
  logic [BEATS-1:0] out_beat_last;
  logic [BEATS-1:0] out_beat_half;
  logic [BEATS-1:0] out_beat_parity;

  for (genvar o = 0; o < BEATS; o++) begin : g_beat
    logic       complete;
    logic [1:0] beat;
    logic       later;

    assign complete = source[o] ? p3_complete[WINDOWS - 1] : p3_complete[0];
    assign beat = source[o] ? p3_beat[WINDOWS - 1] : p3_beat[0];
    assign later = (WINDOWS > 1 && !source[o]) ? p3_complete[WINDOWS - 1] : 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_beat_valid[o] <= 1'b0;
        out_beat_last[o] <= 1'b0;
      end else begin
        out_beat_valid[o] <= p3_valid && p3_enable && complete;
        out_beat_last[o] <= p3_last && complete && !later;
      end
    end

    always_ff @(posedge clk) begin
      out_beat_half[o] <= beat[0];
      out_beat_parity[o] <= p3_parity ^ beat[1];
    end

    assign beat_data[o] = (ENTRIES == 1 || !out_beat_half[o]) ? buffer[0] : buffer[ENTRIES - 1];
  end

  assign beat_valid = 2'(out_beat_valid);
  assign beat_last = 2'(out_beat_last);
  assign beat_half = 2'(out_beat_half);
  assign beat_parity = 2'(out_beat_parity);

  if (BEATS == 1) begin : g_one_beat
    assign beat_data[1] = '0;
  end

  // STEP AT THE BEAT STAGE
  // The slot leaves from P3 so that the blend can register its weight before the beat arrives.
  assign out_slot = p3_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_tok <= 1'b0;
    end else begin
      out_valid <= p3_valid;
      out_tok <= p3_valid && p3_tok;
    end
  end

  always_ff @(posedge clk) begin
    out_cu <= p3_cu;
    out_pair <= p3_pair;
    out_pair_first <= p3_pair_first;
    out_pair_last <= p3_pair_last;
    out_second <= p3_second;
  end

endmodule
