`define LANE_STATE(lane) {lane.rst_q, lane.en_q, lane.running, lane.cycle, lane.stepping, lane.started, \
  lane.position, lane.word_next, lane.word_request}

module pass_done_pair #(
  parameter LANES = 3
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             rst_in,
  input  wire             en_in,
  input  wire             pass_start,
  input  wire [1:0]       pass_num,
  input  wire             adapt,
  input  wire [3:0]       step_exp,
  input  wire [31:0]      target,
  input  wire             taps_load,
  input  wire             ld_we,
  input  wire [8:0]       ld_word,
  input  wire             ul_re,
  input  wire [8:0]       ul_word,

  input  wire [99:0]      taps_init_a,
  input  wire [125:0]     ld_data_a,
  input  wire [127:0]     smem0_rdata_a,
  input  wire [127:0]     smem1_rdata_a,
  input  wire [33:0]      dr_data0_a,
  input  wire [33:0]      dr_data1_a,
  input  wire [LANES-1:0] prev_bit_in_a,

  input  wire [99:0]      taps_init_b,
  input  wire [125:0]     ld_data_b,
  input  wire [127:0]     smem0_rdata_b,
  input  wire [127:0]     smem1_rdata_b,
  input  wire [33:0]      dr_data0_b,
  input  wire [33:0]      dr_data1_b,
  input  wire [LANES-1:0] prev_bit_in_b,

  output wire             pass_done_a,
  output wire             pass_done_b
);

  itic_track #(.LANES(LANES)) u_track_a (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_in      (rst_in),
    .en_in       (en_in),
    .pass_start  (pass_start),
    .pass_num    (pass_num),
    .adapt       (adapt),
    .step_exp    (step_exp),
    .target      (target),
    .taps_load   (taps_load),
    .taps_init   (taps_init_a),
    .pass_done   (pass_done_a),
    .ld_we       (ld_we),
    .ld_word     (ld_word),
    .ld_data     (ld_data_a),
    .ul_re       (ul_re),
    .ul_word     (ul_word),
    .smem0_rdata (smem0_rdata_a),
    .smem1_rdata (smem1_rdata_a),
    .dr_data0    (dr_data0_a),
    .dr_data1    (dr_data1_a),
    .prev_bit_in (prev_bit_in_a)
  );

  itic_track #(.LANES(LANES)) u_track_b (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_in      (rst_in),
    .en_in       (en_in),
    .pass_start  (pass_start),
    .pass_num    (pass_num),
    .adapt       (adapt),
    .step_exp    (step_exp),
    .target      (target),
    .taps_load   (taps_load),
    .taps_init   (taps_init_b),
    .pass_done   (pass_done_b),
    .ld_we       (ld_we),
    .ld_word     (ld_word),
    .ld_data     (ld_data_b),
    .ul_re       (ul_re),
    .ul_word     (ul_word),
    .smem0_rdata (smem0_rdata_b),
    .smem1_rdata (smem1_rdata_b),
    .dr_data0    (dr_data0_b),
    .dr_data1    (dr_data1_b),
    .prev_bit_in (prev_bit_in_b)
  );

  // Both tracks register their own copy of rst_in, so they agree only from the edge after rst_in is
  // sampled high, and their control state is cleared one edge later.
  reg reset_sampled = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_sampled <= rst_in;
    if (reset_sampled)
      reset_seen <= 1'b1;
  end

  // No assumption is made on pass_start. A restart during a pass acts on both tracks alike.
  always @* begin
    if (reset_seen)
      assert (pass_done_a == pass_done_b);
  end

  // reset copies
  always @* begin
    if (reset_sampled) begin
      assert (u_track_a.rst_q & u_track_a.u_lane0.rst_q & u_track_a.u_lane1.rst_q);
      assert (u_track_b.rst_q & u_track_b.u_lane0.rst_q & u_track_b.u_lane1.rst_q);
    end
  end

  // matching control state
  // These lemmas make the property inductive.
  always @* begin
    if (reset_seen) begin
      assert (u_track_a.rst_q == u_track_b.rst_q);
      assert (u_track_a.en_q == u_track_b.en_q);
      assert (u_track_a.running == u_track_b.running);
      assert (u_track_a.cycle == u_track_b.cycle);
      assert (u_track_a.word_count == u_track_b.word_count);
      assert (u_track_a.lane_issue_q == u_track_b.lane_issue_q);
      assert (u_track_a.buffer_full == u_track_b.buffer_full);
      assert (u_track_a.merge_full == u_track_b.merge_full);
      assert (`LANE_STATE(u_track_a.u_lane0) == `LANE_STATE(u_track_b.u_lane0));
      assert (`LANE_STATE(u_track_a.u_lane1) == `LANE_STATE(u_track_b.u_lane1));
    end
  end

  // The read index and buffer word registers have no reset, so they are compared only while they are
  // in use.
  always @* begin
    if (reset_seen & u_track_a.lane_issue_q)
      assert (u_track_a.lane_index_q == u_track_b.lane_index_q);
  end

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_buffer
      always @* begin
        if (reset_seen & u_track_a.buffer_full[g])
          assert (u_track_a.g_buffer[g].word == u_track_b.g_buffer[g].word);
      end
    end

    if (LANES > 2) begin : g_lane2
      always @* begin
        if (reset_sampled)
          assert (u_track_a.g_lane2.u_lane2.rst_q & u_track_b.g_lane2.u_lane2.rst_q);
        if (reset_seen)
          assert (`LANE_STATE(u_track_a.g_lane2.u_lane2) == `LANE_STATE(u_track_b.g_lane2.u_lane2));
      end
    end
  endgenerate

endmodule
