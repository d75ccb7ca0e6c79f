// Rotating crossbar from the pool to the coders. A round starts on a full half
// once every coder is idle, and at step t coder c reads quad t - c from bank
// (t - c) mod 4, so the reads of one step always hit different banks. The OR of
// the coders' holds stops the step counter, and each read carries its own advance
// bit down the four-cycle read pipeline, so a stall never hands one coder's word
// to another. The half goes back to the distributor after its last read. We also
// count the live windows, and the first round of a fourth one waits.
module coef_crossbar #(
  parameter int NUM_CODERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [1:0]               half_full,
  output logic [1:0]               half_release,
  input  logic [3:0]               half_window,
  input  logic [17:0]              half_index,
  input  logic [3:0]               half_last,
  input  logic [52*NUM_CODERS-1:0] slot_desc,

  output logic                     rd_half,
  output logic [3:0]               rd_en,
  output logic [31:0]              rd_addr,
  input  logic [511:0]             pool_dout,

  output logic [NUM_CODERS-1:0]    block_start,
  output logic [9*NUM_CODERS-1:0]  block_index,
  output logic [2*NUM_CODERS-1:0]  block_window,
  output logic [2*NUM_CODERS-1:0]  block_subband,
  output logic [16*NUM_CODERS-1:0] block_weight,
  output logic [4*NUM_CODERS-1:0]  block_plane0,
  output logic [4*NUM_CODERS-1:0]  block_plane1,
  output logic [NUM_CODERS-1:0]    quad_advance,
  output logic [64*NUM_CODERS-1:0] quad_data,
  input  logic [NUM_CODERS-1:0]    coder_hold,
  input  logic [NUM_CODERS-1:0]    coder_idle,
  input  logic                     window_done
);

  // round state
  logic       busy_q;
  logic       drain_half_q;
  logic [8:0] step_q;
  logic [1:0] last_q;

  logic [NUM_CODERS-1:0] flight1_q;
  logic [NUM_CODERS-1:0] flight2_q;
  logic [NUM_CODERS-1:0] flight3_q;

  logic       stall;
  logic       issue;
  logic       start;
  logic       finish;
  logic [1:0] start_last;

  // Live windows. A window counts from its first round (slot 0 holds code-block
  // 0) to the engine's window_done. A coder goes idle while its result may still
  // wait for a slope buffer, so coder_idle alone would let a fourth window in.
  logic [1:0] live_q;
  logic       first_round;
  logic       window_room;

  assign first_round = (half_index[9*drain_half_q +: 9] == 9'd0);
  assign window_room = !first_round || (live_q != 2'd3);

  assign stall = |coder_hold;
  assign issue = busy_q && !stall;
  assign start = !busy_q && half_full[drain_half_q] && (&coder_idle) && !(|{flight1_q, flight2_q, flight3_q})
              && window_room;
  assign finish = issue && (step_q == {7'd0, last_q} + 9'd255);
  assign start_last = half_last[2*drain_half_q +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      drain_half_q <= 1'b0;
      step_q <= 9'd0;
      last_q <= 2'd0;
      half_release <= 2'b00;
    end else begin
      half_release <= 2'b00;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 9'd0;
        last_q <= start_last;
      end else if (finish) begin
        busy_q <= 1'b0;
        drain_half_q <= !drain_half_q;
        half_release[drain_half_q] <= 1'b1;
      end else if (issue) begin
        step_q <= step_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 2'd0;
    end else if (start && first_round && !window_done) begin
      live_q <= live_q + 2'd1;
    end else if (window_done && !(start && first_round)) begin
      live_q <= live_q - 2'd1;
    end
  end

  // A window is decided only after it has been counted.
  assert property (@(posedge clk) window_done |-> live_q != 2'd0);

  // coders with a slot in the half
  function automatic logic [3:0] slots_upto(input logic [1:0] last);
    case (last)
      2'd0: slots_upto = 4'b0001;
      2'd1: slots_upto = 4'b0011;
      2'd2: slots_upto = 4'b0111;
      default: slots_upto = 4'b1111;
    endcase
  endfunction

  logic [NUM_CODERS-1:0] last_mask;
  logic [NUM_CODERS-1:0] start_mask;

  assign last_mask = NUM_CODERS'(slots_upto(last_q));
  assign start_mask = NUM_CODERS'(slots_upto(start_last));

  // reads of this step
  // step - coder is the quad to read. Below zero it wraps past 255, because
  // the step never exceeds 258.
  logic [NUM_CODERS-1:0] active;

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_active
    logic [8:0] quad;

    assign quad = step_q - 9'(coder);
    assign active[coder] = issue && last_mask[coder] && (quad < 9'd256);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic [1:0]            owner;
    logic [5:0]            row;
    logic [NUM_CODERS-1:0] hit;

    assign owner = step_q[1:0] - 2'(bank);
    assign row = 6'((step_q[7:0] - 8'(bank)) >> 2);

    for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_hit
      assign hit[coder] = active[coder] && (owner == 2'(coder));
    end

    assign rd_en[bank] = |hit;
    assign rd_addr[8*bank +: 8] = {owner, row};
  end

  assign rd_half = drain_half_q;

  // read pipeline: register stage, macro, capture, then our output register
  logic [1:0] phase1_q;
  logic [1:0] phase2_q;
  logic [1:0] phase3_q;
  logic       half1_q;
  logic       half2_q;
  logic       half3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight1_q <= '0;
      flight2_q <= '0;
      flight3_q <= '0;
      quad_advance <= '0;
    end else begin
      flight1_q <= active;
      flight2_q <= flight1_q;
      flight3_q <= flight2_q;
      quad_advance <= flight3_q;
    end
  end

  always_ff @(posedge clk) begin
    phase1_q <= step_q[1:0];
    phase2_q <= phase1_q;
    phase3_q <= phase2_q;
    half1_q <= drain_half_q;
    half2_q <= half1_q;
    half3_q <= half2_q;
  end

  logic [255:0] half_dout;

  assign half_dout = half3_q ? pool_dout[511:256] : pool_dout[255:0];

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_coder
    logic [1:0] bank;

    assign bank = phase3_q - 2'(coder);

    always_ff @(posedge clk) begin
      quad_data[64*coder +: 64] <= half_dout[64*bank +: 64];
    end
  end

  // block starts and descriptors, held until the next start
  logic [NUM_CODERS-1:0] block_start_q;

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_block
    logic        used;
    logic [25:0] desc;

    assign used = start_mask[coder];
    assign desc = slot_desc[26*(32'(drain_half_q)*NUM_CODERS + coder) +: 26];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_start_q[coder] <= 1'b0;
      end else begin
        block_start_q[coder] <= start && used;
      end
    end

    always_ff @(posedge clk) begin
      if (start && used) begin
        block_index[9*coder +: 9] <= half_index[9*drain_half_q +: 9] + 9'(coder);
        block_window[2*coder +: 2] <= half_window[2*drain_half_q +: 2];
        block_subband[2*coder +: 2] <= desc[1:0];
        block_weight[16*coder +: 16] <= desc[17:2];
        block_plane0[4*coder +: 4] <= desc[21:18];
        block_plane1[4*coder +: 4] <= desc[25:22];
      end
    end

    // A coder is handed a block only while it is idle.
    assert property (@(posedge clk) block_start_q[coder] |-> coder_idle[coder]);
  end

  assign block_start = block_start_q;

endmodule
