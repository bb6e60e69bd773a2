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
  input  logic [5:0]            step_x0,
  input  logic [5:0]            step_y0,
  input  logic [5:0]            step_x1,
  input  logic [5:0]            step_y1,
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
  output logic                  out_slot,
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
  logic              vertical;
  logic signed [6:0] angle;

  assign vertical = param[7];
  assign angle = param[6] ? -$signed({1'b0, param[5:0]}) : $signed({1'b0, param[5:0]});

  logic [WINDOWS-1:0][6:0]      base_next;
  logic [WINDOWS-1:0]           complete_next;
  logic [WINDOWS-1:0][1:0]      beat_next;       // {second block, second half}
  logic [WINDOWS-1:0][3:0][7:0] offset_of;       // integer offset of the four rows from the first
  logic [WINDOWS-1:0][3:0][4:0] phase_of;
  logic [WINDOWS-1:0][7:0]      lowest;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_geometry
    logic [1:0] beat;
    logic [5:0] x;
    logic [5:0] y;
    logic [5:0] a0;
    logic [5:0] b0;
    logic [5:0] row;
    logic [3:0] last_task;

    assign beat = 2'(step_task[2]) + 2'(w);
    assign x = beat[1] ? step_x1 : step_x0;
    assign y = beat[1] ? step_y1 : step_y0;
    assign a0 = vertical ? x : y;
    assign b0 = vertical ? y : x;
    assign row = vertical ? b0 + {4'd0, beat[0], 1'b0} : b0;

    for (genvar d = 0; d < 4; d++) begin : g_row
      logic signed [13:0] position;

      assign position = $signed({1'b0, 7'(row) + 7'(d + 1)}) * angle;
      assign offset_of[w][d] = 8'(position >>> 5);
      assign phase_of[w][d] = position[4:0];
    end

    assign lowest[w] = param[6] ? (vertical ? offset_of[w][1] : offset_of[w][3]) : offset_of[w][0];
    assign base_next[w] = 7'(8'(a0) + (vertical ? 8'd0 : {6'd0, beat[0], 1'b0}) + lowest[w] + 8'd36);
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
    logic [2:0] task_index;
    logic       select;
    logic [1:0] column;
    logic [1:0] d;
    logic [1:0] delta;

    assign task_index = step_task + 3'(p);
    assign select = (WINDOWS == 1) ? 1'b0 : task_index[2] ^ step_task[2];
    assign column = task_index[1:0];
    assign d = vertical ? {1'b0, column[1]} : column;
    assign delta = 2'(offset_of[select][d] - lowest[select]) + (vertical ? {column[0], 1'b0} : 2'd0);
    assign pair_valid_next[p] = step_valid && step_enable && 3'(p) < step_count;
    assign pair_window_next[p] = select;
    assign pair_offset_next[p] = delta;
    assign pair_phase_next[p] = phase_of[select][d];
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

  for (genvar w = 0; w < 2; w++) begin : g_base
    if (w < WINDOWS) begin : g_used
      always_ff @(posedge clk) begin
        window_base[w] <= base_next[w];
      end
    end else begin : g_unused
      assign window_base[w] = 7'd0;
    end
  end

  // P2: OPERANDS AND COEFFICIENTS
  function automatic sample_t [4:0] pick(sample_t [7:0] samples, logic [1:0] offset);
    sample_t [4:0] picked;
    for (int k = 0; k < 5; k++) begin
      picked[k] = samples[k + 32'(offset)];
    end
    return picked;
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
      p2_taps[p] <= coef[p1_pair_phase[p]];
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
    always_ff @(posedge buffer_clock) begin
      for (int q = 0; q < 8; q++) begin
        buffer[0][q] <= p3_vertical ? prediction[q >> 1][q & 1] : prediction[q & 3][q >> 2];
      end
    end
  end else begin : g_double
    always_ff @(posedge buffer_clock) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int q = 0; q < 8; q++) begin
          for (int p = 0; p < PAIRS; p++) begin
            if (p3_pair_valid[p] && 32'(p3_pair_half[p]) == e
                && p3_pair_column[p] == (p3_vertical ? 2'(q >> 1) : 2'(q & 3))) begin
              buffer[e][q] <= prediction[p][p3_vertical ? (q & 1) : (q >> 2)];
            end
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

  for (genvar o = 0; o < 2; o++) begin : g_beat
    if (o < BEATS) begin : g_used
      logic later;

      assign later = (32'(source[o]) < WINDOWS - 1) ? p3_complete[WINDOWS - 1] : 1'b0;

      always_ff @(posedge clk) begin
        if (rst) begin
          beat_valid[o] <= 1'b0;
          beat_last[o] <= 1'b0;
        end else begin
          beat_valid[o] <= p3_valid && p3_enable && p3_complete[source[o]];
          beat_last[o] <= p3_last && p3_complete[source[o]] && !later;
        end
      end

      always_ff @(posedge clk) begin
        beat_half[o] <= p3_beat[source[o]][0];
        beat_parity[o] <= p3_parity ^ p3_beat[source[o]][1];
      end

      assign beat_data[o] = buffer[(ENTRIES == 1) ? 0 : 32'(beat_half[o])];
    end else begin : g_unused
      assign beat_valid[o] = 1'b0;
      assign beat_last[o] = 1'b0;
      assign beat_half[o] = 1'b0;
      assign beat_parity[o] = 1'b0;
      assign beat_data[o] = '0;
    end
  end

  // STEP AT THE BEAT STAGE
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
    out_slot <= p3_slot;
    out_pair <= p3_pair;
    out_pair_first <= p3_pair_first;
    out_pair_last <= p3_pair_last;
    out_second <= p3_second;
  end

endmodule
