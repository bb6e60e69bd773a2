// Blend of the two CU predictions and the prediction port.
module timd_blend
  import timd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // BEATS OF BOTH BANKS
  // The beat buses are two wide at every LANES, and only twelve lanes use the second beat.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         beat_valid,     // bank A
  input  sample_t [1:0][7:0] beat_first,     // bank A, best candidate
  input  sample_t [1:0][7:0] beat_second,    // bank B, second candidate
  input  logic [1:0]         beat_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               step_valid,
  input  logic               step_cu,
  input  logic               step_slot,     // a cycle ahead of step_valid

  // WEIGHTS PER SLOT
  input  logic [1:0]         blend,
  input  logic [1:0][3:0]    delta,

  // PREDICTION PORT
  input  logic               pred_ready_g,
  output logic               pred_valid_q,
  output logic [79:0]        pred_data_q,
  output logic               pred_last_q,
  output logic               beat_taken
);

  localparam int BEATS = (PAIRS == 6) ? 2 : 1;

  // BLEND LANES
  // With w1 = 32 + d, w1 P1 + w2 P2 = 32 (P1 + P2) + d (P1 - P2), which needs one small
  // product per sample instead of two.
  logic            mixed;
  logic [3:0]      weight;
  logic [1:0]      in_valid;
  logic [1:0][80:0] in_beat;

  // The weights of the beat's slot are registered a cycle ahead, so the slot does not reach
  // the blend lanes. A slot's weights are written at least one cycle before its first CU beat
  // is here and stay until its last beat has left.
  always_ff @(posedge clk) begin
    mixed <= blend[step_slot];
    weight <= delta[step_slot];
  end

  for (genvar o = 0; o < 2; o++) begin : g_beat
    if (o < BEATS) begin : g_used
      logic [79:0] data;

      for (genvar k = 0; k < 8; k++) begin : g_sample
        logic signed [17:0] first;
        logic signed [17:0] second;
        logic [9:0]         mix;

        assign first = 18'(beat_first[o][k]);
        assign second = 18'(beat_second[o][k]);
        assign mix = 10'((((first + second) <<< 5) + $signed({14'd0, weight}) * (first - second) + 18'sd32) >>> 6);
        assign data[10 * k +: 10] = mixed ? mix : beat_first[o][k];
      end

      assign in_valid[o] = beat_valid[o] && step_valid && step_cu;
      assign in_beat[o] = {beat_last[o], data};
    end else begin : g_unused
      assign in_valid[o] = 1'b0;
      assign in_beat[o] = '0;
    end
  end

  // OUTPUT FIFO
  timd_out_fifo u_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .pred_ready_g (pred_ready_g),
    .pred_valid_q (pred_valid_q),
    .pred_data_q  (pred_data_q),
    .pred_last_q  (pred_last_q),
    .beat_taken   (beat_taken)
  );

endmodule
