// Crossbar bench for the live-window count, with window_done timed against first rounds
module tb_window
  import datapath_tb_pkg::errors, datapath_tb_pkg::bad_expectation, datapath_tb_pkg::fail;
#(
  parameter int NUM_CODERS = 4
);

  localparam int WINDOWS = 64;
  localparam int MAX_LIVE = 3;
  localparam int MIN_COINCIDENCES = 6;
  localparam int ROUND_TIMEOUT = 20_000;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2 clk = !clk;

  initial #1 rst_n = 1'b0;

  // ports
  logic [1:0]               half_full;
  logic [1:0]               half_release;
  logic [3:0]               half_window;
  logic [17:0]              half_index;
  logic [3:0]               half_last;
  logic [52*NUM_CODERS-1:0] slot_desc;

  logic         rd_half;
  logic [3:0]   rd_en;
  logic [31:0]  rd_addr;
  logic [511:0] pool_dout;

  logic [NUM_CODERS-1:0]    block_start;
  logic [9*NUM_CODERS-1:0]  block_index;
  logic [2*NUM_CODERS-1:0]  block_window;
  logic [2*NUM_CODERS-1:0]  block_subband;
  logic [16*NUM_CODERS-1:0] block_weight;
  logic [4*NUM_CODERS-1:0]  block_plane0;
  logic [4*NUM_CODERS-1:0]  block_plane1;
  logic [NUM_CODERS-1:0]    quad_advance;
  logic [64*NUM_CODERS-1:0] quad_data;
  logic [NUM_CODERS-1:0]    coder_hold;
  logic [NUM_CODERS-1:0]    coder_idle;
  logic                     window_done;

  coef_crossbar #(
    .NUM_CODERS (NUM_CODERS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .half_full     (half_full),
    .half_release  (half_release),
    .half_window   (half_window),
    .half_index    (half_index),
    .half_last     (half_last),
    .slot_desc     (slot_desc),
    .rd_half       (rd_half),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .pool_dout     (pool_dout),
    .block_start   (block_start),
    .block_index   (block_index),
    .block_window  (block_window),
    .block_subband (block_subband),
    .block_weight  (block_weight),
    .block_plane0  (block_plane0),
    .block_plane1  (block_plane1),
    .quad_advance  (quad_advance),
    .quad_data     (quad_data),
    .coder_hold    (coder_hold),
    .coder_idle    (coder_idle),
    .window_done   (window_done)
  );

  assign slot_desc = '0;
  assign pool_dout = '0;

  // rounds of every window, in order
  typedef struct {
    int unsigned window;
    int unsigned index;
    int unsigned slots;
    bit          first;
    bit          last;
  } round_t;

  round_t rounds [$];

  initial begin
    for (int window = 0; window < WINDOWS; window++) begin
      int unsigned length;
      length = ($urandom_range(9) < 6) ? 1 + $urandom_range(NUM_CODERS - 1) : 1 + $urandom_range(3 * NUM_CODERS);
      for (int index = 0; index < length; index += NUM_CODERS) begin
        round_t round;
        round.window = window;
        round.index = index;
        round.slots = (length - index < NUM_CODERS) ? length - index : NUM_CODERS;
        round.first = (index == 0);
        round.last = (index + NUM_CODERS >= length);
        rounds.push_back(round);
      end
    end
  end

  // random holds
  int unsigned hold_percent = 0;

  for (genvar coder = 0; coder < NUM_CODERS; coder++) begin : g_hold
    int unsigned hold_cycles;

    always @(posedge clk) begin
      if (!rst_n) begin
        coder_hold[coder] <= 1'b0;
        hold_cycles = 0;
      end else if (hold_cycles != 0) begin
        hold_cycles--;
        if (hold_cycles == 0) begin
          coder_hold[coder] <= 1'b0;
        end
      end else if ($urandom_range(99) < hold_percent) begin
        hold_cycles = 1 + $urandom_range(8);
        coder_hold[coder] <= 1'b1;
      end
    end
  end

  // Port monitor. A first round shows as block_start on coder 0 with index 0, one
  // cycle after the crossbar's start, so it met a window_done if the edge before
  // it sampled window_done high.
  int unsigned started;
  int unsigned decided;
  int unsigned releases;
  int unsigned coincidences;
  int unsigned later_coincidences;
  int unsigned quads [NUM_CODERS];
  logic        done_before;
  logic        drain_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      started = 0;
      decided = 0;
      releases = 0;
      coincidences = 0;
      later_coincidences = 0;
      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        quads[coder] = 0;
      end
      done_before = 1'b0;
      drain_half = 1'b0;
    end else begin
      if (block_start[0] && block_index[8:0] == 9'd0) begin
        started++;
        coincidences += 32'(done_before);
      end else if (block_start[0]) begin
        later_coincidences += 32'(done_before);
      end
      if (window_done) begin
        if (decided >= started) begin
          fail("window_done with no window live");
        end
        decided++;
      end
      if (started > decided + MAX_LIVE) begin
        fail($sformatf("%0d windows live", started - decided));
      end

      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        quads[coder] += 32'(quad_advance[coder]);
      end

      if (half_release != 2'b00) begin
        if (half_release != 2'b01 << drain_half) begin
          fail($sformatf("half_release %b while half %0d drains", half_release, drain_half));
        end
        releases++;
        drain_half = !drain_half;
      end
      done_before = window_done;
    end
  end

  // distributor and engine side
  int unsigned finished;
  int unsigned planned_coincidences;
  int unsigned planned_later;
  int unsigned early_decisions;
  int unsigned held_rounds;
  int unsigned starts_at_live [MAX_LIVE];
  int unsigned quads_base [NUM_CODERS];

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic conclude();
    $display("tb_window NUM_CODERS=%0d: %0d windows in %0d rounds, %0d decided", NUM_CODERS, WINDOWS,
             rounds.size(), decided);
    $display("  window_done with a first round's start %0d (planned %0d), with a later round's start %0d (planned %0d)",
             coincidences, planned_coincidences, later_coincidences, planned_later);
    $display("  first rounds started at 0/1/2 live %0d/%0d/%0d, held at %0d live %0d, decisions between rounds %0d",
             starts_at_live[0], starts_at_live[1], starts_at_live[2], MAX_LIVE, held_rounds, early_decisions);
    if (errors != 0) begin
      $fatal(1, "tb_window: %0d errors", errors);
    end
    $display("tb_window: PASS");
    $finish;
  endtask

  // Round n goes to half n mod 2, the half the crossbar drains for it.
  task automatic fill(input int unsigned number);
    int unsigned half;
    half = number % 2;
    half_window[2*half +: 2] = 2'(rounds[number].window);
    half_index[9*half +: 9] = 9'(rounds[number].index);
    half_last[2*half +: 2] = 2'(rounds[number].slots - 1);
    half_full[half] = 1'b1;
  endtask

  task automatic decide();
    window_done = 1'b1;
    tick();
    window_done = 1'b0;
  endtask

  task automatic check_start(input round_t round, input int unsigned live);
    logic [NUM_CODERS-1:0] used;
    used = NUM_CODERS'((1 << round.slots) - 1);
    if (block_start != used) begin
      if (round.first && block_start == '0) begin
        fail($sformatf("first round of window %0d held at a live count of %0d", round.window, live));
      end else begin
        fail($sformatf("window %0d index %0d: block_start %b, expected %b", round.window, round.index, block_start,
                       used));
      end
      conclude();
    end
    for (int coder = 0; coder < round.slots; coder++) begin
      if (block_index[9*coder +: 9] != 9'(round.index + coder) || block_window[2*coder +: 2] != 2'(round.window)) begin
        fail($sformatf("coder %0d: window %0d index %0d came as %0d/%0d", coder, round.window, round.index + coder,
                       block_window[2*coder +: 2], block_index[9*coder +: 9]));
      end
    end
  endtask

  initial begin
    int unsigned limit;
    if ($test$plusargs("bad")) begin
      bad_expectation = 1'b1;
    end
    limit = bad_expectation ? MAX_LIVE - 1 : MAX_LIVE;
    half_full = 2'b00;
    half_window = '0;
    half_index = '0;
    half_last = '0;
    coder_idle = '0;
    window_done = 1'b0;
    finished = 0;
    planned_coincidences = 0;
    planned_later = 0;
    early_decisions = 0;
    held_rounds = 0;
    starts_at_live = '{default: 0};
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    tick();

    fill(0);
    for (int number = 0; number < rounds.size(); number++) begin
      round_t      round;
      int unsigned live;
      int unsigned gap;
      int unsigned early_at;
      bit          early;
      bit          coincide;
      logic [NUM_CODERS-1:0] used;

      round = rounds[number];
      used = NUM_CODERS'((1 << round.slots) - 1);
      hold_percent = (number % 8 < 4) ? 0 : 5;

      // Now and then the engine catches up on every finished window, so the
      // count also comes back down to zero.
      if (round.first && $urandom_range(9) == 0) begin
        while (finished > decided) begin
          decide();
          repeat ($urandom_range(3)) tick();
          early_decisions++;
        end
      end

      // We hold coder_idle low until here, so the start falls in the cycle that
      // raises it, and window_done can be placed on that cycle or before it.
      coincide = (finished > decided) && ($urandom_range(99) < (round.first ? 60 : 20));
      early = !coincide && (finished > decided) && ($urandom_range(99) < 20);
      gap = 1 + $urandom_range(12);
      early_at = $urandom_range(gap - 1);
      for (int cycle = 0; cycle < gap; cycle++) begin
        window_done = early && (cycle == early_at);
        tick();
      end
      window_done = 1'b0;
      early_decisions += 32'(early);

      live = started - decided;
      coder_idle = '1;
      if (round.first && live >= limit) begin
        // full: held until a window is decided
        tick();
        for (int cycle = $urandom_range(20); cycle >= 0; cycle--) begin
          if (block_start != '0) begin
            fail($sformatf("first round of window %0d started at a live count of %0d", round.window, live));
            conclude();
          end
          tick();
        end
        held_rounds++;
        live = started - decided;
        decide();
        if (block_start != '0) begin
          fail($sformatf("first round of window %0d started before the count fell", round.window));
        end
        tick();
        check_start(round, live - 1);
        starts_at_live[live - 1]++;
      end else begin
        window_done = coincide;
        tick();
        window_done = 1'b0;
        check_start(round, live);
        if (round.first) begin
          starts_at_live[live]++;
          planned_coincidences += 32'(coincide);
        end else begin
          planned_later += 32'(coincide);
        end
      end

      // The start is flagged for one cycle, and a coder must still be idle then.
      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        quads_base[coder] = quads[coder];
      end
      tick();
      coder_idle = ~used;
      if (number + 1 < rounds.size()) begin
        fill(number + 1);
      end

      // round done: released and every quad delivered
      for (int cycle = 0; ; cycle++) begin
        bit complete;
        complete = releases == number + 1;
        for (int coder = 0; coder < round.slots; coder++) begin
          complete &= quads[coder] - quads_base[coder] == 256;
        end
        if (complete) begin
          break;
        end
        if (cycle == ROUND_TIMEOUT) begin
          fail($sformatf("window %0d index %0d not done after %0d cycles", round.window, round.index, cycle));
          conclude();
        end
        tick();
      end
      half_full[number % 2] = 1'b0;
      for (int coder = 0; coder < NUM_CODERS; coder++) begin
        if (quads[coder] - quads_base[coder] != (coder < round.slots ? 256 : 0)) begin
          fail($sformatf("coder %0d: %0d quads in window %0d index %0d", coder, quads[coder] - quads_base[coder],
                         round.window, round.index));
        end
      end
      finished += 32'(round.last);
    end

    // decide the rest
    while (finished > decided) begin
      decide();
      repeat ($urandom_range(3)) tick();
    end
    repeat (10) tick();

    if (started != WINDOWS || decided != WINDOWS) begin
      fail($sformatf("%0d windows started and %0d decided, expected %0d", started, decided, WINDOWS));
    end
    if (coincidences != planned_coincidences || later_coincidences != planned_later) begin
      fail($sformatf("window_done met %0d first and %0d later starts, planned %0d and %0d", coincidences,
                     later_coincidences, planned_coincidences, planned_later));
    end
    if (coincidences < MIN_COINCIDENCES) begin
      fail($sformatf("window_done met only %0d first-round starts, at least %0d needed", coincidences,
                     MIN_COINCIDENCES));
    end
    if (held_rounds == 0 || starts_at_live[MAX_LIVE - 1] == 0) begin
      fail("the count never reached its limit");
    end
    conclude();
  end

endmodule
