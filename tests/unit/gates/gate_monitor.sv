// Checker of the clock gates, bound into the top and into the BIST controller
`timescale 1ns/1ps

module gate_monitor #(
  parameter string LABEL = "gate",
  parameter int    GATES = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             test_enable,
  input logic [GATES-1:0] gated_clock
);

  localparam int RUNS_SHOWN = 8;

  // Latch of the gate, transparent while clk is low
  logic latch_open = 1'b0;
  bit   latch_valid = 0;

  // Judgment of the last rising edge
  logic expect_open = 1'b0;
  bit   expect_valid = 0;
  real  edge_time = 0.0;

  logic [GATES-1:0] gated_last = '0;
  int unsigned      rises [GATES] = '{default: 0};
  int unsigned      rises_seen [GATES] = '{default: 0};

  int unsigned edges = 0;
  int unsigned passed [GATES] = '{default: 0};
  int unsigned held [GATES] = '{default: 0};
  bit          run_open [GATES] = '{default: 0};
  int unsigned run_first [GATES] = '{default: 0};
  int unsigned run_length [GATES] = '{default: 0};
  int unsigned pass_runs [GATES] = '{default: 0};
  int unsigned hold_runs [GATES] = '{default: 0};
  string       pass_text [GATES];
  string       hold_text [GATES];

  int unsigned failures = 0;
  string       first_failure = "";

  function automatic string gate_name(input int gate);
    return GATES == 1 ? LABEL : $sformatf("%s[%0d]", LABEL, gate);
  endfunction

  function automatic void close_run(input int gate);
    string range;
    if (run_length[gate] == 0) return;
    range = $sformatf(" %0d-%0d", run_first[gate], run_first[gate] + run_length[gate] - 1);
    if (run_open[gate]) begin
      pass_runs[gate]++;
      if (pass_runs[gate] <= RUNS_SHOWN) pass_text[gate] = {pass_text[gate], range};
    end else begin
      hold_runs[gate]++;
      if (hold_runs[gate] <= RUNS_SHOWN) hold_text[gate] = {hold_text[gate], range};
    end
    run_length[gate] = 0;
  endfunction

  // Only the enables seen while clk is low count. The sources change on the
  // rising edge, after clk itself, so a change in the same time step as the
  // edge finds clk high and is left for the next low phase.
  always @(negedge clk, enable, test_enable) begin
    if (clk === 1'b0) begin
      latch_open = enable === 1'b1 || test_enable === 1'b1;
      latch_valid = 1;
    end
  end

  always @(posedge clk) begin
    expect_open = latch_open;
    expect_valid = latch_valid;
    edge_time = $realtime;
  end

  // Rises are counted by one process, since the gated clocks rise in the same
  // time step as clk and in no set order against the processes on clk
  always @(gated_clock) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (gated_clock[gate] === 1'b1 && gated_last[gate] !== 1'b1) rises[gate]++;
    end
    gated_last = gated_clock;
  end

  // Judge each edge half a period later, when its gated rise is certain to
  // have been counted. The count covers the low phase before the edge too.
  always @(negedge clk) begin
    if (expect_valid) begin
      edges++;
      for (int gate = 0; gate < GATES; gate++) begin
        int unsigned count;
        bit          open;
        count = rises[gate] - rises_seen[gate];
        open = count != 0;

        if (count != (expect_open ? 1 : 0)) begin
          if (failures == 0) begin
            first_failure = $sformatf("%s rose %0d times at clk edge %0d (%.2f ns) with enable or test_enable %b at the latch",
                                      gate_name(gate), count, edges, edge_time, expect_open);
            $display("GATE MONITOR mismatch: %s", first_failure);
          end
          failures++;
        end

        if (open) passed[gate]++;
        else held[gate]++;
        if (open != run_open[gate]) close_run(gate);
        if (run_length[gate] == 0) run_first[gate] = edges;
        run_open[gate] = open;
        run_length[gate]++;
      end
    end
    rises_seen = rises;
    expect_valid = 0;
  end

  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      close_run(gate);
      $display("GATE %s edges %0d passed %0d held %0d pass_runs %0d [%s ] hold_runs %0d [%s ]", gate_name(gate),
               edges, passed[gate], held[gate], pass_runs[gate], pass_text[gate], hold_runs[gate], hold_text[gate]);
    end
    if (failures == 0) begin
      $display("GATE MONITOR PASS %s", LABEL);
    end else begin
      $display("GATE MONITOR FAIL %s, %0d mismatches, first: %s", LABEL, failures, first_failure);
    end
  end

endmodule

// The coders' gates are judged against dp_hold itself, the enable that the
// control specification gives, so a wrong enable net fails as well.
bind mopti_htbc gate_monitor #(
  .LABEL("coder"),
  .GATES(NUM_CODERS)
) u_gate_monitor (
  .clk(clk),
  .enable(!dp_hold),
  .test_enable(scan_en),
  .gated_clock(coder_clk)
);

bind mbist_ctrl gate_monitor #(
  .LABEL("bist"),
  .GATES(1)
) u_gate_monitor (
  .clk(clk),
  .enable(active_q),
  .test_enable(scan_en),
  .gated_clock(gclk)
);
