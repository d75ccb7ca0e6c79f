// Four-phase master for the register port, with checks of host_ack around resets
`timescale 1ns/1ps

module tb_host_master
  import htbc_tb_pkg::*;
#(
  parameter real RISE_OFFSET_NS = 0.0
) (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_we,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  // The core reset reaches host_ack through a two-stage synchronizer, so host_ack
  // is judged only from three and a half host clocks after rst_n falls.
  localparam real CORE_RESET_GRACE_NS = 3.5 * HOST_PERIOD_NS;

  bit      checking = 0;
  realtime core_reset_fall = 0;
  realtime last_ack_time = 0;
  int      access_count = 0;

  initial begin
    host_req = 0;
    host_we = 0;
    host_addr = '0;
    host_wdata = '0;
  end

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
  end

  // Inputs change and host_ack is sampled a picosecond after the falling edge of
  // host_clk, so a reset applied on that edge has already acted.
  task automatic host_edge();
    @(negedge host_clk);
    #0.001;
  endtask

  // host_ack levels in reset
  always begin
    host_edge();
    if (checking && !test_phase && !host_rst_n && host_ack !== 1'b0) begin
      report_error("host_ack is high while host_rst_n is low");
    end
    if (checking && !test_phase && host_rst_n && !rst_n && $realtime - core_reset_fall > CORE_RESET_GRACE_NS && host_ack !== 1'b0) begin
      report_error("host_ack is high while the core is in reset");
    end
  end

  // host_ack changes only on a rising edge of host_clk, apart from the host reset
  always @(host_ack) begin
    real phase;
    phase = $realtime - RISE_OFFSET_NS;
    phase = phase - HOST_PERIOD_NS * $floor(phase / HOST_PERIOD_NS);
    if (checking && !test_phase && host_rst_n && phase > 0.01 && phase < HOST_PERIOD_NS - 0.01) begin
      report_error($sformatf("host_ack changed %0.2f ns after a host_clk rising edge", phase));
    end
  end

  // One access; ok is low when host_ack did not complete the handshake in time.
  // A host reset ends the access, as the host must repeat it afterwards.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok, input real timeout_ns = 5000.0);
    realtime start;
    ok = 0;
    read_data = '0;
    start = $realtime;
    host_edge();
    while ((host_ack !== 1'b0 || !host_rst_n) && $realtime - start < timeout_ns) begin
      host_edge();
    end
    start = $realtime;
    host_req = 1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    do begin
      host_edge();
    end while (host_ack !== 1'b1 && host_rst_n && $realtime - start < timeout_ns);
    if (host_ack !== 1'b1 || !host_rst_n) begin
      host_req = 0;
      return;
    end
    last_ack_time = $realtime;
    read_data = host_rdata;
    host_req = 0;
    do begin
      host_edge();
    end while (host_ack !== 1'b0 && host_rst_n && $realtime - start < 2.0 * timeout_ns);
    ok = host_ack === 1'b0;
    access_count++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, address, data, unused, ok);
    if (!ok) begin
      report_error($sformatf("register write to 0x%02h was not acknowledged", address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    access(0, address, 32'h0, data, ok);
    if (!ok) begin
      report_error($sformatf("register read of 0x%02h was not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                             what, address, data, expected, mask));
    end
  endtask

endmodule
