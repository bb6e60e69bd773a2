`timescale 1ns/1ps
module reset_x_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int CU_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         desc_ready;
  logic         recon_ready;
  logic         lb_ready;
  logic         pred_valid;
  logic [79:0]  pred_data;
  logic         pred_last;
  logic [15:0]  scan_out;

  timd dut (
    .clk(clk), .rst_n(rst_n),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .recon_valid(1'b0), .recon_ready(recon_ready), .recon_data(160'b0), .recon_addr(10'b0), .recon_first(1'b0),
    .lb_valid(1'b0), .lb_ready(lb_ready), .lb_data(64'b0), .lb_addr(9'b0), .lb_last(1'b0),
    .pred_valid(pred_valid), .pred_ready(1'b1), .pred_data(pred_data), .pred_last(pred_last),
    .scan_en(1'b0), .scan_in(16'b0), .scan_out(scan_out));

  always #5 clk = ~clk;

  // UNKNOWN OUTPUTS
  // Sampled in the middle of each cycle from the release of rst_n on.
  logic checking = 1'b0;
  int   cycle = 0;
  int   unknown [5];
  int   first_unknown [5];
  int   beats = 0;
  int   last_beats = 0;
  logic [4:0] control;
  string names [5] = '{"desc_ready", "recon_ready", "lb_ready", "pred_valid", "pred_last"};

  initial begin
    for (int i = 0; i < 5; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      control = {pred_last, pred_valid, lb_ready, recon_ready, desc_ready};
      for (int i = 0; i < 5; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
            $display("UNKNOWN %s is %b in cycle %0d after reset", names[i], control[i], cycle);
          end
          unknown[i] = unknown[i] + 1;
        end
      end
      if (pred_valid === 1'b1) begin
        beats = beats + 1;
        if (pred_last === 1'b1) begin
          last_beats = last_beats + 1;
        end
      end
    end
  end

  task automatic send(input logic [63:0] beat);
    int waited;
    logic accepted;
    desc_valid = 1'b1;
    desc_data = beat;
    accepted = 1'b0;
    waited = 0;
    while (!accepted) begin
      @(negedge clk);
      accepted = desc_ready === 1'b1;
      waited = waited + 1;
      if (waited > 100) begin
        $display("STUCK desc_ready stayed %b for 100 cycles", desc_ready);
        $finish;
      end
    end
    @(posedge clk);
    #1;
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  initial begin
    // Two cycles from the unknown start, then rst_n low across exactly 8 rising edges.
    repeat (2) @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #2 rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("IDLE %0d cycles checked", cycle);

    // CTU start, then a 4x4 CU at the CTU corner with one candidate (mode 18) and no
    // neighbors, which reads no memory and waits for no other stream.
    send(64'h8000_0000_0000_0000);
    send(64'h0000_0000_0000_4000);
    send(64'd18);
    repeat (CU_CYCLES) @(posedge clk);
    #2;

    $display("CU %0d prediction beats, %0d with pred_last", beats, last_beats);
    for (int i = 0; i < 5; i++) begin
      $display("OUTPUT %s unknown in %0d of %0d cycles (first %0d)", names[i], unknown[i], cycle, first_unknown[i]);
    end
    $display("DONE %0d cycles", cycle);
    $finish;
  end

endmodule
