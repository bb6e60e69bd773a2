// Reconstructed template of two CUs, one register block per 4x4 template block, one read a cycle.
module timd_template_store (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // WRITE
  input  logic            wr_slot,
  input  logic            corner_we,
  input  logic [159:0]    corner_data,
  input  logic [7:0]      top_we,
  input  logic [159:0]    top_data,
  input  logic [7:0]      left_we,
  input  logic [159:0]    left_data,

  // READ
  input  logic [1:0][1:0] slot_wcode,     // CU width code of each slot
  input  logic            rd_en,
  input  logic            rd_slot,
  input  logic [4:0]      rd_idx,         // 0 corner, then top blocks, then left blocks
  output logic [159:0]    rd_data
);

  // STORAGE
  // Entry 0 is the corner, entries 1..8 the top blocks and entries 9..16 the left blocks.
  logic [33:0] pick;                  // one-hot read select, bit 17 * slot + entry
  logic [159:0] term [34];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar e = 0; e < 17; e++) begin : g_entry
      logic         entry_we;
      logic [159:0] entry_data;
      logic         entry_clk;
      logic [159:0] entry_q;

      if (e == 0) begin : g_corner
        assign entry_we = corner_we;
        assign entry_data = corner_data;
      end else if (e <= 8) begin : g_top
        assign entry_we = top_we[e - 1];
        assign entry_data = top_data;
      end else begin : g_left
        assign entry_we = left_we[e - 9];
        assign entry_data = left_data;
      end

      timd_clock_gate u_gate (
        .clk     (clk),
        .enable  ((entry_we && wr_slot == 1'(s)) || rst),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= entry_data;
      end

      assign term[17 * s + e] = {160{pick[17 * s + e]}} & entry_q;
    end
  end

  // READ PORT
  logic [4:0] width_units;
  logic [4:0] position;
  logic       read_clk;

  assign width_units = 5'd1 << slot_wcode[rd_slot];

  always_comb begin
    if (rd_idx == 5'd0) begin
      position = 5'd0;
    end else if (rd_idx <= width_units) begin
      position = rd_idx;
    end else begin
      position = rd_idx - width_units + 5'd8;
    end
  end

  timd_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rd_en || rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // A block written in the cycle of its read is forwarded, so that a block of a line-buffer
  // fetch can be read one cycle earlier.
  logic [16:0]  write_hit;
  logic         forward;
  logic [159:0] forward_value;

  assign write_hit = {left_we, top_we, corner_we};
  assign forward = wr_slot == rd_slot && write_hit[position];
  assign forward_value = (position == 5'd0) ? corner_data : (position <= 5'd8) ? top_data : left_data;

  // one-hot select into an AND-OR tree
  logic [159:0] read_value;

  always_comb begin
    pick = '0;
    pick[(rd_slot ? 6'd17 : 6'd0) + 6'(position)] = 1'b1;
    read_value = '0;
    for (int i = 0; i < 34; i++) begin
      read_value = read_value | term[i];
    end
  end

  always_ff @(posedge read_clk) begin
    rd_data <= forward ? forward_value : read_value;
  end

endmodule
