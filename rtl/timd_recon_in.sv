// Reconstruction port: block queue, bank write arbitration, written map and CTU count.
module timd_recon_in (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_open,

  // RECONSTRUCTION PORT
  input  logic                  recon_valid,
  output logic                  recon_ready,
  input  logic [159:0]          recon_data,
  input  logic [9:0]            recon_addr,
  input  logic                  recon_first,

  // CTU ORDERING
  input  logic [1:0]            ctu_count,       // D
  input  logic [3:0]            held_ctus,       // CUs still in the descriptor unit
  input  logic                  fetch_busy,
  input  logic [1:0]            fetch_tag,
  output logic [1:0]            recon_count,     // R, counted at the write
  output logic [1023:0]         written,         // bit {bank, word}

  // BANK ACCESS
  input  logic [3:0]            read_en,         // fetch reads go first
  input  logic [3:0][7:0]       read_addr,
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0][159:0]     bank_wdata
);

  // PORT REGISTER
  // Every input pin is captured each cycle. A block moved at the last edge when it was valid
  // and the ready shown at that edge was high.
  logic          port_valid;
  logic          port_shown;
  logic [159:0]  port_data;
  logic [9:0]    port_addr;
  logic          port_first;
  logic          ready_q;
  logic          port_moved;

  assign recon_ready = ready_q & port_open;

  always_ff @(posedge clk) begin
    port_valid <= recon_valid;
    port_shown <= recon_ready;
    port_data <= recon_data;
    port_addr <= recon_addr;
    port_first <= recon_first;
  end

  assign port_moved = port_valid & port_shown;

  // QUEUE
  // A block that arrives at an empty queue is written from the port register. Otherwise it
  // joins the queue behind the blocks that wait there.
  logic [1:0][159:0]  queue_data;
  logic [1:0][9:0]    queue_addr;
  logic [1:0]         queue_first;
  logic [1:0]         queue_count;
  logic               queue_empty;
  logic               head_valid;
  logic [159:0]       head_data;
  logic [9:0]         head_addr;
  logic               head_first;
  logic               head_write;
  logic               pop;
  logic               push;
  logic [1:0]         count_next;

  assign queue_empty = queue_count == 2'd0;
  assign head_valid = !queue_empty || port_moved;
  assign head_data = queue_empty ? port_data : queue_data[0];
  assign head_addr = queue_empty ? port_addr : queue_addr[0];
  assign head_first = queue_empty ? port_first : queue_first[0];
  assign pop = head_write && !queue_empty;
  assign push = port_moved && !(queue_empty && head_write);
  assign count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_data[0] <= queue_data[1];
      queue_addr[0] <= queue_addr[1];
      queue_first[0] <= queue_first[1];
    end
    if (push) begin
      if (count_next == 2'd1) begin
        queue_data[0] <= port_data;
        queue_addr[0] <= port_addr;
        queue_first[0] <= port_first;
      end else begin
        queue_data[1] <= port_data;
        queue_addr[1] <= port_addr;
        queue_first[1] <= port_first;
      end
    end
  end

  // READY
  // Ready is registered and the block that may move at this edge is seen only in the next
  // cycle, so ready stays high only while the queue has room for that block and one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0) || (count_next == 2'd1 && !recon_ready);
    end
  end

  // CTU COUNT
  // A first block waits at the head of the queue until the descriptor stream has passed the
  // next CTU start and no CU of the current CTU is queued or in its fetch.
  logic [1:0] map_count;
  logic       first_ok;

  assign first_ok = (ctu_count != map_count)
                 && !held_ctus[map_count]
                 && !(fetch_busy && fetch_tag == map_count);

  assign recon_count = map_count;

  // BANK WRITE
  // Block (bx, by) is in bank (bx + by) mod 4 at word {by, bx[4:2]}.
  logic [1:0] head_bank;
  logic [7:0] head_word;

  assign head_bank = head_addr[6:5] + head_addr[1:0];
  assign head_word = {head_addr[9:5], head_addr[4:2]};
  assign head_write = head_valid && !read_en[head_bank] && (!head_first || first_ok);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = read_en[b] || (head_write && head_bank == 2'(b));
      bank_we[b] = !read_en[b] && head_write && head_bank == 2'(b);
      bank_addr[b] = read_en[b] ? read_addr[b] : head_word;
      bank_wdata[b] = head_data;
    end
  end

  // WRITTEN MAP
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      map_count <= 2'd0;
    end else if (head_write) begin
      if (head_first) begin
        written <= '0;
        map_count <= map_count + 2'd1;
      end
      written[{head_bank, head_word}] <= 1'b1;
    end
  end

endmodule
