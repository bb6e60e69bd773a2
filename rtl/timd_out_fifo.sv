// Output beat FIFO of 24 beats whose head is the prediction port register.
module timd_out_fifo (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       in_valid,       // in order: beat 1 only with beat 0
  input  logic [1:0][80:0] in_beat,        // {last, data}
  input  logic             pred_ready_g,
  output logic             pred_valid_q,
  output logic [79:0]      pred_data_q,
  output logic             pred_last_q,
  output logic             beat_taken
);

  // The port register is one of the 24 places, so the store holds 23.
  localparam int STORE = 23;

  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] count;
  logic       pop;
  logic       refill;
  logic       from_store;
  logic [1:0] pushes;
  logic [1:0] into_store;

  function automatic logic [4:0] wrap(logic [4:0] pointer, logic [1:0] step);
    logic [5:0] moved;
    moved = 6'(pointer) + 6'(step);
    return (moved >= 6'(STORE)) ? 5'(moved - 6'(STORE)) : 5'(moved);
  endfunction

  assign pop = pred_valid_q && pred_ready_g;
  assign refill = !pred_valid_q || pop;
  assign from_store = count != 5'd0;
  assign pushes = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign into_store = (refill && !from_store && in_valid[0]) ? pushes - 2'd1 : pushes;
  assign beat_taken = pop;

  // STORE
  logic [STORE-1:0][80:0] store;
  logic [STORE-1:0]       write;
  logic [STORE-1:0][80:0] write_beat;
  logic                   skip;

  // The first input goes straight to the port register when the store is empty.
  assign skip = refill && !from_store && in_valid[0];

  always_comb begin
    for (int k = 0; k < STORE; k++) begin
      write[k] = 1'b0;
      write_beat[k] = in_beat[0];
      if (skip) begin
        if (in_valid[1] && 5'(k) == tail) begin
          write[k] = 1'b1;
          write_beat[k] = in_beat[1];
        end
      end else begin
        if (in_valid[0] && 5'(k) == tail) begin
          write[k] = 1'b1;
          write_beat[k] = in_beat[0];
        end
        if (in_valid[1] && 5'(k) == wrap(tail, 2'd1)) begin
          write[k] = 1'b1;
          write_beat[k] = in_beat[1];
        end
      end
    end
  end

  for (genvar k = 0; k < STORE; k++) begin : g_store
    logic        store_clock;
    logic [80:0] entry;

    timd_clock_gate u_store_gate (
      .clk     (clk),
      .enable  (write[k] || rst),
      .scan_en (scan_en),
      .gclk    (store_clock)
    );

    always_ff @(posedge store_clock) begin
      entry <= write_beat[k];
    end

    assign store[k] = entry;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 5'd0;
    end else begin
      tail <= wrap(tail, into_store);
      if (refill && from_store) begin
        head <= wrap(head, 2'd1);
      end
      count <= count + 5'(into_store) - 5'(refill && from_store);
    end
  end

  // PORT REGISTER
  logic [80:0] head_beat;

  assign head_beat = store[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid_q <= 1'b0;
      pred_data_q <= 80'd0;
      pred_last_q <= 1'b0;
    end else if (refill) begin
      if (from_store) begin
        pred_valid_q <= 1'b1;
        pred_last_q <= head_beat[80];
        pred_data_q <= head_beat[79:0];
      end else begin
        pred_valid_q <= in_valid[0];
        pred_last_q <= in_valid[0] && in_beat[0][80];
        pred_data_q <= in_beat[0][79:0];
      end
    end
  end

endmodule
