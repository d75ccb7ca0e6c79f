// Reset from an unknown state on the netlist: every control output must be known once the resets end
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime FREE_RUN = 100.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime IDLE_TIME = 3000.0;

  // Functional clocks with unrelated phases
  logic clk;
  logic host_clk;
  logic tck;

  initial begin
    clk = 1'b0;
    forever #3.2 clk = ~clk;
  end

  initial begin
    host_clk = 1'b0;
    #3.7;
    forever #10 host_clk = ~host_clk;
  end

  initial begin
    tck = 1'b0;
    #11.3;
    forever #20 tck = ~tck;
  end

  logic         rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic         coef_first = 1'b0;
  logic [255:0] coef_data = '0;
  logic [39:0]  coef_desc = '0;
  logic         strm_valid;
  logic         strm_ready = 1'b1;
  logic [127:0] strm_data;
  logic [4:0]   strm_count;
  logic [18:0]  strm_tag;
  logic         strm_last;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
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

  // Control outputs
  localparam int CONTROLS = 6;
  localparam string NAMES [CONTROLS] = '{"coef_ready", "bud_ready", "strm_valid", "dec_valid", "host_ack", "tdo"};
  localparam logic [CONTROLS-1:0] IDLE_LEVELS = 6'b00_0011;

  logic [CONTROLS-1:0] controls;
  assign controls = {tdo, host_ack, dec_valid, strm_valid, bud_ready, coef_ready};

  bit       checking = 1'b0;
  int       errors;
  realtime  first_known [CONTROLS];
  realtime  last_unknown [CONTROLS];
  string    skipped = "";

  initial begin
    errors = 0;
    foreach (first_known[i]) begin
      first_known[i] = -1.0;
      last_unknown[i] = -1.0;
    end
  end

  // Sample on every edge of every clock
  always @(clk or host_clk or tck) begin
    #0.001;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] === 1'bx || controls[i] === 1'bz) begin
        last_unknown[i] = $realtime;
        if (checking) begin
          errors++;
          if (errors <= 20) begin
            $display("reset check: %s is %b at %t", NAMES[i], controls[i], $realtime);
          end
        end
      end else if (first_known[i] < 0.0) begin
        first_known[i] = $realtime;
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && skipped != "rst_n" && skipped != "host_rst_n" && skipped != "trst_n") begin
      $fatal(1, "reset check: no reset called %s", skipped);
    end
    if (skipped != "") begin
      $display("reset check: %s left high on purpose", skipped);
    end

    // Clocks run on the unknown state for a while before the resets
    #(FREE_RUN);
    rst_n = (skipped == "rst_n");
    host_rst_n = (skipped == "host_rst_n");
    trst_n = (skipped == "trst_n");

    // rst_n and host_rst_n end asynchronously, trst_n on a falling edge of tck
    #(RESET_LENGTH);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    $display("reset check: resets released by %t", $realtime);
    checking = 1'b1;

    #(IDLE_TIME);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      $display("reset check: %s first known %s, last X or Z %s, ends at %b", NAMES[i],
               moment(first_known[i]), moment(last_unknown[i]), controls[i]);
      if (controls[i] !== IDLE_LEVELS[i]) begin
        errors++;
        $display("reset check: %s ends at %b, idle level is %b", NAMES[i], controls[i], IDLE_LEVELS[i]);
      end
    end

    // Data buses and scan_out are reported only: they carry datapath or chain registers without reset
    $display("reset check: unknown bits at the end: strm_data %0d, strm_count %0d, strm_tag %0d, strm_last %0d, dec_data %0d, host_rdata %0d, scan_out %0d",
             unknown_bits(256'(strm_data)), unknown_bits(256'(strm_count)), unknown_bits(256'(strm_tag)),
             unknown_bits(256'(strm_last)), unknown_bits(256'(dec_data)), unknown_bits(256'(host_rdata)),
             unknown_bits(256'(scan_out)));

    if (errors == 0) begin
      $display("reset check: PASS");
    end else begin
      $error("reset check: FAIL, %0d errors", errors);
    end
    $finish;
  end

  function automatic string moment(input realtime value);
    return value < 0.0 ? "never" : $sformatf("at %t", value);
  endfunction

  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if (value[i] === 1'bx || value[i] === 1'bz) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
