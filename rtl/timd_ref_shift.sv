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
  input  sample_t [CLINE-1:0] row,           // lines of the phase, from timd_line_select
  input  sample_t [CLINE-1:0] col,
  // The window buses are two wide at every LANES, and one window is used at eight lanes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][6:0]     window_base,   // reference index of sample 0, offset by SIDE
  // verilator lint_on UNUSEDSIGNAL
  output sample_t [1:0][7:0]  window
);

  localparam int WINDOWS = (PAIRS == 4) ? 1 : 2;
  localparam int SIDE = 36;                  // deepest projected sample, s = H + 4 of a template
  localparam int REACH = CLINE - 1;          // last main sample of a CU, n + s + 2
  localparam int SPAN = SIDE + REACH + 1;
  localparam int PADDED = SPAN + 7;


  // ANGLES AND SIDES
  function automatic int magnitude_of(int angle);
    case (angle)
      0:       return 32;
      1:       return 29;
      2:       return 26;
      3:       return 23;
      4:       return 20;
      5:       return 18;
      6:       return 16;
      7:       return 14;
      8:       return 12;
      9:       return 10;
      10:      return 8;
      11:      return 6;
      12:      return 4;
      13:      return 3;
      14:      return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int inverse_of(int angle);
    return (16384 + magnitude_of(angle) / 2) / magnitude_of(angle);
  endfunction

  function automatic int side_of(int index);
    case (index)
      0:       return 4;
      1:       return 8;
      2:       return 12;
      3:       return 16;
      4:       return 20;
      5:       return 32;
      default: return 36;
    endcase
  endfunction

  // PROJECTION TABLES
  // For a negative angle, position -depth of the main reference takes side sample
  // min((depth V + 256) >> 9, s). These functions list the samples each depth can take.
  function automatic int projection(int depth, int inverse);
    return (depth * inverse + 256) >> 9;
  endfunction

  function automatic logic [15:0] lands_on(int depth, int index);
    logic [15:0] mask;
    for (int angle = 0; angle < 16; angle++) begin
      mask[angle] = projection(depth, inverse_of(angle)) == index;
    end
    return mask;
  endfunction

  function automatic logic [15:0] passes(int depth, int index);
    logic [15:0] mask;
    for (int angle = 0; angle < 16; angle++) begin
      mask[angle] = projection(depth, inverse_of(angle)) >= index;
    end
    return mask;
  endfunction

  function automatic logic [6:0] sides_beyond(int depth, int index);
    logic [6:0] mask;
    for (int side = 0; side < 7; side++) begin
      mask[side] = side_of(side) > index && side_of(side) >= depth;
    end
    return mask;
  endfunction

  function automatic logic [6:0] sides_at(int depth, int index);
    logic [6:0] mask;
    for (int side = 0; side < 7; side++) begin
      mask[side] = side_of(side) == index && side_of(side) >= depth;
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
      angle_select[angle] = negative && magnitude == 6'(magnitude_of(angle));
    end
    for (int index = 0; index < 7; index++) begin
      side_select[index] = side == 6'(side_of(index));
    end
  end

  // SIDE LINE
  // Projections never land on the corner, so the side line starts at sample 1.
  sample_t [SIDE:1] side_line;

  always_comb begin
    for (int k = 1; k <= SIDE; k++) begin
      side_line[k] = vertical ? col[k] : row[k];
    end
  end

  // PROJECTED SIDE SAMPLES
  // Only the side samples that some angle and side length can select are wired, about
  // eight per projected position instead of all 37.
  sample_t [SPAN-1:0] built;

  for (genvar depth = 1; depth <= SIDE; depth++) begin : g_depth
    sample_t [SIDE:1] term;
    sample_t          gathered;

    for (genvar index = 1; index <= SIDE; index++) begin : g_index
      if (reachable(depth, index)) begin : g_term
        logic chosen;
        assign chosen = (|(angle_select & lands_on(depth, index)) && |(side_select & sides_beyond(depth, index)))
                     || (|(angle_select & passes(depth, index)) && |(side_select & sides_at(depth, index)));
        assign term[index] = chosen ? side_line[index] : '0;
      end else begin : g_none
        assign term[index] = '0;
      end
    end

    always_comb begin
      gathered = '0;
      for (int index = 1; index <= SIDE; index++) begin
        gathered = gathered | term[index];
      end
    end

    assign built[SIDE - depth] = gathered;
  end

  // MAIN SAMPLES
  for (genvar k = 0; k <= REACH; k++) begin : g_main
    assign built[SIDE + k] = vertical ? row[k] : col[k];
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
  // Shift by the high base bits first, so that each later level carries only the samples
  // that can still reach the window (176 positions in all instead of about 450).
  function automatic sample_t [7:0] select_window(sample_t [PADDED-1:0] line, logic [6:0] base);
    sample_t [PADDED-1:0] level;
    level = line;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (base[bit_index]) begin
        for (int q = 0; q < PADDED; q++) begin
          level[q] = (q + (1 << bit_index) < PADDED) ? level[q + (1 << bit_index)] : '0;
        end
      end
    end
    return level[7:0];
  endfunction

  // Seven zero samples above the reference keep every window inside the shifter. A window
  // can reach past the last sample a candidate reads, never past the padding.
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
