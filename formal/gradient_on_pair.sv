`define LANE_STATE(lane) {lane.rst_q, lane.en_q, lane.running, lane.cycle, lane.window_on, lane.taps_on, \
  lane.stepping, lane.started, lane.ended, lane.history_on, lane.own_on, lane.step_valid, lane.window_delay, \
  lane.position, lane.word_next, lane.word_request, lane.current, lane.next_word, lane.window, lane.taps_q, \
  lane.partial_low, lane.partial_high, lane.ones, lane.correction, lane.z_q, lane.z_history, \
  lane.magnitude_high, lane.negative, lane.clipped, lane.branch, lane.metric, lane.survivor, lane.decision, \
  lane.past, lane.error, lane.u_current_gate.u_icg.enable_latch, lane.u_next_gate.u_icg.enable_latch, \
  lane.u_window_gate.u_icg.enable_latch, lane.u_taps_gate.u_icg.enable_latch, \
  lane.u_crosstalk_gate.u_icg.enable_latch, lane.u_z_gate.u_icg.enable_latch, \
  lane.u_history_gate.u_icg.enable_latch, lane.u_metric1_gate.u_icg.enable_latch, \
  lane.u_metric2_gate.u_icg.enable_latch, lane.u_acs_gate.u_icg.enable_latch, \
  lane.u_decision_gate.u_icg.enable_latch, lane.u_error_gate.u_icg.enable_latch}

module gradient_on_pair #(
  parameter LANES = 3,
  parameter LANE = 2,
  parameter GRADIENT = 1
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst_in,
  input  wire         en_in,
  input  wire         pass_start,
  input  wire [1:0]   pass_num,
  input  wire         adapt,
  input  wire [175:0] expected_negated,
  input  wire [99:0]  taps_bcast,
  input  wire [1:0]   neighbour,
  input  wire [125:0] read_word,
  input  wire         load_first,
  input  wire         load_next,
  input  wire [3:0]   step_exp,
  input  wire         taps_load,
  input  wire [99:0]  taps_init,

  output wire         word_next,
  output wire         word_request,
  output wire [125:0] cancelled_word,
  output wire         decision,
  output wire [139:0] gradient_sum,
  output wire         mutant_word_next,
  output wire         mutant_word_request,
  output wire [125:0] mutant_cancelled_word,
  output wire         mutant_decision,
  output wire [139:0] mutant_gradient_sum
);

  localparam integer SPAN = 8448 / LANES;
  localparam [12:0] OWN_END = SPAN[12:0] + 13'd67;
  localparam [12:0] PASS_END = SPAN[12:0] + 13'd68;
  localparam [12:0] LMS_END = SPAN[12:0] + 13'd76;

  itic_lane #(.LANES(LANES), .LANE(LANE)) u_lane (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_in           (rst_in),
    .en_in            (en_in),
    .pass_start       (pass_start),
    .pass_num         (pass_num),
    .adapt            (adapt),
    .expected_negated (expected_negated),
    .taps_bcast       (taps_bcast),
    .neighbour        (neighbour),
    .read_word        (read_word),
    .load_first       (load_first),
    .load_next        (load_next),
    .word_next        (word_next),
    .word_request     (word_request),
    .cancelled_word   (cancelled_word),
    .decision         (decision),
    .gradient_sum     (gradient_sum)
  );

  itic_lane_gradient_on #(.LANES(LANES), .LANE(LANE)) u_mutant (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_in           (rst_in),
    .en_in            (en_in),
    .pass_start       (pass_start),
    .pass_num         (pass_num),
    .adapt            (adapt),
    .expected_negated (expected_negated),
    .taps_bcast       (taps_bcast),
    .neighbour        (neighbour),
    .read_word        (read_word),
    .load_first       (load_first),
    .load_next        (load_next),
    .word_next        (mutant_word_next),
    .word_request     (mutant_word_request),
    .cancelled_word   (mutant_cancelled_word),
    .decision         (mutant_decision),
    .gradient_sum     (mutant_gradient_sum)
  );

  // The LMS unit is here only for its capture timing. Its sums input is the lane's own, and its outputs
  // are left open, so the datapath is pruned.
  itic_lms #(.LANES(LANES)) u_lms (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in        (rst_in),
    .en_in         (en_in),
    .pass_start    (pass_start),
    .pass_num      (pass_num),
    .adapt         (adapt),
    .step_exp      (step_exp),
    .taps_load     (taps_load),
    .taps_init     (taps_init),
    .gradient_sums ({LANES{gradient_sum}}),
    .taps_bcast    (),
    .taps_out      ()
  );

  wire        rst_q = u_lane.rst_q;
  wire        en_q = u_lane.en_q;
  wire        running = u_lane.running;
  wire [12:0] cycle = u_lane.cycle;
  wire        adapting = u_lane.adapting;

  // matching state
  // Both copies power up in the same state, and the mutation changes no register outside the gradient
  // path. The gradient tasks take this as proved by the other tasks, so they need no datapath reasoning.
  generate
    if (GRADIENT) begin : g_same
      always @* begin
        assume (`LANE_STATE(u_lane) == `LANE_STATE(u_mutant));
      end
    end else begin : g_same
      reg initial_step = 1'b1;

      always @(posedge clk) begin
        initial_step <= 1'b0;
      end

      always @* begin
        if (initial_step)
          assume (`LANE_STATE(u_lane) == `LANE_STATE(u_mutant));
        assert (`LANE_STATE(u_lane) == `LANE_STATE(u_mutant));
        assert (word_next == mutant_word_next);
        assert (word_request == mutant_word_request);
        assert (cancelled_word == mutant_cancelled_word);
        assert (decision == mutant_decision);
      end
    end
  endgenerate

  generate
    if (GRADIENT) begin : g_gradient
      // reset copies
      reg reset_sampled = 1'b0;
      reg reset_seen = 1'b0;

      always @(posedge clk) begin
        reset_sampled <= rst_in;
        if (reset_sampled)
          reset_seen <= 1'b1;
      end

      always @* begin
        assert (~reset_sampled | (rst_q & u_lms.rst_q));
        if (reset_seen) begin
          assert (u_lms.rst_q == rst_q);
          assert (u_lms.en_q == en_q);
        end
      end

      // last block of a pass
      // The lane stops at cycle S + 69 while the LMS unit runs on, and the LMS takes the last block sum at the
      // first enabled edge after the lane stops. The lane holds no state that marks that edge.
      reg tail = 1'b0;

      always @(posedge clk) begin
        if (rst_q)
          tail <= 1'b0;
        else if (en_q)
          tail <= ~pass_start & running & (cycle == PASS_END);
      end

      // sampling of the block sums
      wire taken = en_q & adapting & (cycle[2:0] == 3'd5) & (cycle >= 13'd77) & (running | tail);
      wire lms_taken = u_lms.en_q & u_lms.capture;

      // adapt and pass_num are sequencer registers that change only while no pass runs or during a reset
      reg adapting_q;
      reg hold_q = 1'b0;

      always @(posedge clk) begin
        adapting_q <= adapting;
        hold_q <= ~rst_q & (running | tail);
      end

      always @* begin
        if (reset_seen & hold_q)
          assume (adapting == adapting_q);
      end

      always @* begin
        if (reset_seen) begin
          assert (taken == lms_taken);
          if (taken)
            assert (gradient_sum == mutant_gradient_sum);
        end
      end

      // pass timing of the lane and the LMS unit
      // These lemmas make the properties inductive.
      always @* begin
        if (reset_seen) begin
          assert (cycle <= PASS_END + 13'd1);
          assert (running == ((cycle >= 13'd1) & (cycle <= PASS_END)));
          assert (u_lane.own_on == ((cycle >= 13'd68) & (cycle <= OWN_END)));
          assert (u_lane.gradient_on == ((cycle >= 13'd69) & (cycle <= PASS_END)));
          assert (u_mutant.gradient_on == (cycle >= 13'd2));
          assert (~((running & (cycle >= 13'd2)) | tail) | hold_q);
          assert (~tail | (~running & (cycle == PASS_END + 13'd1)));
          assert (u_lms.cycle <= LMS_END + 13'd1);
          assert (u_lms.running == ((u_lms.cycle >= 13'd1) & (u_lms.cycle <= LMS_END)));
          assert (u_lms.capture_on == ((u_lms.cycle >= 13'd77) & (u_lms.cycle <= PASS_END + 13'd1)));
          if (running)
            assert (u_lms.cycle == cycle);
          else
            assert (((cycle == 13'd0) & (u_lms.cycle == 13'd0)) |
                    ((cycle == PASS_END + 13'd1) & (u_lms.cycle >= cycle) & (tail == (u_lms.cycle == cycle))));
        end
      end

      // The block sums of the two copies differ only before the restart in cycle 69 and after the lane stops.
      always @* begin
        if (reset_seen & adapting & ((running & (cycle >= 13'd70)) | tail))
          assert (gradient_sum == mutant_gradient_sum);
      end
    end
  endgenerate

endmodule
