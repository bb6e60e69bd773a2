// Line-buffer port: word FIFO, macro write arbitration, line-buffer map and CTU count.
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
  output logic [1:0]            lb_count,        // L at the port
  output logic [1:0]            map_count,       // loads completed in the map
  output logic [511:0]          stored,          // bit {macro, word}

  // MACRO ACCESS
  input  logic [1:0]            read_en,
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0]            lb_ce,
  output logic [1:0]            lb_we,
  output logic [1:0][7:0]       lb_word,
  output logic [1:0][63:0]      lb_wdata
);

  // PORT AND FIFO
  logic              ready_q;
  logic              fire;
  logic [1:0][39:0]  fifo_data;
  logic [1:0][8:0]   fifo_addr;
  logic [1:0]        fifo_last;
  logic [1:0]        fifo_first;
  logic [1:0]        fifo_count;
  logic              pop;
  logic [1:0]        count_next;
  logic              expect_first;

  assign lb_ready = ready_q & port_open;
  assign fire = lb_valid & lb_ready;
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
      fifo_last[0] <= fifo_last[1];
      fifo_first[0] <= fifo_first[1];
    end
    if (fire) begin
      if (count_next == 2'd1) begin
        fifo_data[0] <= lb_data;
        fifo_addr[0] <= lb_addr;
        fifo_last[0] <= lb_last;
        fifo_first[0] <= expect_first;
      end else begin
        fifo_data[1] <= lb_data;
        fifo_addr[1] <= lb_addr;
        fifo_last[1] <= lb_last;
        fifo_first[1] <= expect_first;
      end
    end
  end

  // CTU COUNT AT THE PORT
  logic [1:0] port_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= 2'd0;
      expect_first <= 1'b1;
    end else if (fire) begin
      port_count <= port_count + 2'(lb_last);
      expect_first <= lb_last;
    end
  end

  assign lb_count = port_count;

  // READY
  // The first word of a load waits for the next CTU start and the last fetch of the current CTU.
  // The next ready is worked out from registered state for both outcomes of this cycle's
  // transfer, and lb_valid only selects between the two, so that the port reaches ready_q
  // through one mux. With a transfer, a last word moves the CTU count on by one and makes the
  // next word a first one; without, count and first flag stay.
  function automatic logic first_ok(input logic [1:0] count);
    return (ctu_count != count) && !held_ctus[count] && !(fetch_busy && fetch_tag == count);
  endfunction

  logic [1:0] count_idle;                       // count_next without a transfer
  logic [1:0] count_fire;                       // count_next with one
  logic       ready_idle;
  logic       ready_fire;

  assign count_idle = fifo_count - 2'(pop);
  assign count_fire = fifo_count + 2'd1 - 2'(pop);
  assign ready_idle = (count_idle != 2'd2) && (!expect_first || first_ok(port_count));
  assign ready_fire = (count_fire != 2'd2) && (!lb_last || first_ok(port_count + 2'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fire ? ready_fire : ready_idle;
    end
  end

  // MACRO WRITE
  logic head_macro;
  logic head_write;

  assign head_macro = fifo_addr[0][8];
  assign head_write = (fifo_count != 2'd0) && !read_en[head_macro];
  assign pop = head_write;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lb_ce[m] = read_en[m] || (head_write && head_macro == 1'(m));
      lb_we[m] = !read_en[m] && head_write && head_macro == 1'(m);
      lb_word[m] = read_en[m] ? read_addr[m] : fifo_addr[0][7:0];
      lb_wdata[m] = {24'd0, fifo_data[0]};
    end
  end

  // LINE-BUFFER MAP
  // The first word of a load clears the map as it is written, and the last word advances the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      map_count <= 2'd0;
    end else if (head_write) begin
      if (fifo_first[0]) begin
        stored <= '0;
      end
      stored[fifo_addr[0]] <= 1'b1;
      if (fifo_last[0]) begin
        map_count <= map_count + 2'd1;
      end
    end
  end

endmodule
