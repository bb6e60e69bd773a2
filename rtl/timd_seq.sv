// Sequencer of the template and CU phases of both predictor banks.
module timd_seq
  import timd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // JOB SLOTS
  input  logic [1:0]      job_valid,
  input  job_t [1:0]      job_info,
  output logic [1:0]      job_release,
  output logic            tsel,
  output logic            csel,
  output logic            dp_idle,

  // TEMPLATE STORE
  output logic            tpl_rd_en,
  output logic            tpl_rd_slot,
  output logic [4:0]      tpl_rd_idx,
  output logic            recon_we,          // read data of tpl_rd_en is on tpl_rd_data
  output logic            recon_entry,

  // SELECTION
  input  logic [1:0][7:0] best_param1,       // per slot
  input  logic [1:0][7:0] best_param2,
  input  logic [1:0]      best_second,
  input  logic            best_final,        // last pair of a CU is at the selector
  input  logic            best_final_slot,
  input  logic            best_final_second,

  // OUTPUT CREDITS
  input  logic            beat_taken,        // a beat left the output FIFO in the cycle before

  // STEP
  output logic            step_valid,
  output logic            step_cu,
  output logic            step_slot,
  output logic            step_load,         // rebuild the main reference
  output logic [1:0]      step_enable,       // bank B, bank A
  output logic [2:0]      step_task,         // first task inside block x0, y0
  output logic [2:0]      step_count,
  output logic [5:0]      step_x0,
  output logic [5:0]      step_y0,
  output logic [5:0]      step_x1,
  output logic [5:0]      step_y1,
  output logic            step_parity,       // template block entry of x0, y0
  output logic [1:0]      step_wcode,
  output logic [1:0]      step_hcode,
  output logic            step_tok,          // last step of a candidate pair
  output logic [1:0]      step_pair,
  output logic            step_pair_first,
  output logic            step_pair_last,
  output logic            step_second,       // bank B holds a candidate
  output logic            step_last,         // last step of a CU phase
  output logic [7:0]      step_param_a,
  output logic [7:0]      step_param_b
);

  // A burst runs from one beat boundary to the next, so a thread is switched only between whole beats.
  localparam int BURST = (PAIRS == 4) ? 1 : 3;
  localparam int DEPTH = 24;

  // TEMPLATE THREAD
  logic       tpl_active;
  logic       tpl_slot;
  logic [1:0] tpl_pair;
  logic [4:0] tpl_block;
  logic [2:0] tpl_task;
  logic [4:0] tpl_index0;
  logic [4:0] tpl_index1;
  logic [1:0] tpl_done;
  logic [7:0] tpl_param_a;
  logic [7:0] tpl_param_b;

  job_t       tpl_job;
  logic [3:0] tpl_w4;
  logic [3:0] tpl_h4;
  logic [4:0] tpl_blocks;
  logic [4:0] tpl_first;
  logic       tpl_ready;
  logic [1:0] issue_pair;
  logic [4:0] issue_block;
  logic [2:0] issue_task;
  logic [4:0] issue_index0;
  logic [4:0] issue_index1;
  logic [7:0] tpl_taken;
  logic [7:0] tpl_total;
  logic       tpl_zero;
  logic       tpl_end;
  logic [2:0] tpl_count;
  logic       tpl_last_pair;
  logic       tpl_second;
  logic [3:0] tpl_advance;
  logic       tpl_cross;
  logic       tpl_read;
  logic [4:0] tpl_read_index;
  logic       tpl_read_parity;
  logic [7:0][6:0] tpl_modes;
  logic [6:0]      mode_a;
  logic [6:0]      mode_b;
  logic [7:0] decoded_a;
  logic [7:0] decoded_b;

  // corner, then top and left blocks, or left and top blocks with tpl_left_first
  function automatic logic [4:0] next_index(logic [4:0] index, logic top, logic left_first, logic [3:0] w4,
                                           logic [3:0] h4);
    if (index == 5'd0 && (!top || left_first)) begin
      return 5'(w4) + 5'd1;
    end else if (left_first && index == 5'(w4) + 5'(h4)) begin
      return 5'd1;
    end
    return index + 5'd1;
  endfunction

  function automatic logic [11:0] block_origin(logic [4:0] index, logic [3:0] w4);
    logic [5:0] x;
    logic [5:0] y;
    x = (index != 5'd0 && index <= 5'(w4)) ? {index[3:0], 2'b00} : 6'd0;
    y = (index > 5'(w4)) ? {4'(index - 5'(w4)), 2'b00} : 6'd0;
    return {x, y};
  endfunction

  assign tpl_job = job_info[tpl_slot];
  assign tpl_w4 = 4'd1 << tpl_job.wcode;
  assign tpl_h4 = 4'd1 << tpl_job.hcode;
  assign tpl_blocks = 5'(tpl_job.tpl_corner) + (tpl_job.tpl_top ? 5'(tpl_w4) : 5'd0) + (tpl_job.tpl_left ? 5'(tpl_h4) : 5'd0);
  assign tpl_first = tpl_job.tpl_corner ? 5'd0 : (tpl_job.tpl_top ? 5'd1 : 5'(tpl_w4) + 5'd1);
  assign tpl_ready = tpl_active || (job_valid[tpl_slot] && !tpl_done[tpl_slot]);

  // POSITION OF THE NEXT TEMPLATE STEP
  always_comb begin
    if (tpl_active) begin
      issue_pair = tpl_pair;
      issue_block = tpl_block;
      issue_task = tpl_task;
      issue_index0 = tpl_index0;
      issue_index1 = tpl_index1;
    end else begin
      issue_pair = 2'd0;
      issue_block = 5'd0;
      issue_task = 3'd0;
      issue_index0 = tpl_first;
      issue_index1 = next_index(tpl_first, tpl_job.tpl_top, tpl_job.tpl_left_first, tpl_w4, tpl_h4);
    end
  end

  assign tpl_taken = {issue_block, 3'b000} + 8'(issue_task);
  assign tpl_total = {tpl_blocks, 3'b000};
  assign tpl_zero = tpl_blocks == 5'd0;
  assign tpl_end = tpl_zero || (tpl_taken + 8'(PAIRS) >= tpl_total);
  assign tpl_count = tpl_zero ? 3'd0 : (tpl_end ? 3'(tpl_total - tpl_taken) : 3'(PAIRS));
  assign tpl_last_pair = {1'b0, issue_pair} == 3'((tpl_job.ncand - 4'd1) >> 1);
  assign tpl_second = {1'b0, issue_pair, 1'b1} < tpl_job.ncand;
  assign tpl_advance = 4'(issue_task) + 4'(PAIRS);
  assign tpl_cross = tpl_advance >= 4'd8;

  // TEMPLATE BLOCK READ
  assign tpl_read = !tpl_zero && (issue_task == 3'd0 || 4'(issue_task) + 4'(tpl_count) > 4'd8);
  assign tpl_read_index = (issue_task == 3'd0) ? issue_index0 : issue_index1;
  assign tpl_read_parity = (issue_task == 3'd0) ? issue_block[0] : !issue_block[0];

  // CANDIDATE MODES
  assign tpl_modes = tpl_job.modes;
  assign mode_a = tpl_modes[{issue_pair, 1'b0}];
  assign mode_b = tpl_modes[{issue_pair, 1'b1}];

  timd_mode_decode u_decode_a (
    .mode  (mode_a),
    .param (decoded_a)
  );

  timd_mode_decode u_decode_b (
    .mode  (mode_b),
    .param (decoded_b)
  );

  // CU THREAD
  logic       cu_active;
  logic       cu_slot;
  logic [5:0] cu_block;
  logic [2:0] cu_task;
  logic [2:0] cu_bx0;
  logic [2:0] cu_by0;
  logic [2:0] cu_bx1;
  logic [2:0] cu_by1;
  logic [1:0] cu_ready;

  logic [1:0] cu_wcode;
  logic [1:0] cu_hcode;
  logic [3:0] cu_w4;
  logic [3:0] cu_h4;
  logic [6:0] cu_blocks;
  logic       cu_start;
  logic       cu_work;
  logic       cu_second;
  logic [5:0] cu_issue_block;
  logic [2:0] cu_issue_task;
  logic [2:0] cu_issue_bx0;
  logic [2:0] cu_issue_by0;
  logic [2:0] cu_issue_bx1;
  logic [2:0] cu_issue_by1;
  logic [9:0] cu_taken;
  logic [9:0] cu_total;
  logic       cu_end;
  logic [2:0] cu_count;
  logic [1:0] cu_beats;
  logic [3:0] cu_advance;
  logic       cu_cross;
  logic       cu_wrap;

  assign cu_wcode = job_info[cu_slot].wcode;
  assign cu_hcode = job_info[cu_slot].hcode;
  assign cu_w4 = 4'd1 << cu_wcode;
  assign cu_h4 = 4'd1 << cu_hcode;
  assign cu_blocks = 7'(cu_w4) * 7'(cu_h4);
  assign cu_start = !cu_active && (cu_ready[cu_slot] || (best_final && best_final_slot == cu_slot));
  assign cu_work = cu_active || cu_start;
  assign cu_second = cu_ready[cu_slot] ? best_second[cu_slot] : best_final_second;

  // POSITION OF THE NEXT CU STEP
  always_comb begin
    if (cu_active) begin
      cu_issue_block = cu_block;
      cu_issue_task = cu_task;
      cu_issue_bx0 = cu_bx0;
      cu_issue_by0 = cu_by0;
      cu_issue_bx1 = cu_bx1;
      cu_issue_by1 = cu_by1;
    end else begin
      cu_issue_block = 6'd0;
      cu_issue_task = 3'd0;
      cu_issue_bx0 = 3'd0;
      cu_issue_by0 = 3'd0;
      cu_issue_bx1 = (cu_w4 == 4'd1) ? 3'd0 : 3'd1;
      cu_issue_by1 = (cu_w4 == 4'd1) ? 3'd1 : 3'd0;
    end
  end

  assign cu_taken = {1'b0, cu_issue_block, 3'b000} + 10'(cu_issue_task);
  assign cu_total = {cu_blocks, 3'b000};
  assign cu_end = cu_taken + 10'(PAIRS) >= cu_total;
  assign cu_count = cu_end ? 3'(cu_total - cu_taken) : 3'(PAIRS);
  assign cu_beats = 2'((4'(cu_issue_task) + 4'(cu_count)) >> 2) - 2'(cu_issue_task >> 2);
  assign cu_advance = 4'(cu_issue_task) + 4'(PAIRS);
  assign cu_cross = cu_advance >= 4'd8;
  assign cu_wrap = 4'(cu_issue_bx1) + 4'd1 == cu_w4;

  // THREAD CHOICE
  logic       last_cu;       // thread of the last step
  logic       midway;        // the last step stopped inside a beat
  logic       reference_cu;  // thread whose reference the banks hold
  logic [4:0] credits;
  logic       pick_cu;
  logic       pick_tpl;

  always_comb begin
    if (midway) begin
      pick_cu = last_cu;
      pick_tpl = !last_cu;
    end else begin
      pick_cu = cu_work && credits >= 5'(BURST);
      pick_tpl = !pick_cu && tpl_ready;
    end
  end

  // THREAD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      tpl_active <= 1'b0;
      tpl_slot <= 1'b0;
      tpl_pair <= 2'd0;
      tpl_block <= 5'd0;
      tpl_task <= 3'd0;
      tpl_index0 <= 5'd0;
      tpl_index1 <= 5'd0;
      tpl_done <= 2'b00;
      cu_active <= 1'b0;
      cu_slot <= 1'b0;
      cu_block <= 6'd0;
      cu_task <= 3'd0;
      cu_bx0 <= 3'd0;
      cu_by0 <= 3'd0;
      cu_bx1 <= 3'd0;
      cu_by1 <= 3'd0;
      cu_ready <= 2'b00;
      last_cu <= 1'b0;
      midway <= 1'b0;
      reference_cu <= 1'b0;
      credits <= 5'(DEPTH);
    end else begin
      tpl_done <= tpl_done & job_valid;
      credits <= credits - (pick_cu ? 5'(cu_beats) : 5'd0) + 5'(beat_taken);

      if (best_final) begin
        cu_ready[best_final_slot] <= 1'b1;
      end

      if (pick_tpl) begin
        last_cu <= 1'b0;
        midway <= !tpl_end && tpl_advance[1:0] != 2'd0;
        if (!tpl_zero) begin
          reference_cu <= 1'b0;
        end
        if (tpl_end) begin
          tpl_block <= 5'd0;
          tpl_task <= 3'd0;
          tpl_index0 <= tpl_first;
          tpl_index1 <= next_index(tpl_first, tpl_job.tpl_top, tpl_job.tpl_left_first, tpl_w4, tpl_h4);
          if (tpl_last_pair) begin
            tpl_active <= 1'b0;
            tpl_done[tpl_slot] <= 1'b1;
            tpl_slot <= !tpl_slot;
            tpl_pair <= 2'd0;
          end else begin
            tpl_active <= 1'b1;
            tpl_pair <= issue_pair + 2'd1;
          end
        end else begin
          tpl_active <= 1'b1;
          tpl_pair <= issue_pair;
          tpl_task <= 3'(tpl_advance);
          if (tpl_cross) begin
            tpl_block <= issue_block + 5'd1;
            tpl_index0 <= issue_index1;
            tpl_index1 <= next_index(issue_index1, tpl_job.tpl_top, tpl_job.tpl_left_first, tpl_w4, tpl_h4);
          end else begin
            tpl_block <= issue_block;
            tpl_index0 <= issue_index0;
            tpl_index1 <= issue_index1;
          end
        end
      end

      if (pick_cu) begin
        last_cu <= 1'b1;
        midway <= !cu_end && cu_advance[1:0] != 2'd0;
        reference_cu <= 1'b1;
        if (cu_end) begin
          cu_active <= 1'b0;
          cu_slot <= !cu_slot;
          cu_ready[cu_slot] <= 1'b0;
        end else begin
          cu_active <= 1'b1;
          cu_task <= 3'(cu_advance);
          if (cu_cross) begin
            cu_block <= cu_issue_block + 6'd1;
            cu_bx0 <= cu_issue_bx1;
            cu_by0 <= cu_issue_by1;
            cu_bx1 <= cu_wrap ? 3'd0 : cu_issue_bx1 + 3'd1;
            cu_by1 <= cu_wrap ? cu_issue_by1 + 3'd1 : cu_issue_by1;
          end else begin
            cu_block <= cu_issue_block;
            cu_bx0 <= cu_issue_bx0;
            cu_by0 <= cu_issue_by0;
            cu_bx1 <= cu_issue_bx1;
            cu_by1 <= cu_issue_by1;
          end
        end
      end
    end
  end

  // STEP REGISTER
  logic [11:0] origin0;
  logic [11:0] origin1;
  logic        read_valid;
  logic        read_slot;
  logic [4:0]  read_index;
  logic        read_parity;
  logic        read1_valid;
  logic        read1_slot;
  logic [4:0]  read1_index;
  logic        read1_parity;
  logic        tpl_rd_parity;

  assign origin0 = block_origin(issue_index0, tpl_w4);
  assign origin1 = block_origin(issue_index1, tpl_w4);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_cu <= 1'b0;
      step_slot <= 1'b0;
      step_load <= 1'b0;
      step_enable <= 2'b00;
      step_task <= 3'd0;
      step_count <= 3'd0;
      step_x0 <= 6'd0;
      step_y0 <= 6'd0;
      step_x1 <= 6'd0;
      step_y1 <= 6'd0;
      step_parity <= 1'b0;
      step_wcode <= 2'd0;
      step_hcode <= 2'd0;
      step_tok <= 1'b0;
      step_pair <= 2'd0;
      step_pair_first <= 1'b0;
      step_pair_last <= 1'b0;
      step_second <= 1'b0;
      step_last <= 1'b0;
      tpl_param_a <= 8'd0;
      tpl_param_b <= 8'd0;
      read_valid <= 1'b0;
      read_slot <= 1'b0;
      read_index <= 5'd0;
      read_parity <= 1'b0;
    end else begin
      step_valid <= pick_cu || pick_tpl;
      read_valid <= pick_tpl && tpl_read;
      if (pick_cu) begin
        step_cu <= 1'b1;
        step_slot <= cu_slot;
        step_load <= (cu_issue_block == 6'd0 && cu_issue_task == 3'd0) || !reference_cu;
        step_enable <= {cu_second, 1'b1};
        step_task <= cu_issue_task;
        step_count <= cu_count;
        step_x0 <= {1'b0, cu_issue_bx0, 2'b00};
        step_y0 <= {1'b0, cu_issue_by0, 2'b00};
        step_x1 <= {1'b0, cu_issue_bx1, 2'b00};
        step_y1 <= {1'b0, cu_issue_by1, 2'b00};
        step_parity <= 1'b0;
        step_wcode <= cu_wcode;
        step_hcode <= cu_hcode;
        step_tok <= 1'b0;
        step_pair <= 2'd0;
        step_pair_first <= 1'b0;
        step_pair_last <= 1'b0;
        step_second <= 1'b0;
        step_last <= cu_end;
      end else if (pick_tpl) begin
        step_cu <= 1'b0;
        step_slot <= tpl_slot;
        step_load <= (issue_block == 5'd0 && issue_task == 3'd0) || reference_cu;
        step_enable <= {tpl_second && !tpl_zero, !tpl_zero};
        step_task <= issue_task;
        step_count <= tpl_count;
        step_x0 <= origin0[11:6];
        step_y0 <= origin0[5:0];
        step_x1 <= origin1[11:6];
        step_y1 <= origin1[5:0];
        step_parity <= issue_block[0];
        step_wcode <= tpl_job.wcode;
        step_hcode <= tpl_job.hcode;
        step_tok <= tpl_end;
        step_pair <= issue_pair;
        step_pair_first <= issue_pair == 2'd0;
        step_pair_last <= tpl_last_pair;
        step_second <= tpl_second;
        step_last <= 1'b0;
        tpl_param_a <= decoded_a;
        tpl_param_b <= decoded_b;
        read_slot <= tpl_slot;
        read_index <= tpl_read_index;
        read_parity <= tpl_read_parity;
      end
    end
  end

  // The selection of a CU is written at the edge that loads its first CU step, so its
  // parameters are taken from the selector outputs rather than from the step register.
  // The source of each parameter is kept one-hot in its own registers, so the choice is a
  // single AND-OR level instead of a decode of the step's thread and slot.
  logic [2:0] param_source;        // slot 1, slot 0, template

  always_ff @(posedge clk) begin
    if (rst) begin
      param_source <= '0;
    end else if (pick_cu) begin
      param_source <= {cu_slot, !cu_slot, 1'b0};
    end else if (pick_tpl) begin
      param_source <= 3'b001;
    end
  end

  assign step_param_a = ({8{param_source[0]}} & tpl_param_a)
                      | ({8{param_source[1]}} & best_param1[0])
                      | ({8{param_source[2]}} & best_param1[1]);
  assign step_param_b = ({8{param_source[0]}} & tpl_param_b)
                      | ({8{param_source[1]}} & best_param2[0])
                      | ({8{param_source[2]}} & best_param2[1]);

  // LINE SELECTS
  // Each select follows its thread slot one cycle late rather than the step pick, which keeps
  // the selector out of its cone. A step reads its lines in the cycle after its pick, when the
  // select holds the slot it was picked from, and a slot moves on only after its last step.
  always_ff @(posedge clk) begin
    if (rst) begin
      tsel <= 1'b0;
      csel <= 1'b0;
    end else begin
      tsel <= tpl_slot;
      csel <= cu_slot;
    end
  end

  // READ DELAY
  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read1_slot <= 1'b0;
      read1_index <= 5'd0;
      read1_parity <= 1'b0;
      tpl_rd_en <= 1'b0;
      tpl_rd_slot <= 1'b0;
      tpl_rd_idx <= 5'd0;
      tpl_rd_parity <= 1'b0;
      recon_we <= 1'b0;
      recon_entry <= 1'b0;
    end else begin
      read1_valid <= read_valid;
      read1_slot <= read_slot;
      read1_index <= read_index;
      read1_parity <= read_parity;
      tpl_rd_en <= read1_valid;
      tpl_rd_slot <= read1_slot;
      tpl_rd_idx <= read1_index;
      tpl_rd_parity <= read1_parity;
      recon_we <= tpl_rd_en;
      recon_entry <= tpl_rd_parity;
    end
  end

  // RELEASE AND IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      job_release <= 2'b00;
    end else begin
      job_release <= (step_valid && step_cu && step_last) ? 2'(1) << step_slot : 2'b00;
    end
  end

  // The table is sampled into the operand registers at the edge that ends P1, so a table
  // written at that edge is not seen by the step in P1. A slot is released only after its
  // last step has left P0, so a held job covers every step that still reads the table.
  assign dp_idle = !(|job_valid) && !step_valid;

endmodule
