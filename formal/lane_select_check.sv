module lane_select_check #(
  parameter LANES = 3
) (
  input wire               clk,
  input wire               rst_in,
  input wire               rst_q,
  input wire               en_q,
  input wire               start,
  input wire               running,
  input wire [12:0]        cycle,
  input wire               preamble,
  input wire [1:0]         preamble_index,
  input wire               first_read_lane0,
  input wire               active,
  input wire [LANES-1:0]   lane_word_request,
  input wire [LANES*9-1:0] word_after,
  input wire [LANES*9-1:0] word_last,
  input wire [LANES*2-1:0] lane_number,
  input wire [1:0]         lane_select,
  input wire               lane_rst_q,
  input wire               lane_en_q,
  input wire               lane_running,
  input wire [12:0]        lane_cycle,
  input wire               lane_stepping,
  input wire               lane_started
);

  localparam [12:0] STEP_END = 8448 / LANES + 63;
  localparam [12:0] PASS_END = 8448 / LANES + 68;

  // lane_select with lane 0's read-request condition stuck at 0
  reg [1:0] mutant_select;
  integer   l;

  always @* begin
    mutant_select = 2'd0;
    if (preamble) begin
      for (l = 1; l < LANES; l = l + 1) begin
        if (preamble_index == LANES - 1 - l)
          mutant_select = lane_number[2 * l +: 2];
      end
    end
    if (first_read_lane0)
      mutant_select = 2'd0;
    for (l = 1; l < LANES; l = l + 1) begin
      if (active & lane_word_request[l] & (word_after[9 * l +: 9] <= word_last[9 * l +: 9]))
        mutant_select = lane_number[2 * l +: 2];
    end
  end

  // Every unit registers its own copy of rst_in, so the copies agree only from the edge after rst_in is
  // sampled high, and the control state is cleared one edge later.
  reg reset_sampled = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_sampled <= rst_in;
    if (reset_sampled)
      reset_seen <= 1'b1;
  end

  // the sequencer starts a pass only after the previous one is done
  always @* begin
    if (~rst_q)
      assume (~(start & running));
  end

  always @* begin
    assert (~reset_sampled | (rst_q & lane_rst_q));
  end

  // Lane 0 runs in step with the track and requests words only from cycle 49 on, after the preamble. These
  // lemmas make the property inductive.
  always @* begin
    if (reset_seen) begin
      assert (lane_rst_q == rst_q);
      assert (lane_en_q == en_q);
    end
    if (reset_seen & ~rst_q) begin
      assert (~lane_running | (running & (lane_cycle == cycle) & (lane_cycle <= PASS_END)));
      assert (~lane_stepping | (lane_running & (lane_cycle <= STEP_END)));
      assert (~(lane_started & lane_running) | (lane_cycle >= 13'd48));
      assert (~lane_word_request[0] | (lane_running & (lane_cycle >= 13'd49)));
      assert (mutant_select == lane_select);
    end
  end

endmodule

bind itic_track lane_select_check #(.LANES(LANES)) u_lane_select_check (
  .*,
  .lane_rst_q    (u_lane0.rst_q),
  .lane_en_q     (u_lane0.en_q),
  .lane_running  (u_lane0.running),
  .lane_cycle    (u_lane0.cycle),
  .lane_stepping (u_lane0.stepping),
  .lane_started  (u_lane0.started)
);
