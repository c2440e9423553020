  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 16384;
  localparam int PLAN_DEPTH = 64;
  localparam logic [31:0] SYNC = 32'h1ACF_FC1D;
  localparam int MAX_REPORTS = 8;
  localparam int PROGRESS_LIMIT = 40000;
  localparam int CYCLES_PER_WINDOW = 60000;

  // A window at full rate takes four passes of S + 78 cycles and 2,137 cycles of load, unload, save and
  // header, which do not depend on LANES.
  localparam int WINDOW_CYCLES = 4 * (8448 / LANES + 78) + 2137;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rb_valid = 1'b0;
  logic [95:0] rb_data = '0;
  logic sd_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire rb_ready;
  wire sd_valid;
  wire [95:0] sd_data;
  wire sd_abort;
  wire [15:0] scan_out;

  logic [95:0] in_beats [IN_DEPTH];
  logic [95:0] out_beats [OUT_DEPTH];
  logic [95:0] plan [PLAN_DEPTH];

  string test_name;
  int unsigned seed;
  real period_ns;

  // traffic profile of the run
  bit input_gaps;
  bit output_stalls;
  bit output_random;
  bit random_data;

  // plan
  int phase_count;
  int in_total;
  int out_total;
  int cycle_limit;
  int repeat_index;
  int repeat_left;
  int phase;
  int phase_in_end;
  int phase_out_end;
  int trigger_in;
  int trigger_out;
  int trigger_delay;
  int reset_length;
  bit cut_expected;
  bit may_land;

  // idle period before input beat idle_index
  int idle_line;
  bit idle_pending;
  int idle_index;
  int idle_anchor;
  int idle_cycles;
  int idle_count;
  bit idle_stalls;
  int idle_waited;
  int idle_sent;

  // state
  longint cycle;
  longint last_progress;
  int errors;
  int in_ptr;
  int out_ptr;
  bit offering;
  int gap_left;
  int reset_left;
  bit reset_planned;
  bit triggered;
  int delay_count;
  bit seen_reset;
  logic [3:0] low_history;
  bit hold_pending;
  logic [95:0] held_data;
  int frame_left;
  bit frame_open;
  int in_packet_left;
  bit ready_state;
  int ready_left;
  int unsigned random_state;
  longint header_cycles [$];
  int header_beats [$];
  int header_idle [$];
  int window_frames;

  // read-back of a tap write that a reset may have cut after it was written
  int packet_opcode;
  logic [95:0] write_beats [3];
  logic [95:0] landed_beats [3];
  bit choice_open;
  int choice_start;
  int choice_delay;
  bit choice_landed;
  int lost_count;
  int landed_count;

  // sustained-load figures, counted at the ports
  longint valid_cycles;
  longint gap_cycles;
  int gap_run;
  int gaps;
  int single_gaps;
  longint held_cycles;
  longint transfer_cycles;
  int held_run;
  int held_beats;
  int single_holds;
  bit window_frame;
  int frame_samples;
  int windows_done;
  int back_to_back;
  int sample_beats_in;
  int sample_beats_out;
  int samples_lost;
  int samples_repeated;

  // idle memory check
  bit settled;
  int windows_in_flight;
  bit idle_open;
  longint idle_start;
  longint sample_base;
  longint decision_base;
  int idle_stretches;
  longint idle_longest;
  longint idle_accesses;

  function automatic int header_opcode(input logic [95:0] beat);
    logic [15:0] folded;
    folded = beat[15:0] ^ beat[31:16] ^ beat[47:32] ^ beat[63:48] ^ beat[79:64];
    if (beat[31:0] != SYNC || beat[95:80] != ~folded)
      return 0;
    if (beat[35:32] < 4'd1 || beat[35:32] > 4'd4)
      return 0;
    return int'(beat[35:32]);
  endfunction

  function automatic int data_beats(input int opcode);
    case (opcode)
      1: return 1056;
      3: return 3;
      default: return 0;
    endcase
  endfunction

  // xorshift, so that every simulator draws the same stalls for a seed
  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // nothing may print after the verdict line
  task automatic stop(input string verdict);
    $display("%s", verdict);
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      stop("BENCH FAIL");
  endtask

  task automatic load_phase();
    logic [95:0] line;
    line = plan[1 + phase];
    phase_in_end = int'(line[15:0]);
    phase_out_end = int'(line[31:16]);
    trigger_in = int'(line[47:32]);
    trigger_out = int'(line[63:48]);
    trigger_delay = int'(line[79:64]);
    reset_length = int'(line[87:80]);
    cut_expected = line[88];
    may_land = line[89];
    reset_planned = trigger_in != 32'hFFFF;
    triggered = 1'b0;
    delay_count = 0;
  endtask

  task automatic load_idle();
    logic [95:0] line;
    line = idle_line < PLAN_DEPTH ? plan[idle_line] : '0;
    idle_index = int'(line[15:0]);
    idle_anchor = int'(line[31:16]);
    idle_cycles = int'(line[47:32]);
    idle_count = int'(line[63:48]);
    idle_stalls = line[64];
    idle_pending = idle_count != 0;
    idle_waited = 0;
    idle_sent = 0;
  endtask

  // gap before the next input beat
  function automatic int input_gap();
    int unsigned pick;
    if (!input_gaps)
      return 0;
    pick = draw(1000);
    if (pick < 550)
      return 0;
    if (pick < 800)
      return 1;
    if (pick < 930)
      return 2 + int'(draw(3));
    if (pick < 995)
      return 5 + int'(draw(16));
    return 100 + int'(draw(300));
  endfunction

  function automatic int ready_run(input bit ready);
    int unsigned pick;
    pick = draw(100);
    if (ready) begin
      if (pick < 25)
        return 1;
      if (pick < 75)
        return 2 + int'(draw(15));
      return 17 + int'(draw(300));
    end
    if (pick < 35)
      return 1;
    if (pick < 60)
      return 2 + int'(draw(3));
    if (pick < 88)
      return 5 + int'(draw(36));
    if (pick < 98)
      return 41 + int'(draw(160));
    return 300 + int'(draw(500));
  endfunction

  // A reset that comes later than one that let a tap write through must let it through too. The first data
  // beat of the read-back decides between the old entry and the written one.
  task automatic check_choice(input logic [95:0] beat);
    int index;
    logic [95:0] expected;
    string outcome;
    index = out_ptr - choice_start;
    if (index == 0) begin
      choice_landed = beat !== out_beats[out_ptr] && beat === landed_beats[0];
      outcome = choice_landed ? "written" : "lost";
      $display("tap write cut with reset delay %0d: %s", choice_delay, outcome);
      if (choice_landed) begin
        landed_count++;
      end else if (beat !== out_beats[out_ptr]) begin
        fail($sformatf("output beat %0d is %h, neither the old entry %h nor the written one %h", out_ptr, beat,
                       out_beats[out_ptr], landed_beats[0]));
      end else begin
        lost_count++;
        if (landed_count != 0)
          fail($sformatf("tap write cut with reset delay %0d was lost, a shorter delay let one through",
                         choice_delay));
      end
    end
    expected = choice_landed ? landed_beats[index] : out_beats[out_ptr];
    if (index != 0 && beat !== expected)
      fail($sformatf("output beat %0d is %h, expected %h", out_ptr, beat, expected));
    if (index == 2)
      choice_open = 1'b0;
  endtask

  // receiver
  task automatic receive(input logic [95:0] beat);
    int opcode;
    bit sample_beat;
    if (frame_left == 0) begin
      opcode = header_opcode(beat);
      if (opcode != 1 && opcode != 4)
        fail($sformatf("output beat %0d is not a window or tap-read header: %h", out_ptr, beat));
      frame_left = opcode == 1 ? 1058 : 4;
      window_frame = opcode == 1;
      frame_samples = 0;
      if (opcode == 1)
        window_frames++;
    end
    frame_left--;
    frame_open = frame_left != 0;
    sample_beat = window_frame && frame_left != 0 && frame_left != 1057;
    if (out_ptr >= phase_out_end) begin
      fail($sformatf("unexpected output beat %h", beat));
    end else if (choice_open && out_ptr >= choice_start) begin
      check_choice(beat);
    end else if (beat !== out_beats[out_ptr]) begin
      if (sample_beat && beat === out_beats[out_ptr + 1]) begin
        samples_lost++;
        fail($sformatf("output beat %0d, sample beat %0d of window %0d, is lost: the next beat came in its place",
                       out_ptr, 1057 - frame_left, windows_done + 1));
      end else if (sample_beat && beat === out_beats[out_ptr - 1]) begin
        samples_repeated++;
        fail($sformatf("output beat %0d, sample beat %0d of window %0d, repeats the beat before it", out_ptr,
                       1057 - frame_left, windows_done + 1));
      end else begin
        fail($sformatf("output beat %0d is %h, expected %h", out_ptr, beat, out_beats[out_ptr]));
      end
    end else if (sample_beat) begin
      frame_samples++;
      sample_beats_out++;
    end

    // status beat
    if (window_frame && frame_left == 0) begin
      windows_done++;
      if (frame_samples != 1056)
        fail($sformatf("window %0d: %0d of 1,056 sample beats received in order", windows_done, frame_samples));
      if (windows_in_flight > 0)
        windows_in_flight--;
    end
    out_ptr++;
  endtask

  // input beat taken
  task automatic sent(input logic [95:0] beat);
    int opcode;
    bit window_header;
    window_header = 1'b0;
    if (in_packet_left == 0) begin
      opcode = header_opcode(beat);
      in_packet_left = data_beats(opcode);
      if (opcode == 1 && packet_opcode == 1)
        back_to_back++;
      packet_opcode = opcode;
      if (opcode == 1) begin
        header_cycles.push_back(cycle);
        header_beats.push_back(in_ptr);
        window_header = 1'b1;
        windows_in_flight++;
      end
    end else begin
      if (packet_opcode == 3)
        write_beats[3 - in_packet_left] = beat;
      if (packet_opcode == 1)
        sample_beats_in++;
      in_packet_left--;
    end
    if (in_ptr == repeat_index && repeat_left > 0)
      repeat_left--;
    else if (idle_pending && in_ptr == idle_index && idle_sent + 1 < idle_count)
      idle_sent++;
    else
      in_ptr++;
    if (idle_pending && in_ptr > idle_index) begin
      idle_line++;
      load_idle();
    end
    if (window_header)
      header_idle.push_back(idle_line);
    offering = 1'b0;
    gap_left = input_gap();
  endtask

  // the bench's reset has been sampled: the rest of the phase is lost
  task automatic next_phase();
    $display("reset at cycle %0d after %0d input and %0d output beats", cycle, in_ptr, out_ptr);
    if (cut_expected && out_ptr >= phase_out_end)
      fail("the output frame finished before the reset that should cut it");
    if (!cut_expected && out_ptr != phase_out_end)
      fail($sformatf("reset with %0d output beats missing", phase_out_end - out_ptr));
    if (may_land) begin
      landed_beats[0] = write_beats[0];
      landed_beats[1] = write_beats[1];
      landed_beats[2] = {32'd0, write_beats[2][63:0]};
      choice_open = 1'b1;
      choice_start = phase_out_end + 1;
      choice_delay = trigger_delay;
    end
    out_ptr = phase_out_end;
    in_ptr = phase_in_end;
    in_packet_left = 0;
    packet_opcode = 0;
    offering = 1'b0;
    gap_left = 0;
    phase++;
    load_phase();
  endtask

  // checks at the rising edge, on the values set by the previous edge
  task automatic sample();
    bit low_now;
    low_now = !rst_n;
    if (seen_reset) begin
      if ($isunknown({rb_ready, sd_valid, sd_abort}))
        fail("unknown value on rb_ready, sd_valid or sd_abort");
      if (sd_valid && $isunknown(sd_data))
        fail("unknown value on sd_data while sd_valid");
      if (low_history[0] && !sd_abort)
        fail("sd_abort low after an edge at which rst_n was sampled low");
      if (!low_history[0] && sd_abort)
        fail("sd_abort high after an edge at which rst_n was sampled high");
      if (|low_history[2:0] && rb_ready)
        fail("rb_ready high within two edges of a reset");
      if (|low_history[2:0] && sd_valid)
        fail("sd_valid high within two edges of a reset");
      if (low_history == 4'b1000 && !rb_ready)
        fail("rb_ready low in the cycle after edge Z+3 of a reset");
      if (hold_pending && !low_history[0]) begin
        if (!sd_valid)
          fail("sd_valid fell before the beat transferred");
        else if (sd_data !== held_data)
          fail("sd_data changed before the beat transferred");
      end

      if (sd_abort) begin
        frame_left = 0;
        frame_open = 1'b0;
      end
      count_traffic();
      if (sd_valid && sd_ready) begin
        receive(sd_data);
        last_progress = cycle;
      end
      if (rb_valid && rb_ready) begin
        sent(rb_data);
        last_progress = cycle;
      end
      hold_pending = sd_valid && !sd_ready;
      held_data = sd_data;
    end

    if (low_now && !seen_reset) begin
      seen_reset = 1'b1;
      last_progress = cycle;
    end else if (low_now && triggered) begin
      next_phase();
    end

    // a reset loses every window in the block, which is idle again from edge Z+4
    if (low_now) begin
      settled = 1'b0;
      windows_in_flight = 0;
    end else if (low_history == 4'b1000) begin
      settled = 1'b1;
    end
    low_history = {low_history[2:0], low_now};
  endtask

  // gaps are counted between input beats, holds while an output beat waits on sd_ready
  task automatic count_traffic();
    if (in_ptr < in_total) begin
      if (rb_valid) begin
        valid_cycles++;
        if (gap_run == 1)
          single_gaps++;
        if (gap_run > 0)
          gaps++;
        gap_run = 0;
      end else if (valid_cycles > 0) begin
        gap_cycles++;
        gap_run++;
      end
    end
    if (sd_valid && !sd_ready) begin
      held_cycles++;
      held_run++;
    end else if (sd_valid) begin
      transfer_cycles++;
      if (held_run == 1)
        single_holds++;
      if (held_run > 0)
        held_beats++;
      held_run = 0;
    end
  endtask

  // Sample and decision macros must see no access while no window is in flight, from the status beat of the
  // last window (or edge Z+4 of a reset) to the next window header. The counts come from the macro models.
  task automatic watch_idle();
    bit quiet;
    longint samples;
    longint decisions;
    quiet = settled && windows_in_flight == 0;
    if (quiet && !idle_open) begin
      idle_open = 1'b1;
      idle_start = cycle;
      sample_base = itic_access_pkg::sample_accesses;
      decision_base = itic_access_pkg::decision_accesses;
    end else if (idle_open) begin
      samples = itic_access_pkg::sample_accesses - sample_base;
      decisions = itic_access_pkg::decision_accesses - decision_base;
      if (samples + decisions != 0) begin
        idle_accesses += samples + decisions;
        fail($sformatf("%0d sample-macro and %0d decision-macro accesses with no window in flight, idle since %0d",
                       samples, decisions, idle_start));
        sample_base = itic_access_pkg::sample_accesses;
        decision_base = itic_access_pkg::decision_accesses;
      end
      if (!quiet) begin
        idle_open = 1'b0;
        idle_stretches++;
        if (cycle - idle_start > idle_longest)
          idle_longest = cycle - idle_start;
      end
    end
  endtask

  // inputs change on the falling edge
  task automatic drive();
    if (reset_planned && !triggered && in_ptr >= trigger_in && out_ptr >= trigger_out) begin
      if (delay_count >= trigger_delay) begin
        triggered = 1'b1;
        reset_left = reset_length;
      end else begin
        delay_count++;
      end
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    if (!offering && seen_reset && in_ptr < phase_in_end) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (idle_pending && in_ptr == idle_index && idle_sent == 0
                   && (out_ptr < idle_anchor || idle_waited < idle_cycles)) begin
        if (out_ptr >= idle_anchor)
          idle_waited++;
      end else begin
        offering = 1'b1;
      end
    end
    rb_valid = offering;
    if (offering)
      rb_data = in_beats[in_ptr];
    else if (random_data)
      rb_data = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};

    if (output_stalls || (idle_pending && idle_stalls && in_ptr == idle_index)) begin
      if (ready_left == 0) begin
        ready_state = !ready_state;
        ready_left = ready_run(ready_state);
      end
      ready_left--;
      sd_ready = ready_state;
    end else if (output_random) begin
      // a planned reset finds a beat waiting on sd_ready
      sd_ready = !triggered && draw(8) != 0;
    end else begin
      sd_ready = 1'b1;
    end
  endtask

  task automatic finish_run();
    longint interval;
    int after_idle;
    if (out_ptr != out_total)
      fail($sformatf("%0d of %0d output beats received", out_ptr, out_total));
    if (in_ptr != in_total)
      fail($sformatf("%0d of %0d input beats sent", in_ptr, in_total));
    if (window_frames != 0 && (itic_access_pkg::sample_accesses == 0 || itic_access_pkg::decision_accesses == 0))
      fail("the macro models counted no sample or decision access, so the idle check has nothing to go on");
    if (idle_open) begin
      idle_stretches++;
      if (cycle - idle_start > idle_longest)
        idle_longest = cycle - idle_start;
    end
    $display("idle memory check: %0d idle stretches, longest %0d cycles, %0d macro accesses in them",
             idle_stretches, idle_longest, idle_accesses);
    if (lost_count + landed_count != 0 && (lost_count == 0 || landed_count == 0))
      fail($sformatf("the %0d cut tap writes were all %s", lost_count + landed_count,
                     landed_count == 0 ? "lost" : "written"));
    $display("run %s: %0d input beats, %0d output beats, %0d window frames, %0d cycles", test_name,
             in_ptr, out_ptr, window_frames, cycle);
    if (test_name == "stalls") begin
      $display("FIGURE windows %0d", windows_done);
      $display("FIGURE back_to_back_windows %0d", back_to_back);
      $display("FIGURE input_beats %0d", in_ptr);
      $display("FIGURE output_beats %0d", out_ptr);
      $display("FIGURE sample_beats_in %0d", sample_beats_in);
      $display("FIGURE sample_beats_out %0d", sample_beats_out);
      $display("FIGURE input_gap_percent %0.1f", 100.0 * gap_cycles / (gap_cycles + valid_cycles));
      $display("FIGURE input_gaps %0d", gaps);
      $display("FIGURE single_cycle_gaps %0d", single_gaps);
      $display("FIGURE output_hold_percent %0.1f", 100.0 * held_cycles / (held_cycles + transfer_cycles));
      $display("FIGURE held_beats %0d", held_beats);
      $display("FIGURE single_cycle_holds %0d", single_holds);
      $display("FIGURE samples_lost %0d", samples_lost);
      $display("FIGURE samples_repeated %0d", samples_repeated);
      if (back_to_back == 0 || single_gaps == 0 || single_holds == 0)
        fail("the run needs back-to-back windows, single-cycle input gaps and single-cycle output holds");
      if (sample_beats_in != 1056 * windows_done || sample_beats_out != 1056 * windows_done)
        fail($sformatf("%0d sample beats in and %0d out for %0d windows", sample_beats_in, sample_beats_out,
                       windows_done));
    end
    if (test_name == "idle") begin
      $display("FIGURE idle_stretches %0d", idle_stretches);
      $display("FIGURE idle_longest_cycles %0d", idle_longest);
      $display("FIGURE idle_accesses %0d", idle_accesses);
      if (idle_longest <= 8192)
        fail($sformatf("longest idle stretch %0d cycles, the run needs one beyond 8,192", idle_longest));
    end
    if (test_name == "workload") begin
      for (int i = 1; i < header_cycles.size(); i++)
        $display("window header %0d after %0d cycles", i + 1, header_cycles[i] - header_cycles[i - 1]);
      if (header_cycles.size() < 3) begin
        fail("fewer than three window headers");
      end else begin
        interval = header_cycles[header_cycles.size() - 1] - header_cycles[header_cycles.size() - 2];
        $display("FIGURE window_cycles %0d", interval);
        if (interval != WINDOW_CYCLES)
          fail($sformatf("window of %0d cycles, expected %0d", interval, WINDOW_CYCLES));
      end
    end

    // The first header interval after idle must be shorter than a steady-state window. No figure is defined
    // for it, so nothing tighter is checked.
    if (test_name == "idle") begin
      after_idle = 0;
      for (int i = 1; i < header_cycles.size(); i++) begin
        interval = header_cycles[i] - header_cycles[i - 1];
        $display("window header %0d after %0d cycles", i + 1, interval);
        if (i < 2 || header_beats[i] - header_beats[i - 1] != 1057 || header_idle[i] != header_idle[i - 1]
            || header_idle[i - 1] == header_idle[i - 2])
          continue;
        after_idle++;
        if (interval >= WINDOW_CYCLES)
          fail($sformatf("window header %0d after %0d cycles, the first interval after idle must be below %0d",
                         i + 1, interval, WINDOW_CYCLES));
      end
      if (after_idle == 0)
        fail("no window with the next one directly behind it after idle");
    end
    if (errors != 0)
      stop("BENCH FAIL");
    stop("BENCH PASS");
  endtask

  initial begin
    string case_name;
    logic [95:0] summary;
    logic [98:0] outputs_before;
    logic [98:0] outputs_after;
    int tail;

    // gate-level runs start every variable at a random value
    {input_gaps, output_stalls, output_random, random_data} = '0;
    {cycle, last_progress, errors, in_ptr, out_ptr, gap_left, delay_count} = '0;
    {offering, triggered, seen_reset, hold_pending, frame_open} = '0;
    {low_history, held_data, frame_left, in_packet_left, ready_state, ready_left} = '0;
    {window_frames, packet_opcode, choice_open, choice_start, choice_delay, choice_landed} = '0;
    {lost_count, landed_count} = '0;
    {idle_pending, idle_waited, idle_sent} = '0;
    {valid_cycles, gap_cycles, gap_run, gaps, single_gaps} = '0;
    {held_cycles, transfer_cycles, held_run, held_beats, single_holds} = '0;
    {window_frame, frame_samples, windows_done, back_to_back} = '0;
    {sample_beats_in, sample_beats_out, samples_lost, samples_repeated} = '0;
    {settled, windows_in_flight, idle_open, idle_start, sample_base, decision_base} = '0;
    {idle_stretches, idle_longest, idle_accesses} = '0;
    tail = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = seed * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload", "config", "edges", "cuts": ;
      "stalls": begin
        input_gaps = 1'b1;
        output_stalls = 1'b1;
        random_data = 1'b1;
      end
      "idle": random_data = 1'b1;
      "reset": output_random = 1'b1;
      default: begin
        $display("unknown test %s", test_name);
        stop("BENCH FAIL");
      end
    endcase
    case_name = {CASES, "/", test_name};
    for (int i = 0; i < PLAN_DEPTH; i++)
      plan[i] = '0;
    $readmemh({case_name, "_in.hex"}, in_beats);
    $readmemh({case_name, "_out.hex"}, out_beats);
    $readmemh({case_name, "_plan.hex"}, plan);
    summary = plan[0];
    phase_count = int'(summary[15:0]);
    in_total = int'(summary[31:16]);
    out_total = int'(summary[47:32]);
    cycle_limit = CYCLES_PER_WINDOW * int'(summary[63:48]) + 20000;
    repeat_index = int'(summary[79:64]) - 1;
    repeat_left = 16 * int'(summary[95:80]) - 1;
    if (phase_count < 1 || phase_count >= PLAN_DEPTH || in_total == 0) begin
      $display("no test case in %s_plan.hex", case_name);
      stop("BENCH FAIL");
    end
    $display("run %s seed %0d period %0.3f ns, cases %s", test_name, seed, period_ns, case_name);
    phase = 0;
    load_phase();
    idle_line = 1 + phase_count;
    load_idle();

    reset_left = 4;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    forever begin
      @(posedge clk);
      cycle++;
      sample();
      if (phase == phase_count - 1 && out_ptr == out_total && in_ptr == in_total && !frame_open) begin
        tail++;
        if (tail > 400)
          finish_run();
      end
      if (cycle - last_progress > longint'(PROGRESS_LIMIT) || cycle > longint'(cycle_limit)) begin
        fail($sformatf("watchdog: no progress, %0d of %0d input and %0d of %0d output beats", in_ptr,
                       in_total, out_ptr, out_total));
        stop("BENCH FAIL");
      end

      // outputs must not follow the inputs that change on this edge
      @(negedge clk);
      watch_idle();
      outputs_before = {rb_ready, sd_valid, sd_abort, sd_data};
      drive();
      #(period_ns / 4.0);
      outputs_after = {rb_ready, sd_valid, sd_abort, sd_data};
      if (seen_reset && outputs_after !== outputs_before)
        fail("an output changed away from the rising edge of clk");
    end
  end
