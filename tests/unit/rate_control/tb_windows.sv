// Live windows at the east ports: the whole block with the decision port held low
`timescale 1ns / 1ps

module tb_windows #(
  parameter int NUM_CODERS = 2
);

  localparam time CLK_HALF = 3.2ns;
  localparam time HOST_HALF = 10ns;
  localparam time TCK_HALF = 20ns;
  localparam int  MAX_WINDOWS = 16;
  localparam int  QUIET_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_first;
  logic [255:0] coef_data;
  logic [39:0]  coef_desc;
  logic         strm_valid;
  logic [127:0] strm_data;
  logic [4:0]   strm_count;
  logic [18:0]  strm_tag;
  logic         strm_last;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         bud_ready;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic [15:0]  scan_out;

  int errors = 0;

  always #CLK_HALF clk = ~clk;
  always #HOST_HALF host_clk = ~host_clk;
  always #TCK_HALF tck = ~tck;

  mopti_htbc #(
    .NUM_CODERS(NUM_CODERS)
  ) u_dut (
    .clk(clk),
    .host_clk(host_clk),
    .tck(tck),
    .rst_n(rst_n),
    .host_rst_n(rst_n),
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
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .bud_valid(1'b1),
    .bud_ready(bud_ready),
    .bud_bytes(32'd3000),
    .host_req(1'b0),
    .host_we(1'b0),
    .host_addr(8'd0),
    .host_wdata(32'd0),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  task automatic error(input string message);
    $display("ERROR: %s at %0t", message, $time);
    errors++;
  endtask

  // Coefficient source: the windows of one sequence, back to back
  int window_size [MAX_WINDOWS];
  int window_count = 0;
  int source_window = 0;
  int source_index = 0;
  int source_beat = 0;

  assign coef_valid = source_window < window_count;
  assign coef_first = source_beat == 0;
  assign coef_desc = {4'd0, source_index == window_size[source_window] - 1, 4'd2, 4'd3, 16'd100,
                      9'(source_index), 2'd1};

  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      if (source_beat == 63) begin
        source_beat <= 0;
        if (source_index == window_size[source_window] - 1) begin
          source_index <= 0;
          source_window <= source_window + 1;
        end else begin
          source_index <= source_index + 1;
        end
      end else begin
        source_beat <= source_beat + 1;
      end
      for (int i = 0; i < 16; i++) begin
        coef_data[16*i +: 16] <= {1'($urandom_range(1, 0)), 7'd0, 8'($urandom_range(255, 0))};
      end
    end
  end

  initial begin
    coef_data = '0;
  end

  // Live windows as the frame-store writer sees them, from the first chunk to
  // the last decision. Window k of the sequence carries number k mod 4.
  int opened = 0;
  int closed = 0;
  int decisions = 0;
  int most_live = 0;
  int cycle = 0;
  int last_chunk = 0;
  int last_decision = 0;

  always @(posedge clk) begin
    cycle++;
    if (strm_valid) begin
      int age;
      age = (int'(strm_tag[10:9]) - closed % 4 + 4) % 4;
      last_chunk = cycle;
      if (age >= opened - closed) begin
        if (opened < window_count && int'(strm_tag[10:9]) == opened % 4) begin
          opened++;
        end else begin
          error($sformatf("chunk of window number %0d with windows %0d to %0d live", strm_tag[10:9], closed,
                          opened - 1));
        end
      end
    end
    if (dec_valid && dec_ready) begin
      last_decision = cycle;
      if (closed >= opened) begin
        error($sformatf("decision of window %0d before any of its chunks", closed));
      end else if (int'(dec_data[10:9]) != closed % 4) begin
        error($sformatf("decision of window number %0d while window %0d is the oldest", dec_data[10:9], closed));
      end
      decisions++;
      if (decisions == window_size[closed]) begin
        decisions = 0;
        closed++;
      end
    end
    if (opened - closed > most_live) begin
      most_live = opened - closed;
      if (most_live > 3) begin
        error($sformatf("%0d windows live (%0d to %0d)", most_live, closed, opened - 1));
      end
    end
  end

  // Sequences
  typedef int sizes_t [10];

  // Window sizes in code-blocks, ended by the first 0
  task automatic load_sequence(input sizes_t sizes);
    @(negedge clk);
    window_count = 0;
    while (window_count < 10 && sizes[window_count] != 0) begin
      window_size[window_count] = sizes[window_count];
      window_count++;
    end
    last_chunk = cycle;
    source_window = 0;
    source_index = 0;
    source_beat = 0;
    opened = 0;
    closed = 0;
    decisions = 0;
    most_live = 0;
  endtask

  task automatic stop_source();
    @(negedge clk);
    window_count = 0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    wait (coef_ready === 1'b1);
  endtask

  task automatic wait_quiet();
    while (cycle - last_chunk < QUIET_CYCLES) begin
      @(negedge clk);
    end
  endtask

  // With dec_ready low, windows 0 to 2 send their chunks and window 3 waits
  task automatic check_held(input string name);
    wait_quiet();
    $display("%s: decision port held, windows 0 to %0d sent chunks, no decision taken", name, opened - 1);
    if (opened != 3 || closed != 0) begin
      error($sformatf("%s: %0d windows sent chunks with dec_ready low, expected 3", name, opened));
    end
  endtask

  task automatic release_decisions(input string name);
    int start;
    @(negedge clk);
    dec_ready = 1'b1;
    start = cycle;
    while (closed < window_count && cycle - start < 40000) begin
      @(negedge clk);
    end
    if (closed != window_count) begin
      error($sformatf("%s: %0d of %0d windows decided", name, closed, window_count));
    end
    $display("%s: all %0d windows decided, at most %0d live", name, closed, most_live);
    @(negedge clk);
    dec_ready = 1'b0;
  endtask

  task automatic held_case(input string name, input sizes_t sizes);
    core_reset();
    load_sequence(sizes);
    check_held(name);
    release_decisions(name);
  endtask

  // JTAG
  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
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

  initial begin
    int start;

    // Reset edge at power-on
    #1ns;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #200ns;
    trst_n = 1'b1;
    rst_n = 1'b1;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);

    held_case("4 1 1 1 1", '{4, 1, 1, 1, 1, 0, 0, 0, 0, 0});
    held_case("7 1 2 1 1", '{7, 1, 2, 1, 1, 0, 0, 0, 0, 0});
    held_case("11 1 2 1 1", '{11, 1, 2, 1, 1, 0, 0, 0, 0, 0});

    // A BIST run while three windows are live drops them all, and the windows
    // start again from 0 after it
    core_reset();
    load_sequence('{5, 1, 1, 1, 1, 0, 0, 0, 0, 0});
    check_held("5 1 1 1 1, then BIST");
    stop_source();
    scan_ir(4'b0011);
    wait (coef_ready === 1'b0);
    wait (coef_ready === 1'b1);
    load_sequence('{9, 1, 2, 1, 1, 0, 0, 0, 0, 0});
    check_held("9 1 2 1 1 after BIST");
    release_decisions("9 1 2 1 1 after BIST");

    // With the decision port taking every decision the windows flow through,
    // and the last decision's cycle shows the coders' pace
    core_reset();
    @(negedge clk);
    dec_ready = 1'b1;
    load_sequence('{11, 1, 2, 1, 1, 6, 3, 1, 8, 2});
    start = cycle;
    while (closed < window_count && cycle - start < 60000) begin
      @(negedge clk);
    end
    if (closed != window_count) begin
      error($sformatf("decision port free: %0d of %0d windows decided", closed, window_count));
    end
    $display("decision port free: %0d windows, last decision %0d cycles after the first beat, at most %0d live",
             closed, last_decision - start, most_live);

    if (errors != 0) begin
      $fatal(1, "tb_windows: %0d errors", errors);
    end
    $display("tb_windows: PASS");
    $finish;
  end

  // Whole bench bound
  initial begin
    #5ms;
    $fatal(1, "tb_windows: time-out");
  end

endmodule
