// Every CU step that does not load a reference finds one built from its own arguments in the same job.
module timd_seq_reload_proof
  import timd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      job_valid,
  input  job_t [1:0]      job_info,
  input  logic            beat_taken,
  input  logic            cost_valid,
  input  logic            cost_slot,
  input  logic            cost_pair_first,
  input  logic            cost_pair_last,
  input  logic            cost_second,
  input  logic [7:0]      new_param1,
  input  logic [7:0]      new_param2
);

  // SEQUENCER AND SELECTOR
  logic [1:0]      job_release;
  logic            tsel;
  logic            csel;
  logic [1:0][7:0] best_param1;
  logic [1:0][7:0] best_param2;
  logic [1:0]      best_second;
  logic            best_final;
  logic            best_final_slot;
  logic            best_final_second;
  logic            step_valid;
  logic            step_cu;
  logic            step_slot;
  logic            step_load;
  logic [1:0]      step_enable;
  logic [1:0]      step_wcode;
  logic [1:0]      step_hcode;
  logic            step_tok;
  logic            step_pair_last;
  logic [1:0][7:0] step_param;

  timd_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .job_valid         (job_valid),
    .job_info          (job_info),
    .job_release       (job_release),
    .tsel              (tsel),
    .csel              (csel),
    .dp_idle           (),
    .tpl_rd_en         (),
    .tpl_rd_slot       (),
    .tpl_rd_idx        (),
    .recon_we          (),
    .recon_entry       (),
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
    .step_task         (),
    .step_count        (),
    .step_x0           (),
    .step_y0           (),
    .step_x1           (),
    .step_y1           (),
    .step_parity       (),
    .step_wcode        (step_wcode),
    .step_hcode        (step_hcode),
    .step_tok          (step_tok),
    .step_pair         (),
    .step_pair_first   (),
    .step_pair_last    (step_pair_last),
    .step_second       (),
    .step_last         (),
    .step_param_a      (step_param[0]),
    .step_param_b      (step_param[1])
  );

  // The selector writes the outputs of a slot only at the last cost pair of its job, with any
  // parameters, and marks a second candidate after any pair but a lone first one.
  assign best_final = cost_valid && cost_pair_last;
  assign best_final_slot = cost_slot;
  assign best_final_second = !cost_pair_first || cost_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_param1 <= '0;
      best_param2 <= '0;
      best_second <= 2'b00;
    end else if (best_final) begin
      best_param1[best_final_slot] <= new_param1;
      best_param2[best_final_slot] <= new_param2;
      best_second[best_final_slot] <= best_final_second;
    end
  end

  // HISTORY OF THE INPUTS
  logic            started = 1'b0;
  logic [1:0]      job_valid_q;
  job_t [1:0]      job_info_q;
  logic [1:0]      release_q;
  logic            rst_q;
  logic [1:0]      template_finished;     // last template step of the job issued
  logic [1:0]      selected;              // selection of the job written

  always_ff @(posedge clk) begin
    started <= 1'b1;
    job_valid_q <= job_valid;
    job_info_q <= job_info;
    release_q <= job_release;
    rst_q <= rst;
    for (int s = 0; s < 2; s++) begin
      if (rst || job_release[s]) begin
        template_finished[s] <= 1'b0;
        selected[s] <= 1'b0;
      end else begin
        if (step_valid && !step_cu && step_tok && step_pair_last && step_slot == 1'(s)) begin
          template_finished[s] <= 1'b1;
        end
        if (best_final && best_final_slot == 1'(s)) begin
          selected[s] <= 1'b1;
        end
      end
    end
  end

  // ENVIRONMENT OF THE SEQUENCER
  // These hold for the fetch and the SATD pipeline: a job is written only into a free slot,
  // a slot is freed only by its release or a reset, and the last cost pair of a job reaches the
  // selector once, after the last template step of that job.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    for (int s = 0; s < 2; s++) begin
      if (started && job_valid_q[s]) begin
        assume (job_info[s] == job_info_q[s]);
      end
      if (started && rst_q) begin
        assume (!job_valid[s]);
      end else if (started && job_valid_q[s] && !job_valid[s]) begin
        assume (release_q[s]);
      end
    end
    if (best_final) begin
      assume (job_valid[best_final_slot] && template_finished[best_final_slot] && !selected[best_final_slot]);
    end
  end

  // REFERENCE HELD BY EACH BANK
  logic [1:0]      load;
  logic [1:0]      held_live;             // no release of the held job since the load
  logic [1:0]      held_cu;
  logic [1:0]      held_slot;
  logic [1:0][1:0] held_wcode;
  logic [1:0][1:0] held_hcode;
  logic [1:0][7:0] held_param;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign load[b] = step_valid && step_load && step_enable[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        held_live[b] <= 1'b0;
      end else if (load[b]) begin
        held_live[b] <= 1'b1;
        held_cu[b] <= step_cu;
        held_slot[b] <= step_slot;
        held_wcode[b] <= step_wcode;
        held_hcode[b] <= step_hcode;
        held_param[b] <= step_param[b];
      end else if (job_release[held_slot[b]]) begin
        held_live[b] <= 1'b0;
      end
    end

    always_comb begin
      if (started && !rst && step_valid && step_cu && step_enable[b] && !load[b]) begin
        assert (held_live[b]);
        assert (held_cu[b] == step_cu);
        assert (held_slot[b] == step_slot);
        assert (held_wcode[b] == step_wcode);
        assert (held_hcode[b] == step_hcode);
        assert (held_param[b] == step_param[b]);
      end
    end
  end

  // STEPS THAT KEEP THEIR REFERENCE
  always_comb begin
    if (started && !rst) begin
      cover (step_valid && step_cu && !step_load && step_enable == 2'b11);
      cover (step_valid && step_cu && !step_load && held_cu == 2'b11 && job_release == 2'b00 && release_q != 2'b00);
    end
  end

  // LINES OF THE STEP
  always_comb begin
    if (started && !rst && step_valid && step_cu) begin
      assert (csel == step_slot);
    end
  end

endmodule
