// Top-level testbench of Mopti-HTBC
`timescale 1ns/1ps

module mopti_htbc_tb;
  import htbc_tb_pkg::*;

  // Case storage limits
  localparam int MAX_BLOCKS    = 128;
  localparam int MAX_SEQUENCE  = 2048;
  localparam int MAX_WINDOWS   = 64;
  localparam int MAX_HALVES    = 1024;
  localparam int BLOCK_WORDS   = 1 + 64 * MAX_BLOCKS;
  localparam int STREAM_WORDS  = 1 + 65536;
  localparam int KEYS          = 32768;

  // A coder needs at least 256 quad cycles and the 16-cycle refinement tail
  localparam int CODER_MIN_CYCLES = 272;

  // Clocks, with unrelated phases
  localparam real CLK_OFFSET_NS  = 1.37;
  localparam real HOST_OFFSET_NS = 7.91;
  localparam real TCK_OFFSET_NS  = 13.29;

  real  clk_period = 6.4;
  logic clk = 0;
  logic host_clk = 0;
  logic tck_free = 0;
  logic tck;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period = value;
    end
    #(CLK_OFFSET_NS);
    forever begin
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(HOST_OFFSET_NS);
    forever begin
      host_clk = 1;
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 0;
      #(HOST_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(TCK_OFFSET_NS);
    forever begin
      tck_free = 1;
      #(TCK_PERIOD_NS / 2.0);
      tck_free = 0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // TCK stops low from the falling edge after tck_stop is set and restarts
  // with a whole high phase, as a test controller that halts its clock does
  bit tck_stop = 0;
  bit tck_gate = 1;

  always @(negedge tck_free) begin
    tck_gate = !tck_stop;
  end

  assign tck = tck_free && tck_gate;

  // Ports
  logic         rst_n = 1;
  logic         host_rst_n = 1;
  logic         trst_n = 1;

  logic         coef_valid = 0;
  logic         coef_ready;
  logic         coef_first = 0;
  logic [255:0] coef_data = '0;
  logic [39:0]  coef_desc = '0;

  logic         strm_valid;
  logic         strm_ready = 0;
  logic [127:0] strm_data;
  logic [4:0]   strm_count;
  logic [18:0]  strm_tag;
  logic         strm_last;

  logic         dec_valid;
  logic         dec_ready = 0;
  logic [63:0]  dec_data;

  logic         bud_valid = 0;
  logic         bud_ready;
  logic [31:0]  bud_bytes = '0;

  logic         host_req;
  logic         host_we;
  logic [7:0]   host_addr;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mopti_htbc dut (
    .clk        (clk),
    .host_clk   (host_clk),
    .tck        (tck),
    .rst_n      (rst_n),
    .host_rst_n (host_rst_n),
    .trst_n     (trst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_first (coef_first),
    .coef_data  (coef_data),
    .coef_desc  (coef_desc),
    .strm_valid (strm_valid),
    .strm_ready (strm_ready),
    .strm_data  (strm_data),
    .strm_count (strm_count),
    .strm_tag   (strm_tag),
    .strm_last  (strm_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .bud_valid  (bud_valid),
    .bud_ready  (bud_ready),
    .bud_bytes  (bud_bytes),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  tb_host_master #(
    .RISE_OFFSET_NS (HOST_OFFSET_NS)
  ) host (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .rst_n      (rst_n),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  tb_tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Core clock count, read on falling edges
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs are judged only once the power-on reset has acted
  bit judge = 0;

  // Case data

  logic [255:0] blocks_mem    [0:BLOCK_WORDS-1];
  logic [63:0]  sequence_mem  [0:MAX_SEQUENCE];
  logic [31:0]  budgets_mem   [0:MAX_WINDOWS];
  logic [63:0]  decisions_mem [0:MAX_SEQUENCE];
  logic [127:0] streams_mem   [0:STREAM_WORDS-1];
  logic [31:0]  config_mem    [0:1];

  string case_name = "";
  string case_root = "tests/cases/";
  int    block_count = 0;
  int    sequence_count = 0;
  int    budget_count = 0;
  int    decision_count = 0;
  int    case_iter_limit = 11;
  int    record_at [bit [22:0]];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [6];
    int    position;
    folder = {case_root, name, "/"};
    files = '{"config.hex", "blocks.hex", "sequence.hex", "budgets.hex", "decisions.hex", "streams.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        report_error($sformatf("case file %s%s is missing", folder, files[i]));
        finish_run();
      end
    end
    case_name = name;
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "blocks.hex"}, blocks_mem);
    $readmemh({folder, "sequence.hex"}, sequence_mem);
    $readmemh({folder, "budgets.hex"}, budgets_mem);
    $readmemh({folder, "decisions.hex"}, decisions_mem);
    $readmemh({folder, "streams.hex"}, streams_mem);
    case_iter_limit = int'(config_mem[1]);
    block_count = int'(blocks_mem[0]);
    sequence_count = int'(sequence_mem[0]);
    budget_count = int'(budgets_mem[0]);
    decision_count = int'(decisions_mem[0]);
    if (block_count > MAX_BLOCKS || sequence_count > MAX_SEQUENCE || budget_count > MAX_WINDOWS
        || decision_count > MAX_SEQUENCE) begin
      report_error($sformatf("case %s is larger than the testbench holds", name));
      finish_run();
    end

    // Index of stream records by (code-block, plane, sub-stream)
    record_at.delete();
    position = 1;
    for (int record = 0; record < int'(streams_mem[0]); record++) begin
      logic [127:0] header;
      header = streams_mem[position];
      record_at[{header[39:24], header[23:20], header[18:16]}] = position;
      position += 1 + (int'(header[15:0]) + 15) / 16;
      if (position >= STREAM_WORDS) begin
        report_error($sformatf("stream records of case %s overrun the testbench's store", name));
        finish_run();
      end
    end
    note($sformatf("case %s: %0d code-blocks sent, %0d distinct, %0d windows, ITER_LIMIT %0d",
                   name, sequence_count, block_count, budget_count, case_iter_limit));
  endtask

  function automatic logic [39:0] descriptor_of(int k);
    return sequence_mem[1 + k][39:0];
  endfunction

  function automatic int block_of(int k);
    return int'(sequence_mem[1 + k][55:40]);
  endfunction

  function automatic logic [7:0] expected_byte(int header, int position);
    return streams_mem[header + 1 + position / 16][8 * (position % 16) +: 8];
  endfunction

  // Traffic state

  // The block's default of two coders; a build with another count runs with +num_coders=N
  int num_coders = 2;
  initial void'($value$plusargs("num_coders=%d", num_coders));

  // Coefficient source
  bit          source_on = 0;
  int          send_next = 0;
  int          send_limit = 0;
  int          beat = 0;
  int          coef_gap_percent = 0;
  int          first_move_block = -1;
  int          first_move_beat = 0;
  int          first_extra_block = -1;
  int          first_extra_beat = 0;
  longint      last_block_start = 0;

  // Framing as the block must do it
  int          frame_window = 0;
  int          frame_index = 0;
  int          half_count = 0;
  int          half_slots_used = 0;
  bit          index_mismatch_sent = 0;
  bit          window_long_sent = 0;
  int          block_window [MAX_SEQUENCE];
  int          block_index [MAX_SEQUENCE];
  bit          block_close [MAX_SEQUENCE];
  int          window_size [MAX_WINDOWS];
  bit          window_closed [MAX_WINDOWS];
  int          window_first_block [MAX_WINDOWS];
  longint      window_slope_bound [MAX_WINDOWS];
  longint      window_last_decision [MAX_WINDOWS];
  longint      half_first_beat [MAX_HALVES];
  longint      half_round_bound [MAX_HALVES];
  int          half_slots [MAX_HALVES];

  // Budget source
  bit          budget_late = 0;
  bit          budget_hold = 0;
  int          budget_delay_max = 0;
  int          budget_next = 0;
  longint      budget_due [MAX_WINDOWS];

  // Ready patterns: a stall of 1 to stall_max cycles starts with the given chance
  // per thousand, and outside stalls ready is high with ready_percent
  int          strm_stall_permille = 0;
  int          strm_stall_max = 1;
  int          strm_ready_percent = 100;
  int          strm_stall_left = 0;
  int          dec_stall_permille = 0;
  int          dec_stall_max = 1;
  int          dec_ready_percent = 100;
  int          dec_stall_left = 0;
  bit          dec_hold = 0;

  // Stream scoreboard, keyed by {sub-stream, lane, window, index}
  bit          accept_outputs = 0;
  bit          key_open [KEYS];
  int          key_record [KEYS];
  int          key_expected [KEYS];
  int          key_received [KEYS];
  logic [3:0]  key_plane [KEYS];
  int          key_window [KEYS];
  int          open_keys = 0;
  longint      chunks_taken = 0;
  longint      bytes_taken = 0;

  // A window is live from its first chunk to its last decision, and at most
  // three may be live at once
  localparam int LIVE_WINDOWS = 3;
  int          live_window_reported = -1;

  // Decision scoreboard
  int          decisions_taken = 0;
  int          decision_window = 0;
  int          decision_in_window = 0;
  longint      window_length_sum = 0;
  logic [11:0] window_threshold = 0;
  logic [11:0] last_threshold = 12'd2048;
  int          windows_decided = 0;
  int          windows_done_total = 0;

  // Window numbers run on across sessions until a core reset or a BIST run
  int          windows_since_reset = 0;
  int          decided_since_reset = 0;
  int          window_offset = 0;

  // Values sampled just after each falling edge, which the next rising edge takes
  bit           s_coef_fire = 0;
  bit           s_bud_fire = 0;
  bit           s_strm_fire = 0;
  bit           s_dec_fire = 0;
  logic [127:0] s_strm_data;
  logic [4:0]   s_strm_count;
  logic [18:0]  s_strm_tag;
  logic         s_strm_last;
  logic [63:0]  s_dec_data;

  // Reset watch
  bit          reset_quiet_reported = 0;
  bit          ready_watch = 0;
  bit          ready_watch_in_phase = 0;
  bit          ready_watch_late = 0;
  int          ready_watch_cycles = 0;
  bit          coef_ready_seen = 0;
  bit          bud_ready_seen = 0;
  logic        rst_n_sampled = 1;
  bit          start_pending_at_release = 0;

  function automatic int key_of(int sub, int lane, int window, int index);
    return (sub << 12) | (lane << 11) | ((window % 4) << 9) | index;
  endfunction

  task automatic clear_expectations();
    for (int k = 0; k < KEYS; k++) begin
      key_open[k] = 0;
    end
    open_keys = 0;
  endtask

  // A new session of traffic; window numbers run on from the last session
  task automatic start_session(input string name);
    load_case(name);
    clear_expectations();
    source_on = 0;
    send_next = 0;
    send_limit = 0;
    beat = 0;
    first_move_block = -1;
    first_extra_block = -1;
    frame_window = 0;
    frame_index = 0;
    half_count = 0;
    half_slots_used = 0;
    index_mismatch_sent = 0;
    window_long_sent = 0;
    budget_next = 0;
    decisions_taken = 0;
    decision_window = 0;
    decision_in_window = 0;
    window_length_sum = 0;
    windows_decided = 0;
    live_window_reported = -1;
    window_offset = windows_since_reset % 4;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_closed[w] = 0;
      window_size[w] = 0;
      window_last_decision[w] = 0;
      budget_due[w] = 0;
    end
    accept_outputs = 1;
  endtask

  // Work is dropped: stop the source and expect nothing further. Called two
  // picoseconds after a falling edge, once the step of that edge has sampled.
  task automatic drop_traffic();
    source_on = 0;
    accept_outputs = 0;
    s_coef_fire = 0;
    s_bud_fire = 0;
    clear_expectations();
  endtask

  // Transfers

  task automatic open_block(input int k);
    logic [39:0] descriptor;
    int          index;
    int          window;
    int          record;
    descriptor = descriptor_of(k);
    index = frame_index;
    window = frame_window;
    block_window[k] = window;
    block_index[k] = index;
    block_close[k] = descriptor[35] || index == 511;
    last_block_start = cycle;
    if (index == 0) begin
      window_first_block[window] = k;
    end
    if (int'(descriptor[10:2]) != index) begin
      index_mismatch_sent = 1;
    end
    if (index == 511 && !descriptor[35]) begin
      window_long_sent = 1;
    end

    // Halves of the pool: a new half opens on the first code-block after a full one or a closed window
    if (half_slots_used == 0) begin
      half_first_beat[half_count] = cycle;
      half_slots[half_count] = 0;
    end
    half_slots[half_count]++;
    half_slots_used++;

    // Expected sub-streams of both lanes
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] plane;
      plane = lane == 0 ? descriptor[30:27] : descriptor[34:31];
      for (int sub = 0; sub < 6; sub++) begin
        int key;
        key = key_of(sub, lane, window_offset + window, index);
        if (!record_at.exists({16'(block_of(k)), plane, 3'(sub)})) begin
          report_error($sformatf("case %s has no stream record for code-block %0d plane %0d sub-stream %0d",
                                 case_name, block_of(k), plane, sub));
          continue;
        end
        record = record_at[{16'(block_of(k)), plane, 3'(sub)}];
        if (key_open[key]) begin
          report_error($sformatf("tag of window %0d index %0d lane %0d sub-stream %0d reused while still open",
                                 (window_offset + window) % 4, index, lane, sub));
          open_keys--;
        end
        key_open[key] = 1;
        key_record[key] = record;
        key_expected[key] = int'(streams_mem[record][15:0]);
        key_received[key] = 0;
        key_plane[key] = plane;
        key_window[key] = window;
        open_keys++;
      end
    end
  endtask

  task automatic close_block(input int k);
    int window;
    window = block_window[k];

    // Half closes when full or with its window
    if (half_slots_used == num_coders || block_close[k]) begin
      longint bound;
      bound = cycle + 1;
      if (half_count > 0 && half_round_bound[half_count - 1] + CODER_MIN_CYCLES > bound) begin
        bound = half_round_bound[half_count - 1] + CODER_MIN_CYCLES;
      end
      half_round_bound[half_count] = bound;
      half_count++;
      half_slots_used = 0;
    end

    if (block_close[k]) begin
      window_size[window] = block_index[k] + 1;
      window_closed[window] = 1;
      window_slope_bound[window] = half_round_bound[half_count - 1] + CODER_MIN_CYCLES;
      budget_due[window] = cycle + longint'(budget_delay_max > 0 ? $urandom_range(budget_delay_max, 0) : 0);
      frame_window++;
      frame_index = 0;
      windows_since_reset++;
    end else begin
      frame_index++;
    end
  endtask

  task automatic coef_taken();
    if (beat == 0) begin
      open_block(send_next);
    end
    if (beat == 63) begin
      close_block(send_next);
      beat = 0;
      send_next++;
    end else begin
      beat++;
    end
  endtask

  task automatic budget_taken();
    budget_next++;
  endtask

  task automatic chunk_taken();
    int          key;
    int          sub;
    int          count;
    int          record;
    logic [7:0]  received;
    logic [7:0]  expected;
    chunks_taken++;
    sub = int'(s_strm_tag[14:12]);
    key = int'({s_strm_tag[14:12], s_strm_tag[11], s_strm_tag[10:9], s_strm_tag[8:0]});
    count = int'(s_strm_count);
    if (!accept_outputs) begin
      report_error($sformatf("chunk with tag 0x%05h taken while no work is in flight", s_strm_tag));
      return;
    end
    if (sub > 5 || !key_open[key]) begin
      report_error($sformatf("unexpected chunk: window %0d index %0d lane %0d sub-stream %0d plane %0d count %0d last %0d",
                             s_strm_tag[10:9], s_strm_tag[8:0], s_strm_tag[11], sub, s_strm_tag[18:15],
                             count, s_strm_last));
      return;
    end
    if (key_window[key] - decision_window >= LIVE_WINDOWS && key_window[key] > live_window_reported) begin
      report_error($sformatf("window %0d sent a chunk before the last decision of window %0d was taken (%0d windows live)",
                             key_window[key], key_window[key] - LIVE_WINDOWS, key_window[key] - decision_window + 1));
      live_window_reported = key_window[key];
    end
    if (s_strm_tag[18:15] != key_plane[key]) begin
      report_error($sformatf("window %0d index %0d lane %0d: tag plane %0d, descriptor plane %0d",
                             s_strm_tag[10:9], s_strm_tag[8:0], s_strm_tag[11], s_strm_tag[18:15], key_plane[key]));
    end
    if (count > 16 || (count == 0 && !s_strm_last)) begin
      report_error($sformatf("chunk count %0d with last %0d", count, s_strm_last));
      return;
    end
    record = key_record[key];
    for (int n = 0; n < 16; n++) begin
      received = s_strm_data[8 * n +: 8];
      if (n >= count) begin
        if (received != 8'h00) begin
          report_error($sformatf("unused byte %0d of a chunk is 0x%02h", n, received));
          break;
        end
      end else if (key_received[key] + n >= key_expected[key]) begin
        report_error($sformatf("window %0d index %0d lane %0d sub-stream %0d: more than %0d bytes",
                               s_strm_tag[10:9], s_strm_tag[8:0], s_strm_tag[11], sub, key_expected[key]));
        break;
      end else begin
        expected = expected_byte(record, key_received[key] + n);
        if (received !== expected) begin
          report_error($sformatf("window %0d index %0d lane %0d sub-stream %0d byte %0d: 0x%02h, expected 0x%02h",
                                 s_strm_tag[10:9], s_strm_tag[8:0], s_strm_tag[11], sub, key_received[key] + n,
                                 received, expected));
        end
      end
    end
    key_received[key] += count;
    bytes_taken += count;
    if (s_strm_last) begin
      if (key_received[key] != key_expected[key]) begin
        report_error($sformatf("window %0d index %0d lane %0d sub-stream %0d ended after %0d bytes, expected %0d",
                               s_strm_tag[10:9], s_strm_tag[8:0], s_strm_tag[11], sub, key_received[key],
                               key_expected[key]));
      end
      key_open[key] = 0;
      open_keys--;
    end
  endtask

  task automatic decision_taken();
    logic [63:0] expected;
    logic [39:0] descriptor;
    int          window;
    int          passes;
    int          length;
    logic [11:0] threshold;
    if (!accept_outputs) begin
      report_error($sformatf("decision 0x%016h taken while no work is in flight", s_dec_data));
      return;
    end
    if (decisions_taken >= decision_count) begin
      report_error($sformatf("decision 0x%016h beyond the %0d expected", s_dec_data, decision_count));
      return;
    end
    expected = decisions_mem[1 + decisions_taken];
    expected[10:9] = 2'(int'(expected[10:9]) + window_offset);
    if (s_dec_data !== expected) begin
      report_error($sformatf("decision %0d is 0x%016h, expected 0x%016h", decisions_taken, s_dec_data, expected));
    end

    // Checks that need no model
    window = decision_window;
    passes = int'(s_dec_data[13:12]);
    length = int'(s_dec_data[25:14]);
    threshold = s_dec_data[39:28];
    if (!window_closed[window]) begin
      report_error($sformatf("decision for window %0d before its last code-block was sent", window));
    end else begin
      descriptor = descriptor_of(window_first_block[window] + decision_in_window);
      if (int'(s_dec_data[8:0]) != decision_in_window || int'(s_dec_data[10:9]) != (window_offset + window) % 4) begin
        report_error($sformatf("decision out of order: window %0d index %0d, expected window %0d index %0d",
                               s_dec_data[10:9], s_dec_data[8:0], (window_offset + window) % 4, decision_in_window));
      end
      if (s_dec_data[27:26] != descriptor[1:0]) begin
        report_error("decision subband differs from the descriptor");
      end
      if (descriptor[26:11] == 16'd0 && passes != 0) begin
        report_error("code-block of weight 0 keeps some passes");
      end
    end
    if (passes == 0 && length != 0) begin
      report_error("decision keeps no pass but has a length");
    end
    if (threshold == 12'd0 || threshold > 12'd2048) begin
      report_error($sformatf("threshold %0d out of range", threshold));
    end
    if (s_dec_data[63:40] != 24'd0) begin
      report_error("reserved decision bits are not zero");
    end
    if (decision_in_window == 0) begin
      window_threshold = threshold;
      window_length_sum = 0;
    end else if (threshold != window_threshold) begin
      report_error("threshold changes within a window");
    end
    window_length_sum += length;
    decisions_taken++;
    decision_in_window++;
    if (window_closed[window] && decision_in_window == window_size[window]) begin
      if (window < budget_count && window_length_sum > longint'(budgets_mem[1 + window])) begin
        report_error($sformatf("window %0d keeps %0d bytes over its budget of %0d", window, window_length_sum,
                               budgets_mem[1 + window]));
      end
      window_last_decision[window] = cycle;
      last_threshold = threshold;
      windows_decided++;
      windows_done_total++;
      decided_since_reset++;
      decision_window++;
      decision_in_window = 0;
    end
  endtask

  // Core clock step

  function automatic logic ready_pattern(inout int stall_left, input int permille, input int stall_max,
                                         input int percent);
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (permille > 0 && $urandom_range(999, 0) < permille) begin
      stall_left = $urandom_range(stall_max, 1) - 1;
      return 0;
    end
    return $urandom_range(99, 0) < percent;
  endfunction

  // An offer stays up until it is taken; its data always follows the source state
  task automatic drive_coefficients();
    bit          offer;
    int          k;
    logic [39:0] noise;
    offer = source_on && send_next < send_limit && send_next < sequence_count;
    if (offer && !(coef_valid && !s_coef_fire) && coef_gap_percent > 0 && $urandom_range(99, 0) < coef_gap_percent) begin
      offer = 0;
    end
    if (!offer) begin
      coef_valid = 0;
      return;
    end
    k = send_next;
    noise = 40'(k) * 40'h9E_3779_B97F + 40'(beat) * 40'h7F_4A7C_1597;
    coef_valid = 1;
    coef_data = blocks_mem[1 + 64 * block_of(k) + beat];
    coef_desc = beat == 0 ? descriptor_of(k) : noise;
    coef_first = beat == 0;
    if (k == first_move_block) begin
      coef_first = beat == first_move_beat;
    end
    if (k == first_extra_block && beat == first_extra_beat) begin
      coef_first = 1;
    end
  endtask

  task automatic drive_budget();
    bit offer;
    offer = source_on && budget_next < budget_count && !budget_hold;
    if (offer && budget_late && !(bud_valid && !s_bud_fire)) begin
      offer = window_closed[budget_next] && cycle >= budget_due[budget_next];
    end
    bud_valid = offer;
    bud_bytes = offer ? budgets_mem[1 + budget_next] : 32'h0;
  endtask

  // Inputs change on the falling edge and are sampled a picosecond later, so the
  // next rising edge takes exactly the sampled values. Sampling on the rising
  // edge itself would race with the design's own flops in the simulator.
  task automatic core_step();
    if (s_coef_fire) coef_taken();
    if (s_bud_fire) budget_taken();
    if (s_strm_fire) chunk_taken();
    if (s_dec_fire) decision_taken();

    drive_coefficients();
    drive_budget();
    strm_ready = ready_pattern(strm_stall_left, strm_stall_permille, strm_stall_max, strm_ready_percent)
                 || test_phase;
    dec_ready = (!dec_hold && ready_pattern(dec_stall_left, dec_stall_permille, dec_stall_max, dec_ready_percent))
                || test_phase;

    #0.001;

    s_coef_fire = coef_valid && coef_ready === 1'b1;
    s_bud_fire = bud_valid && bud_ready === 1'b1;
    s_strm_fire = strm_valid === 1'b1 && strm_ready;
    s_dec_fire = dec_valid === 1'b1 && dec_ready;
    s_strm_data = strm_data;
    s_strm_count = strm_count;
    s_strm_tag = strm_tag;
    s_strm_last = strm_last;
    s_dec_data = dec_data;

    // Transfers in the test phase carry nothing
    if (test_phase) begin
      s_coef_fire = 0;
      s_bud_fire = 0;
      s_strm_fire = 0;
      s_dec_fire = 0;
    end

    // No port takes or offers a transfer while the core is in reset
    if (judge && !rst_n) begin
      if ((coef_ready !== 1'b0 || bud_ready !== 1'b0 || strm_valid !== 1'b0 || dec_valid !== 1'b0)
          && !reset_quiet_reported) begin
        report_error($sformatf("in core reset: coef_ready %b bud_ready %b strm_valid %b dec_valid %b",
                               coef_ready, bud_ready, strm_valid, dec_valid));
        reset_quiet_reported = 1;
      end
      s_coef_fire = 0;
      s_bud_fire = 0;
      s_strm_fire = 0;
      s_dec_fire = 0;
      windows_done_total = 0;
      last_threshold = 12'd2048;
      windows_since_reset = 0;
      decided_since_reset = 0;
    end

    // coef_ready and bud_ready rise within 8 core clocks of the reset's release.
    // A release in the test phase is watched although judging is off, and a
    // late ready there is held until the test phase ends.
    if (rst_n && !rst_n_sampled && (judge || test_phase)) begin
      ready_watch = !start_pending_at_release;
      ready_watch_in_phase = test_phase;
      ready_watch_late = 0;
      ready_watch_cycles = 0;
      coef_ready_seen = 0;
      bud_ready_seen = 0;
      reset_quiet_reported = 0;
    end else if (ready_watch) begin
      ready_watch_cycles++;
    end
    if (ready_watch) begin
      coef_ready_seen |= coef_ready === 1'b1;
      bud_ready_seen |= bud_ready === 1'b1;
      if (coef_ready_seen && bud_ready_seen) begin
        ready_watch = 0;
      end else if (ready_watch_cycles >= READY_AFTER_RESET) begin
        if (ready_watch_in_phase && !judge) begin
          ready_watch_late = 1;
        end else begin
          report_error(ready_watch_message());
        end
        ready_watch = 0;
      end
    end
    rst_n_sampled = rst_n;
  endtask

  function automatic string ready_watch_message();
    return $sformatf("%s still low %0d core clocks after rst_n rose%s",
                     coef_ready_seen ? string'("bud_ready") : string'("coef_ready"), ready_watch_cycles,
                     ready_watch_in_phase ? string'(" at the end of the test phase") : string'(""));
  endfunction

  always @(negedge clk) begin
    core_step();
  end

  // The core reset leaves through two synchronizer stages, then through the two
  // stages of the datapath's own release, and coef_ready and bud_ready are
  // flops that rise in the first cycle after that. Both must therefore rise on
  // exactly the fifth rising clk edge after rst_n.
  localparam int RELEASE_EDGES = 2 + 2 + 1;
  localparam int READY_EDGE_AFTER_RESET = RELEASE_EDGES;

  // dp_hold holds the datapath in reset for 2,571 cycles from the edge at which
  // the start request leaves its synchronizer, and the datapath's release then
  // takes three more edges, as after a core reset
  localparam int BIST_HOLD_CYCLES = 2571 + RELEASE_EDGES - 2;

  // A BIST start still raised when rst_n rises passes its own two stages once
  // the core reset's two have released them, and the run's hold follows
  localparam int READY_EDGE_AFTER_PENDING_START = 2 + 2 + BIST_HOLD_CYCLES;

  // Wrong ready edges of a release in the test phase, seen while judging was
  // still off, are reported when the phase ends. A fall of rst_n drops them,
  // because only the last release of the phase counts: earlier ones can come
  // while scan_en still scrambles the flops.
  string ready_edge_late = "";

  always @(negedge rst_n) begin
    ready_edge_late = "";
  end

  always @(posedge rst_n) begin
    int    coef_edge;
    int    bud_edge;
    int    expected_edge;
    int    last_edge;
    bit    in_phase;
    string message;
    coef_edge = 0;
    bud_edge = 0;
    in_phase = test_phase;
    expected_edge = start_pending_at_release ? READY_EDGE_AFTER_PENDING_START : READY_EDGE_AFTER_RESET;
    last_edge = expected_edge + READY_AFTER_RESET - READY_EDGE_AFTER_RESET;
    for (int edge_number = 1; edge_number <= last_edge && rst_n; edge_number++) begin
      @(posedge clk);
      #0.001;
      if (coef_edge == 0 && coef_ready === 1'b1) coef_edge = edge_number;
      if (bud_edge == 0 && bud_ready === 1'b1) bud_edge = edge_number;
    end
    if (rst_n && (coef_edge != expected_edge || bud_edge != expected_edge)) begin
      message = $sformatf("after rst_n rose%s, coef_ready rose on clk edge %0d and bud_ready on edge %0d, expected edge %0d",
                          start_pending_at_release ? string'(" with a BIST start pending") : string'(""),
                          coef_edge, bud_edge, expected_edge);
      if (judge) begin
        report_error(message);
      end else if (in_phase) begin
        ready_edge_late = {message, " (judged at the end of the test phase)"};
      end
    end
  end

  // Length of the last low stretch of coef_ready and bud_ready, in core clocks
  longint coef_ready_fall = 0;
  longint bud_ready_fall = 0;
  longint coef_ready_low = 0;
  longint bud_ready_low = 0;
  logic   coef_ready_last = 0;
  logic   bud_ready_last = 0;

  always @(negedge clk) begin
    #0.001;
    if (coef_ready_last === 1'b1 && coef_ready === 1'b0) coef_ready_fall = cycle;
    if (coef_ready_last === 1'b0 && coef_ready === 1'b1) coef_ready_low = cycle - coef_ready_fall;
    if (bud_ready_last === 1'b1 && bud_ready === 1'b0) bud_ready_fall = cycle;
    if (bud_ready_last === 1'b0 && bud_ready === 1'b1) bud_ready_low = cycle - bud_ready_fall;
    coef_ready_last = coef_ready;
    bud_ready_last = bud_ready;
  end

  // Test phase
  // Scan shift in the netlist scrambles every flop, so from the first rise of
  // scan_en with SCAN loaded nothing the block drives is judged until all three
  // resets have been applied and released. The block is then judged as after
  // the power-on reset, and the last rst_n release of the test phase must have
  // raised the readies within 8 core clocks and on the exact edge, as any other
  // release.
  task automatic begin_test_phase();
    test_phase = 1;
    judge = 0;
    drop_traffic();
    note("test phase: scan shift with SCAN loaded");
  endtask

  task automatic end_test_phase();
    drop_traffic();
    windows_done_total = 0;
    last_threshold = 12'd2048;
    windows_since_reset = 0;
    decided_since_reset = 0;
    reset_quiet_reported = 0;
    if (!ready_watch_in_phase) begin
      ready_watch = 0;
    end
    if (ready_watch_late) begin
      report_error(ready_watch_message());
      ready_watch_late = 0;
    end
    if (ready_edge_late != "") begin
      report_error(ready_edge_late);
      ready_edge_late = "";
    end
    judge = 1;
    test_phase = 0;
    note("test phase ended by the three resets");
  endtask

  always @(posedge scan_en) begin
    if (!test_phase && tap.instruction == IR_SCAN) begin
      begin_test_phase();
      fork
        begin
          @(negedge rst_n);
          wait (rst_n === 1'b1);
        end
        begin
          @(negedge host_rst_n);
          wait (host_rst_n === 1'b1);
        end
        begin
          @(negedge trst_n);
          wait (trst_n === 1'b1);
        end
      join
      wait (rst_n === 1'b1 && host_rst_n === 1'b1 && trst_n === 1'b1);
      end_test_phase();
    end
  end

  // Helpers for the runs

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_all();
    send_limit = sequence_count;
    source_on = 1;
  endtask

  function automatic bit traffic_done();
    return send_next >= sequence_count && open_keys == 0 && decisions_taken >= decision_count;
  endfunction

  // Waits until every sent code-block's sub-streams and every decision have arrived
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!traffic_done()) begin
      report_error($sformatf("case %s not drained after %0d core clocks: %0d of %0d code-blocks sent, %0d sub-streams open, %0d of %0d decisions",
                             case_name, limit, send_next, sequence_count, open_keys, decisions_taken, decision_count));
    end
  endtask

  task automatic wait_until_sent(input int k, input int limit);
    int waited;
    waited = 0;
    while (send_next < k && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (send_next < k) begin
      report_error($sformatf("code-block %0d of case %s not taken after %0d core clocks", k, case_name, limit));
    end
  endtask

  task automatic wait_open_keys_zero(input int limit);
    int waited;
    waited = 0;
    while (open_keys != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (open_keys != 0) begin
      report_error($sformatf("%0d sub-streams still open after %0d core clocks", open_keys, limit));
    end
  endtask

  // Resets are applied on the falling edge of their own clock
  task automatic pulse_core_reset(input real length_ns);
    @(negedge clk);
    rst_n = 0;
    #(length_ns);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_host_reset(input real length_ns);
    @(negedge host_clk);
    host_rst_n = 0;
    #(length_ns);
    @(negedge host_clk);
    host_rst_n = 1;
  endtask

  task automatic pulse_tap_reset(input real length_ns);
    @(negedge tck);
    trst_n = 0;
    #(length_ns);
    @(negedge tck);
    trst_n = 1;
  endtask

  task automatic power_on_reset();
    #1;
    rst_n = 0;
    host_rst_n = 0;
    trst_n = 0;
    #100;
    judge = 1;
    host.checking = 1;
    #(RESET_MIN_NS);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge host_clk);
        host_rst_n = 1;
      end
      begin
        @(negedge tck);
        trst_n = 1;
      end
    join
    core_cycles(16);
  endtask

  function automatic logic [31:0] expected_capability();
    return (32'(CAPABILITY_VERSION) << 4) | (32'(num_coders) & 32'h7);
  endfunction

  task automatic read_capability();
    if (num_coders < 2 || num_coders > 4) begin
      report_error($sformatf("block built with %0d coders", num_coders));
    end
    host.expect_register(REG_CAPABILITY, expected_capability(), 32'hFFFF_FFFF, "CAPABILITY");
  endtask

  task automatic set_iter_limit();
    host.write_register(REG_ITER_LIMIT, case_iter_limit);
  endtask

  task automatic ready_always();
    strm_stall_permille = 0;
    strm_ready_percent = 100;
    dec_stall_permille = 0;
    dec_ready_percent = 100;
    dec_hold = 0;
    coef_gap_percent = 0;
    budget_late = 0;
    budget_delay_max = 0;
    budget_hold = 0;
  endtask

  // Checks of the count registers once a case has drained
  task automatic check_counts();
    host.expect_register(REG_WINDOWS_DONE, windows_done_total, 32'hFFFF_FFFF, "WINDOWS_DONE after the case");
    host.expect_register(REG_LAST_THRESHOLD, last_threshold, 32'hFFFF_FFFF, "LAST_THRESHOLD after the case");
    host.expect_register(REG_STATUS, (decided_since_reset % 4) << 2, 32'h0000_000F, "STATUS after the case");
  endtask

  function automatic logic [31:0] expected_events();
    return (index_mismatch_sent << EVENT_INDEX_MISMATCH) | (window_long_sent << EVENT_WINDOW_LONG);
  endfunction

  task automatic check_events(input logic [31:0] expected, input logic [31:0] mask, input string what);
    host.expect_register(REG_EVENTS, expected, mask, what);
  endtask

  // One whole case from the current state: send, drain, compare
  task automatic run_case(input string name, input int limit);
    start_session(name);
    set_iter_limit();
    send_all();
    wait_drained(limit);
  endtask

  // TAP and memory BIST helpers

  localparam int BIST_POLL_LIMIT = 400;

  typedef struct packed {
    logic [3:0]  zero;
    logic        running;
    logic [19:0] fail_map;
    logic [4:0]  first_bank;
    logic        fail;
    logic        done;
  } bist_status_t;

  longint bist_start_cycle = 0;
  longint bist_done_cycle = 0;

  function automatic longint cycle_at(realtime moment);
    return cycle - longint'(($realtime - moment) / clk_period);
  endfunction

  task automatic read_bist_status(output bist_status_t status);
    logic [63:0] captured;
    tap.shift_dr(64'h0, 32, captured);
    status = captured[31:0];
  endtask

  // Loads MBIST and returns once the core clock count at Update-IR is known
  task automatic start_bist();
    tap.load_ir(IR_MBIST);
    bist_start_cycle = cycle_at(tap.update_ir_time);
  endtask

  // Polls the done bit with one-bit scans, then reads the whole status a few TCK later
  task automatic wait_bist_done(output bist_status_t status, output bit finished);
    logic [63:0] captured;
    finished = 0;
    windows_since_reset = 0;
    decided_since_reset = 0;
    for (int poll = 0; poll < BIST_POLL_LIMIT; poll++) begin
      tap.shift_dr(64'h0, 1, captured);
      if (captured[0] === 1'b1) begin
        bist_done_cycle = cycle_at(tap.capture_dr_time);
        finished = 1;
        break;
      end
    end
    tap.idle(4);
    read_bist_status(status);
    if (!finished) begin
      report_error("memory BIST did not finish");
    end
  endtask

  task automatic check_bist_pass(input bist_status_t status, input string what);
    if (status !== bist_status_t'({4'h0, 1'b0, 20'h0, 5'h0, 1'b0, 1'b1})) begin
      report_error($sformatf("%s: BIST status 0x%08h (done %b fail %b bank %0d map 0x%05h running %b)", what,
                             status, status.done, status.fail, status.first_bank, status.fail_map, status.running));
    end
  endtask

  // Runs

  localparam int WORKLOAD_SKIP_HALVES = 3;

  // Steady state over whole rounds: the first beat of each half, once the pool is throttled
  task automatic steady_rounds(output real rate, output longint longest, output bit valid);
    int     first;
    int     last;
    longint samples;
    first = WORKLOAD_SKIP_HALVES;
    last = half_count - 2;
    rate = 0.0;
    longest = 0;
    valid = last - first >= 4;
    if (!valid) begin
      report_error($sformatf("case %s too short for a steady-state figure (%0d halves)", case_name, half_count));
      return;
    end
    samples = 0;
    for (int h = first; h < last; h++) begin
      samples += 1024 * half_slots[h];
      if (half_first_beat[h + 1] - half_first_beat[h] > longest) begin
        longest = half_first_beat[h + 1] - half_first_beat[h];
      end
    end
    rate = real'(samples) / real'(half_first_beat[last] - half_first_beat[first]);
  endtask

  task automatic run_workload();
    longint longest;
    real    rate;
    bit     valid;
    read_capability();
    ready_always();
    run_case("workload", 200000);

    steady_rounds(rate, longest, valid);
    if (!valid) return;
    $display("FIGURE samples_per_cycle %0.2f", rate);
    $display("FIGURE codeblock_cycles %0d", longest);
    note($sformatf("%0d chunks, %0d bytes, %0d decisions", chunks_taken, bytes_taken, decisions_taken));

    check_counts();
    check_events(expected_events(), 32'h0000_000F, "EVENTS after the workload");
  endtask

  // A coder finishes a code-block in at most 300 cycles while the stream port
  // keeps up, which it does below about 8 coded bits per sample at four
  // coders and 17.5 at two. Each round must then stay within that time.
  localparam int CODER_MAX_CYCLES = 300;

  task automatic run_rates();
    string  name;
    longint longest;
    real    rate;
    real    floor_rate;
    bit     valid;
    if (!$value$plusargs("case=%s", name) || !$value$plusargs("extra_cases=%s", case_root)) begin
      report_error("run rates needs +case=NAME and +extra_cases=FOLDER");
      return;
    end
    case_root = {case_root, "/"};
    read_capability();
    ready_always();

    // CTRL and ITER_LIMIT keep their reset values
    start_session(name);
    if (case_iter_limit != 11) begin
      report_error($sformatf("case %s was made at ITER_LIMIT %0d, not the reset value", name, case_iter_limit));
    end
    send_all();
    wait_drained(200000);

    steady_rounds(rate, longest, valid);
    if (!valid) return;
    floor_rate = real'(num_coders * 1024) / real'(CODER_MAX_CYCLES);
    $display("FIGURE samples_per_cycle %0.2f", rate);
    $display("FIGURE codeblock_cycles %0d", longest);
    note($sformatf("%0d chunks, %0d bytes, %0d decisions", chunks_taken, bytes_taken, decisions_taken));
    if (longest > CODER_MAX_CYCLES) begin
      report_error($sformatf("case %s: a round of %0d coders took %0d cycles, more than %0d", name, num_coders,
                             longest, CODER_MAX_CYCLES));
    end
    if (rate < floor_rate) begin
      report_error($sformatf("case %s: %0.2f samples per cycle at %0d coders, less than %0.2f", name, rate,
                             num_coders, floor_rate));
    end

    check_counts();
    check_events(expected_events(), 32'h0000_000F, {"EVENTS after case ", name});
  endtask

  localparam int TRUNCATION_FIGURE_WINDOWS = 3;

  task automatic run_truncation();
    longint longest;
    logic [31:0] value;
    read_capability();
    ready_always();
    start_session("truncation");
    set_iter_limit();

    // The last half of the first window goes in once the coders are idle, so the
    // round that codes it starts right after its last beat.
    send_limit = window_size_hint(0) - num_coders;
    source_on = 1;
    wait_until_sent(send_limit, 100000);
    wait_open_keys_zero(5000);
    core_cycles(20);
    send_limit = sequence_count;
    wait_drained(200000);

    // From a lower bound of each window's last slope entry to its last decision
    longest = 0;
    for (int w = 0; w < TRUNCATION_FIGURE_WINDOWS && w < budget_count; w++) begin
      longint span;
      span = window_last_decision[w] - window_slope_bound[w];
      note($sformatf("window %0d (%0d code-blocks): last decision %0d clocks after the bound of its last slope entry",
                     w, window_size[w], span));
      if (span > longest) longest = span;
    end
    $display("FIGURE truncation_cycles %0d", longest);

    check_counts();

    // The 512, 1, 4 and 512, 4, 4 sequences stall the slope unit
    host.read_register(REG_STALL_CYCLES, value);
    note($sformatf("STALL_CYCLES %0d", value));
    if (value == 0) begin
      report_error("STALL_CYCLES is zero after windows that stall the slope unit");
    end
    host.write_register(REG_STALL_CYCLES, 32'h1234_5678);
    host.expect_register(REG_STALL_CYCLES, 0, 32'hFFFF_FFFF, "STALL_CYCLES after a write");

    value = (1 << EVENT_SLOPE_STALL) | expected_events();
    check_events(value, 32'h0000_001F, "EVENTS after the truncation case");
    host.write_register(REG_EVENTS, 1 << EVENT_WINDOW_LONG);
    check_events(value & ~(1 << EVENT_WINDOW_LONG), 32'h0000_001F, "EVENTS after clearing WINDOW_LONG");
    host.write_register(REG_EVENTS, 32'h0000_001F);
    check_events(0, 32'hFFFF_FFFF, "EVENTS after clearing all");

    single_block_windows();
  endtask

  // Replaces the session's traffic with whole windows of the loaded case, in
  // the order given. Each window keeps its own decisions and budget, under the
  // window number it now has.
  task automatic compose_windows(input int order []);
    int          first [MAX_WINDOWS];
    int          size [MAX_WINDOWS];
    logic [31:0] budget [MAX_WINDOWS];
    logic [63:0] sent [MAX_SEQUENCE];
    logic [63:0] decided [MAX_SEQUENCE];
    int          position;
    position = 0;
    for (int w = 0; w < budget_count; w++) begin
      first[w] = position;
      size[w] = window_size_hint(w);
      budget[w] = budgets_mem[1 + w];
      position += size[w];
    end
    for (int k = 0; k < sequence_count; k++) begin
      sent[k] = sequence_mem[1 + k];
      decided[k] = decisions_mem[1 + k];
    end

    position = 0;
    foreach (order[copy]) begin
      for (int i = 0; i < size[order[copy]]; i++) begin
        sequence_mem[1 + position] = sent[first[order[copy]] + i];
        decisions_mem[1 + position] = decided[first[order[copy]] + i];
        decisions_mem[1 + position][10:9] = 2'(copy);
        position++;
      end
      budgets_mem[1 + copy] = budget[order[copy]];
    end
    sequence_count = position;
    decision_count = position;
    budget_count = order.size();
  endtask

  task automatic repeat_window(input int window, input int copies);
    int order [];
    order = new[copies];
    foreach (order[copy]) order[copy] = window;
    compose_windows(order);
  endtask

  localparam int PORT_QUIET_CYCLES = 1000;

  // Eight windows of the one code-block of window 1, with the budgets held
  // back. Windows 0 and 1 fill the two slope buffers and the result of window
  // 2 waits in the coder's result register. Three windows are then live, so
  // window 3 waits in one half of the pool and window 4 fills the other. The
  // two-entry ingress buffer takes the first two beats of window 5, and the
  // port stops there until the first budget comes.
  localparam int HELD_BLOCKS = 5;
  localparam int HELD_BEATS = 2;

  task automatic single_block_windows();
    int progress;
    int quiet;
    start_session("truncation");
    repeat_window(1, 8);
    set_iter_limit();
    budget_hold = 1;
    send_all();

    progress = -1;
    quiet = 0;
    while (quiet < PORT_QUIET_CYCLES && send_next < sequence_count) begin
      @(negedge clk);
      if (send_next * 64 + beat != progress) begin
        progress = send_next * 64 + beat;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (send_next != HELD_BLOCKS || beat != HELD_BEATS) begin
      report_error($sformatf("with the budgets held back, the coefficient port took %0d code-blocks and %0d beats, expected %0d and %0d",
                             send_next, beat, HELD_BLOCKS, HELD_BEATS));
    end

    budget_hold = 0;
    wait_drained(20000);
    check_counts();
  endtask

  // Size of a window as the sequence frames it
  function automatic int window_size_hint(input int window);
    int w;
    int index;
    w = 0;
    index = 0;
    for (int k = 0; k < sequence_count; k++) begin
      logic [39:0] descriptor;
      descriptor = descriptor_of(k);
      if (descriptor[35] || index == 511) begin
        if (w == window) return index + 1;
        w++;
        index = 0;
      end else begin
        index++;
      end
    end
    return index;
  endfunction

  task automatic run_bist(input bit fault);
    bist_status_t status;
    bit           finished;
    logic [31:0]  value;
    longint       length;
    int           fault_bank;

    if (!$value$plusargs("fault_bank=%d", fault_bank)) begin
      fault_bank = 10;
    end

    // A register value must survive the run
    host.write_register(REG_ITER_LIMIT, 6);
    tap.reset_by_tms();
    start_bist();
    core_cycles(300);
    host.expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS.BIST_RUNNING during the run");
    read_bist_status(status);
    if (!status.running || status.done) begin
      report_error($sformatf("status during the run: running %b done %b", status.running, status.done));
    end
    wait_bist_done(status, finished);
    length = bist_done_cycle - bist_start_cycle;
    if (!fault) begin
      $display("FIGURE bist_cycles %0d", length);
      check_bist_pass(status, "memory BIST");
      note($sformatf("coef_ready low for %0d core clocks, bud_ready for %0d", coef_ready_low, bud_ready_low));
      if (coef_ready_low != BIST_HOLD_CYCLES || bud_ready_low != BIST_HOLD_CYCLES) begin
        report_error($sformatf("in the BIST run coef_ready was low for %0d core clocks and bud_ready for %0d, expected %0d",
                               coef_ready_low, bud_ready_low, BIST_HOLD_CYCLES));
      end
    end else begin
      if (!status.done || !status.fail || status.first_bank != fault_bank || status.fail_map != 20'(1 << fault_bank)
          || status.running || status.zero != 0) begin
        report_error($sformatf("faulty bank %0d: status done %b fail %b bank %0d map 0x%05h running %b", fault_bank,
                               status.done, status.fail, status.first_bank, status.fail_map, status.running));
      end else begin
        note($sformatf("BIST names bank %0d, map 0x%05h", status.first_bank, status.fail_map));
      end
    end
    host.expect_register(REG_STATUS, 32'h0, 32'h2, "STATUS.BIST_RUNNING after the run");
    host.expect_register(REG_ITER_LIMIT, 6, 32'hFFFF_FFFF, "ITER_LIMIT kept through BIST");

    if (fault) begin
      return;
    end

    // A second MBIST load in mid-run does not restart the run
    start_bist();
    core_cycles(int'(length / 2));
    tap.load_ir(IR_IDCODE);
    tap.load_ir(IR_MBIST);
    wait_bist_done(status, finished);
    if (bist_done_cycle - bist_start_cycle > length + 400) begin
      report_error($sformatf("MBIST loaded in mid-run restarted it (%0d clocks, first run %0d)",
                             bist_done_cycle - bist_start_cycle, length));
    end
    check_bist_pass(status, "memory BIST with a reload in mid-run");

    // The SRAMs are usable after the destructive run
    host.write_register(REG_EVENTS, 32'h1F);
    tap.load_ir(IR_IDCODE);
    ready_always();
    run_case("short", 30000);
  endtask

  // scan_en only opens the clock gates in the RTL, since the chains exist
  // only in the netlist. It changes on a falling clk edge, like the data inputs,
  // and with SCAN loaded it starts the test phase.
  localparam int SCAN_ENABLE_CYCLES = 40;

  task automatic scan_enable_pulse(input int cycles);
    @(negedge clk);
    scan_en = 1;
    core_cycles(cycles);
    scan_en = 0;
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_A5C3_0F96;
    tap.shift_dr(pattern, 64, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== pattern[31:0]) begin
      report_error($sformatf("%s: IDCODE scan gave 0x%08h then 0x%08h", what, captured[31:0], captured[63:32]));
    end
  endtask

  // A one-bit register captures 0 and then passes tdi on after one TCK
  task automatic expect_one_bit(input string what);
    logic [63:0] captured;
    logic [15:0] pattern;
    pattern = 16'b1011_0011_1000_1101;
    tap.shift_dr(64'(pattern), 16, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) begin
      report_error($sformatf("%s: one-bit register scan gave %b for %b", what, captured[15:0], pattern));
    end
  endtask

  task automatic run_tap();
    logic [3:0] captured;

    // TMS low on the very first TCK edge after trst_n rises
    tap.idle(1);
    pulse_tap_reset(RESET_MIN_NS);
    expect_idcode("first scan after trst_n");
    tap.shift_ir(IR_SCAN, captured);
    if (captured !== IR_IDCODE) begin
      report_error($sformatf("Capture-IR gave %b", captured));
    end
    expect_one_bit("SCAN");
    tap.load_ir(IR_IDCODE);
    expect_idcode("IDCODE loaded after SCAN");

    // Five TMS-high cycles from the middle of a DR scan and of an IR scan
    tap.load_ir(IR_BYPASS);
    begin
      logic unused;
      tap.step(1, 0, unused);
      tap.step(0, 0, unused);
      tap.step(0, 0, unused);
      repeat (3) tap.step(0, 1, unused);
      tap.reset_by_tms();
    end
    expect_idcode("after five TMS-high cycles from Shift-DR");
    tap.load_ir(IR_BYPASS);
    begin
      logic unused;
      tap.step(1, 0, unused);
      tap.step(1, 0, unused);
      tap.step(0, 0, unused);
      tap.step(0, 0, unused);
      tap.step(0, 1, unused);
      tap.reset_by_tms();
    end
    expect_idcode("after five TMS-high cycles from Shift-IR");

    // BYPASS and every unassigned code behave as a one-bit register
    tap.load_ir(IR_BYPASS);
    expect_one_bit("BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_SCAN || code == IR_MBIST || code == IR_BYPASS) continue;
      tap.load_ir(4'(code));
      expect_one_bit($sformatf("unassigned code %04b", code[3:0]));
    end

    // trst_n in the middle of a scan returns the TAP to IDCODE
    tap.load_ir(IR_BYPASS);
    begin
      logic unused;
      tap.step(1, 0, unused);
      tap.step(0, 0, unused);
      tap.step(0, 0, unused);
      repeat (2) tap.step(0, 1, unused);
    end
    pulse_tap_reset(RESET_MIN_NS);
    expect_idcode("after trst_n in mid-scan");

    // Scans through Pause-DR and Pause-IR keep their bits
    tap.load_ir(IR_IDCODE);
    begin
      logic [63:0] scanned;
      logic [3:0]  code;
      tap.shift_dr_paused(64'h0000_0000_5A3C_96E1, 64, 13, scanned);
      if (scanned[31:0] !== IDCODE || scanned[63:32] !== 32'h5A3C_96E1) begin
        report_error($sformatf("IDCODE scan through Pause-DR gave 0x%08h then 0x%08h", scanned[31:0], scanned[63:32]));
      end
      tap.shift_ir_paused(IR_BYPASS, 2, code);
      if (code !== IR_IDCODE) begin
        report_error($sformatf("Capture-IR through Pause-IR gave %b", code));
      end
      expect_one_bit("BYPASS loaded through Pause-IR");
    end

    // An IR scan without a shift loads the captured 0001, IDCODE
    tap.empty_ir_scan();
    expect_idcode("after an IR scan without a shift");
    tap.empty_dr_scan();
    expect_idcode("after a DR scan without a shift");

    // SCAN then trst_n drops test_mode; the core must still code correctly
    tap.load_ir(IR_SCAN);
    pulse_tap_reset(RESET_MIN_NS);
    expect_idcode("after trst_n with SCAN loaded");
    host.expect_register(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL after the TAP tests");

    // Shift enable with SCAN loaded and no BIST run. Leaving SCAN takes all
    // three resets before the block is used again, a BIST run included.
    tap.load_ir(IR_SCAN);
    scan_enable_pulse(SCAN_ENABLE_CYCLES);
    all_resets(RESET_MIN_NS);

    // SCAN loaded in mid-run, then shift enable over the held coders
    start_bist();
    core_cycles(300);
    tap.load_ir(IR_SCAN);
    scan_enable_pulse(SCAN_ENABLE_CYCLES);
    core_cycles(20);

    // All three resets end SCAN and the run, and the block then codes again
    all_resets(RESET_MIN_NS);
    expect_idcode("after all resets following SCAN");
    ready_always();
    run_case("short", 30000);
    check_counts();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit          ok;

    // Reset values
    host.expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    host.expect_register(REG_ITER_LIMIT, 32'd11, 32'hFFFF_FFFF, "ITER_LIMIT reset value");
    host.expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    host.expect_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS reset value");
    host.expect_register(REG_CAPABILITY, expected_capability(), 32'hFFFF_FFFF, "CAPABILITY");
    host.expect_register(REG_STALL_CYCLES, 32'h0, 32'hFFFF_FFFF, "STALL_CYCLES reset value");
    host.expect_register(REG_WINDOWS_DONE, 32'h0, 32'hFFFF_FFFF, "WINDOWS_DONE reset value");
    host.expect_register(REG_LAST_THRESHOLD, 32'd2048, 32'hFFFF_FFFF, "LAST_THRESHOLD reset value");

    // Read-write fields
    host.write_register(REG_CTRL, 32'h0);
    host.expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written 0");
    host.write_register(REG_CTRL, 32'hFFFF_FFFF);
    host.expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL written all ones");
    for (int written = 0; written < 16; written++) begin
      int stored;
      stored = written == 0 ? 1 : (written > 11 ? 11 : written);
      host.write_register(REG_ITER_LIMIT, written);
      host.expect_register(REG_ITER_LIMIT, stored, 32'hFFFF_FFFF, $sformatf("ITER_LIMIT written %0d", written));
    end
    host.write_register(REG_ITER_LIMIT, 32'hFFFF_FFF7);
    host.expect_register(REG_ITER_LIMIT, 32'd7, 32'hFFFF_FFFF, "ITER_LIMIT written 0xFFFFFFF7");

    // Address bits [1:0] are ignored
    host.write_register(8'h07, 32'd5);
    host.expect_register(8'h05, 32'd5, 32'hFFFF_FFFF, "ITER_LIMIT through byte address 0x07 and 0x05");
    host.write_register(REG_ITER_LIMIT, 32'd11);

    // Read-only registers ignore writes, and any write clears STALL_CYCLES
    host.write_register(REG_STATUS, 32'hFFFF_FFFF);
    host.expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    host.write_register(REG_CAPABILITY, 32'h0);
    host.expect_register(REG_CAPABILITY, expected_capability(), 32'hFFFF_FFFF, "CAPABILITY after a write");
    host.write_register(REG_WINDOWS_DONE, 32'hFFFF_FFFF);
    host.expect_register(REG_WINDOWS_DONE, 32'h0, 32'hFFFF_FFFF, "WINDOWS_DONE after a write");
    host.write_register(REG_LAST_THRESHOLD, 32'h0);
    host.expect_register(REG_LAST_THRESHOLD, 32'd2048, 32'hFFFF_FFFF, "LAST_THRESHOLD after a write");
    host.write_register(REG_STALL_CYCLES, 32'h55);
    host.expect_register(REG_STALL_CYCLES, 32'h0, 32'hFFFF_FFFF, "STALL_CYCLES after a write");
    host.write_register(REG_EVENTS, 32'hFFFF_FFFF);
    host.expect_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after writing ones while clear");

    // Unmapped addresses read as zero and ignore writes
    for (int address = 'h20; address < 'h100; address += 4) begin
      host.write_register(8'(address), 32'hFFFF_FFFF);
      host.expect_register(8'(address), 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address 0x%02h", address));
    end
    host.expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
    host.expect_register(REG_ITER_LIMIT, 32'd11, 32'hFFFF_FFFF, "ITER_LIMIT after writes to unmapped addresses");
    host.expect_register(REG_STALL_CYCLES, 32'h0, 32'hFFFF_FFFF, "STALL_CYCLES after writes to unmapped addresses");

    // EVENTS is write-one-to-clear: a coef_first in the wrong beat sets FIRST_MISMATCH
    ready_always();
    start_session("short");
    set_iter_limit();
    first_extra_block = 1;
    first_extra_beat = 9;
    send_all();
    wait_drained(30000);
    check_counts();
    host.expect_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH, 32'hFFFF_FFFF, "EVENTS after a misplaced coef_first");
    host.write_register(REG_EVENTS, 32'h0);
    host.expect_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH, 32'hFFFF_FFFF, "EVENTS after writing 0");
    host.write_register(REG_EVENTS, ~(32'h1 << EVENT_FIRST_MISMATCH));
    host.expect_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH, 32'hFFFF_FFFF, "EVENTS after writing ones elsewhere");
    host.write_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH);
    host.expect_register(REG_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after writing its bit");

    // rst_n asserted in each host cycle of a write and of a read
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 14; offset++) begin
        core_reset_in_access(write, offset);
      end
    end
  endtask

  // The core reset meets a register access: host_ack stays low in the reset and
  // the access is carried out after it.
  localparam real CORE_RESET_GRACE_NS = 3.5 * HOST_PERIOD_NS;

  task automatic core_reset_in_access(input int write, input int offset);
    logic [31:0] data;
    logic [31:0] value;
    bit          ok;
    realtime     reset_fall;
    realtime     reset_rise;
    int          written;
    written = 1 + offset % 10;
    host.write_register(REG_ITER_LIMIT, write ? 32'd11 : 32'd5);
    fork
      begin
        host.access(write, REG_ITER_LIMIT, written, data, ok, 10000.0);
      end
      begin
        @(posedge host_req);
        repeat (offset) @(negedge host_clk);
        @(negedge clk);
        reset_fall = $realtime;
        rst_n = 0;
        #(RESET_MIN_NS);
        @(negedge clk);
        reset_rise = $realtime;
        rst_n = 1;
      end
    join
    if (!ok) begin
      report_error($sformatf("%s with rst_n at host cycle %0d did not complete", write ? string'("write") : string'("read"), offset));
      return;
    end
    // An access acknowledged before the reset is complete, and the reset clears
    // the register unless the write is done again. One acknowledged after the
    // reset was carried out then. Near the fall the acknowledge may still be the
    // one from before.
    if (host.last_ack_time >= reset_fall + CORE_RESET_GRACE_NS && host.last_ack_time <= reset_rise) begin
      report_error($sformatf("%s acknowledged inside the core reset (host cycle %0d)", write ? string'("write") : string'("read"), offset));
    end else begin
      bit early;
      bit late;
      early = host.last_ack_time < reset_fall + CORE_RESET_GRACE_NS;
      late = host.last_ack_time > reset_fall;
      if (write) begin
        host.read_register(REG_ITER_LIMIT, value);
        if (!((early && value == 32'd11) || value == written)) begin
          report_error($sformatf("write with rst_n at host cycle %0d: ITER_LIMIT reads %0d (written %0d)", offset, value, written));
        end
      end else if (!((early && data == 32'd5) || (late && data == 32'd11))) begin
        report_error($sformatf("read with rst_n at host cycle %0d returned %0d", offset, data));
      end
    end
    core_cycles(4);
  endtask

  task automatic run_backpressure();
    read_capability();
    ready_always();
    strm_stall_permille = 4;
    strm_stall_max = 1500;
    strm_ready_percent = 60;
    dec_stall_permille = 3;
    dec_stall_max = 2500;
    dec_ready_percent = 50;
    coef_gap_percent = 15;
    budget_late = 1;
    budget_delay_max = 3000;
    run_case("backpressure", 400000);
    ready_always();
    check_counts();

    decisions_held_from_reset();
  endtask

  // From a core reset with dec_ready held low and every budget offered at
  // once: a window of 4 code-blocks, then four of one. Window 0 waits at the
  // decision port, window 1 in the other slope buffer and window 2 in the
  // coders, so window 3 may send nothing until window 0's last decision has
  // been taken.
  task automatic decisions_held_from_reset();
    int     progress;
    int     quiet;
    bit     offered;
    longint chunks_before;
    dec_hold = 1;
    pulse_core_reset(RESET_MIN_NS);
    start_session("truncation");
    compose_windows('{2, 1, 1, 1, 1});
    set_iter_limit();
    chunks_before = chunks_taken;
    send_all();

    progress = -1;
    quiet = 0;
    offered = 0;
    while (quiet < PORT_QUIET_CYCLES) begin
      @(negedge clk);
      offered |= dec_valid === 1'b1;
      if (send_next * 64 + beat + int'(chunks_taken - chunks_before) != progress) begin
        progress = send_next * 64 + beat + int'(chunks_taken - chunks_before);
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    note($sformatf("with dec_ready low, %0d code-blocks and %0d chunks taken before the ports stopped", send_next,
                   chunks_taken - chunks_before));
    if (!offered) begin
      report_error("no decision was offered while dec_ready was held low");
    end

    dec_hold = 0;
    wait_drained(30000);
    check_counts();
  endtask

  task automatic run_malformed();
    logic [31:0] value;
    longint      acknowledged;
    read_capability();
    ready_always();
    start_session("malformed");
    set_iter_limit();
    host.expect_register(REG_EVENTS, 32'h0, 32'h1, "EVENTS.FIRST_MISMATCH before any misplaced coef_first");

    // coef_first moved from beat 0 to beat 17 of code-block 2, and an extra one in code-block 5
    first_move_block = 2;
    first_move_beat = 17;
    first_extra_block = 5;
    first_extra_beat = 40;
    send_limit = 4;
    source_on = 1;
    wait_until_sent(4, 20000);
    host.expect_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH, 32'h1, "EVENTS.FIRST_MISMATCH after code-block 2");
    host.write_register(REG_EVENTS, 1 << EVENT_FIRST_MISMATCH);
    host.expect_register(REG_EVENTS, 32'h0, 32'h1, "EVENTS.FIRST_MISMATCH cleared");

    // CTRL.ENABLE cleared in the middle of a code-block: that one completes, no other starts
    send_limit = 12;
    while (!(send_next == 9 && beat >= 5)) @(negedge clk);
    host.write_register(REG_CTRL, 32'h0);
    acknowledged = cycle_at(host.last_ack_time);
    core_cycles(1500);
    if (last_block_start > acknowledged || beat != 0) begin
      report_error($sformatf("ENABLE cleared at clock %0d: a code-block started at clock %0d, beat %0d of code-block %0d",
                             acknowledged, last_block_start, beat, send_next));
    end
    host.write_register(REG_CTRL, 32'h1);

    // CTRL.ENABLE cleared at a code-block boundary
    wait_until_sent(12, 20000);
    host.write_register(REG_CTRL, 32'h0);
    send_limit = sequence_count;
    core_cycles(800);
    if (send_next != 12 || beat != 0) begin
      report_error($sformatf("with ENABLE cleared between code-blocks, the source reached code-block %0d beat %0d",
                             send_next, beat));
    end
    host.write_register(REG_CTRL, 32'h1);
    wait_drained(100000);
    check_counts();

    value = (1 << EVENT_FIRST_MISMATCH) | expected_events();
    check_events(value, 32'h0000_000F, "EVENTS after the malformed case");
  endtask

  // Sends a case and applies the core reset in mid-traffic; nothing of that
  // traffic may follow. With a next case, its traffic is offered from the
  // first cycle after the reset.
  task automatic traffic_then_core_reset(input string name, input int after_beats, input string next_case);
    start_session(name);
    host.write_register(REG_ITER_LIMIT, 32'd7);
    send_all();
    while (send_next * 64 + beat < after_beats) @(negedge clk);
    @(negedge clk);
    rst_n = 0;
    #0.002;
    drop_traffic();
    if (next_case != "") begin
      start_session(next_case);
      send_all();
    end
    #(RESET_MIN_NS);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic drop_traffic_at_edge();
    @(negedge clk);
    #0.002;
    drop_traffic();
  endtask

  task automatic all_resets(input real length_ns);
    @(negedge clk);
    rst_n = 0;
    host_rst_n = 0;
    trst_n = 0;
    #0.002;
    drop_traffic();
    #(length_ns);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge host_clk);
        host_rst_n = 1;
      end
      begin
        @(negedge tck);
        trst_n = 1;
      end
    join
  endtask

  task automatic run_resets();
    bist_status_t status;
    bit           finished;
    logic [31:0]  data;
    bit           ok;
    read_capability();
    ready_always();
    tap.idle(1);

    // Core reset alone in mid-traffic: registers return to reset values, nothing follows
    traffic_then_core_reset("short", 150, "");
    host.expect_register(REG_ITER_LIMIT, 32'd11, 32'hFFFF_FFFF, "ITER_LIMIT after the core reset");
    host.expect_register(REG_WINDOWS_DONE, 32'h0, 32'hFFFF_FFFF, "WINDOWS_DONE after the core reset");
    host.expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the core reset");
    core_cycles(600);
    run_case("short", 30000);
    check_counts();

    // A beat, a budget and a register read in the first cycle after the core reset
    traffic_then_core_reset("short", 300, "short");
    fork
      begin
        host.read_register(REG_ITER_LIMIT, data);
        if (data !== 32'd11) begin
          report_error($sformatf("ITER_LIMIT read right after the core reset gave %0d", data));
        end
      end
      wait_drained(30000);
    join
    check_counts();

    // A register write in the first host cycle after the core reset
    fork
      pulse_core_reset(RESET_MIN_NS);
      begin
        @(posedge rst_n);
        host.write_register(REG_ITER_LIMIT, 32'd4);
      end
    join
    host.expect_register(REG_ITER_LIMIT, 32'd4, 32'hFFFF_FFFF, "ITER_LIMIT written right after the core reset");

    // Host reset alone in mid-traffic with a write in flight; the core keeps coding
    start_session("short");
    set_iter_limit();
    send_all();
    core_cycles(200);
    fork
      host.access(1, REG_ITER_LIMIT, 32'd9, data, ok, 2000.0);
      begin
        @(posedge host_req);
        repeat (2) @(negedge host_clk);
        host_rst_n = 0;
        #(RESET_MIN_NS);
        @(negedge host_clk);
        host_rst_n = 1;
      end
    join
    host.write_register(REG_ITER_LIMIT, case_iter_limit);
    host.expect_register(REG_ITER_LIMIT, case_iter_limit, 32'hFFFF_FFFF, "ITER_LIMIT repeated after the host reset");
    wait_drained(30000);
    check_counts();

    // A register access in the first host cycle after the host reset
    fork
      pulse_host_reset(RESET_MIN_NS);
      begin
        @(posedge host_rst_n);
        host.read_register(REG_ITER_LIMIT, data);
        if (data !== case_iter_limit) begin
          report_error($sformatf("ITER_LIMIT read right after the host reset gave %0d", data));
        end
      end
    join

    // TAP reset alone in mid-traffic, and TMS used from the first edge after it
    start_session("short");
    set_iter_limit();
    send_all();
    core_cycles(300);
    pulse_tap_reset(RESET_MIN_NS);
    expect_idcode("after trst_n in mid-traffic");
    wait_drained(30000);
    check_counts();

    // All three resets together at their minimum length, in mid-traffic
    start_session("short");
    set_iter_limit();
    send_all();
    core_cycles(250);
    all_resets(RESET_MIN_NS);
    host.expect_register(REG_ITER_LIMIT, 32'd11, 32'hFFFF_FFFF, "ITER_LIMIT after all resets");
    expect_idcode("after all resets");
    core_cycles(300);
    run_case("short", 30000);
    check_counts();

    // Host reset, and all three resets, in each host cycle of a register write
    for (int offset = 0; offset < 12; offset++) begin
      host_reset_in_access(offset, 0);
      host_reset_in_access(offset, 1);
    end

    // TAP reset during memory BIST: the run goes on and its status stays readable
    tap.reset_by_tms();
    start_bist();
    core_cycles(500);
    pulse_tap_reset(RESET_MIN_NS);
    tap.load_ir(IR_MBIST);
    wait_bist_done(status, finished);
    if (bist_done_cycle - bist_start_cycle > 4999) begin
      report_error("memory BIST restarted after trst_n");
    end
    check_bist_pass(status, "memory BIST across trst_n");

    // Core reset during memory BIST: the run is abandoned and its status cleared
    tap.load_ir(IR_IDCODE);
    start_bist();
    core_cycles(500);
    pulse_core_reset(RESET_MIN_NS);
    core_cycles(50);
    tap.idle(4);
    read_bist_status(status);
    if (status.done || status.running || status.fail || status.fail_map != 0) begin
      report_error($sformatf("BIST status after the core reset: 0x%08h", status));
    end
    host.expect_register(REG_STATUS, 32'h0, 32'h2, "STATUS.BIST_RUNNING after the core reset");
    tap.load_ir(IR_IDCODE);
    run_case("short", 30000);
    check_counts();

    // MBIST loaded while the core reset is applied
    bist_start_pending_in_reset();

    // MBIST loaded, then TCK stopped
    bist_with_tck_stopped();
  endtask

  // TCK stops low one TCK cycle after the Update-IR that loads MBIST and stays
  // stopped for more than twice the run. The run must end and free the
  // datapath without another TCK edge, since the TAP keeps its state with TCK
  // stopped. The start request rises on the next rising TCK edge, half a TCK
  // period after Update-IR, and leaves its two-stage synchronizer within three
  // core clocks of that edge, so the readies must be high again by the end of
  // the hold that follows.
  localparam int TCK_STOP_CYCLES = 6000;

  task automatic bist_with_tck_stopped();
    bist_status_t status;
    longint       update_cycle;
    longint       deadline;
    bit           released;
    bit           fell_again;
    tap.load_ir(IR_MBIST);
    update_cycle = cycle_at(tap.update_ir_time);
    tap.idle(1);
    tck_stop = 1;
    deadline = update_cycle + longint'($ceil(TCK_PERIOD_NS / 2.0 / clk_period)) + 3 + BIST_HOLD_CYCLES;

    core_cycles(300);
    host.expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS.BIST_RUNNING with TCK stopped");
    while (cycle < deadline) @(negedge clk);
    released = coef_ready === 1'b1 && bud_ready === 1'b1;
    if (!released) begin
      report_error($sformatf("with TCK stopped after Update-IR, coef_ready %b and bud_ready %b %0d core clocks after Update-IR, expected both high by then",
                             coef_ready, bud_ready, cycle - update_cycle));
    end else begin
      note($sformatf("with TCK stopped, the readies rose %0d core clocks after Update-IR",
                     coef_ready_fall + coef_ready_low - update_cycle));
      if (coef_ready_low != BIST_HOLD_CYCLES || bud_ready_low != BIST_HOLD_CYCLES) begin
        report_error($sformatf("with TCK stopped, coef_ready was low for %0d core clocks and bud_ready for %0d, expected %0d",
                               coef_ready_low, bud_ready_low, BIST_HOLD_CYCLES));
      end
    end
    host.expect_register(REG_STATUS, 32'h0, 32'h2, "STATUS.BIST_RUNNING after the run with TCK stopped");

    fell_again = 0;
    while (cycle < update_cycle + TCK_STOP_CYCLES) begin
      @(negedge clk);
      #0.001;
      if (released && !fell_again && (coef_ready !== 1'b1 || bud_ready !== 1'b1)) begin
        report_error("with TCK stopped, coef_ready or bud_ready fell again after the run");
        fell_again = 1;
      end
    end

    // TCK runs again; the run's status and a case after it
    tck_stop = 0;
    windows_since_reset = 0;
    decided_since_reset = 0;
    tap.idle(4);
    read_bist_status(status);
    check_bist_pass(status, "memory BIST with TCK stopped after Update-IR");
    tap.load_ir(IR_IDCODE);
    run_case("short", 30000);
    check_counts();
  endtask

  // rst_n falls in the core clock after Update-IR, before the start request can
  // reach the core, so the request is still raised when the reset ends. The run
  // then starts at once, and the traffic offered from the release must wait for
  // its end.
  task automatic bist_start_pending_in_reset();
    bist_status_t status;
    bit           finished;
    int           updates;
    updates = tap.update_ir_count;
    fork
      tap.load_ir(IR_MBIST);
      begin
        while (tap.update_ir_count == updates) @(negedge clk);
        rst_n = 0;
        #0.002;
        drop_traffic();
        start_pending_at_release = 1;
        #(RESET_MIN_NS);
        start_session("short");
        send_all();
        @(negedge clk);
        rst_n = 1;
      end
    join
    wait_bist_done(status, finished);
    check_bist_pass(status, "memory BIST started by a request pending through rst_n");
    start_pending_at_release = 0;
    tap.load_ir(IR_IDCODE);
    wait_drained(30000);
    check_counts();
  endtask

  // host_rst_n (and with all set, every reset) asserted in one host cycle of a
  // write. The access may be lost, so the host repeats it.
  task automatic host_reset_in_access(input int offset, input bit all);
    logic [31:0] data;
    bit          ok;
    int          written;
    written = 2 + offset % 9;
    fork
      host.access(1, REG_ITER_LIMIT, written, data, ok, 3000.0);
      begin
        @(posedge host_req);
        repeat (offset) @(negedge host_clk);
        if (all) begin
          all_resets(RESET_MIN_NS);
        end else begin
          host_rst_n = 0;
          #(RESET_MIN_NS);
          @(negedge host_clk);
          host_rst_n = 1;
        end
      end
    join
    host.write_register(REG_ITER_LIMIT, written);
    host.expect_register(REG_ITER_LIMIT, written, 32'hFFFF_FFFF,
                         $sformatf("ITER_LIMIT repeated after %s at host cycle %0d", all ? string'("all resets") : string'("host_rst_n"), offset));
    if (all) begin
      expect_idcode($sformatf("after all resets at host cycle %0d", offset));
    end
  endtask

  // Memory BIST loaded while work is in flight. The start crosses from TCK into
  // the core, so outputs taken within a few core clocks of Update-IR are still
  // checked as ordinary traffic.
  localparam int BIST_GRACE_CYCLES = 12;

  int update_count_before = 0;

  task automatic bist_over_traffic(input string what);
    bist_status_t status;
    bit           finished;
    update_count_before = tap.update_ir_count;
    fork
      start_bist();
      begin
        while (tap.update_ir_count == update_count_before) @(negedge clk);
        source_on = 0;
        core_cycles(BIST_GRACE_CYCLES);
        note($sformatf("%s: BIST started with %0d sub-streams open and %0d of %0d decisions out",
                       what, open_keys, decisions_taken, decision_count));
        drop_traffic_at_edge();
      end
    join
    wait_bist_done(status, finished);
    check_bist_pass(status, what);
    tap.load_ir(IR_IDCODE);
    check_events(1 << EVENT_BIST_DROPPED, 1 << EVENT_BIST_DROPPED, {"EVENTS.BIST_DROPPED ", what});
    host.write_register(REG_EVENTS, 1 << EVENT_BIST_DROPPED);
    core_cycles(300);
  endtask

  task automatic run_bist_midtraffic();
    int first_window;
    read_capability();
    ready_always();
    tap.reset_by_tms();

    // In the middle of a code-block, with its sub-streams flowing
    start_session("short");
    set_iter_limit();
    send_all();
    while (!(chunks_taken > 8 && beat > 10 && beat < 50)) @(negedge clk);
    bist_over_traffic("BIST in mid-code-block");
    run_case("short", 30000);
    check_counts();

    // In the middle of a window's decisions
    start_session("short");
    set_iter_limit();
    dec_hold = 1;
    send_all();
    first_window = window_size_hint(0);
    while (send_next < first_window) @(negedge clk);
    dec_hold = 0;
    while (decisions_taken < 2) @(negedge clk);
    dec_hold = 1;
    bist_over_traffic("BIST in mid-decisions");
    dec_hold = 0;
    run_case("short", 30000);
    check_counts();
  endtask

  task automatic run_extremes();
    read_capability();
    ready_always();
    strm_stall_permille = 2;
    strm_stall_max = 300;
    strm_ready_percent = 40;
    dec_ready_percent = 60;
    coef_gap_percent = 10;
    void'($value$plusargs("strm_ready_percent=%d", strm_ready_percent));
    void'($value$plusargs("strm_stall_permille=%d", strm_stall_permille));
    void'($value$plusargs("dec_ready_percent=%d", dec_ready_percent));
    void'($value$plusargs("coef_gap_percent=%d", coef_gap_percent));
    run_case("extremes", 400000);
    ready_always();
    check_counts();
    check_events(expected_events(), 32'h0000_000F, "EVENTS after the extremes");
  endtask

  // Run control

  bit finished_run = 0;

  task automatic finish_run();
    if (finished_run) begin
      #1;
      return;
    end
    finished_run = 1;
    if (error_count != 0) begin
      $display("%0d errors", error_count);
    end
    closed = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // The simulator ends the run once this process blocks
    #1;
  endtask

  // Watchdog, and an early end once the errors pile up
  initial begin
    real limit_us;
    limit_us = 5000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: run still going after %0.0f us", limit_us));
    finish_run();
  end

  always @(negedge clk) begin
    if (error_count > 100) begin
      note("too many errors, run stopped");
      finish_run();
    end
  end

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note($sformatf("run %s, clk period %0.3f ns", test, clk_period));
    power_on_reset();
    case (test)
      "workload":        run_workload();
      "truncation":      run_truncation();
      "bist":            run_bist(0);
      "bist_fault":      run_bist(1);
      "bist_coupling":   run_bist(1);
      "tap":             run_tap();
      "registers":       run_registers();
      "backpressure":    run_backpressure();
      "malformed":       run_malformed();
      "resets":          run_resets();
      "bist_midtraffic": run_bist_midtraffic();
      "extremes":        run_extremes();
      "rates":           run_rates();
      default: report_error($sformatf("unknown run %s", test));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
