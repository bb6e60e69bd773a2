// Neighbor fetch of one CU at a time into a job slot, with substitution.
module timd_fetch (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // CU FROM THE DESCRIPTOR UNIT
  input  logic                              cu_present,
  input  logic                              cu_valid,
  output logic                              cu_load,
  output logic                              cu_take,
  input  timd_pkg::job_t                    cu_job,
  input  logic [4:0]                        cu_bx0,
  input  logic [4:0]                        cu_by0,
  input  logic [1:0]                        cu_tag,
  input  logic [3:0][4:0]                   cu_lo,
  input  logic [3:0][4:0]                   cu_hi,
  input  timd_fetch_pkg::plan_t             cu_plan,
  input  logic                              cu_staged,
  input  timd_fetch_pkg::first_reads_t      cu_first,
  input  timd_fetch_pkg::first_reads_t      staged_first,
  input  logic [1:0]                        staged_tag,
  input  timd_fetch_pkg::after_first_t      cu_after,
  output logic                              busy,
  output logic [1:0]                        busy_tag,

  // MAPS
  input  logic [1:0]                        recon_map_count,
  input  logic [1023:0]                     written,        // bit {bank, word}
  input  logic [1:0]                        lb_map_count,
  input  logic [511:0]                      stored,         // bit {macro, word}

  // READS
  output logic [3:0]                        bank_read_en,
  output logic [3:0][7:0]                   bank_read_addr,
  input  logic [3:0][159:0]                 bank_rdata,
  output logic [1:0]                        lb_read_en,
  output logic [1:0][7:0]                   lb_read_addr,
  input  logic [1:0][63:0]                  lb_rdata,

  // TEMPLATE STORE WRITE
  output logic                              tpl_slot,
  output logic                              tpl_corner_we,
  output logic [159:0]                      tpl_corner_data,
  output logic [7:0]                        tpl_top_we,
  output logic [159:0]                      tpl_top_data,
  output logic [7:0]                        tpl_left_we,
  output logic [159:0]                      tpl_left_data,

  // JOB SLOTS
  output logic [1:0]                        job_valid,
  output timd_pkg::job_t [1:0]              job_info,
  input  logic [1:0]                        job_release,

  // REFERENCE LINES
  input  logic                              tsel,
  input  logic                              csel,
  output timd_pkg::sample_t [74:0]          t_row,
  output timd_pkg::sample_t [74:0]          t_col,
  output timd_pkg::sample_t [66:0]          c_row,
  output timd_pkg::sample_t [66:0]          c_col
);

  import timd_pkg::sample_t;
  import timd_fetch_pkg::*;

  // line-buffer read destinations
  localparam logic [1:0] A_T_ROW = 2'd0;
  localparam logic [1:0] A_TPL = 2'd1;
  localparam logic [1:0] A_C_ROW = 2'd2;
  localparam logic [1:0] B_T_CORNER = 2'd0;
  localparam logic [1:0] B_T_COL = 2'd1;
  localparam logic [1:0] B_C_COL = 2'd2;
  localparam logic [1:0] B_TPL = 2'd3;
  localparam logic [2:0] B_TPL_SEGMENT = 3'd3;
  localparam logic [2:0] B_C_SEGMENT = 3'd4;

  // The datapath reads the CU lines no earlier than 11 cycles after the first cycle of job_valid.
  localparam int CU_LINE_READ = 11;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    FILL_ONE,
    FILL_TWO
  } state_t;

  // CONTROL
  state_t          state;
  logic            work_slot;
  logic            next_slot;
  logic [1:0]      tag;
  logic [4:0]      cu_x;
  logic [4:0]      cu_y;
  logic [1:0]      cu_w;
  logic [1:0]      cu_h;
  logic [3:0][4:0] line_lo;
  logic [3:0][4:0] line_hi;
  logic [3:0][4:0] bank_lo;
  logic [3:0][4:0] bank_hi;
  logic [1:0]      fill_one_needed;           // per pair, 0 template, 1 CU
  logic [1:0]      fill_two_needed;
  logic [3:0]      words_limit;               // words per macro still allowed at an early raise
  logic            has_template;
  logic            corner_in_a;
  logic            corner_in_b;
  logic [A_SEGMENTS-1:0][5:0] a_count;
  logic [A_SEGMENTS-1:0][7:0] a_start;
  logic [A_SEGMENTS-1:0][5:0] a_first;
  logic [B_SEGMENTS-1:0][5:0] b_count;
  logic [B_SEGMENTS-1:0][7:0] b_start;
  logic [B_SEGMENTS-1:0][5:0] b_first;
  logic            engines_done;
  logic [1:0]      drain_count;
  logic            raise;                     // the job is given to the datapath before the fetch ends
  logic            raised;
  logic            fill_one_next;             // a fill cycle follows the current one
  logic            fill_two_next;

  // Every data register loads the offered CU whenever the fetch is free. Only the few control
  // registers wait for the CU to prove legal, which keeps the mode check off the enables.
  assign cu_load = cu_present && state == IDLE && !job_valid[next_slot];
  assign cu_take = cu_load && cu_valid;
  assign busy = state != IDLE;
  assign busy_tag = tag;

  always_ff @(posedge clk) begin
    if (cu_load) begin
      tag <= cu_tag;
      cu_x <= cu_bx0;
      cu_y <= cu_by0;
      cu_w <= cu_job.wcode;
      cu_h <= cu_job.hcode;
      line_lo <= cu_lo;
      line_hi <= cu_hi;
      bank_lo <= cu_plan.bank_lo;
      bank_hi <= cu_plan.bank_hi;
      fill_one_needed <= cu_plan.fill_one;
      fill_two_needed <= cu_plan.fill_two;
      words_limit <= 4'(CU_LINE_READ - 2) - 4'(cu_plan.fill_one[1]) - 4'(cu_plan.fill_two[1]);
      has_template <= cu_job.tpl_top || cu_job.tpl_left;
      corner_in_a <= cu_plan.corner_in_a;
      corner_in_b <= cu_plan.corner_in_b;
      a_count <= cu_plan.a_count;
      a_start <= cu_plan.a_addr;
      a_first <= cu_plan.a_index;
      b_count <= cu_plan.b_count;
      b_start <= cu_plan.b_addr;
      b_first <= cu_plan.b_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      work_slot <= 1'b0;
      next_slot <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cu_take) begin
            state <= RUN;
            work_slot <= next_slot;
            next_slot <= !next_slot;
          end
        end
        RUN: begin
          if (engines_done) begin
            state <= DRAIN;
            drain_count <= 2'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            if (fill_one_next) begin
              state <= FILL_ONE;
            end else begin
              state <= IDLE;
            end
          end
        end
        FILL_ONE: begin
          if (fill_two_next) begin
            state <= FILL_TWO;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic finish;

  assign finish = (state == DRAIN && drain_count == 2'd0 && !fill_one_next)
               || (state == FILL_ONE && !fill_two_next)
               || state == FILL_TWO;

  // JOB SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      raised <= 1'b0;
    end else if (finish) begin
      raised <= 1'b0;
    end else if (raise) begin
      raised <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (((finish && !raised) || raise) && work_slot == 1'(s)) begin
          job_valid[s] <= 1'b1;
        end else if (job_release[s]) begin
          job_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (cu_load && next_slot == 1'(s)) begin
        job_info[s] <= cu_job;
      end
    end
  end

  // BANK ENGINE
  logic            bank_active;
  logic [4:0]      tau;
  logic [1:0]      rot;                       // bank of t_row item tau
  logic [3:0][4:0] line_x;                    // block coordinates of each line's item at tau
  logic [3:0][4:0] line_y;
  logic [3:0]      line_valid;
  logic [3:0]      cand_valid;                // per bank
  logic [3:0][7:0] cand_addr;
  logic            bank_count_ok;
  logic            bank_step;

  // While idle the map check looks at step 0 of the offered CU. When that CU has just been
  // decoded and every block of step 0 is present, step 0 is read in the cycle the CU is taken,
  // one cycle ahead of the engine.
  logic            idle;
  logic [3:0]      check_valid;
  logic [3:0][7:0] check_addr;
  logic            check_ok;
  logic            early;

  assign idle = state == IDLE;
  assign check_valid = idle ? staged_first.valid : cand_valid;
  assign check_addr = idle ? staged_first.addr : cand_addr;
  assign bank_count_ok = recon_map_count == (idle ? staged_tag : tag);

  always_comb begin
    check_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (check_valid[b] && !(bank_count_ok && written[{2'(b), check_addr[b]}])) begin
        check_ok = 1'b0;
      end
    end
  end

  assign bank_step = bank_active && check_ok;
  assign early = cu_take && cu_staged && check_ok;

  // Next step: coordinates advance along each line and the bank view rotates by one.
  logic [3:0][4:0] next_x;
  logic [3:0][4:0] next_y;
  logic [3:0]      next_valid;
  logic [1:0]      next_rot;
  logic [4:0]      next_tau;
  logic            next_more;
  logic [3:0]      next_cand_valid;
  logic [3:0][7:0] next_cand_addr;

  always_comb begin
    next_tau = tau + 5'd1;
    next_rot = rot + 2'd1;
    next_x = line_x;
    next_y = line_y;
    next_x[T_ROW] = line_x[T_ROW] + 5'd1;
    next_y[T_COL] = line_y[T_COL] + 5'd1;
    next_x[C_ROW] = line_x[C_ROW] + 5'd1;
    next_y[C_COL] = line_y[C_COL] + 5'd1;
    next_more = 1'b0;
    for (int l = 0; l < 4; l++) begin
      next_valid[l] = bank_lo[l] <= next_tau && next_tau < bank_hi[l];
      if (next_tau < bank_hi[l]) begin
        next_more = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      logic [1:0] l;
      logic [2:0] unit;
      l = 2'(b) - next_rot;
      unit = 3'(next_x[l] >> 2);
      next_cand_valid[b] = next_valid[l];
      next_cand_addr[b] = {next_y[l], unit};
    end
  end

  // The engine always runs step 0, so a CU without bank reads spends one cycle here.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_active <= 1'b0;
      cand_valid <= 4'd0;
    end else if (early) begin
      bank_active <= cu_after.more;
      cand_valid <= cu_after.more ? cu_after.cand_valid : 4'd0;
    end else if (cu_take) begin
      bank_active <= 1'b1;
      cand_valid <= cu_first.valid;
    end else if (bank_step) begin
      bank_active <= next_more;
      cand_valid <= next_more ? next_cand_valid : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (early) begin
      tau <= 5'd1;
      rot <= cu_after.rot;
      line_x <= cu_after.line_x;
      line_y <= cu_after.line_y;
      cand_addr <= cu_after.cand_addr;
    end else if (cu_load) begin
      tau <= 5'd0;
      rot <= cu_plan.rot;
      line_x <= cu_plan.line_x;
      line_y <= cu_plan.line_y;
      cand_addr <= cu_first.addr;
    end else if (bank_step) begin
      tau <= next_tau;
      rot <= next_rot;
      line_x <= next_x;
      line_y <= next_y;
      cand_addr <= next_cand_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (early) begin
      line_valid <= cu_after.line_valid;
    end else if (cu_load) begin
      line_valid <= cu_plan.line_valid;
    end else if (bank_step) begin
      line_valid <= next_valid;
    end
  end

  // LINE-BUFFER ENGINES
  logic       a_active;
  logic [1:0] a_segment;
  logic [5:0] a_left;
  logic [7:0] a_addr;
  logic [5:0] a_index;
  logic       a_step;
  logic       b_active;
  logic [2:0] b_segment;
  logic [5:0] b_left;
  logic [7:0] b_addr;
  logic [5:0] b_index;
  logic       b_step;
  logic       lb_count_ok;

  assign lb_count_ok = lb_map_count == tag;
  assign a_step = a_active && lb_count_ok && stored[{1'b0, a_addr}];
  assign b_step = b_active && lb_count_ok && stored[{1'b1, b_addr}];

  // first non-empty segment after another
  function automatic logic [2:0] next_segment_a(logic [A_SEGMENTS-1:0][5:0] count, logic [1:0] after);
    for (int s = 0; s < A_SEGMENTS; s++) begin
      if (2'(s) > after && count[s] != 6'd0) begin
        return {1'b1, 2'(s)};
      end
    end
    return 3'd0;
  endfunction

  function automatic logic [3:0] next_segment_b(logic [B_SEGMENTS-1:0][5:0] count, logic [2:0] after);
    for (int s = 0; s < B_SEGMENTS; s++) begin
      if (3'(s) > after && count[s] != 6'd0) begin
        return {1'b1, 3'(s)};
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [1:0] b_destination(logic [2:0] segment);
    return (segment <= 3'd1) ? B_T_COL
         : (segment == 3'd2) ? B_T_CORNER
         : (segment == B_TPL_SEGMENT) ? B_TPL
         : B_C_COL;
  endfunction

  logic [2:0] a_next_pick;
  logic [3:0] b_next_pick;

  assign a_next_pick = next_segment_a(a_count, a_segment);
  assign b_next_pick = next_segment_b(b_count, b_segment);

  // Once the CU's load is complete every word it needs is in the map, so the first word of each
  // macro is read in the cycle the CU is taken and the engine starts at the second word. The plan
  // offers this only for a first segment of two words or more (t_row, t_col left). The map bit
  // of the early word is checked one cycle later, and a missing word (a fault of the sender)
  // holds the fetch, as waiting for it would.
  logic       load_complete;
  logic       a_skip;
  logic       b_skip;
  logic [1:0] lb_early;

  assign load_complete = lb_map_count == cu_tag;
  assign a_skip = load_complete && cu_plan.a_skip_ok;
  assign b_skip = load_complete && cu_plan.b_skip_ok;
  assign lb_early = {2{cu_take}} & {b_skip, a_skip};

  always_ff @(posedge clk) begin
    if (rst) begin
      a_active <= 1'b0;
      b_active <= 1'b0;
    end else if (cu_take) begin
      a_active <= cu_plan.a_any;
      b_active <= cu_plan.b_any;
    end else begin
      if (a_step && a_left == 6'd1) begin
        a_active <= a_next_pick[2];
      end
      if (b_step && b_left == 6'd1) begin
        b_active <= b_next_pick[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cu_load) begin
      a_segment <= cu_plan.a_first;
      a_left <= a_skip ? cu_plan.a_skip_count : cu_plan.a_first_count;
      a_addr <= a_skip ? cu_plan.a_skip_addr : cu_plan.a_first_addr;
      a_index <= a_skip ? cu_plan.a_skip_index : cu_plan.a_first_index;
    end else if (a_step) begin
      if (a_left == 6'd1) begin
        a_segment <= a_next_pick[1:0];
        a_left <= a_count[a_next_pick[1:0]];
        a_addr <= a_start[a_next_pick[1:0]];
        a_index <= a_first[a_next_pick[1:0]];
      end else begin
        a_left <= a_left - 6'd1;
        a_addr <= a_addr + 8'd1;
        a_index <= a_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cu_load) begin
      b_segment <= cu_plan.b_first;
      b_left <= b_skip ? cu_plan.b_skip_count : cu_plan.b_first_count;
      b_addr <= b_skip ? cu_plan.b_skip_addr : cu_plan.b_first_addr;
      b_index <= b_skip ? cu_plan.b_skip_index : cu_plan.b_first_index;
    end else if (b_step) begin
      if (b_left == 6'd1) begin
        b_segment <= b_next_pick[2:0];
        b_left <= b_count[b_next_pick[2:0]];
        b_addr <= b_start[b_next_pick[2:0]];
        b_index <= b_first[b_next_pick[2:0]];
      end else begin
        b_left <= b_left - 6'd1;
        b_addr <= b_addr + 8'd1;
        b_index <= b_index + 6'd1;
      end
    end
  end

  // check of the early words
  logic [1:0] early_check;
  logic       word_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_check <= 2'b00;
      word_missing <= 1'b0;
    end else begin
      early_check <= lb_early;
      if (cu_take) begin
        word_missing <= 1'b0;
      end else if ((early_check[0] && !stored[{1'b0, lb_read_addr[0]}])
                || (early_check[1] && !stored[{1'b1, lb_read_addr[1]}])) begin
        word_missing <= 1'b1;
      end
    end
  end

  assign engines_done = state == RUN && !bank_active && !a_active && !b_active && !word_missing
                     && early_check == 2'b00;

  // READ ISSUE AND DATA CAPTURE
  // Issue, macro read, data register, then the write stage: a line register is written three
  // edges after its read is issued.
  logic       bank_issue_any;
  logic [3:0] bank_issue_valid;
  logic [4:0] bank_issue_tau;
  logic [1:0] bank_issue_rot;
  logic       a_issue;
  logic [1:0] a_issue_dest;
  logic [5:0] a_issue_index;
  logic       b_issue;
  logic [1:0] b_issue_dest;
  logic [5:0] b_issue_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_en <= 4'd0;
      lb_read_en <= 2'd0;
      bank_issue_any <= 1'b0;
      a_issue <= 1'b0;
      b_issue <= 1'b0;
    end else begin
      bank_read_en <= (bank_step || early) ? check_valid : 4'd0;
      lb_read_en <= {b_step, a_step} | lb_early;
      bank_issue_any <= bank_step || early;
      a_issue <= a_step || lb_early[0];
      b_issue <= b_step || lb_early[1];
    end
  end

  always_ff @(posedge clk) begin
    bank_read_addr <= check_addr;
    lb_read_addr[0] <= a_active ? a_addr : cu_plan.a_first_addr;
    lb_read_addr[1] <= b_active ? b_addr : cu_plan.b_first_addr;
    bank_issue_valid <= idle ? cu_plan.line_valid : line_valid;
    bank_issue_tau <= idle ? 5'd0 : tau;
    bank_issue_rot <= idle ? cu_plan.rot : rot;
    a_issue_dest <= a_active ? a_segment : cu_plan.a_first;
    a_issue_index <= a_active ? a_index : cu_plan.a_first_index;
    b_issue_dest <= b_destination(b_active ? b_segment : cu_plan.b_first);
    b_issue_index <= b_active ? b_index : cu_plan.b_first_index;
  end

  // EARLY JOB
  // The datapath can pick a job in the first cycle that shows job_valid (J). It then reads the
  // template lines at J + 1, block n of the template's read order at J + 3 + 8n / PAIRS and the
  // CU lines at J + CU_LINE_READ or later. A word is written three cycles after its read, so the
  // job is raised once the template lines are complete, or will be at J with their fill, and the
  // rest is certain to be written and filled in time.

  function automatic logic [6:0] block_steps(logic [4:0] block);
    return 7'((8 * int'(block)) / timd_pkg::PAIRS);
  endfunction

  // read order of each engine's last template block
  function automatic logic [4:0] a_last_block(logic corner, logic top, logic left_first, logic [1:0] wcode,
                                              logic [1:0] hcode);
    logic [4:0] top_blocks;
    top_blocks = (top && !left_first) ? 5'd1 << wcode : 5'd0;
    return 5'(corner) + top_blocks + (5'd1 << hcode) - 5'd1;
  endfunction

  function automatic logic [4:0] b_last_block(logic corner, logic left_first, logic [1:0] wcode,
                                              logic [1:0] hcode);
    logic [4:0] left_blocks;
    left_blocks = left_first ? 5'd1 << hcode : 5'd0;
    return 5'(corner) + left_blocks + (5'd1 << wcode) - 5'd1;
  endfunction

  // The limits depend on the job alone, so they are set when the CU is loaded, to keep the job
  // slot multiplexer and the division off the path into job_valid.
  logic [6:0] a_limit;                   // template words an engine may still have to read
  logic [6:0] b_limit;

  always_ff @(posedge clk) begin
    if (cu_load) begin
      a_limit <= 7'd2 + block_steps(a_last_block(cu_job.tpl_corner, cu_job.tpl_top, cu_job.tpl_left_first,
                                                 cu_job.wcode, cu_job.hcode));
      b_limit <= 7'd2 + block_steps(b_last_block(cu_job.tpl_corner, cu_job.tpl_left_first, cu_job.wcode,
                                                 cu_job.hcode));
    end
  end

  // The corner block is read first, but in u_lb_a the left blocks and with tpl_left_first in
  // u_lb_b the top blocks do not follow it in read order, so it is checked on its own.
  logic [6:0] a_template_left;
  logic [6:0] a_corner_left;
  logic [6:0] b_template_left;
  logic [6:0] b_corner_left;
  logic [6:0] a_words_left;
  logic [6:0] b_words_left;
  logic       lines_done;
  logic       words_in_time;

  always_comb begin
    a_template_left = (a_active && a_segment == A_TPL) ? 7'(a_left) : 7'd0;
    a_corner_left = (corner_in_a && a_template_left > 7'(a_count[A_TPL]) - 7'd4)
                  ? a_template_left - (7'(a_count[A_TPL]) - 7'd4) : 7'd0;
    b_template_left = (b_active && b_segment == B_TPL_SEGMENT) ? 7'(b_left) : 7'd0;
    b_corner_left = (corner_in_b && b_template_left > 7'(b_count[B_TPL_SEGMENT]) - 7'd4)
                  ? b_template_left - (7'(b_count[B_TPL_SEGMENT]) - 7'd4) : 7'd0;
    a_words_left = !a_active ? 7'd0
                 : (a_segment == A_TPL) ? 7'(a_left) + 7'(a_count[A_C_ROW]) : 7'(a_left);
    b_words_left = !b_active ? 7'd0
                 : (b_segment == B_TPL_SEGMENT) ? 7'(b_left) + 7'(b_count[B_C_SEGMENT]) : 7'(b_left);
  end

  assign lines_done = !bank_active && !bank_issue_any
                   && !(a_active && a_segment == A_T_ROW) && !(a_issue && a_issue_dest == A_T_ROW)
                   && !(b_active && b_segment < B_TPL_SEGMENT)
                   && !(b_issue && (b_issue_dest == B_T_CORNER || b_issue_dest == B_T_COL));
  assign words_in_time = a_template_left <= a_limit && a_corner_left <= 7'd2
                      && b_template_left <= b_limit && b_corner_left <= 7'd2
                      && a_words_left <= 7'(words_limit) && b_words_left <= 7'(words_limit)
                      && (lb_map_count == tag || (!a_active && !b_active));

  // in the macro
  logic [3:0] bank_pending;
  logic [1:0] lb_pending;
  logic       bank_read_any;
  logic [3:0] bank_read_valid;
  logic [4:0] bank_read_tau;
  logic [1:0] bank_read_rot;
  logic       a_read;
  logic [1:0] a_read_dest;
  logic [5:0] a_read_index;
  logic       b_read;
  logic [1:0] b_read_dest;
  logic [5:0] b_read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pending <= 4'd0;
      lb_pending <= 2'd0;
      bank_read_any <= 1'b0;
      a_read <= 1'b0;
      b_read <= 1'b0;
    end else begin
      bank_pending <= bank_read_en;
      lb_pending <= lb_read_en;
      bank_read_any <= bank_issue_any;
      a_read <= a_issue;
      b_read <= b_issue;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_valid <= bank_issue_valid;
    bank_read_tau <= bank_issue_tau;
    bank_read_rot <= bank_issue_rot;
    a_read_dest <= a_issue_dest;
    a_read_index <= a_issue_index;
    b_read_dest <= b_issue_dest;
    b_read_index <= b_issue_index;
  end

  // TEMPLATE FILL
  // The template pair is filled as soon as its last read has been written, while the CU lines may
  // still be read, so that a template that needs substitution is complete by J. The CU pair is
  // filled in FILL_ONE and FILL_TWO, whose cycles words_limit takes off the words still allowed.
  logic t_reads_late;                         // a template line read not yet in its write stage
  logic t_fill_start;
  logic t_fill_started;
  logic t_fill_one;
  logic t_fill_two;
  logic t_lines_ready;                        // template lines complete by the end of the next cycle

  assign t_reads_late = !lines_done
                     || bank_read_any
                     || (a_read && a_read_dest == A_T_ROW)
                     || (b_read && (b_read_dest == B_T_CORNER || b_read_dest == B_T_COL));
  assign t_fill_start = state != IDLE && fill_one_needed[0] && !t_fill_started && !t_reads_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_fill_started <= 1'b0;
      t_fill_one <= 1'b0;
      t_fill_two <= 1'b0;
    end else begin
      t_fill_one <= t_fill_start;
      t_fill_two <= t_fill_one && fill_two_needed[0];
      if (cu_load) begin
        t_fill_started <= 1'b0;
      end else if (t_fill_start) begin
        t_fill_started <= 1'b1;
      end
    end
  end

  assign t_lines_ready = (lines_done && !fill_one_needed[0])
                      || t_fill_started
                      || (t_fill_start && !fill_two_needed[0]);
  assign fill_one_next = fill_one_needed[1] || t_fill_start || (t_fill_one && fill_two_needed[0]);
  assign fill_two_next = fill_two_needed[1] || (t_fill_one && fill_two_needed[0]);

  // A job without template blocks is raised at the end of its fetch, because its CU phase may
  // start before J + CU_LINE_READ.
  assign raise = (state == RUN || state == DRAIN) && !raised && has_template && t_lines_ready
              && words_in_time && !word_missing && early_check == 2'b00;

  // data registers right after the macros
  logic [3:0][159:0] bank_data;
  logic [1:0][39:0]  lb_data;
  logic              bank_write;
  logic [3:0]        bank_write_valid;
  logic [4:0]        bank_write_tau;
  logic [1:0]        bank_write_rot;
  logic              a_write;
  logic [1:0]        a_write_dest;
  logic [5:0]        a_write_index;
  logic              b_write;
  logic [1:0]        b_write_dest;
  logic [5:0]        b_write_index;

  for (genvar b = 0; b < 4; b++) begin : g_bank_data
    logic         capture_clk;
    logic [159:0] data_q;

    timd_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_pending[b] || rst),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data_q <= bank_rdata[b];
    end

    assign bank_data[b] = data_q;
  end

  for (genvar m = 0; m < 2; m++) begin : g_lb_data
    logic        capture_clk;
    logic [39:0] data_q;

    timd_clock_gate u_gate (
      .clk     (clk),
      .enable  (lb_pending[m] || rst),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data_q <= lb_rdata[m][39:0];
    end

    assign lb_data[m] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= 1'b0;
      a_write <= 1'b0;
      b_write <= 1'b0;
    end else begin
      bank_write <= bank_read_any;
      a_write <= a_read;
      b_write <= b_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_valid <= bank_read_valid;
    bank_write_tau <= bank_read_tau;
    bank_write_rot <= bank_read_rot;
    a_write_dest <= a_read_dest;
    a_write_index <= a_read_index;
    b_write_dest <= b_read_dest;
    b_write_index <= b_read_index;
  end

  // WRITE STAGE
  // row 3 of a block is samples 12..15, column 3 samples 3, 7, 11 and 15
  sample_t [3:0][3:0] bank_row3;
  sample_t [3:0][3:0] bank_col3;

  for (genvar b = 0; b < 4; b++) begin : g_slice
    for (genvar e = 0; e < 4; e++) begin : g_sample
      assign bank_row3[b][e] = bank_data[b][10 * (12 + e) +: 10];
      assign bank_col3[b][e] = bank_data[b][10 * (4 * e + 3) +: 10];
    end
  end

  logic [159:0]       c_row_block;
  logic [159:0]       c_col_block;
  sample_t [3:0]      t_row_slice;
  sample_t [3:0]      t_col_slice;
  sample_t [3:0]      c_row_slice;
  sample_t [3:0]      c_col_slice;
  sample_t [3:0]      lb_a_word;
  sample_t [3:0]      lb_b_word;

  assign c_row_block = bank_data[bank_write_rot + 2'd2];
  assign c_col_block = bank_data[bank_write_rot + 2'd3];
  assign t_row_slice = bank_row3[bank_write_rot];
  assign t_col_slice = bank_col3[bank_write_rot + 2'd1];
  assign c_row_slice = bank_row3[bank_write_rot + 2'd2];
  assign c_col_slice = bank_col3[bank_write_rot + 2'd3];
  assign lb_a_word = lb_data[0];
  assign lb_b_word = lb_data[1];

  // Static source of each line for this CU: all from a line buffer, or from the banks with at most
  // the corner and group 0 from a line buffer.
  logic t_row_from_lb;
  logic t_col_from_lb;
  logic c_row_from_lb;
  logic c_col_from_lb;

  assign t_row_from_lb = cu_y <= 5'd1;
  assign t_col_from_lb = cu_x <= 5'd1;
  assign c_row_from_lb = cu_y == 5'd0;
  assign c_col_from_lb = cu_x == 5'd0;

  // line write events
  logic [3:0]         event_we;               // on the line bus
  logic [3:0][4:0]    event_item;
  logic               t_row_alt_we;           // t_row group 0 from u_lb_a
  logic               t_col_alt_we;           // t_col group 0 from u_lb_b
  logic               t_corner_from_a;
  logic               t_corner_from_b;
  logic               c_corner_from_a;

  always_comb begin
    event_we = '0;
    event_item = '0;
    t_row_alt_we = 1'b0;
    t_col_alt_we = 1'b0;
    t_corner_from_a = 1'b0;
    t_corner_from_b = 1'b0;
    c_corner_from_a = 1'b0;

    // banks
    if (bank_write) begin
      event_we = bank_write_valid;
      event_item[T_ROW] = bank_write_tau;
      event_item[T_COL] = bank_write_tau + 5'd1;
      event_item[C_ROW] = bank_write_tau;
      event_item[C_COL] = bank_write_tau + 5'd1;
    end

    // u_lb_a
    if (a_write) begin
      case (a_write_dest)
        A_T_ROW: begin
          if (t_row_from_lb) begin
            event_we[T_ROW] = 1'b1;
            event_item[T_ROW] = a_write_index[4:0];
          end else if (a_write_index == 6'd0) begin
            t_corner_from_a = 1'b1;
          end else begin
            t_row_alt_we = 1'b1;
          end
        end
        A_C_ROW: begin
          if (c_row_from_lb) begin
            event_we[C_ROW] = 1'b1;
            event_item[C_ROW] = a_write_index[4:0];
          end else begin
            c_corner_from_a = 1'b1;
          end
        end
        default: ;
      endcase
    end

    // u_lb_b
    if (b_write) begin
      case (b_write_dest)
        B_T_CORNER: begin
          t_corner_from_b = 1'b1;
        end
        B_T_COL: begin
          if (t_col_from_lb) begin
            event_we[T_COL] = 1'b1;
            event_item[T_COL] = b_write_index[4:0];
          end else begin
            t_col_alt_we = 1'b1;
          end
        end
        B_C_COL: begin
          event_we[C_COL] = 1'b1;
          event_item[C_COL] = b_write_index[4:0];
        end
        default: ;
      endcase
    end
  end

  // line bus data before fill
  sample_t [3:0][3:0] event_data;

  assign event_data[T_ROW] = t_row_from_lb ? lb_a_word : t_row_slice;
  assign event_data[T_COL] = t_col_from_lb ? lb_b_word : t_col_slice;
  assign event_data[C_ROW] = c_row_from_lb ? lb_a_word : c_row_slice;
  assign event_data[C_COL] = c_col_from_lb ? lb_b_word : c_col_slice;

  // SUBSTITUTION
  // Availability along each pair is one interval of the sequence from the column's far end through
  // the corner to the row's far end. Samples before it copy its first sample and samples after it
  // its last, so the fill values come from two known reads and are written in one or two cycles
  // after the reads. The first puts the head value on the columns and the tail value on the rows
  // and the corner, or the head value on the corner when only the row has samples. The second puts
  // the head value before the start of a row, or the tail value before the start of a column,
  // when the other line of the pair has nothing of its own.
  logic [1:0]         pair_row_present;
  logic [1:0]         pair_col_present;
  sample_t [1:0]      head_value;
  sample_t [1:0]      tail_value;

  for (genvar p = 0; p < 2; p++) begin : g_fill_value
    localparam int ROW = 2 * p;
    localparam int COL = 2 * p + 1;

    assign pair_row_present[p] = line_lo[ROW] < line_hi[ROW];
    assign pair_col_present[p] = line_lo[COL] < line_hi[COL];

    // head: far end of the column, else the first row sample; tail: far end of the row, else
    // the column sample next to the corner
    logic       head_on_col;
    logic [4:0] head_item;
    logic       tail_on_row;
    logic [4:0] tail_item;

    assign head_on_col = pair_col_present[p];
    assign head_item = head_on_col ? line_hi[COL] - 5'd1 : line_lo[ROW];
    assign tail_on_row = pair_row_present[p];
    assign tail_item = tail_on_row ? line_hi[ROW] - 5'd1 : line_lo[COL];

    logic head_hit_col;
    logic head_hit_row;
    logic head_hit_row_alt;
    logic tail_hit_row;
    logic tail_hit_col;
    logic tail_hit_col_alt;

    assign head_hit_col = head_on_col && event_we[COL] && event_item[COL] == head_item;
    assign head_hit_row = !head_on_col && event_we[ROW] && event_item[ROW] == head_item;
    assign tail_hit_row = tail_on_row && event_we[ROW] && event_item[ROW] == tail_item;
    assign tail_hit_col = !tail_on_row && event_we[COL] && event_item[COL] == tail_item;

    if (p == 0) begin : g_alt
      assign head_hit_row_alt = !head_on_col && t_row_alt_we && head_item == 5'd1;
      assign tail_hit_col_alt = !tail_on_row && t_col_alt_we && tail_item == 5'd1;
    end else begin : g_no_alt
      assign head_hit_row_alt = 1'b0;
      assign tail_hit_col_alt = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (cu_load) begin
        head_value[p] <= 10'd512;
        tail_value[p] <= 10'd512;
      end else begin
        if (head_hit_col) begin
          head_value[p] <= event_data[COL][3];
        end else if (head_hit_row) begin
          head_value[p] <= event_data[ROW][0];
        end else if (head_hit_row_alt) begin
          head_value[p] <= lb_a_word[0];
        end
        if (tail_hit_row) begin
          tail_value[p] <= event_data[ROW][3];
        end else if (tail_hit_col) begin
          tail_value[p] <= event_data[COL][0];
        end else if (tail_hit_col_alt) begin
          tail_value[p] <= lb_b_word[0];
        end
      end
    end
  end

  // fill cycles of each pair
  logic [1:0] pair_fill_one;
  logic [1:0] pair_fill_two;

  assign pair_fill_one = {state == FILL_ONE, t_fill_one};
  assign pair_fill_two = {state == FILL_TWO, t_fill_two};

  // LINE STORAGE
  sample_t [3:0][3:0]  bus;
  logic [18:0]         t_row_we;
  logic [18:0]         t_col_we;
  logic [16:0]         c_row_we;
  logic [16:0]         c_col_we;
  logic [1:0]          corner_we;
  sample_t [1:0]       corner_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (pair_fill_one[p]) begin
        bus[2 * p] = {4{tail_value[p]}};
        bus[2 * p + 1] = {4{head_value[p]}};
      end else if (pair_fill_two[p]) begin
        bus[2 * p] = {4{head_value[p]}};
        bus[2 * p + 1] = {4{tail_value[p]}};
      end else begin
        bus[2 * p] = event_data[2 * p];
        bus[2 * p + 1] = event_data[2 * p + 1];
      end
    end
  end

  // group g of a row holds item g + 1, group g of a column item g + 1
  function automatic logic group_fill(int g, logic fill_one_cycle, logic fill_two_cycle,
                                      logic own_present, logic other_present,
                                      logic [4:0] lo, logic [4:0] hi);
    logic after_own;
    logic before_own;
    after_own = !own_present || 5'(g + 1) >= hi;
    before_own = own_present && !other_present && 5'(g + 1) < lo;
    return (fill_one_cycle && after_own) || (fill_two_cycle && before_own);
  endfunction

  always_comb begin
    for (int g = 0; g < 19; g++) begin
      t_row_we[g] = (event_we[T_ROW] && event_item[T_ROW] == 5'(g + 1))
                 || (g == 0 && t_row_alt_we)
                 || group_fill(g, pair_fill_one[0], pair_fill_two[0], pair_row_present[0], pair_col_present[0],
                               line_lo[T_ROW], line_hi[T_ROW]);
      t_col_we[g] = (event_we[T_COL] && event_item[T_COL] == 5'(g + 1))
                 || (g == 0 && t_col_alt_we)
                 || group_fill(g, pair_fill_one[0], pair_fill_two[0], pair_col_present[0], pair_row_present[0],
                               line_lo[T_COL], line_hi[T_COL]);
    end
    for (int g = 0; g < 17; g++) begin
      c_row_we[g] = (event_we[C_ROW] && event_item[C_ROW] == 5'(g + 1))
                 || group_fill(g, pair_fill_one[1], pair_fill_two[1], pair_row_present[1], pair_col_present[1],
                               line_lo[C_ROW], line_hi[C_ROW]);
      c_col_we[g] = (event_we[C_COL] && event_item[C_COL] == 5'(g + 1))
                 || group_fill(g, pair_fill_one[1], pair_fill_two[1], pair_col_present[1], pair_row_present[1],
                               line_lo[C_COL], line_hi[C_COL]);
    end
  end

  // corners: item 0 of the row on the row bus, a corner word read from a line buffer or a fill value
  sample_t [1:0]       corner_fill;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      corner_we[p] = (event_we[2 * p] && event_item[2 * p] == 5'd0)
                  || (pair_fill_one[p] && !(pair_row_present[p] && pair_col_present[p]));
      corner_fill[p] = pair_row_present[p] ? head_value[p] : tail_value[p];
    end
    corner_we[0] = corner_we[0] || t_corner_from_a || t_corner_from_b;
    corner_we[1] = corner_we[1] || c_corner_from_a;
    corner_data[0] = t_corner_from_b ? lb_b_word[3]
                   : t_corner_from_a ? lb_a_word[3]
                   : pair_fill_one[0] ? corner_fill[0]
                   : bus[T_ROW][3];
    corner_data[1] = c_corner_from_a ? lb_a_word[3] : pair_fill_one[1] ? corner_fill[1] : bus[C_ROW][3];
  end

  timd_fetch_lines #(
    .LENGTH (75)
  ) u_t_lines (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_slot      (work_slot),
    .row_we       (t_row_we),
    .row_bus      (bus[T_ROW]),
    .row_alt      (t_row_alt_we),
    .row_alt_data (lb_a_word),
    .col_we       (t_col_we),
    .col_bus      (bus[T_COL]),
    .col_alt      (t_col_alt_we),
    .col_alt_data (lb_b_word),
    .corner_we    (corner_we[0]),
    .corner_data  (corner_data[0]),
    .show_slot    (tsel),
    .row_out      (t_row),
    .col_out      (t_col)
  );

  timd_fetch_lines #(
    .LENGTH (67)
  ) u_c_lines (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_slot      (work_slot),
    .row_we       (c_row_we),
    .row_bus      (bus[C_ROW]),
    .row_alt      (1'b0),
    .row_alt_data ('0),
    .col_we       (c_col_we),
    .col_bus      (bus[C_COL]),
    .col_alt      (1'b0),
    .col_alt_data ('0),
    .corner_we    (corner_we[1]),
    .corner_data  (corner_data[1]),
    .show_slot    (csel),
    .row_out      (c_row),
    .col_out      (c_col)
  );

  // TEMPLATE
  // Blocks inside the CTU come whole from the c_row and c_col reads. Blocks in a line buffer are
  // assembled from four words: rows from u_lb_a, columns from u_lb_b.
  logic [2:0][39:0] rows_held;
  logic [2:0][39:0] cols_held;
  logic [159:0]     rows_block;
  logic [159:0]     cols_block;
  logic             a_tpl;
  logic             b_tpl;
  logic [3:0]       a_block;
  logic [3:0]       b_block;

  assign a_tpl = a_write && a_write_dest == A_TPL;
  assign b_tpl = b_write && b_write_dest == B_TPL;
  assign a_block = 4'(a_write_index[5:2]) + (corner_in_a ? 4'd0 : 4'd1);
  assign b_block = 4'(b_write_index[5:2]) + (corner_in_b ? 4'd0 : 4'd1);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (a_tpl && a_write_index[1:0] == 2'(r)) begin
        rows_held[r] <= lb_data[0];
      end
      if (b_tpl && b_write_index[1:0] == 2'(r)) begin
        cols_held[r] <= lb_data[1];
      end
    end
  end

  assign rows_block = {lb_data[0], rows_held[2], rows_held[1], rows_held[0]};

  for (genvar r = 0; r < 4; r++) begin : g_column_row
    for (genvar c = 0; c < 3; c++) begin : g_held
      assign cols_block[10 * (4 * r + c) +: 10] = cols_held[c][10 * r +: 10];
    end
    assign cols_block[10 * (4 * r + 3) +: 10] = lb_data[1][10 * r +: 10];
  end

  logic a_block_done;
  logic b_block_done;

  assign a_block_done = a_tpl && a_write_index[1:0] == 2'd3;
  assign b_block_done = b_tpl && b_write_index[1:0] == 2'd3;

  always_comb begin
    tpl_corner_we = 1'b0;
    tpl_top_we = '0;
    tpl_left_we = '0;
    if (bank_write && bank_write_valid[C_ROW]) begin
      if (bank_write_tau == 5'd0) begin
        tpl_corner_we = 1'b1;
      end else if (bank_write_tau <= 5'd8 && bank_write_tau <= (5'd1 << cu_w)) begin
        tpl_top_we[3'(bank_write_tau - 5'd1)] = 1'b1;
      end
    end
    if (bank_write && bank_write_valid[C_COL] && bank_write_tau < (5'd1 << cu_h)) begin
      tpl_left_we[bank_write_tau[2:0]] = 1'b1;
    end
    if (a_block_done) begin
      if (a_block == 4'd0) begin
        tpl_corner_we = 1'b1;
      end else begin
        tpl_left_we[3'(a_block - 4'd1)] = 1'b1;
      end
    end
    if (b_block_done) begin
      if (b_block == 4'd0) begin
        tpl_corner_we = 1'b1;
      end else begin
        tpl_top_we[3'(b_block - 4'd1)] = 1'b1;
      end
    end
  end

  assign tpl_slot = work_slot;
  assign tpl_corner_data = corner_in_b ? cols_block : corner_in_a ? rows_block : c_row_block;
  assign tpl_top_data = (cu_y == 5'd0) ? cols_block : c_row_block;
  assign tpl_left_data = (cu_x == 5'd0) ? rows_block : c_col_block;

endmodule
