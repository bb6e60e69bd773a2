// Best two candidates of a CU, one pair of costs a cycle, ties to the lower candidate.
module timd_best_two
  import timd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // COST PAIRS
  input  job_t [1:0]      job_info,
  input  logic            cost_valid,
  input  logic            cost_slot,
  input  logic [1:0]      cost_pair,
  input  logic            cost_pair_first,
  input  logic            cost_pair_last,
  input  logic            cost_second,    // bank B held candidate 2 * cost_pair + 1
  input  logic [23:0]     sum_a,          // cost of candidate A is sum_a + block_a
  input  logic [16:0]     block_a,
  input  logic [23:0]     sum_b,
  input  logic [16:0]     block_b,

  // SELECTION PER SLOT
  output logic [1:0][7:0] param1,
  output logic [1:0][7:0] param2,
  output logic [1:0]      second,
  output logic            final_next,     // the selection of final_slot is written at the next edge
  output logic            final_slot,
  output logic            final_second,

  // COSTS FOR THE WEIGHTS
  output logic            result_valid,
  output logic            result_slot,
  output logic [23:0]     result_cost1,
  output logic [23:0]     result_cost2,
  output logic            result_second
);

  // CANDIDATES OF THE PAIR
  logic [7:0][6:0] modes;
  logic [7:0]      param_a;
  logic [7:0]      param_b;

  assign modes = job_info[cost_slot].modes;

  timd_mode_decode u_decode_a (
    .mode  (modes[{cost_pair, 1'b0}]),
    .param (param_a)
  );

  timd_mode_decode u_decode_b (
    .mode  (modes[{cost_pair, 1'b1}]),
    .param (param_b)
  );

  // RUNNING SELECTION
  logic [23:0] best_cost;
  logic [7:0]  best_param;
  logic [23:0] next_cost;
  logic [7:0]  next_param;
  logic        has_next;

  // COMPARISONS
  // The last block of each candidate is added here, so every comparison is the sign of one
  // multi-operand difference. Earlier candidates have lower indices than both new ones, and
  // candidate A than B, so a new cost displaces an old one only when it is strictly lower.
  logic [23:0] cost_a;
  logic [23:0] cost_b;
  // Only the sign of each difference is used.
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] b_minus_a;
  logic [25:0] a_minus_best;
  logic [25:0] b_minus_best;
  logic [25:0] a_minus_next;
  logic [25:0] b_minus_next;
  // verilator lint_on UNUSEDSIGNAL
  logic        b_below_a;
  logic        a_below_best;
  logic        b_below_best;
  logic        a_below_next;
  logic        b_below_next;

  assign cost_a = sum_a + 24'(block_a);
  assign cost_b = sum_b + 24'(block_b);
  assign b_minus_a = 26'(sum_b) + 26'(block_b) - 26'(sum_a) - 26'(block_a);
  assign a_minus_best = 26'(sum_a) + 26'(block_a) - 26'(best_cost);
  assign b_minus_best = 26'(sum_b) + 26'(block_b) - 26'(best_cost);
  assign a_minus_next = 26'(sum_a) + 26'(block_a) - 26'(next_cost);
  assign b_minus_next = 26'(sum_b) + 26'(block_b) - 26'(next_cost);
  assign b_below_a = cost_second && b_minus_a[25];
  assign a_below_best = a_minus_best[25];
  assign b_below_best = b_minus_best[25];
  assign a_below_next = !has_next || a_minus_next[25];
  assign b_below_next = !has_next || b_minus_next[25];

  logic [23:0] low_cost;
  logic [7:0]  low_param;
  logic [23:0] high_cost;
  logic [7:0]  high_param;
  logic        low_below_best;
  logic        high_below_best;
  logic        low_below_next;

  assign low_cost = b_below_a ? cost_b : cost_a;
  assign low_param = b_below_a ? param_b : param_a;
  assign high_cost = b_below_a ? cost_a : cost_b;
  assign high_param = b_below_a ? param_a : param_b;
  assign low_below_best = b_below_a ? b_below_best : a_below_best;
  assign high_below_best = cost_second && (b_below_a ? a_below_best : b_below_best);
  assign low_below_next = b_below_a ? b_below_next : a_below_next;

  // MERGE
  logic [23:0] merged_best_cost;
  logic [7:0]  merged_best_param;
  logic [23:0] merged_next_cost;
  logic [7:0]  merged_next_param;
  logic        merged_has_next;

  always_comb begin
    if (cost_pair_first) begin
      merged_best_cost = low_cost;
      merged_best_param = low_param;
      merged_next_cost = high_cost;
      merged_next_param = high_param;
      merged_has_next = cost_second;
    end else if (low_below_best) begin
      merged_best_cost = low_cost;
      merged_best_param = low_param;
      merged_next_cost = high_below_best ? high_cost : best_cost;
      merged_next_param = high_below_best ? high_param : best_param;
      merged_has_next = 1'b1;
    end else begin
      merged_best_cost = best_cost;
      merged_best_param = best_param;
      merged_next_cost = low_below_next ? low_cost : next_cost;
      merged_next_param = low_below_next ? low_param : next_param;
      merged_has_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_cost <= 24'd0;
      best_param <= 8'd0;
      next_cost <= 24'd0;
      next_param <= 8'd0;
      has_next <= 1'b0;
    end else if (cost_valid) begin
      best_cost <= merged_best_cost;
      best_param <= merged_best_param;
      next_cost <= merged_next_cost;
      next_param <= merged_next_param;
      has_next <= merged_has_next;
    end
  end

  // RESULTS
  assign final_next = cost_valid && cost_pair_last;
  assign final_slot = cost_slot;
  assign final_second = !cost_pair_first || cost_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      param1 <= '0;
      param2 <= '0;
      second <= 2'b00;
      result_valid <= 1'b0;
      result_slot <= 1'b0;
      result_cost1 <= 24'd0;
      result_cost2 <= 24'd0;
      result_second <= 1'b0;
    end else begin
      result_valid <= final_next;
      if (final_next) begin
        param1[cost_slot] <= merged_best_param;
        param2[cost_slot] <= merged_next_param;
        second[cost_slot] <= merged_has_next;
        result_slot <= cost_slot;
        result_cost1 <= merged_best_cost;
        result_cost2 <= merged_next_cost;
        result_second <= merged_has_next;
      end
    end
  end

endmodule
