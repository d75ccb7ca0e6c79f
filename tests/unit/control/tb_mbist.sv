// Memory BIST unit test: TAP and BIST controller with all twenty SRAM
// wrappers, clk 6.4 ns and tck 40 ns
`timescale 1ns / 1ps

module tb_mbist;

  localparam time TCK_HALF = 20ns;
  localparam time CLK_HALF = 3.2ns;
  localparam int  BANKS = 20;

  logic        tck = 1'b0;
  logic        clk = 1'b0;
  logic        trst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode;
  logic        tap_rst_n;
  logic        core_rst_n;
  logic        datapath_rst_n;

  logic        bist_start;
  logic        bist_start_ack;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_first_bank;
  logic [19:0] bist_fail_map;
  logic        dp_hold;
  logic        bist_dropped;

  logic [7:0]   pool_bist_en;
  logic [7:0]   pool_bist_men;
  logic [7:0]   pool_bist_wen;
  logic [7:0]   pool_bist_ren;
  logic [63:0]  pool_bist_addr;
  logic [511:0] pool_bist_din;
  logic [511:0] pool_dout;
  logic [511:0] pool_dout_seen;
  logic [11:0]  slope_bist_en;
  logic [11:0]  slope_bist_men;
  logic [11:0]  slope_bist_wen;
  logic [11:0]  slope_bist_ren;
  logic [95:0]  slope_bist_addr;
  logic [575:0] slope_bist_din;
  logic [575:0] slope_dout;
  logic [575:0] slope_dout_seen;

  int          errors = 0;
  bit          tck_running = 1'b1;

  // TCK can be stopped at 0, as IEEE 1149.1 allows for any time
  always #TCK_HALF tck = tck_running ? ~tck : 1'b0;
  always #CLK_HALF clk = ~clk;

  reset_sync u_tck_reset (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  assign datapath_rst_n = core_rst_n && !dp_hold;

  tap_ctrl u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(tap_rst_n),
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
    .scan_en(1'b0),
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
    .pool_dout(pool_dout_seen),
    .slope_bist_en(slope_bist_en),
    .slope_bist_men(slope_bist_men),
    .slope_bist_wen(slope_bist_wen),
    .slope_bist_ren(slope_bist_ren),
    .slope_bist_addr(slope_bist_addr),
    .slope_bist_din(slope_bist_din),
    .slope_dout(slope_dout_seen)
  );

  // Every bank at the BIST and functional ports, as the monitors see them
  logic [BANKS-1:0] bank_bist_en;
  logic [BANKS-1:0] bank_bist_men;
  logic [BANKS-1:0] bank_bist_ren;
  logic [BANKS-1:0] bank_men;

  // Fault injection: a stuck bit per bank, or one read of a bank
  logic [BANKS-1:0] stuck = '0;
  logic [BANKS-1:0] corrupt_read = '0;
  int               corrupt_read_number [BANKS];
  int               read_count [BANKS];
  logic [1:0]       corrupt_pipe [BANKS];

  // Functional traffic: every bank reads every cycle while the datapath is out of reset
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic traffic_q;

    always_ff @(posedge clk or negedge datapath_rst_n) begin
      if (!datapath_rst_n) begin
        traffic_q <= 1'b0;
      end else begin
        traffic_q <= 1'b1;
      end
    end

    assign bank_men[bank] = traffic_q;

    always @(posedge clk) begin
      if (!core_rst_n || u_mbist.first_cycle_q) begin
        read_count[bank] <= 0;
        corrupt_pipe[bank] <= 2'b00;
      end else begin
        if (bank_bist_en[bank] && bank_bist_men[bank] && bank_bist_ren[bank]) begin
          read_count[bank] <= read_count[bank] + 1;
        end
        corrupt_pipe[bank][0] <= corrupt_read[bank] && bank_bist_en[bank] && bank_bist_men[bank] && bank_bist_ren[bank] && (read_count[bank] + 1 == corrupt_read_number[bank]);
        corrupt_pipe[bank][1] <= corrupt_pipe[bank][0];
      end
    end

    if (bank < 8) begin : g_pool
      sram_256x64 u_sram (
        .clk(clk),
        .men(traffic_q),
        .wen(1'b0),
        .ren(traffic_q),
        .addr(8'h00),
        .din(64'd0),
        .dout(pool_dout[64*bank +: 64]),
        .bist_en(pool_bist_en[bank]),
        .bist_men(pool_bist_men[bank]),
        .bist_wen(pool_bist_wen[bank]),
        .bist_ren(pool_bist_ren[bank]),
        .bist_addr(pool_bist_addr[8*bank +: 8]),
        .bist_din(pool_bist_din[64*bank +: 64])
      );

      assign bank_bist_en[bank] = pool_bist_en[bank];
      assign bank_bist_men[bank] = pool_bist_men[bank];
      assign bank_bist_ren[bank] = pool_bist_ren[bank];
      assign pool_dout_seen[64*bank +: 64] = pool_dout[64*bank +: 64] ^ {60'd0, stuck[bank] || corrupt_pipe[bank][1], 3'd0};
    end else begin : g_slope
      localparam int SLOPE_BANK = bank - 8;

      sram_256x48 u_sram (
        .clk(clk),
        .men(traffic_q),
        .wen(1'b0),
        .ren(traffic_q),
        .addr(8'h00),
        .din(48'd0),
        .dout(slope_dout[48*SLOPE_BANK +: 48]),
        .bist_en(slope_bist_en[SLOPE_BANK]),
        .bist_men(slope_bist_men[SLOPE_BANK]),
        .bist_wen(slope_bist_wen[SLOPE_BANK]),
        .bist_ren(slope_bist_ren[SLOPE_BANK]),
        .bist_addr(slope_bist_addr[8*SLOPE_BANK +: 8]),
        .bist_din(slope_bist_din[48*SLOPE_BANK +: 48])
      );

      assign bank_bist_en[bank] = slope_bist_en[SLOPE_BANK];
      assign bank_bist_men[bank] = slope_bist_men[SLOPE_BANK];
      assign bank_bist_ren[bank] = slope_bist_ren[SLOPE_BANK];
      assign slope_dout_seen[48*SLOPE_BANK +: 48] = slope_dout[48*SLOPE_BANK +: 48] ^ {40'd0, stuck[bank] || corrupt_read_pipe_bit(bank), 7'd0};
    end
  end

  function automatic logic corrupt_read_pipe_bit(input int bank);
    return corrupt_pipe[bank][1];
  endfunction

  // Both ports of a bank are idle in the cycle before and the cycle after bist_en changes
  logic [BANKS-1:0] en_before = '0;
  logic [BANKS-1:0] busy_before = '0;
  logic [BANKS-1:0] changed_before = '0;
  int               en_changes = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic busy;
      logic changed;
      busy = bank_men[bank] || bank_bist_men[bank];
      changed = (bank_bist_en[bank] != en_before[bank]) && core_rst_n;
      if (changed) begin
        en_changes++;
        if (busy || busy_before[bank]) begin
          $display("ERROR: bank %0d busy around a bist_en change at %0t", bank, $time);
          errors++;
        end
      end
      if (changed_before[bank] && busy) begin
        $display("ERROR: bank %0d busy in the cycle after a bist_en change at %0t", bank, $time);
        errors++;
      end
      changed_before[bank] = changed;
      en_before[bank] = bank_bist_en[bank];
      busy_before[bank] = busy;
    end
  end

  // Run length, hold and drop pulse
  int  run_cycles = 0;
  int  hold_cycles = 0;
  int  dropped_pulses = 0;
  int  gated_edges = 0;
  bit  counting = 1'b0;

  always @(posedge clk) begin
    if (u_mbist.start_pulse && !u_mbist.active_q) begin
      counting = 1'b1;
      run_cycles = 0;
      hold_cycles = 0;
    end else if (counting) begin
      run_cycles++;
      if (bist_done || !core_rst_n) begin
        counting = 1'b0;
      end
    end
    if (dp_hold) begin
      hold_cycles++;
    end
    if (bist_dropped) begin
      dropped_pulses++;
    end
  end

  always @(posedge u_mbist.gclk) begin
    if (!u_mbist.active_q && u_mbist.state_q == 3'd0) begin
      gated_edges++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got 0x%08h, expected 0x%08h", what, got, want);
      errors++;
    end else begin
      $display("ok    %s: 0x%08h", what, got);
    end
  endtask

  // JTAG access, inputs after the falling edge and tdo at the rising edge
  logic tdo_sample;

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
    #1ns;
  endtask

  task automatic scan_ir(input logic [3:0] code);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i]);
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic read_status(output logic [31:0] status);
    status = 32'd0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      step(i == 31, 1'b0);
      status[i] = tdo_sample;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  task automatic run_and_wait(output logic [31:0] status);
    int polls;
    scan_ir(4'b0011);
    polls = 0;
    do begin
      repeat (20) step(1'b0, 1'b0);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 100);
    repeat (4) step(1'b0, 1'b0);
    read_status(status);
  endtask

  function automatic logic [31:0] status_word(input logic fail, input logic [4:0] first, input logic [19:0] map);
    return {4'd0, 1'b0, map, first, fail, 1'b1};
  endfunction

  logic [31:0] status;
  int          dropped_before;
  int          gated_before;

  initial begin
    // Reset edge at power-on, so the asynchronous resets act from a random start state
    #1ns;
    trst_n = 1'b0;
    rst_n = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      corrupt_read_number[bank] = 0;
    end
    #200ns;
    trst_n = 1'b1;
    rst_n = 1'b1;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    // Status before any run
    scan_ir(4'b0011);
    repeat (4) step(1'b0, 1'b0);
    read_status(status);
    check("first MBIST scan started a run", 32'(status[27] || status[0]), 32'd1);
    while (!status[0]) begin
      repeat (20) step(1'b0, 1'b0);
      read_status(status);
    end
    check("passing run", status, status_word(1'b0, 5'd0, 20'd0));
    $display("bist run: %0d core cycles from start to done, datapath held %0d cycles", run_cycles, hold_cycles);
    check("run under 5,000 cycles", 32'(run_cycles < 5000), 32'd1);
    check("drop pulses", 32'(dropped_pulses), 32'd1);
    check("bist_en changes, 2 per bank", 32'(en_changes), 32'(2 * BANKS));

    // Clock gate closed between runs
    gated_before = gated_edges;
    repeat (200) @(posedge clk);
    check("gated clock idle between runs", 32'(gated_edges - gated_before), 32'd0);

    // A stuck bit in bank 13
    stuck[13] = 1'b1;
    run_and_wait(status);
    stuck[13] = 1'b0;
    check("bank 13 stuck bit", status, status_word(1'b1, 5'd13, 20'h0_2000));

    // One corrupted read each: the last read of bank 6 and the first of bank 17
    corrupt_read[6] = 1'b1;
    corrupt_read_number[6] = 1280;
    corrupt_read[17] = 1'b1;
    corrupt_read_number[17] = 1;
    run_and_wait(status);
    corrupt_read = '0;
    check("single reads in banks 6 and 17", status, status_word(1'b1, 5'd6, 20'h2_0040));

    // A read in the middle of element 2 (r1) of bank 0
    corrupt_read[0] = 1'b1;
    corrupt_read_number[0] = 300;
    run_and_wait(status);
    corrupt_read = '0;
    check("one r1 read in bank 0", status, status_word(1'b1, 5'd0, 20'h0_0001));

    // Passing again after failing runs
    run_and_wait(status);
    check("passing run after failures", status, status_word(1'b0, 5'd0, 20'd0));

    // A core reset in the middle of a run abandons it and clears the status
    dropped_before = dropped_pulses;
    scan_ir(4'b0011);
    repeat (1000) @(posedge clk);
    check("dp_hold during a run", 32'(dp_hold), 32'd1);
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check("dp_hold after a core reset", 32'(dp_hold), 32'd0);
    repeat (4) step(1'b0, 1'b0);
    read_status(status);
    check("status after a core reset", status, 32'd0);
    check("abandoned run was not restarted", 32'(bist_running), 32'd0);

    // A TAP reset in the middle of a run lets it finish. Loading MBIST
    // again while it runs starts nothing and reads its status at the end.
    scan_ir(4'b0011);
    repeat (1000) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b0;
    #200ns;
    @(negedge tck);
    trst_n = 1'b1;
    step(1'b0, 1'b0);
    check("run goes on through a TAP reset", 32'(bist_running), 32'd1);
    scan_ir(4'b0011);
    read_status(status);
    check("running bit", status, 32'h0800_0000);
    wait (bist_done === 1'b1);
    repeat (4) step(1'b0, 1'b0);
    read_status(status);
    check("run through a TAP reset", status, status_word(1'b0, 5'd0, 20'd0));
    check("drop pulses, one per run", 32'(dropped_pulses - dropped_before), 32'd2);

    // TCK stopped one cycle after the Update-IR of MBIST: the request stays
    // raised, and the hold must still end with the run
    dropped_before = dropped_pulses;
    scan_ir(4'b0011);
    tck_running = 1'b0;
    wait (bist_running === 1'b1);
    wait (bist_done === 1'b1);
    @(posedge clk);
    #1ns;
    check("request still raised at the run's end, TCK stopped", 32'(bist_start), 32'd1);
    check("dp_hold low at the run's end, TCK stopped", 32'(dp_hold), 32'd0);
    $display("bist run with TCK stopped: datapath held %0d cycles", hold_cycles);
    check("hold of 2,571 cycles with TCK stopped", 32'(hold_cycles), 32'd2571);
    hold_cycles = 0;
    repeat (3000) @(posedge clk);
    check("no hold while TCK stays stopped", 32'(hold_cycles), 32'd0);
    check("datapath out of reset while TCK stays stopped", 32'(datapath_rst_n), 32'd1);
    check("one run for the stopped request", 32'(dropped_pulses - dropped_before), 32'd1);
    tck_running = 1'b1;
    repeat (4) step(1'b0, 1'b0);
    read_status(status);
    check("run with TCK stopped", status, status_word(1'b0, 5'd0, 20'd0));
    check("request dropped once TCK runs", 32'(bist_start), 32'd0);
    check("no hold after TCK runs again", 32'(hold_cycles), 32'd0);
    check("no second run after TCK runs again", 32'(dropped_pulses - dropped_before), 32'd1);

    if (errors != 0) begin
      $fatal(1, "tb_mbist: %0d errors", errors);
    end
    $display("tb_mbist: PASS");
    $finish;
  end

endmodule
