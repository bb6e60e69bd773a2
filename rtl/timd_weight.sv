// Blend decision and cost-inverse weight of a CU.
module timd_weight (
  input  logic            clk,
  input  logic            rst,
  input  logic            result_valid,
  input  logic            result_slot,
  input  logic [23:0]     result_cost1,
  input  logic [23:0]     result_cost2,
  input  logic            result_second,
  output logic [1:0]      blend,          // per slot
  output logic [1:0][3:0] delta           // w1 - 32, per slot
);

  // A blend needs c2 < 2 c1, and then w1 = 32 + floor(32 (c2 - c1) / (c1 + c2)) lies in
  // 32..42, so only the four low quotient bits are formed. They are meaningless when the CU
  // is not blended.

  // STAGE 1: DIVISOR, DECISION AND QUOTIENT BIT 3
  logic [24:0] divisor;
  logic        bit3;
  logic [27:0] remainder1;

  assign divisor = 25'(result_cost1) + 25'(result_cost2);
  assign bit3 = 27'(result_cost2) * 27'd3 >= 27'(result_cost1) * 27'd5;
  assign remainder1 = bit3 ? 28'((27'(result_cost2) * 27'd3 - 27'(result_cost1) * 27'd5) << 1)
                           : 28'((27'(result_cost2) - 27'(result_cost1)) << 3);

  logic        s1_valid;
  logic        s1_slot;
  logic        s1_blend;
  logic [24:0] s1_divisor;
  logic        s1_bit3;
  logic [27:0] s1_remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_slot <= 1'b0;
      s1_blend <= 1'b0;
      s1_divisor <= 25'd0;
      s1_bit3 <= 1'b0;
      s1_remainder <= 28'd0;
    end else begin
      s1_valid <= result_valid;
      s1_slot <= result_slot;
      s1_blend <= result_second && 25'(result_cost2) < {result_cost1, 1'b0};
      s1_divisor <= divisor;
      s1_bit3 <= bit3;
      s1_remainder <= remainder1;
    end
  end

  // STAGE 2: QUOTIENT BIT 2
  logic        bit2;
  logic [27:0] remainder2;

  assign bit2 = s1_remainder >= 28'(s1_divisor);
  assign remainder2 = 28'((bit2 ? s1_remainder - 28'(s1_divisor) : s1_remainder) << 1);

  logic        s2_valid;
  logic        s2_slot;
  logic        s2_blend;
  logic [24:0] s2_divisor;
  logic [1:0]  s2_bits;
  logic [27:0] s2_remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_slot <= 1'b0;
      s2_blend <= 1'b0;
      s2_divisor <= 25'd0;
      s2_bits <= 2'd0;
      s2_remainder <= 28'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_slot <= s1_slot;
      s2_blend <= s1_blend;
      s2_divisor <= s1_divisor;
      s2_bits <= {s1_bit3, bit2};
      s2_remainder <= remainder2;
    end
  end

  // STAGE 3: QUOTIENT BITS 1 AND 0
  logic        bit1;
  logic        bit0;
  logic [29:0] twice;

  assign twice = {1'b0, s2_remainder, 1'b0};
  assign bit1 = s2_remainder >= 28'(s2_divisor);
  assign bit0 = bit1 ? twice >= 30'(s2_divisor) * 30'd3 : twice >= 30'(s2_divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      blend <= 2'b00;
      delta <= '0;
    end else if (s2_valid) begin
      blend[s2_slot] <= s2_blend;
      delta[s2_slot] <= {s2_bits, bit1, bit0};
    end
  end

endmodule
