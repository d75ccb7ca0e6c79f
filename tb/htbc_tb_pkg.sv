// Shared constants and error reporting of the top-level testbench
`timescale 1ns/1ps

package htbc_tb_pkg;

  // Register map
  localparam logic [7:0] REG_CTRL           = 8'h00;
  localparam logic [7:0] REG_ITER_LIMIT     = 8'h04;
  localparam logic [7:0] REG_STATUS         = 8'h08;
  localparam logic [7:0] REG_EVENTS         = 8'h0C;
  localparam logic [7:0] REG_CAPABILITY     = 8'h10;
  localparam logic [7:0] REG_STALL_CYCLES   = 8'h14;
  localparam logic [7:0] REG_WINDOWS_DONE   = 8'h18;
  localparam logic [7:0] REG_LAST_THRESHOLD = 8'h1C;

  // EVENTS bits
  localparam int EVENT_FIRST_MISMATCH = 0;
  localparam int EVENT_INDEX_MISMATCH = 1;
  localparam int EVENT_WINDOW_LONG    = 2;
  localparam int EVENT_BIST_DROPPED   = 3;
  localparam int EVENT_SLOPE_STALL    = 4;

  // CAPABILITY version field
  localparam int CAPABILITY_VERSION = 1;

  // TAP instructions and the identification code
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_SCAN   = 4'b0010;
  localparam logic [3:0]  IR_MBIST  = 4'b0011;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE    = 32'h1485_4001;

  // Memory BIST banks: A0..A3, B0..B3, X0..X5, Y0..Y5
  localparam int BIST_BANKS = 20;

  // Fixed time facts of the specification
  localparam real RESET_MIN_NS       = 200.0;
  localparam real HOST_PERIOD_NS     = 20.0;
  localparam real TCK_PERIOD_NS      = 40.0;
  localparam int  READY_AFTER_RESET  = 8;

  int error_count = 0;

  // Set from the first scan shift with SCAN loaded until the three resets that
  // must follow have ended. The netlist's chains scramble every flop then, so the
  // masters and SRAM models judge nothing the block drives.
  bit test_phase = 0;

  // Set with the closing line; later reports in the same time step stay silent
  bit closed = 0;

  function automatic void report_error(string text);
    error_count++;
    if (!closed) begin
      $error("%0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    if (!closed) begin
      $display("%0.1f ns: %s", $realtime, text);
    end
  endfunction

endpackage
