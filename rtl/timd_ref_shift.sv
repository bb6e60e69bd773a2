// Main reference of one candidate and the coarse windows the lane pairs select from.
module timd_ref_shift
  import timd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load,          // build the reference of the step in P0
  input  logic                cu,
  input  logic [7:0]          param,
  input  logic [1:0]          wcode,
  input  logic [1:0]          hcode,
  input  sample_t [TLINE-1:0] t_row,
  input  sample_t [TLINE-1:0] t_col,
  input  sample_t [CLINE-1:0] c_row,
  input  sample_t [CLINE-1:0] c_col,
  // The window buses are two wide at every LANES, and one window is used at eight lanes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][6:0]     window_base,   // reference index of sample 0, offset by SIDE
  // verilator lint_on UNUSEDSIGNAL
  output sample_t [1:0][7:0]  window
);

  localparam int WINDOWS = (PAIRS == 4) ? 1 : 2;
  localparam int SIDE = 36;                  // deepest projected sample, s = H + 4 of a template
  localparam int REACH = CLINE - 1;          // last main sample of a CU, n + s + 2
  localparam int TEMPLATE_REACH = 42;        // last main sample a template block reads
  localparam int SPAN = SIDE + REACH + 1;
  localparam int PADDED = SPAN + 7;

  localparam int MAGNITUDES [16] = '{32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1};
  localparam int INVERSE [16] = '{512, 565, 630, 712, 819, 910, 1024, 1170, 1365, 1638, 2048, 2731, 4096, 5461, 8192, 16384};
  localparam int SIDES [7] = '{4, 8, 12, 16, 20, 32, 36};

  // PROJECTION TABLES
  function automatic int projection(int depth, int inverse);
    return (depth * inverse + 256) >> 9;
  endfunction

  function automatic logic [15:0] lands_on(int depth, int index);
    logic [15:0] mask;
    for (int angle = 0; angle < 16; angle++) begin
      mask[angle] = projection(depth, INVERSE[angle]) == index;
    end
    return mask;
  endfunction

  function automatic logic [15:0] passes(int depth, int index);
    logic [15:0] mask;
    for (int angle = 0; angle < 16; angle++) begin
      mask[angle] = projection(depth, INVERSE[angle]) >= index;
    end
    return mask;
  endfunction

  function automatic logic [6:0] sides_beyond(int depth, int index);
    logic [6:0] mask;
    for (int side = 0; side < 7; side++) begin
      mask[side] = SIDES[side] > index && SIDES[side] >= depth;
    end
    return mask;
  endfunction

  function automatic logic [6:0] sides_at(int depth, int index);
    logic [6:0] mask;
    for (int side = 0; side < 7; side++) begin
      mask[side] = SIDES[side] == index && SIDES[side] >= depth;
    end
    return mask;
  endfunction

  function automatic bit reachable(int depth, int index);
    return (lands_on(depth, index) != 16'd0 && sides_beyond(depth, index) != 7'd0)
        || (passes(depth, index) != 16'd0 && sides_at(depth, index) != 7'd0);
  endfunction

  // CANDIDATE
  logic       vertical;
  logic       negative;
  logic [5:0] magnitude;
  logic [5:0] width;
  logic [5:0] height;
  logic [5:0] side;
  logic [15:0] angle_select;
  logic [6:0]  side_select;

  assign vertical = param[7];
  assign negative = param[6];
  assign magnitude = param[5:0];
  assign width = 6'd4 << wcode;
  assign height = 6'd4 << hcode;
  assign side = (vertical ? height : width) + (cu ? 6'd0 : 6'd4);

  always_comb begin
    for (int angle = 0; angle < 16; angle++) begin
      angle_select[angle] = negative && magnitude == 6'(MAGNITUDES[angle]);
    end
    for (int index = 0; index < 7; index++) begin
      side_select[index] = side == 6'(SIDES[index]);
    end
  end

  // SIDE LINE
  // Projections never land on the corner, so the side line starts at sample 1.
  sample_t [SIDE:1] side_line;

  always_comb begin
    for (int k = 1; k <= SIDE; k++) begin
      if (cu) begin
        side_line[k] = vertical ? c_col[k] : c_row[k];
      end else begin
        side_line[k] = vertical ? t_col[k] : t_row[k];
      end
    end
  end

  // PROJECTED SIDE SAMPLES
  // Only the side samples that some angle and side length can select are wired, about
  // eight per projected position instead of all 37.
  sample_t [SIDE:1][SIDE:1] term;

  for (genvar depth = 1; depth <= SIDE; depth++) begin : g_depth
    for (genvar index = 1; index <= SIDE; index++) begin : g_index
      if (reachable(depth, index)) begin : g_term
        logic chosen;
        assign chosen = (|(angle_select & lands_on(depth, index)) && |(side_select & sides_beyond(depth, index)))
                     || (|(angle_select & passes(depth, index)) && |(side_select & sides_at(depth, index)));
        assign term[depth][index] = chosen ? side_line[index] : '0;
      end else begin : g_none
        assign term[depth][index] = '0;
      end
    end
  end


  // EXTENDED REFERENCE
  sample_t [SPAN-1:0] built;

  always_comb begin
    for (int depth = 1; depth <= SIDE; depth++) begin
      built[SIDE - depth] = '0;
      for (int index = 1; index <= SIDE; index++) begin
        built[SIDE - depth] = built[SIDE - depth] | term[depth][index];
      end
    end
    for (int k = 0; k <= REACH; k++) begin
      if (!cu && k <= TEMPLATE_REACH) begin
        built[SIDE + k] = vertical ? t_row[k] : t_col[k];
      end else begin
        built[SIDE + k] = vertical ? c_row[k] : c_col[k];
      end
    end
  end

  // REFERENCE REGISTER
  logic               reference_clock;
  sample_t [SPAN-1:0] reference;

  timd_clock_gate u_reference_gate (
    .clk     (clk),
    .enable  (load || rst),
    .scan_en (scan_en),
    .gclk    (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    reference <= built;
  end

  // COARSE WINDOWS
  function automatic sample_t [7:0] select_window(sample_t [PADDED-1:0] line, logic [6:0] base);
    sample_t [PADDED-1:0] level;
    level = line;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (base[bit_index]) begin
        for (int q = 0; q < PADDED; q++) begin
          level[q] = (q + (1 << bit_index) < PADDED) ? level[q + (1 << bit_index)] : '0;
        end
      end
    end
    return level[7:0];
  endfunction

  sample_t [PADDED-1:0] padded;

  assign padded = {70'd0, reference};

  for (genvar w = 0; w < 2; w++) begin : g_window
    if (w < WINDOWS) begin : g_used
      assign window[w] = select_window(padded, window_base[w]);
    end else begin : g_unused
      assign window[w] = '0;
    end
  end

endmodule
