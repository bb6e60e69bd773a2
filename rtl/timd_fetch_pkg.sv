// Read plan of one CU's neighbour fetch, worked out when its descriptor is decoded.
package timd_fetch_pkg;

  // Lines: 0 t_row, 1 t_col, 2 c_row, 3 c_col. Row items count from the unit of four samples that
  // holds the corner (item 0), column items from the first unit below it (item 1).
  localparam int T_ROW = 0;
  localparam int T_COL = 1;
  localparam int C_ROW = 2;
  localparam int C_COL = 3;

  // Reference lines of the template first, then its blocks, then the CU lines.
  localparam int A_SEGMENTS = 3;       // u_lb_a: t_row words, template rows, c_row words
  localparam int B_SEGMENTS = 5;       // u_lb_b: t_col left, t_col above, t corner, template columns, c_col

  typedef struct packed {
    // bank engine: step tau reads t_row item tau, t_col item tau+1, c_row item tau and c_col
    // item tau+1, always in four different banks
    logic [3:0][4:0]              bank_lo;        // steps with a bank read, per line
    logic [3:0][4:0]              bank_hi;
    logic [1:0]                   rot;            // bank of t_row item 0
    logic [3:0][4:0]              line_x;         // block of each line's item at step 0
    logic [3:0][4:0]              line_y;
    logic [3:0]                   line_valid;     // per line at step 0

    // line-buffer engines: segments of consecutive words
    logic [A_SEGMENTS-1:0][5:0]   a_count;
    logic [A_SEGMENTS-1:0][7:0]   a_addr;
    logic [A_SEGMENTS-1:0][5:0]   a_index;
    logic                         a_any;
    logic [1:0]                   a_first;
    logic [5:0]                   a_first_count;
    logic [7:0]                   a_first_addr;
    logic [5:0]                   a_first_index;
    logic [B_SEGMENTS-1:0][5:0]   b_count;
    logic [B_SEGMENTS-1:0][7:0]   b_addr;
    logic [B_SEGMENTS-1:0][5:0]   b_index;
    logic                         b_any;
    logic [2:0]                   b_first;
    logic [5:0]                   b_first_count;
    logic [7:0]                   b_first_addr;
    logic [5:0]                   b_first_index;

    // Engine start after an early first word (t_row or t_col left of two words or more). It is
    // worked out beside the first start, not from it, to keep an adder off the descriptor path.
    logic                         a_skip_ok;
    logic [5:0]                   a_skip_count;
    logic [7:0]                   a_skip_addr;
    logic [5:0]                   a_skip_index;
    logic                         b_skip_ok;
    logic [5:0]                   b_skip_count;
    logic [7:0]                   b_skip_addr;
    logic [5:0]                   b_skip_index;

    // template blocks assembled from line-buffer words
    logic                         corner_in_a;
    logic                         corner_in_b;

    // substitution cycles needed by each line pair, 0 template, 1 CU
    logic [1:0]                   fill_one;
    logic [1:0]                   fill_two;
  } plan_t;

  // Bank reads of step 0, per bank, from the first beat alone.
  typedef struct packed {
    logic [3:0]      valid;
    logic [3:0][7:0] addr;
  } first_reads_t;

  // Bank engine state after step 0, for a CU whose step 0 is read while it is taken.
  typedef struct packed {
    logic            more;            // a later step reads a bank
    logic [1:0]      rot;
    logic [3:0][4:0] line_x;
    logic [3:0][4:0] line_y;
    logic [3:0]      line_valid;
    logic [3:0]      cand_valid;
    logic [3:0][7:0] cand_addr;
  } after_first_t;

  // Line items at step tau: t_row tau, t_col tau + 1, c_row tau, c_col tau + 1.
  function automatic logic [3:0][9:0] line_blocks(logic [4:0] bx0, logic [4:0] by0, logic [4:0] tau);
    logic [3:0][9:0] blocks;
    blocks[T_ROW] = {by0 - 5'd2, bx0 - 5'd2 + tau};
    blocks[T_COL] = {by0 - 5'd1 + tau, bx0 - 5'd2};
    blocks[C_ROW] = {by0 - 5'd1, bx0 - 5'd1 + tau};
    blocks[C_COL] = {by0 + tau, bx0 - 5'd1};
    return blocks;
  endfunction

  function automatic first_reads_t first_reads(
    logic [4:0] bx0,
    logic [4:0] by0,
    logic [1:0] top_depth,
    logic [1:0] left_depth
  );
    first_reads_t    reads;
    logic [3:0]      valid;
    logic [3:0][9:0] blocks;
    logic [9:0]      block;
    logic [1:0]      line;
    logic [3:0]      bank_valid;
    logic [3:0][7:0] bank_addr;
    valid[T_ROW] = top_depth == 2'd2 && left_depth == 2'd2 && by0 >= 5'd2 && bx0 >= 5'd2;
    valid[T_COL] = left_depth == 2'd2 && top_depth != 2'd0 && bx0 >= 5'd2 && by0 >= 5'd1;
    valid[C_ROW] = top_depth != 2'd0 && left_depth != 2'd0 && by0 >= 5'd1 && bx0 >= 5'd1;
    valid[C_COL] = left_depth != 2'd0 && bx0 >= 5'd1;
    blocks = line_blocks(bx0, by0, 5'd0);
    for (int b = 0; b < 4; b++) begin
      line = 2'(b) - 2'(bx0 + by0);
      block = blocks[line];
      bank_valid[b] = valid[line];
      bank_addr[b] = 8'(block >> 2);
    end
    reads.valid = bank_valid;
    reads.addr = bank_addr;
    return reads;
  endfunction

  // Steps with a bank read, per line, as {lo, hi}.
  function automatic logic [39:0] bank_ranges(
    logic [4:0]      bx0,
    logic [4:0]      by0,
    logic [3:0][4:0] lo,
    logic [3:0][4:0] hi
  );
    logic [3:0]      in_banks;
    logic [3:0][4:0] first_bank_item;
    logic [4:0]      start;
    logic [3:0][4:0] bank_lo;
    logic [3:0][4:0] bank_hi;
    in_banks[T_ROW] = by0 >= 5'd2;
    in_banks[T_COL] = bx0 >= 5'd2;
    in_banks[C_ROW] = by0 >= 5'd1;
    in_banks[C_COL] = bx0 >= 5'd1;
    first_bank_item[T_ROW] = (bx0 >= 5'd2) ? 5'd0 : 5'd2 - bx0;
    first_bank_item[T_COL] = (by0 == 5'd0) ? 5'd2 : 5'd1;
    first_bank_item[C_ROW] = (bx0 == 5'd0) ? 5'd1 : 5'd0;
    first_bank_item[C_COL] = 5'd1;
    bank_lo = '0;
    bank_hi = '0;
    for (int l = 0; l < 4; l++) begin
      start = (lo[l] > first_bank_item[l]) ? lo[l] : first_bank_item[l];
      if (in_banks[l] && start < hi[l]) begin
        if (l == T_COL || l == C_COL) begin
          bank_lo[l] = start - 5'd1;
          bank_hi[l] = hi[l] - 5'd1;
        end else begin
          bank_lo[l] = start;
          bank_hi[l] = hi[l];
        end
      end
    end
    return {bank_lo, bank_hi};
  endfunction

  function automatic plan_t make_plan(
    logic [4:0]      bx0,
    logic [4:0]      by0,
    logic [1:0]      wcode,
    logic [1:0]      hcode,
    logic [1:0]      top_depth,
    logic [1:0]      left_depth,
    logic [3:0][4:0] lo,
    logic [3:0][4:0] hi
  );
    plan_t           plan;
    logic [5:0]      width_units;
    logic [5:0]      height_units;
    logic [3:0]      present;
    logic [4:0]      col_start;
    logic [3:0][4:0] bank_lo;
    logic [3:0][4:0] bank_hi;
    logic [3:0][4:0] line_x;
    logic [3:0][4:0] line_y;
    logic [A_SEGMENTS-1:0][5:0] a_count;
    logic [A_SEGMENTS-1:0][7:0] a_addr;
    logic [A_SEGMENTS-1:0][5:0] a_index;
    logic [B_SEGMENTS-1:0][5:0] b_count;
    logic [B_SEGMENTS-1:0][7:0] b_addr;
    logic [B_SEGMENTS-1:0][5:0] b_index;
    logic [3:0]      line_valid;
    logic [4:0]      extent;
    logic [1:0]      fill_one;
    logic [1:0]      fill_two;

    plan = '0;
    width_units = 6'd1 << wcode;
    height_units = 6'd1 << hcode;
    for (int l = 0; l < 4; l++) begin
      present[l] = lo[l] < hi[l];
    end

    // BANK RANGES
    {bank_lo, bank_hi} = bank_ranges(bx0, by0, lo, hi);
    plan.bank_lo = bank_lo;
    plan.bank_hi = bank_hi;
    for (int l = 0; l < 4; l++) begin
      line_valid[l] = bank_lo[l] == 5'd0 && bank_hi[l] != 5'd0;
    end
    plan.line_valid = line_valid;

    // STEP 0
    plan.rot = 2'(bx0 + by0);
    line_x[T_ROW] = bx0 - 5'd2;
    line_y[T_ROW] = by0 - 5'd2;
    line_x[T_COL] = bx0 - 5'd2;
    line_y[T_COL] = by0 - 5'd1;
    line_x[C_ROW] = bx0 - 5'd1;
    line_y[C_ROW] = by0 - 5'd1;
    line_x[C_COL] = bx0 - 5'd1;
    line_y[C_COL] = by0;
    plan.line_x = line_x;
    plan.line_y = line_y;

    // U_LB_A SEGMENTS
    plan.corner_in_a = (bx0 == 5'd0) && (by0 != 5'd0) && (top_depth != 2'd0) && (left_depth != 2'd0);
    plan.corner_in_b = (by0 == 5'd0) && (top_depth != 2'd0) && (left_depth != 2'd0);

    // t_row: row -5 above the CTU, packed row -1, or the left columns at y0 - 5
    if (present[T_ROW]) begin
      if (bx0 == 5'd0 && by0 == 5'd1 && lo[T_ROW] == 5'd0) begin
        plan.a_count[0] = 6'(hi[T_ROW]) - 6'd1;
        plan.a_addr[0] = 8'd177;
        plan.a_index[0] = 6'd1;
        plan.a_skip_ok = hi[T_ROW] > 5'd2;
        plan.a_skip_count = 6'(hi[T_ROW]) - 6'd2;
        plan.a_skip_addr = 8'd178;
        plan.a_skip_index = 6'd2;
      end else if (by0 <= 5'd1) begin
        plan.a_count[0] = 6'(hi[T_ROW] - lo[T_ROW]);
        plan.a_addr[0] = ((by0 == 5'd0) ? 8'd0 : 8'd176) + 8'(bx0) + 8'(lo[T_ROW]);
        plan.a_index[0] = 6'(lo[T_ROW]);
        plan.a_skip_ok = hi[T_ROW] > lo[T_ROW] + 5'd1;
        plan.a_skip_count = 6'(hi[T_ROW] - lo[T_ROW] - 5'd1);
        plan.a_skip_addr = ((by0 == 5'd0) ? 8'd1 : 8'd177) + 8'(bx0) + 8'(lo[T_ROW]);
        plan.a_skip_index = 6'(lo[T_ROW]) + 6'd1;
      end else if (bx0 == 5'd1 && lo[T_ROW] == 5'd0) begin
        plan.a_count[0] = 6'd1;
        plan.a_addr[0] = 8'd43 + {1'b0, by0, 2'b00};
        plan.a_index[0] = 6'd0;
      end else if (bx0 == 5'd0 && lo[T_ROW] <= 5'd1) begin
        plan.a_count[0] = 6'd1;
        plan.a_addr[0] = 8'd43 + {1'b0, by0, 2'b00};
        plan.a_index[0] = 6'd1;
      end
    end

    // c_row: packed row -1 above the CTU, or the left columns at y0 - 1 for its corner
    if (present[C_ROW]) begin
      if (by0 == 5'd0) begin
        plan.a_count[2] = 6'(hi[C_ROW] - lo[C_ROW]);
        plan.a_addr[2] = 8'd177 + 8'(bx0) + 8'(lo[C_ROW]);
        plan.a_index[2] = 6'(lo[C_ROW]);
      end else if (bx0 == 5'd0 && lo[C_ROW] == 5'd0) begin
        plan.a_count[2] = 6'd1;
        plan.a_addr[2] = 8'd47 + {1'b0, by0, 2'b00};
        plan.a_index[2] = 6'd0;
      end
    end

    // template rows left of the CTU: the corner block when it lies there, then the left blocks
    if (bx0 == 5'd0 && left_depth != 2'd0) begin
      plan.a_count[1] = {height_units[3:0], 2'b00} + (plan.corner_in_a ? 6'd4 : 6'd0);
      plan.a_addr[1] = 8'd48 + {1'b0, by0, 2'b00} - (plan.corner_in_a ? 8'd4 : 8'd0);
    end

    // U_LB_B SEGMENTS
    // t corner after the t_col words, so that a t_col segment of two words or more is read from
    // the cycle the CU is taken: from column -5 at y0 - 5, or for y0 = 4 from rows -4..-1 at
    // x = -5, which leaves u_lb_a one word fewer next to the template rows
    if (present[T_ROW] && bx0 == 5'd0 && by0 >= 5'd1 && lo[T_ROW] == 5'd0) begin
      plan.b_count[2] = 6'd1;
      plan.b_addr[2] = (by0 == 5'd1) ? 8'd35 : 8'(by0) - 8'd2;
    end

    // t_col rows -4..-1 above the CTU
    if (present[T_COL] && by0 == 5'd0 && lo[T_COL] <= 5'd1) begin
      plan.b_count[1] = 6'd1;
      plan.b_addr[1] = {1'b0, bx0, 2'b00} + 8'd35;
      plan.b_index[1] = 6'd1;
    end

    // t_col in column -5 or the packed column -1 left of the CTU
    col_start = (by0 >= 5'd2) ? lo[T_COL] : ((lo[T_COL] > 5'd2 - by0) ? lo[T_COL] : 5'd2 - by0);
    if (present[T_COL] && bx0 <= 5'd1 && col_start < hi[T_COL]) begin
      plan.b_count[0] = 6'(hi[T_COL] - col_start);
      plan.b_addr[0] = ((bx0 == 5'd0) ? 8'd0 : 8'd224) + 8'(by0) + 8'(col_start) - 8'd2;
      plan.b_index[0] = 6'(col_start);
      plan.b_skip_ok = hi[T_COL] > col_start + 5'd1;
      plan.b_skip_count = 6'(hi[T_COL] - col_start - 5'd1);
      plan.b_skip_addr = ((bx0 == 5'd0) ? 8'd0 : 8'd224) + 8'(by0) + 8'(col_start) - 8'd1;
      plan.b_skip_index = 6'(col_start) + 6'd1;
    end

    // c_col in the packed column -1
    if (present[C_COL] && bx0 == 5'd0) begin
      plan.b_count[4] = 6'(hi[C_COL] - lo[C_COL]);
      plan.b_addr[4] = 8'd223 + 8'(by0) + 8'(lo[C_COL]);
      plan.b_index[4] = 6'(lo[C_COL]);
    end

    // template columns above the CTU: the corner block when it lies there, then the top blocks
    if (by0 == 5'd0 && top_depth != 2'd0) begin
      plan.b_count[3] = {width_units[3:0], 2'b00} + (plan.corner_in_b ? 6'd4 : 6'd0);
      plan.b_addr[3] = {1'b0, bx0, 2'b00} + 8'd40 - (plan.corner_in_b ? 8'd4 : 8'd0);
    end

    // first non-empty segments
    a_count = plan.a_count;
    a_addr = plan.a_addr;
    a_index = plan.a_index;
    b_count = plan.b_count;
    b_addr = plan.b_addr;
    b_index = plan.b_index;
    for (int s = A_SEGMENTS - 1; s >= 0; s--) begin
      if (a_count[s] != 6'd0) begin
        plan.a_any = 1'b1;
        plan.a_first = 2'(s);
        plan.a_first_count = a_count[s];
        plan.a_first_addr = a_addr[s];
        plan.a_first_index = a_index[s];
      end
    end
    for (int s = B_SEGMENTS - 1; s >= 0; s--) begin
      if (b_count[s] != 6'd0) begin
        plan.b_any = 1'b1;
        plan.b_first = 3'(s);
        plan.b_first_count = b_count[s];
        plan.b_first_addr = b_addr[s];
        plan.b_first_index = b_index[s];
      end
    end

    // SUBSTITUTION
    // A pair needs its first fill cycle when a line falls short of its length, and the second
    // only when one line is missing and the other starts after its first unit.
    for (int p = 0; p < 2; p++) begin
      extent = 5'(width_units + height_units) + ((p == 0) ? 5'd4 : 5'd2);
      fill_one[p] = !present[2 * p] || hi[2 * p] < extent || !present[2 * p + 1] || hi[2 * p + 1] < extent;
      fill_two[p] = (present[2 * p] && !present[2 * p + 1] && lo[2 * p] > 5'd1)
                 || (present[2 * p + 1] && !present[2 * p] && lo[2 * p + 1] > 5'd1);
    end
    plan.fill_one = fill_one;
    plan.fill_two = fill_two;
    return plan;
  endfunction

  function automatic after_first_t after_first(
    logic [4:0]      bx0,
    logic [4:0]      by0,
    logic [3:0][4:0] lo,
    logic [3:0][4:0] hi
  );
    after_first_t    state;
    logic [3:0][4:0] bank_lo;
    logic [3:0][4:0] bank_hi;
    logic [3:0][9:0] blocks;
    logic [9:0]      block;
    logic [1:0]      line;
    logic [3:0]      line_valid;
    logic [3:0][4:0] line_x;
    logic [3:0][4:0] line_y;
    logic [3:0]      cand_valid;
    logic [3:0][7:0] cand_addr;
    {bank_lo, bank_hi} = bank_ranges(bx0, by0, lo, hi);
    state.more = 1'b0;
    for (int l = 0; l < 4; l++) begin
      line_valid[l] = bank_lo[l] <= 5'd1 && 5'd1 < bank_hi[l];
      if (5'd1 < bank_hi[l]) begin
        state.more = 1'b1;
      end
    end
    state.rot = 2'(bx0 + by0) + 2'd1;
    blocks = line_blocks(bx0, by0, 5'd1);
    for (int l = 0; l < 4; l++) begin
      block = blocks[l];
      line_x[l] = block[4:0];
      line_y[l] = block[9:5];
    end
    for (int b = 0; b < 4; b++) begin
      line = 2'(b) - state.rot;
      block = blocks[line];
      cand_valid[b] = line_valid[line];
      cand_addr[b] = 8'(block >> 2);
    end
    state.line_valid = line_valid;
    state.line_x = line_x;
    state.line_y = line_y;
    state.cand_valid = cand_valid;
    state.cand_addr = cand_addr;
    return state;
  endfunction

endpackage
