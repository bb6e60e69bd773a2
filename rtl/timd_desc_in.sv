// Descriptor port with packet decode, CTU count and the CU queue of two.
module timd_desc_in (
  input  logic                clk,
  input  logic                rst,
  input  logic                port_open,

  // DESCRIPTOR PORT
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  // CTU ORDERING
  input  logic [1:0]          recon_count,    // R at the reconstruction port
  input  logic [1:0]          lb_count,       // L at the line-buffer port
  output logic [1:0]          ctu_count,      // D
  output logic [3:0]          held_ctus,      // a CU of that CTU waits here
  input  logic                back_idle,      // no CU in fetch, slots or lanes

  // FILTER-TABLE PAYLOAD
  output logic                table_shift,
  output logic [63:0]         table_beat,

  // CU TO FETCH
  output logic                cu_present,     // a CU is offered, legal or not
  output logic                cu_valid,       // the offered CU is legal
  input  logic                cu_load,        // fetch registers the offered CU
  input  logic                cu_take,        // and starts it
  output timd_pkg::job_t      cu_job,
  output logic [4:0]          cu_bx0,
  output logic [4:0]          cu_by0,
  output logic [1:0]          cu_tag,
  output logic [3:0][4:0]     cu_lo,          // read range per line: t_row, t_col, c_row, c_col
  output logic [3:0][4:0]     cu_hi,
  output timd_fetch_pkg::plan_t cu_plan,
  output logic                cu_staged,      // the offered CU has not been queued
  output timd_fetch_pkg::first_reads_t cu_first,
  output timd_fetch_pkg::first_reads_t staged_first,   // header register copy of cu_first
  output logic [1:0]          staged_tag,              // header register copy of cu_tag
  output timd_fetch_pkg::after_first_t cu_after
);

  typedef enum logic [2:0] {
    BEAT_CU_HEAD,
    BEAT_CU_MODES,
    BEAT_TABLE_HEAD,
    BEAT_TABLE_PAYLOAD,
    BEAT_CTU_START,
    BEAT_UNKNOWN
  } beat_t;

  typedef enum logic [1:0] {
    EXPECT_HEAD,
    EXPECT_MODES,
    EXPECT_PAYLOAD
  } expect_t;

  typedef struct packed {
    timd_pkg::job_t         job;
    logic [4:0]             bx0;
    logic [4:0]             by0;
    logic [1:0]             tag;
    logic [3:0][4:0]        lo;
    logic [3:0][4:0]        hi;
    timd_fetch_pkg::first_reads_t first;
  } header_t;

  typedef struct packed {
    header_t                header;
    timd_fetch_pkg::plan_t  plan;
  } cu_record_t;

  // PORT REGISTER
  // Every input pin is captured each cycle. A beat moved at the last edge when it was valid and
  // the ready shown at that edge was high.
  logic        port_valid;
  logic        port_shown;
  logic [63:0] port_data;
  logic        ready_q;
  logic        port_moved;

  assign desc_ready = ready_q & port_open;

  always_ff @(posedge clk) begin
    port_valid <= desc_valid;
    port_shown <= desc_ready;
    port_data <= desc_data;
  end

  assign port_moved = port_valid & port_shown;

  // WAITING HEAD AND SKID
  // A CTU start or a filter-table header that may not pass yet is held here as a flag, since
  // neither carries data. Ready falls in the cycle in which it is seen, but the beat after it
  // may already have moved, so the skid register keeps that one beat until the head has passed.
  logic        wait_ctu;
  logic        wait_table;
  logic        waiting;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        beat_valid;
  beat_t       beat_kind;
  logic [63:0] beat_data;
  expect_t     expect_q;
  logic [3:0]  payload_left;

  assign waiting = wait_ctu || wait_table;
  assign beat_valid = !waiting && (skid_valid || port_moved);
  assign beat_data = skid_valid ? skid_data : port_data;

  // BEAT DECODE
  logic [1:0] head_kind;
  expect_t    expect_next;
  logic [3:0] payload_next;

  assign head_kind = beat_data[63:62];

  always_comb begin
    beat_kind = BEAT_UNKNOWN;
    expect_next = expect_q;
    payload_next = payload_left;
    case (expect_q)
      EXPECT_MODES: begin
        beat_kind = BEAT_CU_MODES;
        if (beat_valid) begin
          expect_next = EXPECT_HEAD;
        end
      end
      EXPECT_PAYLOAD: begin
        beat_kind = BEAT_TABLE_PAYLOAD;
        if (beat_valid) begin
          payload_next = payload_left - 4'd1;
          if (payload_left == 4'd1) begin
            expect_next = EXPECT_HEAD;
          end
        end
      end
      default: begin
        case (head_kind)
          2'd0: beat_kind = BEAT_CU_HEAD;
          2'd1: beat_kind = BEAT_TABLE_HEAD;
          2'd2: beat_kind = BEAT_CTU_START;
          default: beat_kind = BEAT_UNKNOWN;
        endcase
        if (beat_valid && head_kind == 2'd0) begin
          expect_next = EXPECT_MODES;
        end
        if (beat_valid && head_kind == 2'd1) begin
          expect_next = EXPECT_PAYLOAD;
          payload_next = 4'd12;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_q <= EXPECT_HEAD;
      payload_left <= 4'd0;
    end else begin
      expect_q <= expect_next;
      payload_left <= payload_next;
    end
  end

  // CU HEADER DECODE
  logic [4:0] head_bx0;
  logic [4:0] head_by0;
  logic [1:0] head_wcode;
  logic [1:0] head_hcode;
  logic [3:0] head_ncand;
  logic [1:0] head_top;
  logic [1:0] head_left;
  logic [3:0] head_right_units;
  logic [3:0] head_below_units;

  assign head_bx0 = beat_data[4:0];
  assign head_by0 = beat_data[9:5];
  assign head_wcode = beat_data[11:10];
  assign head_hcode = beat_data[13:12];
  assign head_ncand = beat_data[17:14];
  assign head_top = beat_data[19:18];
  assign head_left = beat_data[21:20];
  assign head_right_units = beat_data[25:22];
  assign head_below_units = beat_data[29:26];

  logic [1:0] top_depth;
  logic [1:0] left_depth;
  logic [5:0] width_units;
  logic [5:0] height_units;
  logic [5:0] span_units;
  logic       geometry_ok;

  assign top_depth = (head_top == 2'd3) ? 2'd2 : head_top;
  assign left_depth = (head_left == 2'd3) ? 2'd2 : head_left;
  assign width_units = 6'd1 << head_wcode;
  assign height_units = 6'd1 << head_hcode;
  assign span_units = width_units + height_units;
  assign geometry_ok = (head_ncand != 4'd0)
                     && (head_ncand <= 4'd8)
                     && ({1'b0, head_bx0} + width_units <= 6'd32)
                     && ({1'b0, head_by0} + height_units <= 6'd32);

  // AVAILABLE READ RANGES
  // Units of four samples along each line, counted from the unit that holds the line's corner.
  // A row ends at the right limit, the stored area (127 inside the CTU, 183 above it) or its length.
  function automatic logic [5:0] min3(logic [5:0] a, logic [5:0] b, logic [5:0] c);
    logic [5:0] ab;
    ab = (a < b) ? a : b;
    return (ab < c) ? ab : c;
  endfunction

  logic [5:0] right_reach;
  logic [5:0] below_reach;
  logic [5:0] stored_below;
  logic [5:0] t_row_stored;
  logic [5:0] c_row_stored;
  logic [3:0][4:0] range_lo;
  logic [3:0][4:0] range_hi;

  assign right_reach = width_units + 6'(head_right_units);
  assign below_reach = height_units + 6'(head_below_units);
  assign stored_below = 6'd32 - 6'(head_by0);
  assign t_row_stored = ((head_by0 >= 5'd2) ? 6'd32 : 6'd46) - 6'(head_bx0);
  assign c_row_stored = ((head_by0 >= 5'd1) ? 6'd32 : 6'd46) - 6'(head_bx0);

  always_comb begin
    logic [4:0] t_row_end;
    logic [4:0] t_col_end;
    logic [4:0] c_row_end;
    logic [4:0] c_col_end;
    t_row_end = 5'(min3(right_reach, t_row_stored, span_units + 6'd2)) + 5'd2;
    t_col_end = 5'(min3(below_reach, stored_below, span_units + 6'd2)) + 5'd2;
    c_row_end = 5'(min3(right_reach, c_row_stored, span_units + 6'd1)) + 5'd1;
    c_col_end = 5'(min3(below_reach, stored_below, span_units + 6'd1)) + 5'd1;
    range_lo = '0;
    range_hi = '0;
    if (top_depth == 2'd2) begin
      range_lo[0] = 5'd2 - 5'(left_depth);
      range_hi[0] = t_row_end;
    end
    if (left_depth == 2'd2) begin
      range_lo[1] = (top_depth == 2'd0) ? 5'd2 : 5'd1;
      range_hi[1] = t_col_end;
    end
    if (top_depth != 2'd0) begin
      range_lo[2] = (left_depth == 2'd0) ? 5'd1 : 5'd0;
      range_hi[2] = c_row_end;
    end
    if (left_depth != 2'd0) begin
      range_lo[3] = 5'd1;
      range_hi[3] = c_col_end;
    end
  end

  // HEADER REGISTER
  logic            header_valid;
  logic            header_ok;
  header_t         header;
  logic [1:0]      header_top;
  logic [1:0]      header_left;
  logic [1:0]      ctu_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else if (beat_valid && beat_kind == BEAT_CU_HEAD) begin
      header_valid <= 1'b1;
    end else if (beat_valid && beat_kind == BEAT_CU_MODES) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_kind == BEAT_CU_HEAD) begin
      header_ok <= geometry_ok;
      header.job.wcode <= head_wcode;
      header.job.hcode <= head_hcode;
      header.job.ncand <= head_ncand;
      header.job.modes <= '0;
      header.job.tpl_corner <= (top_depth != 2'd0) && (left_depth != 2'd0);
      header.job.tpl_top <= top_depth != 2'd0;
      header.job.tpl_left <= left_depth != 2'd0;
      // On the CTU's top edge the top blocks come from u_lb_b behind the template lines, so the
      // left blocks are read first to give those words more time.
      header.job.tpl_left_first <= (head_by0 == 5'd0) && (top_depth != 2'd0) && (left_depth != 2'd0);
      header.bx0 <= head_bx0;
      header.by0 <= head_by0;
      header.tag <= ctu_count_q;
      header.lo <= range_lo;
      header.hi <= range_hi;
      header.first <= timd_fetch_pkg::first_reads(head_bx0, head_by0, top_depth, left_depth);
      header_top <= top_depth;
      header_left <= left_depth;
    end
  end

  // CANDIDATE MODES
  // The second beat of a CU never waits in the skid, since only a CTU start or a table header
  // waits and neither is followed by one. It is therefore read from the port register alone,
  // which keeps the skid multiplexer off the path into the fetch.
  logic       modes_ok;
  cu_record_t staged;
  logic       staged_valid;

  always_comb begin
    modes_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < header.job.ncand) begin
        if (port_data[7 * k +: 7] < 7'd2 || port_data[7 * k +: 7] > 7'd66) begin
          modes_ok = 1'b0;
        end
      end
    end
  end

  // The fetch plan depends on the first beat alone, so it is worked out while the second arrives.
  always_comb begin
    staged.header = header;
    staged.header.job.modes = port_data[55:0];
    staged.plan = timd_fetch_pkg::make_plan(header.bx0, header.by0, header.job.wcode, header.job.hcode,
                                            header_top, header_left, header.lo, header.hi);
  end

  logic staged_here;

  assign staged_here = port_moved && expect_q == EXPECT_MODES;
  assign staged_valid = staged_here && header_ok && modes_ok;

  // CU QUEUE
  // A CU goes straight to the fetch when the queue is empty and the fetch is free. The entry is
  // written with every second beat, and only the count depends on the CU being legal.
  cu_record_t [1:0] queue;
  logic [1:0]       queue_count;
  logic             write_pointer;
  logic             read_pointer;
  logic             queue_push;
  logic             queue_pop;
  logic [1:0]       queue_count_next;

  assign cu_present = (queue_count != 2'd0) || staged_here;
  assign cu_valid = (queue_count != 2'd0) || staged_valid;
  assign queue_pop = cu_load && (queue_count != 2'd0);
  assign queue_push = staged_valid && !(cu_take && queue_count == 2'd0);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      write_pointer <= write_pointer ^ queue_push;
      read_pointer <= read_pointer ^ queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_here) begin
      queue[write_pointer] <= staged;
    end
  end

  cu_record_t out_record;

  assign out_record = (queue_count != 2'd0) ? queue[read_pointer] : staged;
  assign cu_job = out_record.header.job;
  assign cu_bx0 = out_record.header.bx0;
  assign cu_by0 = out_record.header.by0;
  assign cu_tag = out_record.header.tag;
  assign cu_lo = out_record.header.lo;
  assign cu_hi = out_record.header.hi;
  assign cu_plan = out_record.plan;
  assign cu_first = out_record.header.first;
  assign cu_staged = queue_count == 2'd0;
  assign staged_first = header.first;
  assign staged_tag = header.tag;
  assign cu_after = timd_fetch_pkg::after_first(header.bx0, header.by0, header.lo, header.hi);

  always_comb begin
    held_ctus = '0;
    if (header_valid) begin
      held_ctus[header.tag] = 1'b1;
    end
    if (queue_count != 2'd0) begin
      held_ctus[queue[read_pointer].header.tag] = 1'b1;
    end
    if (queue_count == 2'd2) begin
      held_ctus[queue[!read_pointer].header.tag] = 1'b1;
    end
  end

  // PACKET HEADS THAT WAIT
  // A CTU start passes when both other streams have reached the current CTU, and a filter-table
  // header when no CU is left ahead of it in this unit, in the fetch or in the lanes.
  logic ctu_start_ok;
  logic table_load_ok;
  logic ctu_start_pass;
  logic wait_ctu_next;
  logic wait_table_next;

  assign ctu_start_ok = (recon_count == ctu_count_q) && (lb_count == ctu_count_q);
  assign table_load_ok = !header_valid && (queue_count == 2'd0) && back_idle;
  assign ctu_start_pass = ctu_start_ok && (wait_ctu || (beat_valid && beat_kind == BEAT_CTU_START));
  assign wait_ctu_next = !ctu_start_ok && (wait_ctu || (beat_valid && beat_kind == BEAT_CTU_START));
  assign wait_table_next = !table_load_ok && (wait_table || (beat_valid && beat_kind == BEAT_TABLE_HEAD));

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_count_q <= 2'd0;
      wait_ctu <= 1'b0;
      wait_table <= 1'b0;
    end else begin
      ctu_count_q <= ctu_count_q + 2'(ctu_start_pass);
      wait_ctu <= wait_ctu_next;
      wait_table <= wait_table_next;
    end
  end

  assign ctu_count = ctu_count_q;

  // A beat that moves while a head waits or the skid is read goes into the skid.
  logic skid_next;

  assign skid_next = port_moved ? (waiting || skid_valid) : (skid_valid && waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_moved) begin
      skid_data <= port_data;
    end
  end

  // FILTER-TABLE PAYLOAD
  assign table_shift = beat_valid && beat_kind == BEAT_TABLE_PAYLOAD;
  assign table_beat = beat_data;

  // READY
  // Ready is registered, so every beat that can move at the next edge must find room: the
  // second beat of a CU may follow a CU head that is in the port register or that moves at
  // this edge unseen, and needs room in the CU queue. A CU still being decoded counts as pushed.
  logic [1:0] queue_room_count;
  logic       modes_possible;
  logic       ready_next;

  assign queue_room_count = queue_count + 2'(staged_here) - 2'(queue_pop);
  assign modes_possible = (expect_next == EXPECT_MODES) || (expect_next == EXPECT_HEAD && desc_ready);
  assign ready_next = !wait_ctu_next && !wait_table_next && !skid_next
                   && !(modes_possible && queue_room_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

`ifndef SYNTHESIS
  // SKID CHECK
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(port_moved && waiting && skid_valid))
        else $error("descriptor beat moved with a head waiting and the skid full");
      assert (!(expect_q == EXPECT_MODES && (waiting || skid_valid)))
        else $error("second beat of a CU expected behind a waiting head or the skid");
    end
  end
`endif

endmodule
