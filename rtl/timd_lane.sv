// One interpolation lane: four-tap filter, rounding and clip to 10 bits.
module timd_lane
  import timd_pkg::*;
(
  input  logic                clk,           // gated by the bank
  input  sample_t [3:0]       samples,
  input  logic [3:0][5:0]     taps,
  output sample_t             prediction
);

  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [11:0] rounded;

  // PRODUCTS AND ROUNDING CONSTANT
  always_ff @(posedge clk) begin
    sum_low <= 17'(taps[0]) * 17'(samples[0]) + 17'(taps[1]) * 17'(samples[1]) + 17'd32;
    sum_high <= 17'(taps[2]) * 17'(samples[2]) + 17'(taps[3]) * 17'(samples[3]);
  end

  // SUM AND CLIP
  assign rounded = 12'((18'(sum_low) + 18'(sum_high)) >> 6);
  assign prediction = (rounded > 12'd1023) ? 10'd1023 : rounded[9:0];

endmodule
