// IEEE 1149.1 master for the block's TAP, with a state tracker that checks the idle level of tdo
`timescale 1ns/1ps

module tb_tap_master
  import htbc_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;

  // Set once trst_n has acted, so a random start state is never judged
  bit   checking = 0;

  // Instruction as the IR must hold it, from the bits shifted in
  logic [3:0] instruction = IR_IDCODE;
  logic [3:0] ir_shifted = IR_IDCODE;

  // Time of the last Update-IR (falling edge) and of the last Capture-DR (rising edge)
  realtime update_ir_time = 0;
  realtime capture_dr_time = 0;
  int      update_ir_count = 0;

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // State tracker and tdo idle check
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      checking <= 1;
      instruction <= IR_IDCODE;
    end else begin
      if (checking && !test_phase && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        report_error($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
      end
      if (state == CAPTURE_DR) begin
        capture_dr_time <= $realtime;
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end
      if (state == CAPTURE_IR) begin
        ir_shifted <= IR_IDCODE;
      end
      if (state == SHIFT_IR) begin
        ir_shifted <= {tdi, ir_shifted[3:1]};
      end
      state <= next_state(state, tms);
    end
  end

  // The instruction register updates on the falling edge in Update-IR
  always @(negedge tck) begin
    if (trst_n && state == UPDATE_IR) begin
      update_ir_time <= $realtime;
      update_ir_count <= update_ir_count + 1;
      instruction <= ir_shifted;
    end
  end

  // trst_n low holds tdo low
  always @(posedge tck) begin
    if (checking && !test_phase && !trst_n && tdo !== 1'b0) begin
      report_error("tdo is not low while trst_n is low");
    end
  end

  initial begin
    tms = 1;
    tdi = 0;
  end

  // One TCK cycle: drive on the falling edge, sample tdo on the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(0, 0, unused);
  endtask

  // Five cycles with TMS high, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle; returns the captured IR bits
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic sampled;
    step(1, 0, sampled);
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== IR_IDCODE) begin
      report_error($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  // DR scan of up to 64 bits, least significant bit first
  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    logic sampled;
    captured = '0;
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    step(1, 0, sampled);
    step(0, 0, sampled);
  endtask

  // Two cycles in Pause, then Exit2 and either back to Shift or on to Update
  task automatic pause(input bit resume);
    logic unused;
    step(0, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(!resume, 0, unused);
  endtask

  // DR scan that leaves Shift-DR for Pause-DR after `split` bits and ends through Pause-DR
  task automatic shift_dr_paused(input logic [63:0] data, input int length, input int split,
                                 output logic [63:0] captured);
    logic sampled;
    captured = '0;
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      step(i == split - 1 || i == length - 1, data[i], sampled);
      captured[i] = sampled;
      if (i == split - 1 && i != length - 1) begin
        pause(1);
      end
    end
    pause(0);
    step(0, 0, sampled);
  endtask

  // IR scan with the same Pause-IR detours
  task automatic shift_ir_paused(input logic [3:0] code, input int split, output logic [3:0] captured);
    logic sampled;
    step(1, 0, sampled);
    step(1, 0, sampled);
    step(0, 0, sampled);
    step(0, 0, sampled);
    for (int i = 0; i < 4; i++) begin
      step(i == split - 1 || i == 3, code[i], sampled);
      captured[i] = sampled;
      if (i == split - 1 && i != 3) begin
        pause(1);
      end
    end
    pause(0);
    step(0, 0, sampled);
  endtask

  // Capture then straight to Exit1 and Update, with no shift at all
  task automatic empty_dr_scan();
    logic unused;
    step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic empty_ir_scan();
    logic unused;
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

endmodule
