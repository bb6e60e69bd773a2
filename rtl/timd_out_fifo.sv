// Output beat FIFO of 24 beats whose head is the prediction port register.
module timd_out_fifo
  import timd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // Beat 1 comes only with beat 0, and only at twelve lanes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       in_valid,
  input  logic [1:0][80:0] in_beat,        // {last, data}
  // verilator lint_on UNUSEDSIGNAL
  input  logic             pred_ready_g,
  output logic             pred_valid_q,
  output logic [79:0]      pred_data_q,
  output logic             pred_last_q,
  output logic             beat_taken      // a beat left the port register in the cycle before
);

  // The port register is one of the 24 places, so the store holds 23.
  localparam int STORE = 23;
  localparam bit PAIRED = PAIRS == 6;      // two beats a cycle

  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] count;
  logic       pop;
  logic       refill;
  logic       from_store;
  logic [1:0] pushes;
  logic [1:0] into_store;
  logic       second;

  // Tying the second write port off below twelve lanes removes a data multiplexer in front
  // of every entry.
  assign second = PAIRED && in_valid[1];

  function automatic logic [4:0] wrap(logic [4:0] pointer, logic [1:0] step);
    logic [5:0] moved;
    moved = 6'(pointer) + 6'(step);
    return (moved >= 6'(STORE)) ? 5'(moved - 6'(STORE)) : 5'(moved);
  endfunction

  assign pop = pred_valid_q && pred_ready_g;
  assign refill = !pred_valid_q || pop;
  assign from_store = count != 5'd0;
  assign pushes = 2'(in_valid[0]) + 2'(second);
  assign into_store = (refill && !from_store && in_valid[0]) ? pushes - 2'd1 : pushes;

  // STORE
  logic [STORE-1:0][80:0] store;
  logic [STORE-1:0]       write;
  // Beat 1 is staged only at twelve lanes.
  // verilator lint_off UNUSEDSIGNAL
  logic [STORE-1:0]       write_second;     // entry takes beat 1
  // verilator lint_on UNUSEDSIGNAL
  logic                   skip;

  // The first input goes straight to the port register when the store is empty.
  assign skip = refill && !from_store && in_valid[0];

  always_comb begin
    for (int k = 0; k < STORE; k++) begin
      write[k] = 1'b0;
      write_second[k] = 1'b0;
      if (skip) begin
        if (second && 5'(k) == tail) begin
          write[k] = 1'b1;
          write_second[k] = 1'b1;
        end
      end else begin
        if (in_valid[0] && 5'(k) == tail) begin
          write[k] = 1'b1;
        end
        if (second && 5'(k) == wrap(tail, 2'd1)) begin
          write[k] = 1'b1;
          write_second[k] = 1'b1;
        end
      end
    end
  end

  // WRITE STAGE
  // Beats for the store are registered once and written into their entries a cycle later.
  // The blend output then drives two registers instead of every entry, which keeps the
  // late blend path into the port register short. A read of an entry still in the stage
  // takes the staged beat.
  logic                   stage_clock;
  logic [1:0][80:0]       staged_beat;
  logic [STORE-1:0]       staged_write;
  logic [STORE-1:0]       staged_second;

  timd_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (|write || rst),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_beat[0] <= in_beat[0];
  end

  if (PAIRED) begin : g_staged_pair
    always_ff @(posedge stage_clock) begin
      staged_beat[1] <= in_beat[1];
    end

    always_ff @(posedge clk) begin
      staged_second <= write_second;
    end
  end else begin : g_staged_single
    assign staged_beat[1] = '0;
    assign staged_second = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_write <= '0;
    end else begin
      staged_write <= write;
    end
  end

  for (genvar k = 0; k < STORE; k++) begin : g_store
    logic        store_clock;
    logic [80:0] entry;

    timd_clock_gate u_store_gate (
      .clk     (clk),
      .enable  (staged_write[k] || rst),
      .scan_en (scan_en),
      .gclk    (store_clock)
    );

    always_ff @(posedge store_clock) begin
      entry <= staged_second[k] ? staged_beat[1] : staged_beat[0];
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

  // DEPARTURES
  // The sequencer counts a beat's departure from this register, a cycle after the beat moves, so that
  // pred_ready reaches no register beyond the port register's load decision. Its count of free places
  // is then one short for that cycle, which never lets the FIFO overflow.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= pop;
    end
  end

  // PORT REGISTER
  logic [80:0] stored_beat;
  logic [80:0] head_beat;
  logic        staged_head;

  // A one-hot AND-OR maps to wide AO cells and takes fewer cells than a multiplexer tree.
  always_comb begin
    stored_beat = '0;
    staged_head = 1'b0;
    for (int k = 0; k < STORE; k++) begin
      if (head == 5'(k)) begin
        stored_beat = stored_beat | store[k];
        staged_head = staged_head | staged_write[k];
      end
    end
  end

  assign head_beat = !staged_head ? stored_beat : staged_second[head] ? staged_beat[1] : staged_beat[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid_q <= 1'b0;
      pred_last_q <= 1'b0;
    end else if (refill) begin
      if (from_store) begin
        pred_valid_q <= 1'b1;
        pred_last_q <= head_beat[80];
      end else begin
        pred_valid_q <= in_valid[0];
        pred_last_q <= in_valid[0] && in_beat[0][80];
      end
    end
  end

  // The data register has its own clock gate, so that the late blend output passes only one
  // multiplexer before it.
  logic port_clock;

  timd_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (refill || rst),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (rst) begin
      pred_data_q <= 80'd0;
    end else begin
      pred_data_q <= from_store ? head_beat[79:0] : in_beat[0][79:0];
    end
  end

endmodule
