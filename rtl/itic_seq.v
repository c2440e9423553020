module itic_seq (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst_n,
  output reg          rst_first,
  output wire         en_next,

  input  wire [95:0]  in_head,
  input  wire         in_head_ok,
  input  wire         in_nonempty,
  input  wire [3:0]   in_count,
  input  wire         in_take,
  output wire         in_pop,

  output wire         ob_push,
  output reg  [95:0]  ob_data,
  input  wire [3:0]   out_count,
  input  wire         out_pending,
  input  wire         out_valid,

  output reg          load_active,
  output reg          load_flush,
  input  wire         load_busy,
  output reg          ul_start,
  output reg          ul_active,

  output reg          pass_start,
  output reg  [1:0]   pass_num,
  output reg          adapt,
  output reg  [3:0]   step_exp,
  output reg  [31:0]  target,
  output reg          taps_load,
  output wire [99:0]  taps_init_a,
  output wire [99:0]  taps_init_b,
  input  wire [99:0]  taps_out_a,
  input  wire [99:0]  taps_out_b,
  input  wire         pass_done_a,
  input  wire         pass_done_b,
  input  wire [15:0]  changed_a,
  input  wire [15:0]  changed_b,

  output wire         tmem_ce,
  output wire         tmem_we,
  output wire [5:0]   tmem_addr,
  output wire [255:0] tmem_wdata,
  input  wire [255:0] tmem_rdata
);

  localparam OP_WINDOW = 4'd1;
  localparam OP_CONFIG = 4'd2;
  localparam OP_TAP_WRITE = 4'd3;
  localparam OP_TAP_READ = 4'd4;

  localparam S_IDLE = 5'd0;
  localparam S_LOAD_START = 5'd1;
  localparam S_LOAD = 5'd2;
  localparam S_LOAD_DRAIN = 5'd3;
  localparam S_PASS_START = 5'd4;
  localparam S_PASS_WAIT = 5'd5;
  localparam S_UL_PRIME = 5'd6;
  localparam S_UL_HEADER = 5'd7;
  localparam S_UL_DATA = 5'd8;
  localparam S_UL_STATUS = 5'd9;
  localparam S_SAVE = 5'd10;
  localparam S_TWR_DATA = 5'd11;
  localparam S_TWR_WRITE = 5'd12;
  localparam S_TRD_READ = 5'd13;
  localparam S_TRD_CAPTURE = 5'd14;
  localparam S_TRD_OUT = 5'd15;
  localparam S_UL_DRAIN = 5'd16;
  localparam S_TRD_DRAIN = 5'd17;

  localparam LAST_BEAT = 11'd1055;

  // reset register, the first stage for every unit
  reg rst_q;
  reg en_q;

  always @(posedge clk) begin
    rst_first <= ~rst_n;
    rst_q <= rst_first;
    en_q <= en_next;
  end

  reg [4:0]  state;
  reg [4:0]  state_next;
  reg [10:0] beat_count;
  reg [2:0]  wait_count;
  reg        done_a_seen;
  reg        done_b_seen;
  reg        taps_capture;
  reg        save_enable;
  reg [15:0] window_count;
  reg [15:0] dropped_count;
  reg [95:0] header;
  reg [255:0] entry;

  wire [3:0] opcode = in_head[35:32];
  wire       header_ok = in_head_ok;

  wire idle_pop = (state == S_IDLE) & in_nonempty;
  wire load_pop = (state == S_LOAD) & en_q;
  wire twr_pop = (state == S_TWR_DATA) & in_nonempty;
  wire last_load_pop = load_pop & (beat_count == LAST_BEAT);
  wire passes_done = (done_a_seen | pass_done_a) & (done_b_seen | pass_done_b);

  // a packet finishes once its last output beat has transferred on sd_data: the staging register, the output
  // buffer and the output register are empty; registered terms only, so sd_ready stays out of it
  wire out_empty = ~out_pending & (out_count == 4'd0) & ~out_valid;

  assign in_pop = idle_pop | load_pop | twr_pop;

  always @(*) begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (idle_pop & header_ok) begin
          if (opcode == OP_WINDOW)
            state_next = S_LOAD_START;
          else if (opcode == OP_TAP_WRITE)
            state_next = S_TWR_DATA;
          else if (opcode == OP_TAP_READ)
            state_next = S_TRD_READ;
        end
      end
      S_LOAD_START:
        state_next = S_LOAD;
      S_LOAD:
        if (last_load_pop)
          state_next = S_LOAD_DRAIN;
      S_LOAD_DRAIN:
        if (~load_busy & (wait_count == 3'd3))
          state_next = S_PASS_START;
      S_PASS_START:
        state_next = S_PASS_WAIT;
      S_PASS_WAIT:
        if (passes_done)
          state_next = (pass_num == 2'd3) ? S_UL_PRIME : S_PASS_START;
      S_UL_PRIME:
        if (wait_count == 3'd5)
          state_next = S_UL_HEADER;
      S_UL_HEADER:
        if (en_q)
          state_next = S_UL_DATA;
      S_UL_DATA:
        if (en_q & (beat_count == LAST_BEAT))
          state_next = S_UL_STATUS;
      S_UL_STATUS:
        if (en_q)
          state_next = S_UL_DRAIN;
      S_UL_DRAIN:
        if (out_empty)
          state_next = S_SAVE;
      S_SAVE:
        state_next = S_IDLE;
      S_TWR_DATA:
        if (twr_pop & (beat_count == 11'd2))
          state_next = S_TWR_WRITE;
      S_TWR_WRITE:
        state_next = S_IDLE;
      S_TRD_READ:
        state_next = S_TRD_CAPTURE;
      S_TRD_CAPTURE:
        state_next = S_TRD_OUT;
      S_TRD_OUT:
        if (en_q & (beat_count == 11'd3))
          state_next = S_TRD_DRAIN;
      S_TRD_DRAIN:
        if (out_empty)
          state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (rst_q)
      state <= S_IDLE;
    else
      state <= state_next;
  end

  // beat and wait counters
  wire beat_step = load_pop | twr_pop | (en_q & ((state == S_UL_DATA) | (state == S_TRD_OUT)));

  always @(posedge clk) begin
    if (rst_q | (state != state_next))
      beat_count <= 11'd0;
    else if (beat_step)
      beat_count <= beat_count + 11'd1;
  end

  always @(posedge clk) begin
    if (rst_q | (state != state_next) | ((state == S_LOAD_DRAIN) & load_busy))
      wait_count <= 3'd0;
    else
      wait_count <= wait_count + 3'd1;
  end

  // global enable: the input buffer must not run empty during load, and the output
  // buffer must have room during unload; sd_ready is kept out of it on purpose
  wire       load_term = (state == S_LOAD_START) | ((state == S_LOAD) & ~last_load_pop);
  wire [4:0] in_next = {1'b0, in_count} + {4'd0, in_take} - {4'd0, load_pop};
  wire       in_avail = in_next != 5'd0;
  wire       producing = (state == S_UL_HEADER) | (state == S_UL_DATA) | (state == S_UL_STATUS) | (state == S_TRD_OUT);
  wire       out_term = producing | (state == S_UL_PRIME) | (state == S_TRD_CAPTURE);
  wire [4:0] out_next = {1'b0, out_count} + {4'd0, out_pending} + {4'd0, en_q & producing};
  wire       out_room = out_next <= 5'd7;

  assign en_next = ~(load_term & ~in_avail) & ~(out_term & ~out_room);

  // configuration registers
  wire config_write = idle_pop & header_ok & (opcode == OP_CONFIG);

  always @(posedge clk) begin
    if (rst_q) begin
      step_exp <= 4'd8;
      adapt <= 1'b0;
      save_enable <= 1'b0;
    end else if (config_write) begin
      step_exp <= in_head[39:36];
      adapt <= in_head[40];
      save_enable <= in_head[41];
    end
  end

  always @(posedge clk) begin
    if (rst_q)
      dropped_count <= 16'd0;
    else if (idle_pop & ~header_ok & (dropped_count != 16'hffff))
      dropped_count <= dropped_count + 16'd1;
  end

  wire header_gclk;
  itic_clock_gate u_cg_header (
    .clk         (clk),
    .enable      (idle_pop & header_ok),
    .test_enable (scan_en),
    .gated_clk   (header_gclk)
  );

  always @(posedge header_gclk) begin
    header <= in_head;
  end

  wire [5:0] window_entry = {header[38:36], header[41:39]};
  wire [5:0] packet_entry = header[41:36];
  wire       save_flag = header[42];
  wire       saving = save_flag & save_enable;

  // tap-memory entry register: window taps, tap-write data, tap-read data
  wire entry_from_memory = taps_capture | (state == S_TRD_CAPTURE);
  wire entry_load = entry_from_memory | twr_pop;
  wire entry_gclk;
  itic_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_gclk)
  );

  always @(posedge entry_gclk) begin
    if (entry_from_memory)
      entry <= tmem_rdata;
    else if (beat_count == 11'd0)
      entry[95:0] <= in_head;
    else if (beat_count == 11'd1)
      entry[191:96] <= in_head;
    else
      entry[255:192] <= in_head[63:0];
  end

  // the LMS units take the load only in an enabled cycle, so it is held through input gaps
  always @(posedge clk) begin
    if (rst_q) begin
      taps_capture <= 1'b0;
      taps_load <= 1'b0;
    end else begin
      taps_capture <= state == S_LOAD_START;
      taps_load <= taps_capture | (taps_load & ~en_q);
    end
  end

  wire target_gclk;
  itic_clock_gate u_cg_target (
    .clk         (clk),
    .enable      (taps_capture),
    .test_enable (scan_en),
    .gated_clk   (target_gclk)
  );

  always @(posedge target_gclk) begin
    target <= tmem_rdata[231:200];
  end

  assign taps_init_a = entry[99:0];
  assign taps_init_b = entry[199:100];

  // tap memory port; a write never lands while a reset is on its way
  wire tmem_read = (state == S_LOAD_START) | (state == S_TRD_READ);
  wire tmem_write = ((state == S_SAVE) & saving) | (state == S_TWR_WRITE);

  assign tmem_ce = (tmem_read | tmem_write) & ~rst_first & ~rst_q;
  assign tmem_we = tmem_write;
  assign tmem_addr = (state == S_LOAD_START) | (state == S_SAVE) ? window_entry : packet_entry;
  assign tmem_wdata = (state == S_SAVE) ? {24'd0, target, taps_out_b, taps_out_a} : entry;

  // load and unload control to the packer
  always @(posedge clk) begin
    if (rst_q) begin
      load_active <= 1'b0;
      load_flush <= 1'b0;
      ul_start <= 1'b0;
      ul_active <= 1'b0;
    end else begin
      load_active <= state_next == S_LOAD;
      load_flush <= last_load_pop;
      ul_start <= (state == S_PASS_WAIT) & (state_next == S_UL_PRIME);
      ul_active <= state_next == S_UL_DATA;
    end
  end

  // passes
  always @(posedge clk) begin
    if (rst_q) begin
      pass_start <= 1'b0;
      pass_num <= 2'd0;
      done_a_seen <= 1'b0;
      done_b_seen <= 1'b0;
    end else begin
      pass_start <= state == S_PASS_START;
      if (state == S_LOAD_DRAIN)
        pass_num <= 2'd0;
      else if ((state == S_PASS_WAIT) & passes_done)
        pass_num <= pass_num + 2'd1;
      if (state == S_PASS_START) begin
        done_a_seen <= 1'b0;
        done_b_seen <= 1'b0;
      end else begin
        if (pass_done_a)
          done_a_seen <= 1'b1;
        if (pass_done_b)
          done_b_seen <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_q)
      window_count <= 16'd0;
    else if ((state == S_PASS_WAIT) & passes_done & (pass_num == 2'd3))
      window_count <= window_count + 16'd1;
  end

  // beats to the output buffer
  assign ob_push = en_q & ((state == S_UL_HEADER) | (state == S_UL_STATUS) | (state == S_TRD_OUT));

  wire [95:0] status = {24'd0, changed_b, changed_a, dropped_count, saving, save_flag, window_entry, window_count};

  always @(*) begin
    ob_data = header;
    if (state == S_UL_STATUS)
      ob_data = status;
    else if (state == S_TRD_OUT) begin
      if (beat_count == 11'd1)
        ob_data = entry[95:0];
      else if (beat_count == 11'd2)
        ob_data = entry[191:96];
      else if (beat_count == 11'd3)
        ob_data = {32'd0, entry[255:192]};
    end
  end

endmodule
