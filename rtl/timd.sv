// Template-matched intra mode fusion predictor.
module timd (
  input  logic          clk,
  input  logic          rst_n,

  // DESCRIPTORS
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,

  // RECONSTRUCTION
  input  logic          recon_valid,
  output logic          recon_ready,
  input  logic [159:0]  recon_data,
  input  logic [9:0]    recon_addr,
  input  logic          recon_first,

  // LINE BUFFER
  input  logic          lb_valid,
  output logic          lb_ready,
  input  logic [63:0]   lb_data,
  input  logic [8:0]    lb_addr,
  input  logic          lb_last,

  // PREDICTIONS
  output logic          pred_valid,
  input  logic          pred_ready,
  output logic [79:0]   pred_data,
  output logic          pred_last,

  // SCAN
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  import timd_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic rst_sync_n;

  timd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // reset tree: two shared levels, one register a unit at the third
  logic rst_level1;
  logic rst_level2;
  logic rst_desc;
  logic rst_recon;
  logic rst_lb;
  logic rst_table;
  logic rst_fetch;
  logic rst_store;
  logic rst_seq;
  logic [1:0] rst_bank;
  logic rst_select;
  logic rst_blend;

  always_ff @(posedge clk) begin
    rst_level1 <= !rst_sync_n;
    rst_level2 <= rst_level1;
    rst_desc <= rst_level2;
    rst_recon <= rst_level2;
    rst_lb <= rst_level2;
    rst_table <= rst_level2;
    rst_fetch <= rst_level2;
    rst_store <= rst_level2;
    rst_seq <= rst_level2;
    rst_bank <= {2{rst_level2}};
    rst_select <= rst_level2;
    rst_blend <= rst_level2;
  end

  // Port gate: closes at the first edge after rst_n falls, before the tree's last level asserts,
  // and opens one edge after the tree has released.
  logic [2:0] open_delay;
  logic       port_open;

  always_ff @(posedge clk) begin
    open_delay <= {open_delay[1:0], rst_sync_n};
    port_open <= rst_sync_n && open_delay[2];
  end

  // PORT UNITS
  logic [1:0]       ctu_count;
  logic [1:0]       recon_count;
  logic [1:0]       lb_count;
  logic [3:0]       held_ctus;
  logic             back_idle;
  logic             table_shift;
  logic [63:0]      table_beat;
  logic             cu_present;
  logic             cu_valid;
  logic             cu_load;
  logic             cu_take;
  job_t             cu_job;
  logic [4:0]       cu_bx0;
  logic [4:0]       cu_by0;
  logic [1:0]       cu_tag;
  logic [3:0][4:0]  cu_lo;
  logic [3:0][4:0]  cu_hi;
  timd_fetch_pkg::plan_t cu_plan;
  logic             cu_staged;
  timd_fetch_pkg::first_reads_t cu_first;
  timd_fetch_pkg::first_reads_t staged_first;
  logic [1:0]       staged_tag;
  timd_fetch_pkg::after_first_t cu_after;
  logic             fetch_busy;
  logic [1:0]       fetch_tag;

  timd_desc_in u_desc_in (
    .clk           (clk),
    .rst           (rst_desc),
    .port_open     (port_open),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .recon_count   (recon_count),
    .lb_count      (lb_count),
    .ctu_count     (ctu_count),
    .held_ctus     (held_ctus),
    .back_idle     (back_idle),
    .table_shift   (table_shift),
    .table_beat    (table_beat),
    .cu_present    (cu_present),
    .cu_valid      (cu_valid),
    .cu_load       (cu_load),
    .cu_take       (cu_take),
    .cu_job        (cu_job),
    .cu_bx0        (cu_bx0),
    .cu_by0        (cu_by0),
    .cu_tag        (cu_tag),
    .cu_lo         (cu_lo),
    .cu_hi         (cu_hi),
    .cu_plan       (cu_plan),
    .cu_staged     (cu_staged),
    .cu_first      (cu_first),
    .staged_first  (staged_first),
    .staged_tag    (staged_tag),
    .cu_after      (cu_after)
  );

  logic [1023:0]         written;
  logic [3:0]            bank_read_en;
  logic [3:0][7:0]       bank_read_addr;
  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [3:0][7:0]       bank_addr;
  logic [3:0][159:0]     bank_wdata;
  logic [3:0][159:0]     bank_rdata;

  timd_recon_in u_recon_in (
    .clk         (clk),
    .rst         (rst_recon),
    .port_open   (port_open),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .recon_addr  (recon_addr),
    .recon_first (recon_first),
    .ctu_count   (ctu_count),
    .held_ctus   (held_ctus),
    .fetch_busy  (fetch_busy),
    .fetch_tag   (fetch_tag),
    .recon_count (recon_count),
    .written     (written),
    .read_en     (bank_read_en),
    .read_addr   (bank_read_addr),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata)
  );

  logic [511:0]          stored;
  logic [1:0]            lb_read_en;
  logic [1:0][7:0]       lb_read_addr;
  logic [1:0]            lb_ce;
  logic [1:0]            lb_we;
  logic [1:0][7:0]       lb_word;
  logic [1:0][63:0]      lb_wdata;
  logic [1:0][63:0]      lb_rdata;

  timd_lb_in u_lb_in (
    .clk         (clk),
    .rst         (rst_lb),
    .port_open   (port_open),
    .lb_valid    (lb_valid),
    .lb_ready    (lb_ready),
    .lb_data     (lb_data[39:0]),
    .lb_addr     (lb_addr),
    .lb_last     (lb_last),
    .ctu_count   (ctu_count),
    .held_ctus   (held_ctus),
    .fetch_busy  (fetch_busy),
    .fetch_tag   (fetch_tag),
    .lb_count    (lb_count),
    .stored      (stored),
    .read_en     (lb_read_en),
    .read_addr   (lb_read_addr),
    .lb_ce       (lb_ce),
    .lb_we       (lb_we),
    .lb_word     (lb_word),
    .lb_wdata    (lb_wdata)
  );

  // MEMORIES
  timd_bank u_bank [3:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  timd_sram_256x64 u_lb_a (
    .clk   (clk),
    .ce    (lb_ce[0]),
    .we    (lb_we[0]),
    .addr  (lb_word[0]),
    .wdata (lb_wdata[0]),
    .rdata (lb_rdata[0])
  );

  timd_sram_256x64 u_lb_b (
    .clk   (clk),
    .ce    (lb_ce[1]),
    .we    (lb_we[1]),
    .addr  (lb_word[1]),
    .wdata (lb_wdata[1]),
    .rdata (lb_rdata[1])
  );

  // FETCH AND TEMPLATE STORE
  logic [1:0]            job_valid;
  job_t [1:0]            job_info;
  logic [1:0]            job_release;
  logic                  tsel;
  logic                  csel;
  sample_t [74:0]        t_row;
  sample_t [74:0]        t_col;
  sample_t [66:0]        c_row;
  sample_t [66:0]        c_col;
  logic                  tpl_slot;
  logic                  tpl_corner_we;
  logic [159:0]          tpl_corner_data;
  logic [7:0]            tpl_top_we;
  logic [159:0]          tpl_top_data;
  logic [7:0]            tpl_left_we;
  logic [159:0]          tpl_left_data;
  logic                  tpl_rd_en;
  logic                  tpl_rd_slot;
  logic [4:0]            tpl_rd_idx;
  logic [159:0]          tpl_rd_data;
  logic                  dp_idle;

  timd_fetch u_fetch (
    .clk             (clk),
    .rst             (rst_fetch),
    .scan_en         (scan_en),
    .cu_present      (cu_present),
    .cu_valid        (cu_valid),
    .cu_load         (cu_load),
    .cu_take         (cu_take),
    .cu_job          (cu_job),
    .cu_bx0          (cu_bx0),
    .cu_by0          (cu_by0),
    .cu_tag          (cu_tag),
    .cu_lo           (cu_lo),
    .cu_hi           (cu_hi),
    .cu_plan         (cu_plan),
    .cu_staged       (cu_staged),
    .cu_first        (cu_first),
    .staged_first    (staged_first),
    .staged_tag      (staged_tag),
    .cu_after        (cu_after),
    .busy            (fetch_busy),
    .busy_tag        (fetch_tag),
    .recon_map_count (recon_count),
    .written         (written),
    .lb_map_count    (lb_count),
    .stored          (stored),
    .bank_read_en    (bank_read_en),
    .bank_read_addr  (bank_read_addr),
    .bank_rdata      (bank_rdata),
    .lb_read_en      (lb_read_en),
    .lb_read_addr    (lb_read_addr),
    .lb_rdata        (lb_rdata),
    .tpl_slot        (tpl_slot),
    .tpl_corner_we   (tpl_corner_we),
    .tpl_corner_data (tpl_corner_data),
    .tpl_top_we      (tpl_top_we),
    .tpl_top_data    (tpl_top_data),
    .tpl_left_we     (tpl_left_we),
    .tpl_left_data   (tpl_left_data),
    .job_valid       (job_valid),
    .job_info        (job_info),
    .job_release     (job_release),
    .tsel            (tsel),
    .csel            (csel),
    .t_row           (t_row),
    .t_col           (t_col),
    .c_row           (c_row),
    .c_col           (c_col)
  );

  timd_template_store u_template_store (
    .clk         (clk),
    .rst         (rst_store),
    .scan_en     (scan_en),
    .wr_slot     (tpl_slot),
    .corner_we   (tpl_corner_we),
    .corner_data (tpl_corner_data),
    .top_we      (tpl_top_we),
    .top_data    (tpl_top_data),
    .left_we     (tpl_left_we),
    .left_data   (tpl_left_data),
    .slot_wcode  ({job_info[1].wcode, job_info[0].wcode}),
    .rd_en       (tpl_rd_en),
    .rd_slot     (tpl_rd_slot),
    .rd_idx      (tpl_rd_idx),
    .rd_data     (tpl_rd_data)
  );

  assign back_idle = !fetch_busy && job_valid == 2'b00 && dp_idle;

  // FILTER TABLE
  logic [31:0][3:0][5:0] coef;

  timd_filter_table u_filter_table (
    .clk     (clk),
    .rst     (rst_table),
    .scan_en (scan_en),
    .shift   (table_shift),
    .beat    (table_beat),
    .coef    (coef)
  );

  // DATAPATH
  logic        pred_valid_q;
  logic        pred_ready_g;
  logic [79:0] pred_data_q;
  logic        pred_last_q;

  assign pred_ready_g = pred_ready && port_open;
  assign pred_valid = pred_valid_q && port_open;
  assign pred_data = pred_data_q;
  assign pred_last = pred_last_q;

  // STEP
  logic            step_valid;
  logic            step_cu;
  logic            step_slot;
  logic            step_load;
  logic [1:0]      step_enable;
  logic [2:0]      step_task;
  logic [2:0]      step_count;
  logic [5:0]      step_x0;
  logic [5:0]      step_y0;
  logic [5:0]      step_x1;
  logic [5:0]      step_y1;
  logic            step_parity;
  logic [1:0]      step_wcode;
  logic [1:0]      step_hcode;
  logic            step_tok;
  logic [1:0]      step_pair;
  logic            step_pair_first;
  logic            step_pair_last;
  logic            step_second;
  logic            step_last;
  logic [1:0][7:0] step_param;
  logic            recon_we;
  logic            recon_entry;

  // SELECTION
  logic [1:0][7:0] best_param1;
  logic [1:0][7:0] best_param2;
  logic [1:0]      best_second;
  logic            best_final;
  logic            best_final_slot;
  logic            best_final_second;
  logic            result_valid;
  logic            result_slot;
  logic [23:0]     result_cost1;
  logic [23:0]     result_cost2;
  logic            result_second;
  logic [1:0]      blend;
  logic [1:0][3:0] delta;
  logic            beat_taken;

  timd_seq u_seq (
    .clk               (clk),
    .rst               (rst_seq),
    .job_valid         (job_valid),
    .job_info          (job_info),
    .job_release       (job_release),
    .tsel              (tsel),
    .csel              (csel),
    .dp_idle           (dp_idle),
    .tpl_rd_en         (tpl_rd_en),
    .tpl_rd_slot       (tpl_rd_slot),
    .tpl_rd_idx        (tpl_rd_idx),
    .recon_we          (recon_we),
    .recon_entry       (recon_entry),
    .best_param1       (best_param1),
    .best_param2       (best_param2),
    .best_second       (best_second),
    .best_final        (best_final),
    .best_final_slot   (best_final_slot),
    .best_final_second (best_final_second),
    .beat_taken        (beat_taken),
    .step_valid        (step_valid),
    .step_cu           (step_cu),
    .step_slot         (step_slot),
    .step_load         (step_load),
    .step_enable       (step_enable),
    .step_task         (step_task),
    .step_count        (step_count),
    .step_x0           (step_x0),
    .step_y0           (step_y0),
    .step_x1           (step_x1),
    .step_y1           (step_y1),
    .step_parity       (step_parity),
    .step_wcode        (step_wcode),
    .step_hcode        (step_hcode),
    .step_tok          (step_tok),
    .step_pair         (step_pair),
    .step_pair_first   (step_pair_first),
    .step_pair_last    (step_pair_last),
    .step_second       (step_second),
    .step_last         (step_last),
    .step_param_a      (step_param[0]),
    .step_param_b      (step_param[1])
  );

  // LINES OF THE PHASE
  sample_t [66:0] phase_row;
  sample_t [66:0] phase_col;

  timd_line_select u_line_select (
    .cu    (step_cu),
    .t_row (t_row),
    .t_col (t_col),
    .c_row (c_row),
    .c_col (c_col),
    .row   (phase_row),
    .col   (phase_col)
  );

  // BANKS A AND B
  logic [1:0][1:0]           beat_valid;
  sample_t [1:0][1:0][7:0]   beat_data;
  logic [1:0][1:0]           beat_half;
  logic [1:0][1:0]           beat_parity;
  logic [1:0][1:0]           beat_last;
  logic [1:0]                out_valid;
  logic [1:0]                out_cu;
  logic [1:0]                out_slot;
  logic [1:0]                out_tok;
  logic [1:0][1:0]           out_pair;
  logic [1:0]                out_pair_first;
  logic [1:0]                out_pair_last;
  logic [1:0]                out_second;
  logic [1:0]                cost_valid;
  logic [1:0][23:0]          cost_sum;
  logic [1:0][16:0]          cost_block;
  logic [1:0]                cost_slot;
  logic [1:0][1:0]           cost_pair;
  logic [1:0]                cost_pair_first;
  logic [1:0]                cost_pair_last;
  logic [1:0]                cost_second;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0][6:0]    window_base;
    sample_t [1:0][7:0] window;

    timd_ref_shift u_ref_shift (
      .clk         (clk),
      .rst         (rst_bank[b]),
      .scan_en     (scan_en),
      .load        (step_valid && step_load && step_enable[b]),
      .cu          (step_cu),
      .param       (step_param[b]),
      .wcode       (step_wcode),
      .hcode       (step_hcode),
      .row         (phase_row),
      .col         (phase_col),
      .window_base (window_base),
      .window      (window)
    );

    timd_pred_bank u_pred_bank (
      .clk             (clk),
      .rst             (rst_bank[b]),
      .scan_en         (scan_en),
      .step_valid      (step_valid),
      .step_cu         (step_cu),
      .step_slot       (step_slot),
      .step_enable     (step_enable[b]),
      .step_task       (step_task),
      .step_count      (step_count),
      .step_x0         (step_x0),
      .step_y0         (step_y0),
      .step_x1         (step_x1),
      .step_y1         (step_y1),
      .step_parity     (step_parity),
      .step_tok        (step_tok),
      .step_pair       (step_pair),
      .step_pair_first (step_pair_first),
      .step_pair_last  (step_pair_last),
      .step_second     (step_second),
      .step_last       (step_last),
      .param           (step_param[b]),
      .window_base     (window_base),
      .window          (window),
      .coef            (coef),
      .beat_valid      (beat_valid[b]),
      .beat_data       (beat_data[b]),
      .beat_half       (beat_half[b]),
      .beat_parity     (beat_parity[b]),
      .beat_last       (beat_last[b]),
      .out_valid       (out_valid[b]),
      .out_cu          (out_cu[b]),
      .out_slot        (out_slot[b]),
      .out_tok         (out_tok[b]),
      .out_pair        (out_pair[b]),
      .out_pair_first  (out_pair_first[b]),
      .out_pair_last   (out_pair_last[b]),
      .out_second      (out_second[b])
    );

    timd_satd u_satd (
      .clk             (clk),
      .rst             (rst_bank[b]),
      .scan_en         (scan_en),
      .beat_valid      (beat_valid[b]),
      .beat_data       (beat_data[b]),
      .beat_half       (beat_half[b]),
      .beat_parity     (beat_parity[b]),
      .step_valid      (out_valid[b]),
      .step_cu         (out_cu[b]),
      .step_slot       (out_slot[b]),
      .step_tok        (out_tok[b]),
      .step_pair       (out_pair[b]),
      .step_pair_first (out_pair_first[b]),
      .step_pair_last  (out_pair_last[b]),
      .step_second     (out_second[b]),
      .recon_we        (recon_we),
      .recon_entry     (recon_entry),
      .recon_data      (tpl_rd_data),
      .cost_valid      (cost_valid[b]),
      .cost_sum        (cost_sum[b]),
      .cost_block      (cost_block[b]),
      .cost_slot       (cost_slot[b]),
      .cost_pair       (cost_pair[b]),
      .cost_pair_first (cost_pair_first[b]),
      .cost_pair_last  (cost_pair_last[b]),
      .cost_second     (cost_second[b])
    );
  end

  // SELECTION AND WEIGHTS
  timd_best_two u_best_two (
    .clk             (clk),
    .rst             (rst_select),
    .job_info        (job_info),
    .cost_valid      (cost_valid[0]),
    .cost_slot       (cost_slot[0]),
    .cost_pair       (cost_pair[0]),
    .cost_pair_first (cost_pair_first[0]),
    .cost_pair_last  (cost_pair_last[0]),
    .cost_second     (cost_second[0]),
    .sum_a           (cost_sum[0]),
    .block_a         (cost_block[0]),
    .sum_b           (cost_sum[1]),
    .block_b         (cost_block[1]),
    .param1          (best_param1),
    .param2          (best_param2),
    .second          (best_second),
    .final_next      (best_final),
    .final_slot      (best_final_slot),
    .final_second    (best_final_second),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_cost1    (result_cost1),
    .result_cost2    (result_cost2),
    .result_second   (result_second)
  );

  timd_weight u_weight (
    .clk           (clk),
    .rst           (rst_select),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_cost1  (result_cost1),
    .result_cost2  (result_cost2),
    .result_second (result_second),
    .blend         (blend),
    .delta         (delta)
  );

  // BLEND AND PORT
  timd_blend u_blend (
    .clk          (clk),
    .rst          (rst_blend),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid[0]),
    .beat_first   (beat_data[0]),
    .beat_second  (beat_data[1]),
    .beat_last    (beat_last[0]),
    .step_valid   (out_valid[0]),
    .step_cu      (out_cu[0]),
    .step_slot    (out_slot[0]),
    .blend        (blend),
    .delta        (delta),
    .pred_ready_g (pred_ready_g),
    .pred_valid_q (pred_valid_q),
    .pred_data_q  (pred_data_q),
    .pred_last_q  (pred_last_q),
    .beat_taken   (beat_taken)
  );

