// Top-level wiring test of the control section: registers, TAP and memory BIST through the top
`timescale 1ns / 1ps

module tb_top;

  localparam time CLK_HALF = 3.2ns;
  localparam time HOST_HALF = 10ns;
  localparam time TCK_HALF = 20ns;

  logic         clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         coef_ready;
  logic         strm_valid;
  logic [127:0] strm_data;
  logic [4:0]   strm_count;
  logic [18:0]  strm_tag;
  logic         strm_last;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         bud_ready;
  logic         host_req = 1'b0;
  logic         host_we = 1'b0;
  logic [7:0]   host_addr = 8'd0;
  logic [31:0]  host_wdata = 32'd0;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic [15:0]  scan_out;
  logic         traffic = 1'b0;
  logic         coef_valid;
  logic         coef_first;
  logic [255:0] coef_data;
  logic [39:0]  coef_desc;
  int           beat = 0;
  int           block = 0;
  int           decisions = 0;

  int           errors = 0;
  bit           tck_running = 1'b1;

  always #CLK_HALF clk = ~clk;
  always #HOST_HALF host_clk = ~host_clk;
  always #TCK_HALF tck = tck_running ? ~tck : 1'b0;

  mopti_htbc #(
    .NUM_CODERS(4)
  ) u_dut (
    .clk(clk),
    .host_clk(host_clk),
    .tck(tck),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_data(coef_data),
    .coef_desc(coef_desc),
    .strm_valid(strm_valid),
    .strm_ready(1'b1),
    .strm_data(strm_data),
    .strm_count(strm_count),
    .strm_tag(strm_tag),
    .strm_last(strm_last),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(dec_data),
    .bud_valid(traffic),
    .bud_ready(bud_ready),
    .bud_bytes(32'd3000),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Coefficient traffic: small random samples, windows of four code-blocks
  assign coef_valid = traffic;
  assign coef_first = (beat % 64) == 0;
  assign coef_desc = {4'd0, (block % 4) == 3, 4'd2, 4'd3, 16'd100, 9'(block % 4), 2'd1};

  logic [63:0] first_decision_after_run;
  bit          after_run = 1'b0;
  int          decisions_after_run = 0;

  always @(posedge clk) begin
    if (u_dut.dp_hold) begin
      beat <= 0;
      block <= 0;
    end else if (coef_valid && coef_ready) begin
      beat <= beat + 1;
      if (beat % 64 == 63) begin
        block <= block + 1;
      end
      for (int i = 0; i < 16; i++) begin
        coef_data[16*i +: 16] <= {$urandom_range(1, 0) == 1 ? 1'b1 : 1'b0, 7'd0, 8'($urandom_range(255, 0))};
      end
    end
    if (dec_valid) begin
      decisions++;
      if (after_run) begin
        if (decisions_after_run == 0) begin
          first_decision_after_run = dec_data;
        end
        decisions_after_run++;
      end
    end
  end

  initial begin
    coef_data = '0;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got 0x%08h, expected 0x%08h", what, got, want);
      errors++;
    end else begin
      $display("ok    %s: 0x%08h", what, got);
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge host_clk);
    #1ns;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    wait (host_ack === 1'b1);
    @(posedge host_clk);
    #1ns;
    value = host_rdata;
    host_req = 1'b0;
    wait (host_ack === 1'b0);
  endtask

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

  task automatic scan_dr(output logic [31:0] value);
    value = 32'd0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      step(i == 31, 1'b0);
      value[i] = tdo_sample;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  // Both ports of every bank idle in the cycles around a bist_en change
  logic [19:0] bank_bist_en;
  logic [19:0] bank_busy;
  logic [19:0] en_before = '0;
  logic [19:0] busy_before = '0;
  logic [19:0] changed_before = '0;
  int          en_changes = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_pool_probe
    assign bank_bist_en[bank] = u_dut.u_coef_pool.g_bank[bank].u_sram.bist_en;
    assign bank_busy[bank] = u_dut.u_coef_pool.g_bank[bank].u_sram.men || u_dut.u_coef_pool.g_bank[bank].u_sram.bist_men;
  end

  for (genvar bank = 0; bank < 12; bank++) begin : g_slope_probe
    assign bank_bist_en[8 + bank] = u_dut.u_slope_table.g_bank[bank].u_bank.bist_en;
    assign bank_busy[8 + bank] = u_dut.u_slope_table.g_bank[bank].u_bank.men || u_dut.u_slope_table.g_bank[bank].u_bank.bist_men;
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 20; bank++) begin
      logic changed;
      changed = (bank_bist_en[bank] != en_before[bank]) && u_dut.core_rst_n;
      if (changed) begin
        en_changes++;
      end
      if ((changed && (bank_busy[bank] || busy_before[bank])) || (changed_before[bank] && bank_busy[bank])) begin
        $display("ERROR: bank %0d busy around a bist_en change at %0t", bank, $time);
        errors++;
      end
      changed_before[bank] = changed;
      en_before[bank] = bank_bist_en[bank];
      busy_before[bank] = bank_busy[bank];
    end
  end

  logic [31:0] value;
  int          ready_cycles;
  bit          ready_seen_in_run = 1'b0;
  int          clk_cycles = 0;
  int          update_cycle;
  int          ready_low_cycles;
  int          ready_early_cycles;

  always @(posedge clk) begin
    clk_cycles++;
  end

  // Readies after a run, counted from done
  task automatic wait_readies(output int cycles);
    cycles = 0;
    while (!(coef_ready && bud_ready) && cycles < 50) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  always @(posedge clk) begin
    if (u_dut.dp_hold && (coef_ready || bud_ready || strm_valid || dec_valid)) begin
      ready_seen_in_run = 1'b1;
    end
  end

  initial begin
    // Reset edge at power-on, so the asynchronous resets act from a random start state
    #1ns;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    trst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    #200ns;
    check("scan_out tied low", 32'(scan_out), 32'd0);
    check("coef_ready after reset", 32'(coef_ready), 32'd1);
    check("bud_ready after reset", 32'(bud_ready), 32'd1);

    access(1'b0, 8'h10, 32'd0, value);
    check("CAPABILITY", value, 32'h14);
    access(1'b1, 8'h04, 32'd6, value);
    access(1'b0, 8'h04, 32'd0, value);
    check("ITER_LIMIT", value, 32'd6);
    check("iter_limit at the engine", 32'(u_dut.u_trunc_engine.iter_limit), 32'd6);

    step(1'b0, 1'b0);
    scan_dr(value);
    check("IDCODE", value, 32'h1485_4001);

    // Memory BIST through the real pool and slope tables, started in mid-traffic
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    $display("before the run: %0d beats, %0d decisions", beat, decisions);
    scan_ir(4'b0011);
    repeat (20) @(posedge clk);
    check("coef_ready held during BIST", 32'(coef_ready), 32'd0);
    access(1'b0, 8'h08, 32'd0, value);
    check("STATUS.BIST_RUNNING", value & 32'h2, 32'h2);
    wait (u_dut.bist_done === 1'b1);
    ready_cycles = 0;
    while (!coef_ready && ready_cycles < 50) begin
      @(posedge clk);
      ready_cycles++;
    end
    check("coef_ready back within 8 cycles of the run's end", 32'(ready_cycles <= 8), 32'd1);
    after_run = 1'b1;
    repeat (3000) @(posedge clk);
    traffic = 1'b0;
    $display("after the run: %0d decisions", decisions_after_run);
    check("decisions after the run", 32'(decisions_after_run > 0), 32'd1);
    check("first decision after the run: window 0, index 0", 32'(first_decision_after_run[10:0]), 32'd0);
    check("no port offered a transfer during the run", 32'(ready_seen_in_run), 32'd0);
    repeat (4) step(1'b0, 1'b0);
    scan_dr(value);
    check("MBIST status: pass", value, 32'h0000_0001);
    check("bist_en changes, two per bank", 32'(en_changes), 32'd40);
    access(1'b0, 8'h0C, 32'd0, value);
    check("EVENTS.BIST_DROPPED", value, 32'h8);
    access(1'b0, 8'h04, 32'd0, value);
    check("ITER_LIMIT kept through BIST", value, 32'd6);

    // MBIST with TCK stopped one cycle after Update-IR. The request stays
    // raised, and the readies must still come back after the run.
    scan_ir(4'b0011);
    tck_running = 1'b0;
    update_cycle = clk_cycles;
    wait (u_dut.bist_running === 1'b1);
    wait (u_dut.bist_done === 1'b1);
    wait_readies(ready_cycles);
    $display("after the run: readies back %0d core clocks after Update-IR with TCK stopped", clk_cycles - update_cycle);
    check("readies back within 8 cycles of the run's end, TCK stopped", 32'(ready_cycles <= 8), 32'd1);
    ready_low_cycles = 0;
    repeat (2000) begin
      @(posedge clk);
      ready_low_cycles += 32'(!coef_ready || !bud_ready);
    end
    check("readies stay high while TCK stays stopped", 32'(ready_low_cycles), 32'd0);
    check("request still raised", 32'(u_dut.bist_start), 32'd1);

    // A core reset with that request still raised starts a run at once, and
    // the readies stay low from the reset's end through the run
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    ready_early_cycles = 0;
    ready_cycles = 0;
    while (u_dut.bist_done !== 1'b1 && ready_cycles < 10000) begin
      @(posedge clk);
      ready_cycles++;
      ready_early_cycles += 32'(coef_ready || bud_ready);
    end
    check("run started by the raised request after the core reset", 32'(u_dut.bist_done), 32'd1);
    check("readies low from the core reset's end through the run", 32'(ready_early_cycles), 32'd0);
    wait_readies(ready_cycles);
    check("readies back within 8 cycles of that run's end, TCK stopped", 32'(ready_cycles <= 8), 32'd1);
    tck_running = 1'b1;
    repeat (4) step(1'b0, 1'b0);
    scan_dr(value);
    check("MBIST status after the runs with TCK stopped", value, 32'h0000_0001);
    check("request dropped once TCK runs", 32'(u_dut.bist_start), 32'd0);
    check("no run after TCK runs again", 32'(u_dut.bist_running), 32'd0);

    // SCAN raises test_mode
    scan_ir(4'b0010);
    check("test_mode", 32'(u_dut.test_mode), 32'd1);
    scan_ir(4'b0001);
    check("test_mode low again", 32'(u_dut.test_mode), 32'd0);

    if (errors != 0) begin
      $fatal(1, "tb_top: %0d errors", errors);
    end
    $display("tb_top: PASS");
    $finish;
  end

endmodule
