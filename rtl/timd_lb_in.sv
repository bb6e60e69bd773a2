// Line-buffer port: word queue, macro write arbitration, line-buffer map and CTU count.
module timd_lb_in (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_open,

  // LINE-BUFFER PORT
  input  logic                  lb_valid,
  output logic                  lb_ready,
  input  logic [39:0]           lb_data,         // bits 63:40 of the port are ignored
  input  logic [8:0]            lb_addr,
  input  logic                  lb_last,

  // CTU ORDERING
  input  logic [1:0]            ctu_count,       // D
  input  logic [3:0]            held_ctus,
  input  logic                  fetch_busy,
  input  logic [1:0]            fetch_tag,
  output logic [1:0]            lb_count,        // L, loads written completely
  output logic [511:0]          stored,          // bit {macro, word}

  // MACRO ACCESS
  input  logic [1:0]            read_en,
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0]            lb_ce,
  output logic [1:0]            lb_we,
  output logic [1:0][7:0]       lb_word,
  output logic [1:0][63:0]      lb_wdata
);

  // PORT REGISTER
  logic          port_valid;
  logic          port_shown;
  logic [39:0]   port_data;
  logic [8:0]    port_addr;
  logic          port_last;
  logic          ready_q;
  logic          port_moved;
  logic          port_first;                    // the word after reset or after a last word

  assign lb_ready = ready_q & port_open;

  always_ff @(posedge clk) begin
    port_valid <= lb_valid;
    port_shown <= lb_ready;
    port_data <= lb_data;
    port_addr <= lb_addr;
    port_last <= lb_last;
  end

  assign port_moved = port_valid & port_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_first <= 1'b1;
    end else if (port_moved) begin
      port_first <= port_last;
    end
  end

  // QUEUE
  logic [1:0][39:0]  queue_data;
  logic [1:0][8:0]   queue_addr;
  logic [1:0]        queue_last;
  logic [1:0]        queue_first;
  logic [1:0]        queue_count;
  logic              queue_empty;
  logic              head_valid;
  logic [39:0]       head_data;
  logic [8:0]        head_addr;
  logic              head_last;
  logic              head_first;
  logic              head_write;
  logic              pop;
  logic              push;
  logic [1:0]        count_next;

  assign queue_empty = queue_count == 2'd0;
  assign head_valid = !queue_empty || port_moved;
  assign head_data = queue_empty ? port_data : queue_data[0];
  assign head_addr = queue_empty ? port_addr : queue_addr[0];
  assign head_last = queue_empty ? port_last : queue_last[0];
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
      queue_last[0] <= queue_last[1];
      queue_first[0] <= queue_first[1];
    end
    if (push) begin
      if (count_next == 2'd1) begin
        queue_data[0] <= port_data;
        queue_addr[0] <= port_addr;
        queue_last[0] <= port_last;
        queue_first[0] <= port_first;
      end else begin
        queue_data[1] <= port_data;
        queue_addr[1] <= port_addr;
        queue_last[1] <= port_last;
        queue_first[1] <= port_first;
      end
    end
  end

  // READY
  // The word that may move at this edge is seen only in the next cycle, so the queue must
  // have room for it and one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0) || (count_next == 2'd1 && !lb_ready);
    end
  end

  // CTU COUNT
  // The first word of a load waits at the head of the queue until the descriptor stream has
  // passed the next CTU start and no CU of the current CTU is queued or in its fetch.
  logic [1:0] map_count;
  logic       first_ok;

  assign first_ok = (ctu_count != map_count)
                 && !held_ctus[map_count]
                 && !(fetch_busy && fetch_tag == map_count);

  assign lb_count = map_count;

  // MACRO WRITE
  logic head_macro;

  assign head_macro = head_addr[8];
  assign head_write = head_valid && !read_en[head_macro] && (!head_first || first_ok);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lb_ce[m] = read_en[m] || (head_write && head_macro == 1'(m));
      lb_we[m] = !read_en[m] && head_write && head_macro == 1'(m);
      lb_word[m] = read_en[m] ? read_addr[m] : head_addr[7:0];
      lb_wdata[m] = {24'd0, head_data};
    end
  end

  // LINE-BUFFER MAP
  // The first word of a load clears the map as it is written, and the last word advances the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      map_count <= 2'd0;
    end else if (head_write) begin
      if (head_first) begin
        stored <= '0;
      end
      stored[head_addr] <= 1'b1;
      if (head_last) begin
        map_count <= map_count + 2'd1;
      end
    end
  end

endmodule
