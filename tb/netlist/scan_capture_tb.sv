// Scan loads and captures on the netlist, with a coder clock gate pin stuck if asked
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int LOADS = 2;
  localparam logic [3:0] IR_SCAN = 4'b0010;

  // Shift clocks, all three at 50 MHz in phase
  logic clk;
  logic host_clk;
  logic tck;

  initial begin
    clk = 1'b0;
    host_clk = 1'b0;
    tck = 1'b0;
    forever begin
      #10;
      clk = ~clk;
      host_clk = ~host_clk;
      tck = ~tck;
    end
  end

  logic         rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic         coef_first = 1'b0;
  logic [255:0] coef_data = '0;
  logic [39:0]  coef_desc = '0;
  logic         strm_valid;
  logic         strm_ready = 1'b0;
  logic [127:0] strm_data;
  logic [4:0]   strm_count;
  logic [18:0]  strm_tag;
  logic         strm_last;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         bud_valid = 1'b0;
  logic         bud_ready;
  logic [31:0]  bud_bytes = '0;
  logic         host_req = 1'b0;
  logic         host_we = 1'b0;
  logic [7:0]   host_addr = '0;
  logic [31:0]  host_wdata = '0;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mopti_htbc dut (
    .clk        (clk),
    .host_clk   (host_clk),
    .tck        (tck),
    .rst_n      (rst_n),
    .host_rst_n (host_rst_n),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Only the scan and TAP outputs are looked at
  logic unused_outputs;

  assign unused_outputs = ^{coef_ready, strm_valid, strm_data, strm_count, strm_tag, strm_last,
                            dec_valid, dec_data, bud_ready, host_ack, host_rdata};

  // apply_fault(site, value) and site_values(), written with the instrumented netlist
  `include "fault_sites.svh"

  logic [15:0] pattern [MAX_CYCLES];
  int          shift;
  int          fault;
  int          stuck;
  string       pattern_file;
  string       capture_file;
  int          capture;
  int          cycle;
  logic        unused_reset_tdo;
  logic [3:0]  ir_captured;

  // Inputs change 4 ns after the rising edge, inside the 40% input budget
  task automatic after_edge();
    @(posedge tck);
    #4;
  endtask

  // tdo is taken at the rising edge, half a period after it changed
  task automatic tap_step(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    #4;
  endtask

  // Test-Logic-Reset to Run-Test/Idle through Shift-IR and Update-IR, LSB first
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] shifted_out);
    logic unused_tdo;
    tap_step(1'b0, 1'b0, unused_tdo);
    tap_step(1'b1, 1'b0, unused_tdo);
    tap_step(1'b1, 1'b0, unused_tdo);
    tap_step(1'b0, 1'b0, unused_tdo);
    tap_step(1'b0, 1'b0, unused_tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], shifted_out[i]);
    end
    tap_step(1'b1, 1'b0, unused_tdo);
    tap_step(1'b0, 1'b0, unused_tdo);
    tap_step(1'b0, 1'b0, unused_tdo);
  endtask

  // One shift cycle: scan_out before the edge, then the next bit in
  task automatic shift_cycle();
    $fdisplay(capture, "%b", scan_out);
    scan_in = pattern[cycle];
    cycle++;
    after_edge();
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("shift=%d", shift)) begin
      $fatal(1, "capture bench: +shift=N missing");
    end
    if (shift < 1 || (LOADS + 1) * shift > MAX_CYCLES) begin
      $fatal(1, "capture bench: %0d shift cycles out of range", shift);
    end
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "capture bench: +patterns=FILE missing");
    end
    if (!$value$plusargs("capture=%s", capture_file)) begin
      $fatal(1, "capture bench: +capture=FILE missing");
    end
    if (!$value$plusargs("fault=%d", fault)) begin
      $fatal(1, "capture bench: +fault=SITE missing (-1 for none)");
    end
    if (!$value$plusargs("stuck=%d", stuck) || (stuck != 0 && stuck != 1)) begin
      $fatal(1, "capture bench: +stuck=0 or +stuck=1 missing");
    end
    if (fault < -1 || fault >= FAULT_SITES) begin
      $fatal(1, "capture bench: fault site %0d out of range", fault);
    end
    $readmemb(pattern_file, pattern, 0, (LOADS + 1) * shift - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $fatal(1, "capture bench: cannot write %s", capture_file);
    end

    // All three resets for 200 ns, then five TMS-high cycles as well
    #200;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    after_edge();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused_reset_tdo);
    end

    // Capture-IR loads 0001, which tdo shows while SCAN goes in
    load_instruction(IR_SCAN, ir_captured);
    if (ir_captured !== 4'b0001) begin
      $fatal(1, "capture bench: tdo gave %b in Shift-IR instead of 0001", ir_captured);
    end
    $display("capture bench: SCAN loaded at %t", $realtime);

    // TMS stays low, so the TAP stays in Run-Test/Idle and test_mode stays high; each load
    // is followed by one edge of all three clocks with scan_en low
    cycle = 0;
    scan_en = 1'b1;
    after_edge();

    // With +flush, a first load of load 0's bits replaces every flop's unknown start, since
    // unknown bits that pass the BIST hold flops make the gates' enables unknown in the shift
    if ($test$plusargs("flush")) begin
      for (int i = 0; i < shift; i++) begin
        scan_in = pattern[i];
        after_edge();
      end
      $display("capture bench: flush load done at %t", $realtime);
    end

    // The fault stands from the test's first shift cycle, so the faulty and fault-free runs
    // enter it in the same state, the SRAMs' contents included
    if (fault >= 0) begin
      apply_fault(fault, stuck[0]);
      $display("capture bench: site %0d stuck at %0d from %t", fault, stuck, $realtime);
    end
    for (int load = 0; load < LOADS; load++) begin
      for (int i = 0; i < shift; i++) begin
        shift_cycle();
      end
      scan_en = 1'b0;
      #2;
      $fdisplay(capture, "capture %0d %s", load, site_values());
      after_edge();
      scan_en = 1'b1;
    end
    for (int i = 0; i < shift; i++) begin
      shift_cycle();
    end
    $fdisplay(capture, "%b", scan_out);
    $fclose(capture);

    $display("capture bench: %0d loads and %0d shift cycles done at %t", LOADS, cycle, $realtime);
    $finish;
  end

endmodule
