// Mopti-HTBC top: HTJ2K block coder with rate-distortion truncation
module mopti_htbc #(
  parameter int NUM_CODERS = 2
) (
  input  logic         clk,
  input  logic         host_clk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         host_rst_n,
  input  logic         trst_n,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic         coef_first,
  input  logic [255:0] coef_data,
  input  logic [39:0]  coef_desc,

  output logic         strm_valid,
  input  logic         strm_ready,
  output logic [127:0] strm_data,
  output logic [4:0]   strm_count,
  output logic [18:0]  strm_tag,
  output logic         strm_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  input  logic         bud_valid,
  output logic         bud_ready,
  input  logic [31:0]  bud_bytes,

  input  logic         host_req,
  input  logic         host_we,
  input  logic [7:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets and test mode
  logic test_mode;
  logic core_rst_n;
  logic host_side_rst_n;
  logic tck_rst_n;
  logic datapath_rst_n;
  logic dp_hold;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_host_reset (
    .clk(host_clk),
    .rst_n_in(host_rst_n),
    .test_mode(test_mode),
    .rst_n_out(host_side_rst_n)
  );

  reset_sync u_tck_reset (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tck_rst_n)
  );

  // A BIST run holds the datapath in reset. In test mode the bypassed pin
  // alone resets it, so scan controls the datapath reset as well.
  assign datapath_rst_n = core_rst_n && (test_mode || !dp_hold);

  // The datapath reset reaches about 69,000 flops across the die, more than a
  // clock period of buffers, so each coder and each side of the datapath gets
  // its own release stage near its flops. Assertion stays immediate.
  logic                  coef_side_rst_n;
  logic                  rate_side_rst_n;
  logic [NUM_CODERS-1:0] coder_rst_n;

  reset_sync u_coef_side_reset (
    .clk(clk),
    .rst_n_in(datapath_rst_n),
    .test_mode(test_mode),
    .rst_n_out(coef_side_rst_n)
  );

  reset_sync u_rate_side_reset (
    .clk(clk),
    .rst_n_in(datapath_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rate_side_rst_n)
  );

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_coder_reset
    reset_sync u_reset (
      .clk(clk),
      .rst_n_in(datapath_rst_n),
      .test_mode(test_mode),
      .rst_n_out(coder_rst_n[coder])
    );
  end

  // Coefficient path
  logic                     enable;
  logic                     beat_valid;
  logic                     beat_ready;
  logic                     beat_first;
  logic [255:0]             beat_data;
  logic [35:0]              beat_desc;
  logic                     pool_wr_valid;
  logic                     pool_wr_half;
  logic [7:0]               pool_wr_addr;
  logic [255:0]             pool_wr_data;
  logic [1:0]               half_full;
  logic [1:0]               half_release;
  logic [3:0]               half_window;
  logic [17:0]              half_index;
  logic [3:0]               half_last;
  logic [52*NUM_CODERS-1:0] slot_desc;
  logic                     win_valid;
  logic                     win_ready;
  logic [1:0]               win_number;
  logic [9:0]               win_count;
  logic                     beat_discard;
  logic                     first_mismatch;
  logic                     framing_event;
  logic                     index_mismatch;
  logic                     window_long;
  logic                     pool_rd_half;
  logic [3:0]               pool_rd_en;
  logic [31:0]              pool_rd_addr;
  logic [511:0]             pool_dout;

  coef_ingress u_coef_ingress (
    .clk(clk),
    .rst_n(coef_side_rst_n),
    .enable(enable),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_data(coef_data),
    .coef_desc(coef_desc),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_desc(beat_desc),
    .beat_discard(beat_discard)
  );

  coef_distributor #(
    .NUM_CODERS(NUM_CODERS)
  ) u_coef_distributor (
    .clk(clk),
    .rst_n(coef_side_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_desc(beat_desc),
    .wr_valid(pool_wr_valid),
    .wr_half(pool_wr_half),
    .wr_addr(pool_wr_addr),
    .wr_data(pool_wr_data),
    .half_full(half_full),
    .half_release(half_release),
    .half_window(half_window),
    .half_index(half_index),
    .half_last(half_last),
    .slot_desc(slot_desc),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_number(win_number),
    .win_count(win_count),
    .first_mismatch(first_mismatch),
    .index_mismatch(index_mismatch),
    .window_long(window_long)
  );

  // Memory BIST buses
  logic [7:0]   pool_bist_en;
  logic [7:0]   pool_bist_men;
  logic [7:0]   pool_bist_wen;
  logic [7:0]   pool_bist_ren;
  logic [63:0]  pool_bist_addr;
  logic [511:0] pool_bist_din;
  logic [11:0]  slope_bist_en;
  logic [11:0]  slope_bist_men;
  logic [11:0]  slope_bist_wen;
  logic [11:0]  slope_bist_ren;
  logic [95:0]  slope_bist_addr;
  logic [575:0] slope_bist_din;
  logic [575:0] slope_dout;

  coef_pool u_coef_pool (
    .clk(clk),
    .rst_n(coef_side_rst_n),
    .wr_valid(pool_wr_valid),
    .wr_half(pool_wr_half),
    .wr_addr(pool_wr_addr),
    .wr_data(pool_wr_data),
    .rd_half(pool_rd_half),
    .rd_en(pool_rd_en),
    .rd_addr(pool_rd_addr),
    .dout(pool_dout),
    .bist_en(pool_bist_en),
    .bist_men(pool_bist_men),
    .bist_wen(pool_bist_wen),
    .bist_ren(pool_bist_ren),
    .bist_addr(pool_bist_addr),
    .bist_din(pool_bist_din)
  );

  // Crossbar and coders
  logic [NUM_CODERS-1:0]     block_start;
  logic [9*NUM_CODERS-1:0]   block_index;
  logic [2*NUM_CODERS-1:0]   block_window;
  logic [2*NUM_CODERS-1:0]   block_subband;
  logic [16*NUM_CODERS-1:0]  block_weight;
  logic [4*NUM_CODERS-1:0]   block_plane0;
  logic [4*NUM_CODERS-1:0]   block_plane1;
  logic [NUM_CODERS-1:0]     quad_advance;
  logic [64*NUM_CODERS-1:0]  quad_data;
  logic [NUM_CODERS-1:0]     coder_hold;
  logic [NUM_CODERS-1:0]     coder_idle;
  logic                      window_done;

  logic [NUM_CODERS-1:0]     result_valid;
  logic [NUM_CODERS-1:0]     result_ready;
  logic [9*NUM_CODERS-1:0]   result_index;
  logic [2*NUM_CODERS-1:0]   result_window;
  logic [2*NUM_CODERS-1:0]   result_subband;
  logic [16*NUM_CODERS-1:0]  result_weight;
  logic [4*NUM_CODERS-1:0]   result_plane0;
  logic [4*NUM_CODERS-1:0]   result_plane1;
  logic [72*NUM_CODERS-1:0]  result_length;
  logic [288*NUM_CODERS-1:0] result_distortion;

  logic [2*NUM_CODERS-1:0]   chunk_valid;
  logic [2*NUM_CODERS-1:0]   chunk_ready;
  logic [256*NUM_CODERS-1:0] chunk_data;
  logic [10*NUM_CODERS-1:0]  chunk_count;
  logic [38*NUM_CODERS-1:0]  chunk_tag;
  logic [2*NUM_CODERS-1:0]   chunk_last;

  coef_crossbar #(
    .NUM_CODERS(NUM_CODERS)
  ) u_coef_crossbar (
    .clk(clk),
    .rst_n(coef_side_rst_n),
    .half_full(half_full),
    .half_release(half_release),
    .half_window(half_window),
    .half_index(half_index),
    .half_last(half_last),
    .slot_desc(slot_desc),
    .rd_half(pool_rd_half),
    .rd_en(pool_rd_en),
    .rd_addr(pool_rd_addr),
    .pool_dout(pool_dout),
    .block_start(block_start),
    .block_index(block_index),
    .block_window(block_window),
    .block_subband(block_subband),
    .block_weight(block_weight),
    .block_plane0(block_plane0),
    .block_plane1(block_plane1),
    .quad_advance(quad_advance),
    .quad_data(quad_data),
    .coder_hold(coder_hold),
    .coder_idle(coder_idle),
    .window_done(window_done)
  );

  // A BIST run holds the coders in reset from its start to its end, and their
  // clocks then stop: the coders carry 32,000 of the 37,000 flops, whose clock
  // load is otherwise most of the BIST load on the supply. The gate opens on
  // the first clock after the hold is released, two clocks before the coder's
  // reset stage releases. test_mode stays out of the enable, since it comes
  // from tck: in capture the hold flops are set by scan like any other.
  logic                  coder_clock_enable;
  logic [NUM_CODERS-1:0] coder_clk;

  assign coder_clock_enable = !dp_hold;

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_coder
    cg_gate u_clock_gate (
      .clk(clk),
      .enable(coder_clock_enable),
      .test_enable(scan_en),
      .gclk(coder_clk[coder])
    );

    ht_coder u_ht_coder (
      .clk(coder_clk[coder]),
      .rst_n(coder_rst_n[coder]),
      .block_start(block_start[coder]),
      .block_index(block_index[9*coder +: 9]),
      .block_window(block_window[2*coder +: 2]),
      .block_subband(block_subband[2*coder +: 2]),
      .block_weight(block_weight[16*coder +: 16]),
      .block_plane0(block_plane0[4*coder +: 4]),
      .block_plane1(block_plane1[4*coder +: 4]),
      .quad_advance(quad_advance[coder]),
      .quad_data(quad_data[64*coder +: 64]),
      .coder_hold(coder_hold[coder]),
      .coder_idle(coder_idle[coder]),
      .result_valid(result_valid[coder]),
      .result_ready(result_ready[coder]),
      .result_index(result_index[9*coder +: 9]),
      .result_window(result_window[2*coder +: 2]),
      .result_subband(result_subband[2*coder +: 2]),
      .result_weight(result_weight[16*coder +: 16]),
      .result_plane0(result_plane0[4*coder +: 4]),
      .result_plane1(result_plane1[4*coder +: 4]),
      .result_length(result_length[72*coder +: 72]),
      .result_distortion(result_distortion[288*coder +: 288]),
      .chunk_valid(chunk_valid[2*coder +: 2]),
      .chunk_ready(chunk_ready[2*coder +: 2]),
      .chunk_data(chunk_data[256*coder +: 256]),
      .chunk_count(chunk_count[10*coder +: 10]),
      .chunk_tag(chunk_tag[38*coder +: 38]),
      .chunk_last(chunk_last[2*coder +: 2])
    );
  end

  stream_egress #(
    .NUM_CODERS(NUM_CODERS)
  ) u_stream_egress (
    .clk(clk),
    .rst_n(rate_side_rst_n),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_count(chunk_count),
    .chunk_tag(chunk_tag),
    .chunk_last(chunk_last),
    .strm_valid(strm_valid),
    .strm_ready(strm_ready),
    .strm_data(strm_data),
    .strm_count(strm_count),
    .strm_tag(strm_tag),
    .strm_last(strm_last)
  );

  // Slopes and truncation
  logic         slope_wr_en;
  logic         slope_wr_buffer;
  logic [8:0]   slope_wr_index;
  logic [143:0] slope_wr_entry;
  logic [1:0]   buf_full;
  logic [19:0]  buf_count;
  logic [1:0]   buf_release;
  logic         stall_cycle;
  logic         slope_stall;
  logic         slope_rd_en;
  logic         slope_rd_buffer;
  logic [7:0]   slope_rd_addr;
  logic [287:0] slope_rd_data;
  logic         budget_valid;
  logic [31:0]  budget_bytes;
  logic         budget_pop;
  logic [3:0]   iter_limit;
  logic [11:0]  last_threshold;
  logic [1:0]   next_window;
  logic         busy;

  slope_unit #(
    .NUM_CODERS(NUM_CODERS)
  ) u_slope_unit (
    .clk(clk),
    .rst_n(rate_side_rst_n),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_index(result_index),
    .result_window(result_window),
    .result_subband(result_subband),
    .result_weight(result_weight),
    .result_plane0(result_plane0),
    .result_plane1(result_plane1),
    .result_length(result_length),
    .result_distortion(result_distortion),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_number(win_number),
    .win_count(win_count),
    .wr_en(slope_wr_en),
    .wr_buffer(slope_wr_buffer),
    .wr_index(slope_wr_index),
    .wr_entry(slope_wr_entry),
    .buf_full(buf_full),
    .buf_count(buf_count),
    .buf_release(buf_release),
    .stall_cycle(stall_cycle),
    .slope_stall(slope_stall)
  );

  slope_table u_slope_table (
    .clk(clk),
    .rst_n(rate_side_rst_n),
    .wr_en(slope_wr_en),
    .wr_buffer(slope_wr_buffer),
    .wr_index(slope_wr_index),
    .wr_entry(slope_wr_entry),
    .rd_en(slope_rd_en),
    .rd_buffer(slope_rd_buffer),
    .rd_addr(slope_rd_addr),
    .rd_data(slope_rd_data),
    .bist_en(slope_bist_en),
    .bist_men(slope_bist_men),
    .bist_wen(slope_bist_wen),
    .bist_ren(slope_bist_ren),
    .bist_addr(slope_bist_addr),
    .bist_din(slope_bist_din),
    .bank_dout(slope_dout)
  );

  budget_ingress u_budget_ingress (
    .clk(clk),
    .rst_n(rate_side_rst_n),
    .bud_valid(bud_valid),
    .bud_ready(bud_ready),
    .bud_bytes(bud_bytes),
    .budget_valid(budget_valid),
    .budget_bytes(budget_bytes),
    .budget_pop(budget_pop)
  );

  trunc_engine u_trunc_engine (
    .clk(clk),
    .rst_n(rate_side_rst_n),
    .buf_full(buf_full),
    .buf_count(buf_count),
    .buf_release(buf_release),
    .budget_valid(budget_valid),
    .budget_bytes(budget_bytes),
    .budget_pop(budget_pop),
    .rd_en(slope_rd_en),
    .rd_buffer(slope_rd_buffer),
    .rd_addr(slope_rd_addr),
    .rd_data(slope_rd_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .iter_limit(iter_limit),
    .window_done(window_done),
    .last_threshold(last_threshold),
    .next_window(next_window),
    .busy(busy)
  );

  // Beats dropped before the first code-block after a reset count as a
  // coef_first mismatch.
  assign framing_event = first_mismatch || beat_discard;

  // Registers
  logic        reg_write;
  logic [5:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        bist_running;
  logic        bist_dropped;

  host_bridge u_host_bridge (
    .host_clk(host_clk),
    .host_rst_n(host_side_rst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  reg_file #(
    .NUM_CODERS(NUM_CODERS)
  ) u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_enable(reg_write),
    .word_address(reg_address),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .first_mismatch(framing_event),
    .index_mismatch(index_mismatch),
    .window_long(window_long),
    .slope_stall(slope_stall),
    .stall_cycle(stall_cycle),
    .window_done(window_done),
    .busy(busy),
    .next_window(next_window),
    .last_threshold(last_threshold),
    .bist_running(bist_running),
    .bist_dropped(bist_dropped),
    .enable(enable),
    .iter_limit(iter_limit)
  );

  // Test access and memory BIST
  logic        bist_start;
  logic        bist_start_ack;
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_first_bank;
  logic [19:0] bist_fail_map;

  tap_ctrl u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(tck_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_start_ack(bist_start_ack),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail),
    .bist_first_bank(bist_first_bank),
    .bist_fail_map(bist_fail_map)
  );

  mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_request(bist_start),
    .start_ack(bist_start_ack),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .first_bank(bist_first_bank),
    .fail_map(bist_fail_map),
    .dp_hold(dp_hold),
    .dropped(bist_dropped),
    .pool_bist_en(pool_bist_en),
    .pool_bist_men(pool_bist_men),
    .pool_bist_wen(pool_bist_wen),
    .pool_bist_ren(pool_bist_ren),
    .pool_bist_addr(pool_bist_addr),
    .pool_bist_din(pool_bist_din),
    .pool_dout(pool_dout),
    .slope_bist_en(slope_bist_en),
    .slope_bist_men(slope_bist_men),
    .slope_bist_wen(slope_bist_wen),
    .slope_bist_ren(slope_bist_ren),
    .slope_bist_addr(slope_bist_addr),
    .slope_bist_din(slope_bist_din),
    .slope_dout(slope_dout)
  );

  // Scan chains are stitched in the layout, so the outputs stay low here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 16'd0;

endmodule