`ifndef SYNTHESIS
  // FETCH ORDER ASSERTIONS
  // A job can reach the datapath before its fetch ends, so every read of a template block or of
  // the CU lines is checked against the writes of that job.
  logic [1:0]       check_job;
  logic [1:0][16:0] check_blocks;          // blocks written since the slot was released
  logic [1:0]       check_lines;           // CU lines complete
  logic [4:0]       check_units;
  logic [4:0]       check_position;
  logic [16:0]      check_write;
  logic             check_t_write;
  logic             check_c_write;

  assign check_units = 5'd1 << job_info[tpl_rd_slot].wcode;
  assign check_position = (tpl_rd_idx == 5'd0) ? 5'd0
                        : (tpl_rd_idx <= check_units) ? tpl_rd_idx
                        : tpl_rd_idx - check_units + 5'd8;
  assign check_write = {tpl_left_we, tpl_top_we, tpl_corner_we};
  assign check_t_write = (|u_fetch.t_row_we) || (|u_fetch.t_col_we) || u_fetch.corner_we[0];
  assign check_c_write = (|u_fetch.c_row_we) || (|u_fetch.c_col_we) || u_fetch.corner_we[1];

  always_ff @(posedge clk) begin
    check_job <= job_valid;
    for (int s = 0; s < 2; s++) begin
      if (rst_fetch || job_release[s]) begin
        check_blocks[s] <= '0;
      end else if (tpl_slot == 1'(s)) begin
        check_blocks[s] <= check_blocks[s] | check_write;
      end
      if (rst_fetch || (u_fetch.cu_take && u_fetch.next_slot == 1'(s))) begin
        check_lines[s] <= 1'b0;
      end else if (u_fetch.finish && u_fetch.work_slot == 1'(s)) begin
        check_lines[s] <= 1'b1;
      end
    end
  end

  // Icarus takes no variable first index here, so the slot's blocks are picked first.
  logic [16:0] check_slot_blocks;

  assign check_slot_blocks = check_blocks[tpl_rd_slot];

  always_ff @(posedge clk) begin
    if (!rst_fetch && !rst_seq) begin
      if (tpl_rd_en) begin
        assert (check_slot_blocks[check_position]
                || (tpl_slot == tpl_rd_slot && check_write[check_position]))
          else $error("template block %0d of slot %0d read before it was written", tpl_rd_idx, tpl_rd_slot);
      end
      if (step_valid && step_cu && step_load) begin
        assert (check_lines[step_slot])
          else $error("CU lines of slot %0d read before they were complete", step_slot);
      end
      for (int s = 0; s < 2; s++) begin
        if (u_fetch.work_slot == 1'(s)) begin
          assert (!(check_t_write && job_valid[s] && check_job[s]))
            else $error("template lines of slot %0d written after the job was raised", s);
          assert (!(check_c_write && check_lines[s]))
            else $error("CU lines of slot %0d written after they were complete", s);
          assert ((check_blocks[s] & check_write) == '0)
            else $error("template block of slot %0d written twice", s);
        end
      end
    end
  end
`endif

endmodule
