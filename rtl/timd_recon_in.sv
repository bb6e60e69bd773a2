// Reconstruction port: block FIFO, bank write arbitration, written map and CTU count.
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
  output logic [1:0]            recon_count,     // R at the port
  output logic [1:0]            map_count,       // CTU of the written map
  output logic [1023:0]         written,         // bit {bank, word}

  // BANK ACCESS
  input  logic [3:0]            read_en,         // fetch reads go first
  input  logic [3:0][7:0]       read_addr,
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0][159:0]     bank_wdata
);

  // PORT AND FIFO
  logic               ready_q;
  logic               fire;
  logic [1:0][159:0]  fifo_data;
  logic [1:0][9:0]    fifo_addr;
  logic [1:0]         fifo_first;
  logic [1:0]         fifo_count;
  logic               pop;
  logic [1:0]         count_next;

  assign recon_ready = ready_q & port_open;
  assign fire = recon_valid & recon_ready;
  assign count_next = fifo_count + 2'(fire) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo_data[0] <= fifo_data[1];
      fifo_addr[0] <= fifo_addr[1];
      fifo_first[0] <= fifo_first[1];
    end
    if (fire) begin
      if (count_next == 2'd1) begin
        fifo_data[0] <= recon_data;
        fifo_addr[0] <= recon_addr;
        fifo_first[0] <= recon_first;
      end else begin
        fifo_data[1] <= recon_data;
        fifo_addr[1] <= recon_addr;
        fifo_first[1] <= recon_first;
      end
    end
  end

  // CTU COUNT AT THE PORT
  logic [1:0] port_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= 2'd0;
    end else if (fire && recon_first) begin
      port_count <= port_count + 2'd1;
    end
  end

  assign recon_count = port_count;

  // READY
  // A first block waits for the descriptor stream to pass the next CTU start and for the last
  // fetch of the current CTU. Ready is registered, so while that does not hold a new beat is
  // first seen with ready low and taken in the next cycle if it is not a first block.
  logic [1:0] count_after;
  logic       first_ok;
  logic       held_ok;

  assign count_after = port_count + 2'(fire && recon_first);
  assign first_ok = (ctu_count != count_after)
                 && !held_ctus[count_after]
                 && !(fetch_busy && fetch_tag == count_after);
  assign held_ok = recon_valid && !fire && !recon_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next != 2'd2) && (first_ok || held_ok);
    end
  end

  // BANK WRITE
  // Block (bx, by) is in bank (bx + by) mod 4 at word {by, bx[4:2]}.
  logic [1:0] head_bank;
  logic [7:0] head_word;
  logic       head_write;

  assign head_bank = fifo_addr[0][6:5] + fifo_addr[0][1:0];
  assign head_word = {fifo_addr[0][9:5], fifo_addr[0][4:2]};
  assign head_write = (fifo_count != 2'd0) && !read_en[head_bank];
  assign pop = head_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = read_en[b] || (head_write && head_bank == 2'(b));
      bank_we[b] = !read_en[b] && head_write && head_bank == 2'(b);
      bank_addr[b] = read_en[b] ? read_addr[b] : head_word;
      bank_wdata[b] = fifo_data[0];
    end
  end

  // WRITTEN MAP
  // The map and its count follow the writes, so a block still waiting in the FIFO never marks
  // the map of the next CTU.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      map_count <= 2'd0;
    end else if (head_write) begin
      if (fifo_first[0]) begin
        written <= '0;
        map_count <= map_count + 2'd1;
      end
      written[{head_bank, head_word}] <= 1'b1;
    end
  end

endmodule
