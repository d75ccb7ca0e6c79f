// Pool path bench: ingress, distributor, pool and crossbar with coder stubs
module tb_datapath
  import datapath_tb_pkg::*;
#(
  parameter int NUM_CODERS = 4
);

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2 clk = !clk;

  initial #1 rst_n = 1'b0;

  // windows under test, lengths in code-blocks; the one marked open has no
  // close bit and must be closed by the 512 limit
  localparam int WINDOWS = 11;
  localparam int LENGTH [WINDOWS] = '{1, 3, 4, 5, 512, 2, 512, 7, 1, 1, 6};
  localparam int OPEN_WINDOW = 6;

  // injected faults
  localparam int BAD_INDEX_BLOCK = 9;
  localparam int BAD_FIRST_BLOCK = 14;
  localparam int BAD_FIRST_BEAT = 17;
  localparam int MISSING_FIRST_BLOCK = 20;

  int unsigned total_blocks;

  // ports
  logic         enable;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_first;
  logic [255:0] coef_data;
  logic [39:0]  coef_desc;

  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic [255:0] beat_data;
  logic [35:0]  beat_desc;

  logic         wr_valid;
  logic         wr_half;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;

  logic [1:0]               half_full;
  logic [1:0]               half_release;
  logic [3:0]               half_window;
  logic [17:0]              half_index;
  logic [3:0]               half_last;
  logic [52*NUM_CODERS-1:0] slot_desc;

  logic       win_valid;
  logic       win_ready;
  logic [1:0] win_number;
  logic [9:0] win_count;

  logic first_mismatch;
  logic index_mismatch;
  logic window_long;

  logic         rd_half;
  logic [3:0]   rd_en;
  logic [31:0]  rd_addr;
  logic [511:0] pool_dout;

  logic [NUM_CODERS-1:0]    block_start;
  logic [9*NUM_CODERS-1:0]  block_index;
  logic [2*NUM_CODERS-1:0]  block_window;
  logic [2*NUM_CODERS-1:0]  block_subband;
  logic [16*NUM_CODERS-1:0] block_weight;
  logic [4*NUM_CODERS-1:0]  block_plane0;
  logic [4*NUM_CODERS-1:0]  block_plane1;
  logic [NUM_CODERS-1:0]    quad_advance;
  logic [64*NUM_CODERS-1:0] quad_data;
  logic [NUM_CODERS-1:0]    coder_hold;
  logic [NUM_CODERS-1:0]    coder_idle;
  logic                     window_done;

  logic beat_discard;

  // units under test
  coef_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_first (coef_first),
    .coef_data  (coef_data),
    .coef_desc  (coef_desc),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .beat_desc  (beat_desc),
    .beat_discard (beat_discard)
  );

  coef_distributor #(
    .NUM_CODERS (NUM_CODERS)
  ) u_distributor (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .beat_desc      (beat_desc),
    .wr_valid       (wr_valid),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_full      (half_full),
    .half_release   (half_release),
    .half_window    (half_window),
    .half_index     (half_index),
    .half_last      (half_last),
    .slot_desc      (slot_desc),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_number     (win_number),
    .win_count      (win_count),
    .first_mismatch (first_mismatch),
    .index_mismatch (index_mismatch),
    .window_long    (window_long)
  );

  coef_pool u_pool (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_half   (wr_half),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_half   (rd_half),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .dout      (pool_dout),
    .bist_en   (8'd0),
    .bist_men  (8'd0),
    .bist_wen  (8'd0),
    .bist_ren  (8'd0),
    .bist_addr (64'd0),
    .bist_din  (512'd0)
  );

  coef_crossbar #(
    .NUM_CODERS (NUM_CODERS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .half_full     (half_full),
    .half_release  (half_release),
    .half_window   (half_window),
    .half_index    (half_index),
    .half_last     (half_last),
    .slot_desc     (slot_desc),
    .rd_half       (rd_half),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .pool_dout     (pool_dout),
    .block_start   (block_start),
    .block_index   (block_index),
    .block_window  (block_window),
    .block_subband (block_subband),
    .block_weight  (block_weight),
    .block_plane0  (block_plane0),
    .block_plane1  (block_plane1),
    .quad_advance  (quad_advance),
    .quad_data     (quad_data),
    .coder_hold    (coder_hold),
    .coder_idle    (coder_idle),
    .window_done   (window_done)
  );

  // coders
  int unsigned hold_percent;
  int unsigned blocks_done [NUM_CODERS];
  int unsigned most_late [NUM_CODERS];
  int unsigned hold_total [NUM_CODERS];

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_coder
    coder_stub #(
      .CODER (coder)
    ) u_coder (
      .clk           (clk),
      .rst_n         (rst_n),
      .hold_percent  (hold_percent),
      .block_start   (block_start[coder]),
      .block_index   (block_index[9*coder +: 9]),
      .block_window  (block_window[2*coder +: 2]),
      .block_subband (block_subband[2*coder +: 2]),
      .block_weight  (block_weight[16*coder +: 16]),
      .block_plane0  (block_plane0[4*coder +: 4]),
      .block_plane1  (block_plane1[4*coder +: 4]),
      .quad_advance  (quad_advance[coder]),
      .quad_data     (quad_data[64*coder +: 64]),
      .coder_hold    (coder_hold[coder]),
      .coder_idle    (coder_idle[coder]),
      .blocks_done   (blocks_done[coder]),
      .most_late     (most_late[coder]),
      .hold_total    (hold_total[coder])
    );
  end

  // code-blocks to send
  initial begin
    int unsigned serial;
    serial = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int index = 0; index < LENGTH[window]; index++) begin
        logic [35:0] desc;
        desc = 36'({$urandom, $urandom});
        desc[10:2] = 9'(index);
        desc[35] = (index == LENGTH[window] - 1) && (window != OPEN_WINDOW);
        if (serial == BAD_INDEX_BLOCK) begin
          desc[10:2] = 9'(index + 1);
        end
        desc_of[serial] = desc;
        window_of[serial] = window % 4;
        index_of[serial] = index;
        coder_queue[index % NUM_CODERS].push_back(serial);
        serial++;
      end
    end
    total_blocks = serial;
  end

  // source, with random gaps and stray descriptors off the first beat
  int unsigned gap_percent;
  int unsigned send_block;
  int unsigned send_beat;
  logic        started;

  function automatic logic [255:0] beat_words(int unsigned serial, int unsigned beat);
    logic [255:0] words;
    for (int quad = 0; quad < 4; quad++) begin
      words[64*quad +: 64] = quad_word(serial, 4 * beat + quad);
    end
    return words;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // stray offers in reset must not be taken
      coef_valid <= 1'b1;
      coef_first <= 1'b1;
      coef_data <= '1;
      coef_desc <= '1;
      send_block = 0;
      send_beat = 0;
      started = 1'b0;
    end else if (!started || !coef_valid || coef_ready) begin
      started = 1'b1;
      if (send_block < total_blocks && $urandom_range(99) >= gap_percent) begin
        coef_valid <= 1'b1;
        coef_data <= beat_words(send_block, send_beat);
        coef_first <= (send_beat == 0);
        if (send_block == BAD_FIRST_BLOCK && send_beat == BAD_FIRST_BEAT) begin
          coef_first <= 1'b1;
        end
        if (send_block == MISSING_FIRST_BLOCK && send_beat == 0) begin
          coef_first <= 1'b0;
        end
        coef_desc <= (send_beat == 0) ? {4'($urandom_range(15)), desc_of[send_block]} : 40'({$urandom, $urandom});
        send_beat++;
        if (send_beat == 64) begin
          send_beat = 0;
          send_block++;
        end
      end else begin
        coef_valid <= 1'b0;
        coef_desc <= 40'({$urandom, $urandom});
      end
    end
  end

  // port checks: nothing taken in reset, no new code-block while disabled
  int unsigned port_beat;
  logic        enable_before;
  int unsigned refused_cycles;
  int unsigned disabled_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_beat = 0;
      refused_cycles = 0;
      disabled_cycles = 0;
      if (coef_ready || beat_valid || win_valid || block_start != '0 || quad_advance != '0 || rd_en != '0) begin
        fail("port active in reset");
      end
    end else if (coef_valid && coef_ready) begin
      if (port_beat == 0 && !enable_before) begin
        fail("code-block taken while enable was low");
      end
      port_beat = (port_beat + 1) % 64;
    end
    if (rst_n && coef_valid && !coef_ready) begin
      refused_cycles++;
    end
    if (rst_n && !enable) begin
      disabled_cycles++;
    end
    enable_before = enable;
  end

  // shortest time between two rounds
  int unsigned round_cycle;
  int unsigned last_round;
  int unsigned shortest_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      round_cycle = 0;
      last_round = 0;
      shortest_round = '1;
    end else begin
      round_cycle++;
      if (block_start[0]) begin
        if (last_round != 0 && round_cycle - last_round < shortest_round) begin
          shortest_round = round_cycle - last_round;
        end
        last_round = round_cycle;
      end
    end
  end

  // slope unit stub
  int unsigned announced;
  int unsigned event_first;
  int unsigned event_index;
  int unsigned event_long;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_ready <= 1'b0;
      announced = 0;
      event_first = 0;
      event_index = 0;
      event_long = 0;
    end else begin
      if (win_valid && win_ready) begin
        if (announced >= WINDOWS) begin
          fail("extra window announcement");
        end else if (win_number != 2'(announced % 4) || win_count != 10'(LENGTH[announced])) begin
          fail($sformatf("window %0d announced as %0d with %0d code-blocks", announced, win_number, win_count));
        end
        announced++;
      end
      win_ready <= $urandom_range(3) != 0;
      event_first += 32'(first_mismatch);
      event_index += 32'(index_mismatch);
      event_long += 32'(window_long);
    end
  end

  // Truncation engine stub: window_done for each window in turn, some time after
  // the coders have finished it. Long waits fill the crossbar's live count.
  int unsigned window_end [WINDOWS];
  int unsigned decided;
  int unsigned decide_wait;
  int unsigned started_windows;
  int unsigned most_live;

  initial begin
    int unsigned end_serial;
    end_serial = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      end_serial += LENGTH[window];
      window_end[window] = end_serial;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      decided = 0;
      decide_wait = 0;
      started_windows = 0;
      most_live = 0;
    end else begin
      int unsigned done;
      done = 0;
      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        done += blocks_done[coder];
      end
      window_done <= 1'b0;
      if (decided < WINDOWS && done >= window_end[decided]) begin
        if (decide_wait == 0) begin
          decide_wait = 1 + (($urandom_range(1) == 0) ? $urandom_range(3000) : $urandom_range(40));
        end
        decide_wait--;
        if (decide_wait == 0) begin
          window_done <= 1'b1;
          decided++;
        end
      end

      // live windows, from the first round to window_done
      if (block_start[0] && block_index[8:0] == 9'd0) begin
        started_windows++;
      end
      if (started_windows - decided > 3) begin
        fail($sformatf("%0d windows live", started_windows - decided));
      end
      if (started_windows - decided > most_live) begin
        most_live = started_windows - decided;
      end
    end
  end

  // traffic phases
  initial begin
    int unsigned cycles;
    int unsigned done;
    if ($test$plusargs("bad")) begin
      bad_expectation = 1'b1;
    end
    enable = 1'b1;
    gap_percent = 0;
    hold_percent = 0;
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;

    cycles = 0;
    while (cycles < 3_000_000) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles % 2000 == 0) begin
        // the first phase runs without gaps, holds or disabled spells
        gap_percent = (cycles < 20_000) ? 0 : $urandom_range(3) * 20;
        hold_percent = (cycles < 20_000) ? 0 : $urandom_range(4) * 2;
      end
      if (cycles > 20_000 && $urandom_range(2999) == 0) begin
        enable = 1'b0;
      end else if (!enable && $urandom_range(199) == 0) begin
        enable = 1'b1;
      end
      done = 0;
      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        done += blocks_done[coder];
      end
      if (done == total_blocks && announced == WINDOWS) begin
        break;
      end
    end
    repeat (50) @(posedge clk);

    for (int coder = 0; coder < NUM_CODERS; coder++) begin
      if (coder_queue[coder].size() != 0) begin
        fail($sformatf("coder %0d still expects %0d code-blocks", coder, coder_queue[coder].size()));
      end
    end
    if (announced != WINDOWS) begin
      fail($sformatf("%0d of %0d windows announced", announced, WINDOWS));
    end
    if (most_live != 3) begin
      fail($sformatf("at most %0d windows live, so the crossbar's window count was never full", most_live));
    end
    if (event_first != 2 || event_index != 1 || event_long != 1) begin
      fail($sformatf("events first %0d index %0d long %0d, expected 2 1 1", event_first, event_index, event_long));
    end
    $display("tb_datapath NUM_CODERS=%0d: %0d code-blocks in %0d windows, %0d cycles", NUM_CODERS, total_blocks,
             WINDOWS, cycles);
    $display("  offers refused %0d cycles, enable low %0d cycles, shortest round %0d cycles, at most %0d windows live",
             refused_cycles, disabled_cycles, shortest_round, most_live);
    for (int coder = 0; coder < NUM_CODERS; coder++) begin
      $display("  coder %0d: %0d code-blocks, hold high %0d cycles, at most %0d quads after hold", coder,
               blocks_done[coder], hold_total[coder], most_late[coder]);
    end
    if (errors != 0) begin
      $fatal(1, "tb_datapath: %0d errors", errors);
    end
    $display("tb_datapath: PASS");
    $finish;
  end

endmodule
