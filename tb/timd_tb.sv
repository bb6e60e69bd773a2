module timd_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import timd_pkg::*;

  // CASE SIZES
  localparam int DESC_DEPTH = 16384;
  localparam int RECON_DEPTH = 32768;
  localparam int LB_DEPTH = 16384;
  localparam int PRED_DEPTH = 32768;
  localparam int CU_DEPTH = 8192;
  localparam int CTU_DEPTH = 1024;

  // TIMING OF THE BENCH
  localparam int RESET_EDGES = 8;          // rst_n low for exactly this many rising edges
  localparam int GATE_EDGE = 4;            // handshakes are closed from this edge after the fall
  localparam int OPEN_EDGE = 6;            // the port gate opens at this edge after the rise
  localparam int QUIET_CYCLES = 20;
  localparam int LATENCY_QUIET_CYCLES = 2;  // between measured CUs of the latency run
  localparam int DRAIN_CYCLES = 256;
  localparam int WATCHDOG_DEFAULT = 5000;  // cycles without any transfer

  // LATENCY LIMIT
  localparam int LATENCY_LIMIT = 26 + 192 / LANES;
  localparam int RATE_ALLOWANCE = 4;       // cycles over one beat a cycle for a back-to-back stream

  // LATENCY CLASSES
  localparam int CLASS_INTERIOR = 0;
  localparam int CLASS_TOP = 1;
  localparam int CLASS_LEFT = 2;
  localparam int CLASS_CORNER = 3;
  localparam int CLASS_X4 = 4;
  localparam int CLASS_Y4 = 5;
  localparam int CLASS_4_4 = 6;
  localparam int CLASS_0_4 = 7;
  localparam int CLASS_4_0 = 8;
  localparam int CLASSES = 9;

  // RANDOM STREAMS
  localparam int RANDOM_DESC = 0;
  localparam int RANDOM_RECON = 1;
  localparam int RANDOM_LB = 2;
  localparam int RANDOM_READY = 3;
  localparam int RANDOM_RESET = 4;
  localparam int RANDOM_STREAMS = 5;

  // READY MODES
  localparam int READY_RANDOM = 0;
  localparam int READY_STALL = 1;
  localparam int READY_HIGH = 2;

  // PORTS
  logic          clk;
  logic          rst_n;
  logic          desc_valid;
  logic          desc_ready;
  logic [63:0]   desc_data;
  logic          recon_valid;
  logic          recon_ready;
  logic [159:0]  recon_data;
  logic [9:0]    recon_addr;
  logic          recon_first;
  logic          lb_valid;
  logic          lb_ready;
  logic [63:0]   lb_data;
  logic [8:0]    lb_addr;
  logic          lb_last;
  logic          pred_valid;
  logic          pred_ready;
  logic [79:0]   pred_data;
  logic          pred_last;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  timd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .recon_addr  (recon_addr),
    .recon_first (recon_first),
    .lb_valid    (lb_valid),
    .lb_ready    (lb_ready),
    .lb_data     (lb_data),
    .lb_addr     (lb_addr),
    .lb_last     (lb_last),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .pred_last   (pred_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          watchdog_limit;
  int          recon_delay;
  int          inject_beat;
  int          ready_mode;
  bit          back_to_back;
  bit          streams_in_turn;         // recon after the first CTU start, line buffer after recon
  int          quiet_cycles;

  // CASE
  string        case_name;
  logic [67:0]  desc_mem [DESC_DEPTH];
  logic [171:0] recon_mem [RECON_DEPTH];
  logic [75:0]  lb_mem [LB_DEPTH];
  logic [83:0]  pred_mem [PRED_DEPTH];
  logic [31:0]  meta_mem [4];
  int           desc_count;
  int           recon_count;
  int           lb_count;
  int           pred_count;
  int           cu_count;

  // DESCRIPTOR WALK
  int desc_ctu [DESC_DEPTH];           // CTU starts ahead of the beat
  int desc_output [DESC_DEPTH];        // expected output beats ahead of the beat
  bit desc_packet_start [DESC_DEPTH];
  int cu_head [CU_DEPTH];              // descriptor beat of each legal CU
  int cu_first_beat [CU_DEPTH];
  int cu_beats [CU_DEPTH];
  int recon_upto [CTU_DEPTH];          // recon beats of CTUs up to the index
  int lb_upto [CTU_DEPTH];             // line-buffer beats of loads up to the index

  // MONITOR STATE
  int          cycle;
  int          case_start_cycle;
  int          low_edges;
  int          high_edges;
  bit          release_watch;
  bit          reset_seen;
  int          idle_cycles;
  int          desc_moved;
  int          recon_moved;
  int          lb_moved;
  int          out_count;
  int          out_cu;
  bit          pred_waiting;
  logic [80:0] pred_held;

  // LATENCY AND THROUGHPUT
  bit measure_open;
  int measure_head;
  int measure_start;
  int measure_beat;
  int measure_total;
  int latency_count;
  int latency_worst;
  int last_count;
  int last_first_cycle;
  int last_latest_cycle;
  int latency_over;
  int latency_worst_head;
  int class_count [CLASSES];
  int class_worst [CLASSES];
  int class_worst_head [CLASSES];
  int class_over [CLASSES];
  int recon_first_move;
  int recon_last_move;
  int lb_first_move;
  int lb_last_move;

  // TRAFFIC CONTROL
  bit          started;                 // first reset done, output port watched
  int          generation;
  bit          inputs_done;
  bit          draining;
  int unsigned random_state [RANDOM_STREAMS];
  bit          stall_low;
  int          stall_left;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // RANDOM NUMBERS
  // A private xorshift generator per stream keeps every run repeatable from +seed alone.
  function automatic int unsigned draw(input int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int unsigned pick(input int stream, input int unsigned range);
    return draw(stream) % range;
  endfunction

  function automatic logic [63:0] junk64(input int stream);
    return {draw(stream), draw(stream)};
  endfunction

  function automatic int gap_cycles(input int stream);
    int unsigned roll;
    roll = pick(stream, 100);
    if (roll < 50) return 0;
    if (roll < 95) return 1 + pick(stream, 4);
    return 8 + pick(stream, 40);
  endfunction

  // DESCRIPTOR DECODE
  function automatic bit cu_legal(input logic [63:0] head, input logic [63:0] modes);
    int ncand;
    int mode;
    ncand = int'(head[17:14]);
    if (ncand == 0 || ncand > 8) return 0;
    for (int k = 0; k < ncand; k++) begin
      mode = int'(modes[7*k +: 7]);
      if (mode < 2 || mode > 66) return 0;
    end
    if (4 * int'(head[4:0]) + (4 << head[11:10]) > 128) return 0;
    if (4 * int'(head[9:5]) + (4 << head[13:12]) > 128) return 0;
    return 1;
  endfunction

  function automatic string cu_text(input int head);
    logic [63:0] beat;
    beat = desc_mem[head][63:0];
    return $sformatf("%0dx%0d CU at (%0d, %0d)", 4 << beat[11:10], 4 << beat[13:12],
                     4 * int'(beat[4:0]), 4 * int'(beat[9:5]));
  endfunction

  function automatic string codes_text(input int head);
    logic [63:0] beat;
    beat = desc_mem[head][63:0];
    return $sformatf("top_rows %0d left_cols %0d right_units %0d below_units %0d", beat[19:18], beat[21:20],
                     beat[25:22], beat[29:26]);
  endfunction

  function automatic int latency_class(input int head);
    int x0;
    int y0;
    x0 = 4 * int'(desc_mem[head][4:0]);
    y0 = 4 * int'(desc_mem[head][9:5]);
    if (x0 >= 8 && y0 >= 8) return CLASS_INTERIOR;
    if (y0 == 0 && x0 >= 8) return CLASS_TOP;
    if (x0 == 0 && y0 >= 8) return CLASS_LEFT;
    if (x0 == 4 && y0 >= 8) return CLASS_X4;
    if (y0 == 4 && x0 >= 8) return CLASS_Y4;
    if (x0 == 0 && y0 == 0) return CLASS_CORNER;
    if (x0 == 4 && y0 == 4) return CLASS_4_4;
    if (x0 == 0) return CLASS_0_4;
    return CLASS_4_0;
  endfunction

  function automatic string class_name(input int index);
    case (index)
      CLASS_INTERIOR: return "interior";
      CLASS_TOP: return "top edge";
      CLASS_LEFT: return "left edge";
      CLASS_CORNER: return "CTU corner";
      CLASS_X4: return "x0 = 4";
      CLASS_Y4: return "y0 = 4";
      CLASS_4_4: return "(4, 4)";
      CLASS_0_4: return "(0, 4)";
      default: return "(4, 0)";
    endcase
  endfunction

  // CASE LOADING
  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    case_name = name;
    require_file(case_path(name, "meta"));
    require_file(case_path(name, "desc"));
    require_file(case_path(name, "recon"));
    require_file(case_path(name, "lb"));
    require_file(case_path(name, "pred"));
    for (int i = 0; i < 4; i++) meta_mem[i] = '1;
    $readmemh(case_path(name, "meta"), meta_mem);
    if ($isunknown({meta_mem[0], meta_mem[1], meta_mem[2], meta_mem[3]}) || meta_mem[3] == '1)
      fail($sformatf("case %s: meta file is incomplete", name));
    desc_count = int'(meta_mem[0]);
    recon_count = int'(meta_mem[1]);
    lb_count = int'(meta_mem[2]);
    pred_count = int'(meta_mem[3]);
    if (desc_count > DESC_DEPTH || recon_count > RECON_DEPTH || lb_count > LB_DEPTH || pred_count > PRED_DEPTH)
      fail($sformatf("case %s: %0d/%0d/%0d/%0d lines exceed the bench's depth", name,
                     desc_count, recon_count, lb_count, pred_count));
    // Every line is preset to a value with reserved bits set, so that a short or long file shows.
    for (int i = 0; i < DESC_DEPTH; i++) desc_mem[i] = '1;
    for (int i = 0; i < RECON_DEPTH; i++) recon_mem[i] = '1;
    for (int i = 0; i < LB_DEPTH; i++) lb_mem[i] = '1;
    for (int i = 0; i < PRED_DEPTH; i++) pred_mem[i] = '1;
    $readmemh(case_path(name, "desc"), desc_mem);
    $readmemh(case_path(name, "recon"), recon_mem);
    $readmemh(case_path(name, "lb"), lb_mem);
    $readmemh(case_path(name, "pred"), pred_mem);
    for (int i = 0; i < desc_count; i++)
      if ($isunknown(desc_mem[i]) || desc_mem[i][67:66] != 0) fail($sformatf("case %s: bad or missing desc line %0d", name, i));
    for (int i = 0; i < recon_count; i++)
      if ($isunknown(recon_mem[i]) || recon_mem[i][171] != 0) fail($sformatf("case %s: bad or missing recon line %0d", name, i));
    for (int i = 0; i < lb_count; i++)
      if ($isunknown(lb_mem[i]) || lb_mem[i][75:74] != 0) fail($sformatf("case %s: bad or missing lb line %0d", name, i));
    for (int i = 0; i < pred_count; i++)
      if ($isunknown(pred_mem[i]) || pred_mem[i][83:81] != 0) fail($sformatf("case %s: bad or missing pred line %0d", name, i));
    if ((desc_count > 0 && desc_count < DESC_DEPTH && desc_mem[desc_count] != '1) ||
        (recon_count > 0 && recon_count < RECON_DEPTH && recon_mem[recon_count] != '1) ||
        (lb_count > 0 && lb_count < LB_DEPTH && lb_mem[lb_count] != '1) ||
        (pred_count > 0 && pred_count < PRED_DEPTH && pred_mem[pred_count] != '1))
      fail($sformatf("case %s: a file has more lines than its meta count", name));
    walk_case();

    if (inject_beat >= 0 && inject_beat < pred_count) begin
      pred_mem[inject_beat][0] = !pred_mem[inject_beat][0];
      $display("case %s: expected beat %0d altered by +inject", name, inject_beat);
    end

    desc_moved = 0;
    recon_moved = 0;
    lb_moved = 0;
    out_count = 0;
    out_cu = 0;
    measure_open = 0;
    last_count = 0;
    inputs_done = 0;
    case_start_cycle = cycle;
    $display("case %s: %0d desc, %0d recon, %0d lb beats, %0d CUs, %0d output beats", name,
             desc_count, recon_count, lb_count, cu_count, pred_count);
  endtask

  // Packets are walked as the specification defines them, so that QUIET knows what comes before a beat and the
  // expected file is held to the CU sizes of its own descriptors.
  task automatic walk_case();
    int index;
    int length;
    int ctu;
    int beats;
    int seen;
    logic [1:0] kind;

    index = 0;
    ctu = 0;
    beats = 0;
    cu_count = 0;
    measure_total = 0;
    while (index < desc_count) begin
      kind = desc_mem[index][63:62];
      length = (kind == 2'd0) ? 2 : (kind == 2'd1) ? 13 : 1;
      if (index + length > desc_count)
        fail($sformatf("case %s: descriptor stream ends inside the packet at beat %0d", case_name, index));
      for (int k = 0; k < length; k++) begin
        desc_ctu[index + k] = ctu;
        desc_output[index + k] = beats;
        desc_packet_start[index + k] = (k == 0);
        if (k > 0 && desc_mem[index + k][65])
          fail($sformatf("case %s: MEASURE on beat %0d, which starts no packet", case_name, index + k));
      end
      if (kind == 2'd2) ctu++;
      if (ctu >= CTU_DEPTH) fail($sformatf("case %s: more than %0d CTUs", case_name, CTU_DEPTH - 1));
      if (kind == 2'd0 && cu_legal(desc_mem[index][63:0], desc_mem[index + 1][63:0])) begin
        if (cu_count >= CU_DEPTH) fail($sformatf("case %s: more than %0d CUs", case_name, CU_DEPTH));
        cu_head[cu_count] = index;
        cu_first_beat[cu_count] = beats;
        cu_beats[cu_count] = (4 << desc_mem[index][11:10]) * (4 << desc_mem[index][13:12]) / 8;
        beats += cu_beats[cu_count];
        cu_count++;
        if (desc_mem[index][65]) begin
          measure_total++;
          if (desc_mem[index][13:10] != 0 || desc_mem[index][17:14] != 8)
            fail($sformatf("case %s: MEASURE on beat %0d, which is not a 4x4 CU with eight candidates", case_name, index));
        end
      end else if (desc_mem[index][65]) begin
        fail($sformatf("case %s: MEASURE on beat %0d, which starts no legal CU", case_name, index));
      end
      index += length;
    end

    // expected file against its descriptors
    if (beats != pred_count)
      fail($sformatf("case %s: descriptors call for %0d output beats, pred file has %0d", case_name, beats, pred_count));
    for (int cu = 0; cu < cu_count; cu++)
      for (int b = 0; b < cu_beats[cu]; b++)
        if (pred_mem[cu_first_beat[cu] + b][80] != (b == cu_beats[cu] - 1))
          fail($sformatf("case %s: pred_last of expected beat %0d does not match CU %0d (%s)", case_name,
                         cu_first_beat[cu] + b, cu, cu_text(cu_head[cu])));

    // stream beats of each CTU
    for (int d = 0; d < CTU_DEPTH; d++) begin
      recon_upto[d] = recon_count;
      lb_upto[d] = lb_count;
    end
    lb_upto[0] = 0;
    seen = 0;
    for (int j = 0; j < recon_count; j++)
      if (recon_mem[j][170]) begin
        seen++;
        if (seen - 1 < CTU_DEPTH) recon_upto[seen - 1] = j;
      end
    seen = 0;
    for (int j = 0; j < lb_count; j++)
      if (lb_mem[j][73]) begin
        seen++;
        if (seen < CTU_DEPTH) lb_upto[seen] = j + 1;
      end
  endtask

  // MONITOR
  // The bench drives at the falling edge and samples a quarter period before the rising edge, so it never races
  // the design at the rising edge. A sample therefore shows what the next rising edge will take.
  task automatic to_sample_point();
    #(period_ns * 0.25 * 1ns);
  endtask

  always @(negedge clk) begin
    bit moved;
    logic [80:0] expected;
    logic [80:0] received;
    int difference;

    to_sample_point();
    cycle++;
    moved = 0;
    low_edges = rst_n ? 0 : low_edges + 1;
    high_edges = rst_n ? high_edges + 1 : 0;
    if (low_edges >= GATE_EDGE) reset_seen = 1;
    if (low_edges >= RESET_EDGES) release_watch = 1;

    // handshake outputs
    if (reset_seen && $isunknown({desc_ready, recon_ready, lb_ready, pred_valid}))
      fail($sformatf("unknown handshake output at cycle %0d: desc_ready %b recon_ready %b lb_ready %b pred_valid %b",
                     cycle, desc_ready, recon_ready, lb_ready, pred_valid));
    if (low_edges >= GATE_EDGE && {desc_ready, recon_ready, lb_ready, pred_valid} != 4'b0000)
      fail($sformatf("handshake open at rising edge %0d after rst_n fell: desc_ready %b recon_ready %b lb_ready %b pred_valid %b",
                     low_edges, desc_ready, recon_ready, lb_ready, pred_valid));

    // release after reset
    // The port gate opens at OPEN_EDGE (interface specification, section Reset) and the first transfer completes
    // at the next edge. The bench changes rst_n mid-cycle, where the synchronizer cannot resolve late, and holds
    // that edge exactly. Every case begins with a CTU start beat, offered before rst_n rises, which only the port
    // gate holds back.
    if (release_watch && rst_n && high_edges <= OPEN_EDGE && {desc_ready, recon_ready, lb_ready, pred_valid} != 4'b0000)
      fail($sformatf("handshake open for rising edge %0d after rst_n rose, but the gate opens at edge %0d: desc_ready %b recon_ready %b lb_ready %b pred_valid %b",
                     high_edges, OPEN_EDGE, desc_ready, recon_ready, lb_ready, pred_valid));
    if (release_watch && rst_n && high_edges == OPEN_EDGE + 1) begin
      if (desc_valid !== 1'b1)
        fail($sformatf("case %s: no descriptor beat waiting at rising edge %0d after rst_n rose", case_name, OPEN_EDGE + 1));
      if (desc_ready !== 1'b1)
        fail($sformatf("case %s: waiting descriptor beat not taken at rising edge %0d after rst_n rose, one after the gate opens",
                       case_name, OPEN_EDGE + 1));
      release_watch = 0;
    end

    // held output beat
    if (pred_waiting && rst_n) begin
      if (pred_valid !== 1'b1)
        fail($sformatf("case %s: pred_valid fell before expected beat %0d moved", case_name, out_count));
      if ({pred_last, pred_data} !== pred_held)
        fail($sformatf("case %s: output beat %0d changed while held: was last %b data %h, now last %b data %h",
                       case_name, out_count, pred_held[80], pred_held[79:0], pred_last, pred_data));
    end

    // input transfers
    if (desc_valid && desc_ready) begin
      moved = 1;
      if (desc_moved < desc_count && desc_mem[desc_moved][65] && rst_n) begin
        if (measure_open)
          fail($sformatf("case %s: measured beat %0d moved before the previous measured CU answered", case_name, desc_moved));
        measure_open = 1;
        measure_head = desc_moved;
        measure_start = cycle;
        measure_beat = desc_output[desc_moved];
      end
      desc_moved++;
    end
    if (recon_valid && recon_ready) begin
      moved = 1;
      if (recon_moved == 0) recon_first_move = cycle;
      recon_last_move = cycle;
      recon_moved++;
    end
    if (lb_valid && lb_ready) begin
      moved = 1;
      if (lb_moved == 0) lb_first_move = cycle;
      lb_last_move = cycle;
      lb_moved++;
    end

    // latency of a measured CU
    if (measure_open && pred_valid && out_count == measure_beat) begin
      int latency;
      int group;
      measure_open = 0;
      latency = cycle - measure_start;
      group = latency_class(measure_head);
      latency_count++;
      class_count[group]++;
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_head = measure_head;
      end
      if (latency > class_worst[group]) begin
        class_worst[group] = latency;
        class_worst_head[group] = measure_head;
      end
      if (latency > LATENCY_LIMIT) begin
        latency_over++;
        class_over[group]++;
      end
      if (latency > LATENCY_LIMIT)
        $display("latency of the %s, %s: %0d cycles, over", cu_text(measure_head), codes_text(measure_head), latency);
      else
        $display("latency of the %s, %s: %0d cycles", cu_text(measure_head), codes_text(measure_head), latency);
    end

    // output transfers
    if (pred_valid && pred_ready) begin
      moved = 1;
      received = {pred_last, pred_data};
      if (out_count >= pred_count)
        fail($sformatf("case %s: extra output beat after all %0d expected beats: last %b data %h",
                       case_name, pred_count, pred_last, pred_data));
      expected = pred_mem[out_count][80:0];
      if (received !== expected) begin
        difference = 0;
        for (int i = 7; i >= 0; i--)
          if (received[10*i +: 10] !== expected[10*i +: 10]) difference = i;
        fail($sformatf("case %s: output beat %0d (beat %0d of %0d of CU %0d, %s): expected last %b data %h, got last %b data %h, first difference in sample %0d",
                       case_name, out_count, out_count - cu_first_beat[out_cu], cu_beats[out_cu], out_cu,
                       cu_text(cu_head[out_cu]), expected[80], expected[79:0], received[80], received[79:0],
                       difference));
      end
      if (pred_last) begin
        if (last_count == 0) last_first_cycle = cycle;
        last_latest_cycle = cycle;
        last_count++;
        out_cu++;
      end
      out_count++;
    end
    pred_waiting = started && rst_n && pred_valid && !pred_ready;
    pred_held = {pred_last, pred_data};

    // watchdog
    idle_cycles = moved ? 0 : idle_cycles + 1;
    if (idle_cycles > watchdog_limit)
      fail($sformatf("watchdog: no transfer for %0d cycles in case %s (desc %0d/%0d, recon %0d/%0d, lb %0d/%0d, pred %0d/%0d)",
                     idle_cycles, case_name, desc_moved, desc_count, recon_moved, recon_count, lb_moved, lb_count,
                     out_count, pred_count));
  end

  // OUTPUT READY
  always @(negedge clk) begin
    if (!started) begin
      pred_ready = 1'b0;
    end else if (draining || ready_mode == READY_HIGH) begin
      pred_ready = 1'b1;
    end else if (ready_mode == READY_STALL) begin
      if (stall_left == 0) begin
        stall_low = !stall_low;
        stall_left = stall_low ? 100 + pick(RANDOM_READY, 500) : 10 + pick(RANDOM_READY, 150);
      end
      stall_left--;
      pred_ready = !stall_low && pick(RANDOM_READY, 4) != 0;
    end else begin
      pred_ready = pick(RANDOM_READY, 4) != 0;
    end
  end

  // DRIVERS
  // Each driver changes its stream at a falling edge and learns at the sample point whether the beat moves.
  function automatic bit quiet_reached(input int index);
    int ctu;
    ctu = desc_ctu[index];
    return recon_moved >= recon_upto[ctu] && lb_moved >= lb_upto[ctu] && out_count >= desc_output[index];
  endfunction

  task automatic drive_desc(input int run);
    int index;
    bit measured;
    bit moved;
    logic [67:0] beat;

    index = 0;
    measured = 0;
    while (index < desc_count) begin
      beat = desc_mem[index];
      if (beat[64]) begin
        desc_valid = 1'b0;
        while (!quiet_reached(index)) begin
          @(negedge clk);
          if (run != generation) return;
        end
        repeat (quiet_cycles) begin
          @(negedge clk);
          if (run != generation) return;
        end
      end else if (index > 0 && !(measured && !desc_packet_start[index])) begin
        repeat (gap_cycles(RANDOM_DESC)) begin
          desc_valid = 1'b0;
          desc_data = junk64(RANDOM_DESC);
          @(negedge clk);
          if (run != generation) return;
        end
      end

      desc_valid = 1'b1;
      desc_data = beat[63:0];
      do begin
        to_sample_point();
        if (run != generation) return;
        moved = desc_ready === 1'b1;
        @(negedge clk);
        if (run != generation) return;
      end while (!moved);
      if (desc_packet_start[index]) measured = beat[65];
      index++;
    end
    desc_valid = 1'b0;
    desc_data = junk64(RANDOM_DESC);
  endtask

  task automatic drive_recon(input int run);
    int index;
    bit moved;
    logic [171:0] beat;

    index = 0;
    while (streams_in_turn && desc_moved == 0) begin
      @(negedge clk);
      if (run != generation) return;
    end
    while (index < recon_count) begin
      beat = recon_mem[index];
      if (beat[170] && recon_delay > 0) begin
        repeat (recon_delay) begin
          recon_valid = 1'b0;
          @(negedge clk);
          if (run != generation) return;
        end
      end else if (index > 0 && !back_to_back) begin
        repeat (gap_cycles(RANDOM_RECON)) begin
          recon_valid = 1'b0;
          recon_data = {junk64(RANDOM_RECON), junk64(RANDOM_RECON), draw(RANDOM_RECON)};
          recon_addr = 10'(draw(RANDOM_RECON));
          recon_first = draw(RANDOM_RECON) > 32'h7fffffff;
          @(negedge clk);
          if (run != generation) return;
        end
      end

      recon_valid = 1'b1;
      recon_first = beat[170];
      recon_addr = beat[169:160];
      recon_data = beat[159:0];
      do begin
        to_sample_point();
        if (run != generation) return;
        moved = recon_ready === 1'b1;
        @(negedge clk);
        if (run != generation) return;
      end while (!moved);
      index++;
    end
    recon_valid = 1'b0;
  endtask

  task automatic drive_lb(input int run);
    int index;
    bit moved;
    logic [75:0] beat;

    index = 0;
    while (streams_in_turn && recon_moved < recon_count) begin
      @(negedge clk);
      if (run != generation) return;
    end
    while (index < lb_count) begin
      beat = lb_mem[index];
      if (index > 0 && !back_to_back) begin
        repeat (gap_cycles(RANDOM_LB)) begin
          lb_valid = 1'b0;
          lb_data = junk64(RANDOM_LB);
          lb_addr = 9'(draw(RANDOM_LB));
          lb_last = draw(RANDOM_LB) > 32'h7fffffff;
          @(negedge clk);
          if (run != generation) return;
        end
      end

      lb_valid = 1'b1;
      lb_last = beat[73];
      lb_addr = beat[72:64];
      lb_data = beat[63:0];
      do begin
        to_sample_point();
        if (run != generation) return;
        moved = lb_ready === 1'b1;
        @(negedge clk);
        if (run != generation) return;
      end while (!moved);
      index++;
    end
    lb_valid = 1'b0;
  endtask

  task automatic traffic(input int run);
    @(negedge clk);
    fork
      drive_desc(run);
      drive_recon(run);
      drive_lb(run);
    join
    if (run == generation) inputs_done = 1;
  endtask

  // RESET AND CASE SEQUENCE
  // rst_n changes at a seeded point early in the cycle, away from both the rising edge and the sample point.
  // Traffic of a cut case stops after the third rising edge of the reset, so beats may still move while the
  // handshake gate closes. The next case offers its first beats from the falling edge after the eighth.
  task automatic start_case(input string name);
    real fall_delay;
    real rise_delay;

    fall_delay = period_ns * (0.1 + 0.1 * pick(RANDOM_RESET, 5));
    rise_delay = period_ns * (0.1 + 0.1 * pick(RANDOM_RESET, 5));
    @(posedge clk);
    #(fall_delay * 1ns);
    rst_n = 1'b0;
    repeat (GATE_EDGE - 1) @(posedge clk);
    generation++;
    repeat (RESET_EDGES - GATE_EDGE + 1) @(posedge clk);
    load_case(name);
    started = 1;
    fork
      traffic(generation);
    join_none
    #(rise_delay * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic finish_case();
    while (!(inputs_done && out_count >= pred_count)) @(negedge clk);
    draining = 1;
    repeat (DRAIN_CYCLES) @(negedge clk);
    draining = 0;
    if (desc_moved != desc_count || recon_moved != recon_count || lb_moved != lb_count)
      fail($sformatf("case %s: %0d/%0d desc, %0d/%0d recon, %0d/%0d lb beats moved", case_name,
                     desc_moved, desc_count, recon_moved, recon_count, lb_moved, lb_count));
    $display("case %s passed: %0d output beats checked in %0d cycles", case_name, out_count,
             cycle - case_start_cycle - DRAIN_CYCLES);
  endtask

  // Cut the running case in mid-traffic: after a seeded number of output beats, up to three quarters of them, and
  // a seeded number of cycles, but before its last beat.
  task automatic cut_case(input int spread);
    int target;
    int delay;

    target = (pred_count > 4) ? pick(RANDOM_RESET, pred_count * 3 / 4) : 0;
    delay = pick(RANDOM_RESET, spread);
    while (out_count < target) @(negedge clk);
    while (delay > 0 && out_count + 1 < pred_count) begin
      @(negedge clk);
      delay--;
    end
    $display("case %s cut by reset at cycle %0d: %0d of %0d output beats, %0d/%0d desc beats moved", case_name,
             cycle, out_count, pred_count, desc_moved, desc_count);
  endtask

  // STREAM RATE
  // A back-to-back stream must move one beat a cycle after its first beat, which alone may wait for the
  // ordering rules.
  function automatic string stream_rate(input string stream, input string figure, input int count, input int first,
                                        input int last);
    int span;
    if (count < 2) return $sformatf("; %s stream has %0d beats, too few to measure", stream, count);
    span = last - first;
    $display("%s stream: %0d beats after the first in %0d cycles", stream, count - 1, span);
    $display("%s %0.3f", figure, real'(count - 1) / real'(span));
    if (span > count - 1 + RATE_ALLOWANCE)
      return $sformatf("; %s stream took %0d cycles for the %0d beats after its first, over %0d", stream, span,
                       count - 1, count - 1 + RATE_ALLOWANCE);
    return "";
  endfunction

  // MAIN
  initial begin
    string single;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("recon_delay=%d", recon_delay)) recon_delay = 0;
    if (!$value$plusargs("inject=%d", inject_beat)) inject_beat = -1;
    if (!$value$plusargs("watchdog=%d", watchdog_limit)) watchdog_limit = WATCHDOG_DEFAULT;
    watchdog_limit += recon_delay;

    for (int s = 0; s < RANDOM_STREAMS; s++) begin
      random_state[s] = (seed * 32'h9e3779b9) ^ ((s + 1) * 32'h85ebca6b) ^ 32'h27d4eb2f;
      if (random_state[s] == 0) random_state[s] = 32'h1;
      repeat (4) void'(draw(s));
    end

    // quiet start
    clk = 1'b0;
    rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    recon_valid = 1'b0;
    recon_data = '0;
    recon_addr = '0;
    recon_first = 1'b0;
    lb_valid = 1'b0;
    lb_data = '0;
    lb_addr = '0;
    lb_last = 1'b0;
    pred_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    case_name = "none";
    desc_count = 0;
    recon_count = 0;
    lb_count = 0;
    pred_count = 0;
    cu_count = 0;
    cycle = 0;
    case_start_cycle = 0;
    low_edges = 0;
    high_edges = 0;
    release_watch = 0;
    reset_seen = 0;
    idle_cycles = 0;
    desc_moved = 0;
    recon_moved = 0;
    lb_moved = 0;
    out_count = 0;
    out_cu = 0;
    pred_waiting = 0;
    pred_held = '0;
    measure_open = 0;
    measure_head = 0;
    measure_start = 0;
    measure_beat = 0;
    measure_total = 0;
    latency_count = 0;
    latency_worst = 0;
    last_count = 0;
    last_first_cycle = 0;
    last_latest_cycle = 0;
    latency_over = 0;
    latency_worst_head = 0;
    for (int c = 0; c < CLASSES; c++) begin
      class_count[c] = 0;
      class_worst[c] = 0;
      class_worst_head[c] = 0;
      class_over[c] = 0;
    end
    recon_first_move = 0;
    recon_last_move = 0;
    lb_first_move = 0;
    lb_last_move = 0;
    started = 0;
    generation = 0;
    inputs_done = 0;
    draining = 0;
    stall_low = 0;
    stall_left = 0;
    ready_mode = READY_RANDOM;
    back_to_back = 0;
    streams_in_turn = 0;
    quiet_cycles = QUIET_CYCLES;
    $display("test %s, seed %0d, period %0.3f ns, watchdog %0d cycles", test_name, seed, period_ns, watchdog_limit);

    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    join_none

    single = "";
    case (test_name)
      "smoke", "shapes", "cands", "ctu", "filter": single = test_name;
      "stall": begin
        ready_mode = READY_STALL;
        single = test_name;
      end
      "collide": begin
        back_to_back = 1;
        single = test_name;
      end
      "latency": begin
        ready_mode = READY_HIGH;
        back_to_back = 1;
        streams_in_turn = 1;
        quiet_cycles = LATENCY_QUIET_CYCLES;
        single = test_name;
      end
      "workload": begin
        ready_mode = READY_HIGH;
        single = test_name;
      end
      "reset_mid": begin
        start_case("reset_a");
        cut_case(16);
        start_case("smoke");
        finish_case();
      end
      "reset_table": begin
        start_case("table_a");
        finish_case();
        start_case("table_b");
        finish_case();
      end
      "reset_min": begin
        start_case("shapes");
        cut_case(256);
        start_case("smoke");
        finish_case();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (single != "") begin
      start_case(single);
      finish_case();
    end

    // figures
    if (test_name == "latency") begin
      string misses;
      if (latency_count == 0 || latency_count != measure_total)
        fail($sformatf("%0d of %0d marked CUs measured in the latency run", latency_count, measure_total));
      misses = "";
      misses = {misses, stream_rate("reconstruction", "FIGURE recon_blocks_per_cycle", recon_count,
                                    recon_first_move, recon_last_move)};
      misses = {misses, stream_rate("line-buffer", "FIGURE lb_words_per_cycle", lb_count, lb_first_move,
                                    lb_last_move)};
      for (int c = 0; c < CLASSES; c++)
        if (class_count[c] > 0)
          $display("latency class %s: %0d CUs, %0d over the limit, worst %0d cycles at the %s, %s", class_name(c),
                   class_count[c], class_over[c], class_worst[c], cu_text(class_worst_head[c]),
                   codes_text(class_worst_head[c]));
      $display("latency worst %0d cycles (limit %0d): %s, %s", latency_worst, LATENCY_LIMIT,
               cu_text(latency_worst_head), codes_text(latency_worst_head));
      $display("FIGURE latency4_cycles %0d", latency_worst);
      if (latency_over > 0)
        misses = {misses, $sformatf("; %0d of %0d CUs over the latency limit, worst %0d cycles at the %s, %s",
                                    latency_over, latency_count, latency_worst, cu_text(latency_worst_head),
                                    codes_text(latency_worst_head))};
      if (misses != "") fail(misses.substr(2, misses.len() - 1));
    end
    if (test_name == "workload") begin
      if (last_count < 3) fail($sformatf("workload has %0d CUs, too few to measure", last_count));
      $display("FIGURE cu16_cycles %0.2f", real'(last_latest_cycle - last_first_cycle) / real'(last_count - 1));
      $display("FIGURE lanes %0d", LANES);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
