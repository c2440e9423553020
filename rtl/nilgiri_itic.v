module nilgiri_itic #(
  parameter LANES = 3
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        rb_valid,
  output wire        rb_ready,
  input  wire [95:0] rb_data,

  output wire        sd_valid,
  input  wire        sd_ready,
  output wire [95:0] sd_data,
  output wire        sd_abort,

  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // the chains are stitched after placement
  assign scan_out = 16'd0;

  wire         rst_first;
  wire         en_next;

  wire [95:0]  in_head;
  wire         in_head_ok;
  wire         in_nonempty;
  wire [3:0]   in_count;
  wire         in_take;
  wire         in_pop;
  wire         ob_push;
  wire [95:0]  ob_data;
  wire [3:0]   out_count;
  wire         out_pending;
  wire         load_active;
  wire         load_flush;
  wire         load_busy;
  wire         ul_start;
  wire         ul_active;
  wire         ld_we;
  wire [8:0]   ld_word;
  wire [125:0] ld_data_a;
  wire [125:0] ld_data_b;
  wire         ul_re;
  wire [8:0]   ul_word;
  wire [125:0] ul_data_a;
  wire [125:0] ul_data_b;

  wire         pass_start;
  wire [1:0]   pass_num;
  wire         adapt;
  wire [3:0]   step_exp;
  wire [31:0]  target;
  wire         taps_load;
  wire [99:0]  taps_init_a;
  wire [99:0]  taps_init_b;
  wire [99:0]  taps_out_a;
  wire [99:0]  taps_out_b;
  wire         pass_done_a;
  wire         pass_done_b;
  wire [15:0]  changed_a;
  wire [15:0]  changed_b;

  wire         tmem_ce;
  wire         tmem_we;
  wire [5:0]   tmem_addr;
  wire [255:0] tmem_wdata;
  wire [255:0] tmem_rdata;

  itic_seq u_seq (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .rst_first   (rst_first),
    .en_next     (en_next),
    .in_head     (in_head),
    .in_head_ok  (in_head_ok),
    .in_nonempty (in_nonempty),
    .in_count    (in_count),
    .in_take     (in_take),
    .in_pop      (in_pop),
    .ob_push     (ob_push),
    .ob_data     (ob_data),
    .out_count   (out_count),
    .out_pending (out_pending),
    .out_valid   (sd_valid),
    .load_active (load_active),
    .load_flush  (load_flush),
    .load_busy   (load_busy),
    .ul_start    (ul_start),
    .ul_active   (ul_active),
    .pass_start  (pass_start),
    .pass_num    (pass_num),
    .adapt       (adapt),
    .step_exp    (step_exp),
    .target      (target),
    .taps_load   (taps_load),
    .taps_init_a (taps_init_a),
    .taps_init_b (taps_init_b),
    .taps_out_a  (taps_out_a),
    .taps_out_b  (taps_out_b),
    .pass_done_a (pass_done_a),
    .pass_done_b (pass_done_b),
    .changed_a   (changed_a),
    .changed_b   (changed_b),
    .tmem_ce     (tmem_ce),
    .tmem_we     (tmem_we),
    .tmem_addr   (tmem_addr),
    .tmem_wdata  (tmem_wdata),
    .tmem_rdata  (tmem_rdata)
  );

  itic_pack u_pack (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .rst_in      (rst_first),
    .en_in       (en_next),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_data     (rb_data),
    .sd_valid    (sd_valid),
    .sd_ready    (sd_ready),
    .sd_data     (sd_data),
    .sd_abort    (sd_abort),
    .in_head     (in_head),
    .in_head_ok  (in_head_ok),
    .in_nonempty (in_nonempty),
    .in_count    (in_count),
    .in_take     (in_take),
    .in_pop      (in_pop),
    .ob_push     (ob_push),
    .ob_data     (ob_data),
    .out_count   (out_count),
    .out_pending (out_pending),
    .load_active (load_active),
    .load_flush  (load_flush),
    .ld_we       (ld_we),
    .ld_word     (ld_word),
    .ld_data_a   (ld_data_a),
    .ld_data_b   (ld_data_b),
    .load_busy   (load_busy),
    .ul_start    (ul_start),
    .ul_active   (ul_active),
    .ul_re       (ul_re),
    .ul_word     (ul_word),
    .ul_data_a   (ul_data_a),
    .ul_data_b   (ul_data_b)
  );

  // sample memories
  wire         smem_a0_ce;
  wire         smem_a0_we;
  wire [7:0]   smem_a0_addr;
  wire [127:0] smem_a0_wdata;
  wire [127:0] smem_a0_rdata;
  wire         smem_a1_ce;
  wire         smem_a1_we;
  wire [7:0]   smem_a1_addr;
  wire [127:0] smem_a1_wdata;
  wire [127:0] smem_a1_rdata;
  wire         smem_b0_ce;
  wire         smem_b0_we;
  wire [7:0]   smem_b0_addr;
  wire [127:0] smem_b0_wdata;
  wire [127:0] smem_b0_rdata;
  wire         smem_b1_ce;
  wire         smem_b1_we;
  wire [7:0]   smem_b1_addr;
  wire [127:0] smem_b1_wdata;
  wire [127:0] smem_b1_rdata;

  // decision memories
  wire [1:0]   dw_ce_a;
  wire [7:0]   dw_addr_a;
  wire [33:0]  dw_data_a;
  wire [1:0]   dr_ce_a;
  wire [7:0]   dr_addr_a;
  wire [1:0]   dw_ce_b;
  wire [7:0]   dw_addr_b;
  wire [33:0]  dw_data_b;
  wire [1:0]   dr_ce_b;
  wire [7:0]   dr_addr_b;
  wire [33:0]  dmem_a0_rdata;
  wire [33:0]  dmem_a1_rdata;
  wire [33:0]  dmem_b0_rdata;
  wire [33:0]  dmem_b1_rdata;

  wire [LANES-1:0] prev_bit_a;
  wire [LANES-1:0] prev_bit_b;

  itic_track #(.LANES(LANES)) u_track_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in        (rst_first),
    .en_in         (en_next),
    .pass_start    (pass_start),
    .pass_num      (pass_num),
    .adapt         (adapt),
    .step_exp      (step_exp),
    .target        (target),
    .taps_load     (taps_load),
    .taps_init     (taps_init_a),
    .taps_out      (taps_out_a),
    .pass_done     (pass_done_a),
    .changed_count (changed_a),
    .ld_we         (ld_we),
    .ld_word       (ld_word),
    .ld_data       (ld_data_a),
    .ul_re         (ul_re),
    .ul_word       (ul_word),
    .ul_data       (ul_data_a),
    .smem0_ce      (smem_a0_ce),
    .smem0_we      (smem_a0_we),
    .smem0_addr    (smem_a0_addr),
    .smem0_wdata   (smem_a0_wdata),
    .smem0_rdata   (smem_a0_rdata),
    .smem1_ce      (smem_a1_ce),
    .smem1_we      (smem_a1_we),
    .smem1_addr    (smem_a1_addr),
    .smem1_wdata   (smem_a1_wdata),
    .smem1_rdata   (smem_a1_rdata),
    .dw_ce         (dw_ce_a),
    .dw_addr       (dw_addr_a),
    .dw_data       (dw_data_a),
    .dr_ce         (dr_ce_a),
    .dr_addr       (dr_addr_a),
    .dr_data0      (dmem_b0_rdata),
    .dr_data1      (dmem_b1_rdata),
    .prev_bit_out  (prev_bit_a),
    .prev_bit_in   (prev_bit_b)
  );

  itic_track #(.LANES(LANES)) u_track_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_in        (rst_first),
    .en_in         (en_next),
    .pass_start    (pass_start),
    .pass_num      (pass_num),
    .adapt         (adapt),
    .step_exp      (step_exp),
    .target        (target),
    .taps_load     (taps_load),
    .taps_init     (taps_init_b),
    .taps_out      (taps_out_b),
    .pass_done     (pass_done_b),
    .changed_count (changed_b),
    .ld_we         (ld_we),
    .ld_word       (ld_word),
    .ld_data       (ld_data_b),
    .ul_re         (ul_re),
    .ul_word       (ul_word),
    .ul_data       (ul_data_b),
    .smem0_ce      (smem_b0_ce),
    .smem0_we      (smem_b0_we),
    .smem0_addr    (smem_b0_addr),
    .smem0_wdata   (smem_b0_wdata),
    .smem0_rdata   (smem_b0_rdata),
    .smem1_ce      (smem_b1_ce),
    .smem1_we      (smem_b1_we),
    .smem1_addr    (smem_b1_addr),
    .smem1_wdata   (smem_b1_wdata),
    .smem1_rdata   (smem_b1_rdata),
    .dw_ce         (dw_ce_b),
    .dw_addr       (dw_addr_b),
    .dw_data       (dw_data_b),
    .dr_ce         (dr_ce_b),
    .dr_addr       (dr_addr_b),
    .dr_data0      (dmem_a0_rdata),
    .dr_data1      (dmem_a1_rdata),
    .prev_bit_out  (prev_bit_b),
    .prev_bit_in   (prev_bit_a)
  );

  itic_sram_256x128 u_sram_a0 (
    .clk   (clk),
    .ce    (smem_a0_ce),
    .we    (smem_a0_we),
    .addr  (smem_a0_addr),
    .wdata (smem_a0_wdata),
    .rdata (smem_a0_rdata)
  );

  itic_sram_256x128 u_sram_a1 (
    .clk   (clk),
    .ce    (smem_a1_ce),
    .we    (smem_a1_we),
    .addr  (smem_a1_addr),
    .wdata (smem_a1_wdata),
    .rdata (smem_a1_rdata)
  );

  itic_sram_256x128 u_sram_b0 (
    .clk   (clk),
    .ce    (smem_b0_ce),
    .we    (smem_b0_we),
    .addr  (smem_b0_addr),
    .wdata (smem_b0_wdata),
    .rdata (smem_b0_rdata)
  );

  itic_sram_256x128 u_sram_b1 (
    .clk   (clk),
    .ce    (smem_b1_ce),
    .we    (smem_b1_we),
    .addr  (smem_b1_addr),
    .wdata (smem_b1_wdata),
    .rdata (smem_b1_rdata)
  );

  // a decision macro is written by its own track and read by the other one, never both in a pass
  itic_sram_256x34 u_dec_a0 (
    .clk   (clk),
    .ce    (dw_ce_a[0] | dr_ce_b[0]),
    .we    (dw_ce_a[0]),
    .addr  (dw_ce_a[0] ? dw_addr_a : dr_addr_b),
    .wdata (dw_data_a),
    .rdata (dmem_a0_rdata)
  );

  itic_sram_256x34 u_dec_a1 (
    .clk   (clk),
    .ce    (dw_ce_a[1] | dr_ce_b[1]),
    .we    (dw_ce_a[1]),
    .addr  (dw_ce_a[1] ? dw_addr_a : dr_addr_b),
    .wdata (dw_data_a),
    .rdata (dmem_a1_rdata)
  );

  itic_sram_256x34 u_dec_b0 (
    .clk   (clk),
    .ce    (dw_ce_b[0] | dr_ce_a[0]),
    .we    (dw_ce_b[0]),
    .addr  (dw_ce_b[0] ? dw_addr_b : dr_addr_a),
    .wdata (dw_data_b),
    .rdata (dmem_b0_rdata)
  );

  itic_sram_256x34 u_dec_b1 (
    .clk   (clk),
    .ce    (dw_ce_b[1] | dr_ce_a[1]),
    .we    (dw_ce_b[1]),
    .addr  (dw_ce_b[1] ? dw_addr_b : dr_addr_a),
    .wdata (dw_data_b),
    .rdata (dmem_b1_rdata)
  );

  itic_sram_64x256 u_taps (
    .clk   (clk),
    .ce    (tmem_ce),
    .we    (tmem_we),
    .addr  (tmem_addr),
    .wdata (tmem_wdata),
    .rdata (tmem_rdata)
  );

  always @(posedge clk) begin
    assert ((dw_ce_a & dr_ce_b) == 2'b00);
    assert ((dw_ce_b & dr_ce_a) == 2'b00);
  end

endmodule
