// Distortion bench: one lane's three estimates against a reference, refine_done early to late
module tb_distortion;

  localparam int QUADS = 256;
  localparam int SAMPLES = 4 * QUADS;
  localparam int TIMEOUT = 64;
  localparam int CLEANUP_LATENCY = 22;
  localparam int REFINE_LATENCY = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2 clk = !clk;

  initial #1 rst_n = 1'b0;

  logic        start;
  logic [3:0]  plane;
  logic        quad_valid;
  logic [63:0] quad_data;
  logic        newsig_valid;
  logic [7:0]  newsig;
  logic [31:0] newsig_fraction;
  logic        refine_done;
  logic        distortion_valid;
  logic [47:0] distortion_cleanup;
  logic [47:0] distortion_sigprop;
  logic [47:0] distortion_magref;

  ht_distortion u_distortion (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .plane              (plane),
    .quad_valid         (quad_valid),
    .quad_data          (quad_data),
    .newsig_valid       (newsig_valid),
    .newsig             (newsig),
    .newsig_fraction    (newsig_fraction),
    .refine_done        (refine_done),
    .distortion_valid   (distortion_valid),
    .distortion_cleanup (distortion_cleanup),
    .distortion_sigprop (distortion_sigprop),
    .distortion_magref  (distortion_magref)
  );

  int unsigned errors = 0;
  bit          bad_expectation = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", message);
    end
  endfunction

  // reference, as in the model's lane distortions
  function automatic longint energy(logic [14:0] magnitude);
    int exponent;
    int base;
    exponent = 0;
    for (int i = 0; i < 15; i++) begin
      if (magnitude[i]) begin
        exponent = i;
      end
    end
    base = 16 + (((int'(magnitude) << 4) >> exponent) & 15);
    return longint'(base * base) << (2 * exponent);
  endfunction

  function automatic longint residual(int at_plane);
    return longint'(21) << (2 * at_plane);
  endfunction

  // block under test
  logic [15:0] samples [QUADS][4];
  int          block_plane;
  int          tail_quads;
  int          gap_percent;
  int          refine_offset;
  int          newsig_percent;

  function automatic logic [15:0] sample_with_exponent(int exponent);
    logic [15:0] value;
    value = 16'(1) << exponent;
    value[14:0] = value[14:0] | 15'($urandom_range((1 << exponent) - 1, 0));
    value[15] = 1'($urandom_range(1, 0));
    return value;
  endfunction

  // A sign bit alone is a zero sample, so the empty part of a block carries
  // random signs.
  function automatic logic [15:0] insignificant_sample(int at_plane);
    if (at_plane == 0 || $urandom_range(1, 0) == 0) begin
      return {1'($urandom_range(1, 0)), 15'(0)};
    end
    return sample_with_exponent($urandom_range(at_plane - 1, 0));
  endfunction

  task automatic clear_block();
    for (int q = 0; q < QUADS; q++) begin
      for (int n = 0; n < 4; n++) begin
        samples[q][n] = {1'($urandom_range(1, 0)), 15'(0)};
      end
    end
  endtask

  task automatic fill_tail(int quads, int count, int exponent);
    clear_block();
    for (int q = QUADS - quads; q < QUADS; q++) begin
      for (int n = 0; n < count; n++) begin
        samples[q][3 - n] = sample_with_exponent(exponent);
      end
    end
  endtask

  task automatic fill_random(int percent, int low_exponent);
    for (int q = 0; q < QUADS; q++) begin
      for (int n = 0; n < 4; n++) begin
        if ($urandom_range(99, 0) < percent) begin
          samples[q][n] = sample_with_exponent($urandom_range(14, low_exponent));
        end else begin
          samples[q][n] = insignificant_sample(low_exponent);
        end
      end
    end
  endtask

  // schedule and expectations
  int unsigned blocks = 0;
  int unsigned early_blocks = 0;
  int          latency_low = 1000;
  int          latency_high = 0;
  longint      mask48 = (longint'(1) << 48) - 1;

  // results of the last block, held until the next start
  logic        holding = 1'b0;
  logic [47:0] held [3];
  string       held_name;

  function automatic void check_held();
    if (holding && (!distortion_valid
                    || {distortion_cleanup, distortion_sigprop, distortion_magref} != {held[0], held[1], held[2]})) begin
      fail($sformatf("%s: results or distortion_valid changed after the block and before the next start", held_name));
      holding = 1'b0;
    end
  endfunction

  task automatic run_block(string name);
    int          quad_cycle [QUADS];
    int          next_quad;
    int          last_quad;
    int          refine_cycle;
    int          cycle;
    int          significant;
    int          new_budget;
    int          rises;
    int          valid_cycle;
    int          due_cycle;
    longint      cleanup_energy;
    longint      sigprop_energy;
    logic [47:0] expected [3];
    logic [47:0] taken [3];
    logic        valid_before;

    // quad cycles, counted from the start cycle
    cycle = 1 + $urandom_range(3, 0);
    for (int q = 0; q < QUADS; q++) begin
      if ($urandom_range(99, 0) < gap_percent) begin
        cycle += ($urandom_range(9, 0) == 0) ? $urandom_range(12, 4) : $urandom_range(3, 1);
      end
      quad_cycle[q] = cycle;
      cycle++;
    end
    last_quad = quad_cycle[QUADS - 1];
    refine_cycle = (last_quad + refine_offset < 1) ? 1 : last_quad + refine_offset;
    due_cycle = (last_quad + CLEANUP_LATENCY > refine_cycle + REFINE_LATENCY) ? last_quad + CLEANUP_LATENCY
                                                                              : refine_cycle + REFINE_LATENCY;
    if (refine_cycle <= last_quad - 2) begin
      early_blocks++;
    end

    significant = 0;
    cleanup_energy = 0;
    for (int q = 0; q < QUADS; q++) begin
      for (int n = 0; n < 4; n++) begin
        if ((int'(samples[q][n][14:0]) >> block_plane) != 0) begin
          significant++;
          cleanup_energy += energy(samples[q][n][14:0]) - residual(block_plane);
        end
      end
    end
    new_budget = (block_plane == 0) ? 0 : SAMPLES - significant;
    sigprop_energy = 0;

    expected[0] = 48'(cleanup_energy & mask48);

    // start
    @(negedge clk);
    check_held();
    holding = 1'b0;
    start = 1'b1;
    plane = 4'(block_plane);
    quad_valid = 1'b0;
    newsig_valid = 1'b0;
    refine_done = 1'b0;

    rises = 0;
    valid_cycle = -1;
    valid_before = 1'b0;
    cycle = 0;
    next_quad = 0;
    forever begin
      int base;
      @(negedge clk);
      cycle++;

      if (block_plane == 0) begin
        expected[1] = expected[0];
        expected[2] = expected[0];
      end else begin
        expected[1] = 48'((cleanup_energy + sigprop_energy) & mask48);
        expected[2] = 48'((cleanup_energy + sigprop_energy
                           + longint'(significant) * (residual(block_plane) - residual(block_plane - 1))) & mask48);
      end
      if (bad_expectation && blocks == 7) begin
        expected[2] = expected[2] ^ 48'h1000;
      end

      // outputs of the last edge
      if (distortion_valid && !valid_before) begin
        rises++;
        if (valid_cycle < 0) begin
          valid_cycle = cycle;
        end
        if (cycle != due_cycle) begin
          fail($sformatf("%s plane %0d, last quad in cycle %0d, refine_done in cycle %0d: distortion_valid rose in cycle %0d, expected cycle %0d",
                         name, block_plane, last_quad, refine_cycle, cycle, due_cycle));
        end
        taken[0] = distortion_cleanup;
        taken[1] = distortion_sigprop;
        taken[2] = distortion_magref;
        if (taken[0] != expected[0] || taken[1] != expected[1] || taken[2] != expected[2]) begin
          fail($sformatf("%s plane %0d refine_done %0d cycles from the last quad: got %h %h %h, expected %h %h %h", name, block_plane,
                         refine_cycle - last_quad, taken[0], taken[1], taken[2], expected[0], expected[1],
                         expected[2]));
        end
      end else if (!distortion_valid && valid_before) begin
        fail($sformatf("%s: distortion_valid fell before the next start", name));
      end else if (distortion_valid
                   && {distortion_cleanup, distortion_sigprop, distortion_magref} != {taken[0], taken[1], taken[2]}) begin
        fail($sformatf("%s: results changed while distortion_valid", name));
        taken[0] = distortion_cleanup;
        taken[1] = distortion_sigprop;
        taken[2] = distortion_magref;
      end
      valid_before = distortion_valid;

      if (valid_cycle < 0 && cycle > last_quad + TIMEOUT && cycle > refine_cycle + TIMEOUT) begin
        fail($sformatf("%s: no results %0d cycles after the last quad", name, cycle - last_quad));
        break;
      end
      if (valid_cycle >= 0 && cycle >= valid_cycle + 2 && cycle > refine_cycle && $urandom_range(7, 0) == 0) begin
        break;
      end

      // inputs for the next edge
      start = 1'b0;
      plane = 4'($urandom);
      quad_valid = (next_quad < QUADS) && (quad_cycle[next_quad] == cycle);
      if (quad_valid) begin
        quad_data = {samples[next_quad][3], samples[next_quad][2], samples[next_quad][1], samples[next_quad][0]};
        next_quad++;
      end else begin
        quad_data = {$urandom, $urandom};
      end

      newsig_valid = 1'b0;
      newsig = 8'($urandom);
      newsig_fraction = $urandom;
      if (new_budget > 0 && cycle < refine_cycle
          && (cycle == refine_cycle - 1 || $urandom_range(99, 0) < newsig_percent)) begin
        newsig_valid = 1'b1;
        for (int i = 0; i < 8; i++) begin
          if (new_budget == 0) begin
            newsig[i] = 1'b0;
          end
          if (newsig[i]) begin
            new_budget--;
            base = 16 + int'(newsig_fraction[4*i +: 4]);
            sigprop_energy += longint'(base * base - 21) << (2 * (block_plane - 1));
          end
        end
      end
      refine_done = (cycle == refine_cycle);
    end

    if (rises != 1) begin
      fail($sformatf("%s: results given %0d times", name, rises));
    end
    if (valid_cycle >= 0) begin
      int latency;
      latency = valid_cycle - ((last_quad > refine_cycle) ? last_quad : refine_cycle);
      latency_low = (latency < latency_low) ? latency : latency_low;
      latency_high = (latency > latency_high) ? latency : latency_high;
    end
    blocks++;

    holding = valid_before;
    held = taken;
    held_name = name;
    repeat ($urandom_range(2, 0)) begin
      @(negedge clk);
      check_held();
    end
  endtask

  // Offsets of refine_done from the last quad. The plane-0 refinement ends
  // three cycles after the last quad, and the offsets from -2 down come
  // before the cleanup sum has settled, so the module must still wait for it.
  int offsets [] = '{-1000, -40, -6, -3, -2, -1, 0, 1, 3, 5, 9, 14, 30};
  int tail_planes [] = '{0, 1, 4, 9, 14};

  initial begin
    if ($test$plusargs("bad")) begin
      bad_expectation = 1'b1;
    end
    start = 1'b0;
    plane = '0;
    quad_valid = 1'b0;
    quad_data = '0;
    newsig_valid = 1'b0;
    newsig = '0;
    newsig_fraction = '0;
    refine_done = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (distortion_valid) begin
      fail("distortion_valid after reset");
    end

    // significance only in the last quads, so the sums move until the end
    gap_percent = 0;
    newsig_percent = 30;
    foreach (offsets[o]) begin
      refine_offset = offsets[o];
      for (int exponent = 0; exponent < 15; exponent++) begin
        foreach (tail_planes[p]) begin
          block_plane = tail_planes[p];
          if (exponent >= block_plane) begin
            tail_quads = 1 + (exponent % 3);
            fill_tail(tail_quads, 1 + (exponent + o) % 4, exponent);
            run_block($sformatf("tail %0d quads, exponent %0d", tail_quads, exponent));
          end
        end
      end
    end

    // empty and full blocks
    foreach (offsets[o]) begin
      refine_offset = offsets[o];
      for (int p = 0; p < 15; p += 7) begin
        block_plane = p;
        clear_block();
        run_block("empty");
        for (int q = 0; q < QUADS; q++) begin
          for (int n = 0; n < 4; n++) begin
            samples[q][n] = 16'h7FFF;
          end
        end
        run_block("full");
      end
    end

    // random blocks with gaps between quads
    for (int number = 0; number < 400; number++) begin
      block_plane = (number % 3 == 0) ? 0 : $urandom_range(14, 1);
      refine_offset = offsets[$urandom_range(offsets.size() - 1, 0)];
      gap_percent = ((number / 4) % 2 == 0) ? 0 : 10;
      newsig_percent = $urandom_range(100, 5);
      case (number % 4)
        0: fill_random(100, block_plane);
        1: fill_random(3, block_plane);
        2: begin
          fill_random(0, block_plane);
          for (int q = QUADS - 8; q < QUADS; q++) begin
            for (int n = 0; n < 4; n++) begin
              samples[q][n] = sample_with_exponent($urandom_range(14, block_plane));
            end
          end
        end
        default: fill_random($urandom_range(60, 10), block_plane);
      endcase
      run_block($sformatf("random %0d", number));
    end

    $display("tb_distortion: %0d blocks, %0d with refine_done two or more cycles before the last quad, results %0d to %0d cycles after the later of the last quad and refine_done",
             blocks, early_blocks, latency_low, latency_high);
    if (errors != 0) begin
      $fatal(1, "tb_distortion: %0d errors", errors);
    end
    $display("tb_distortion: PASS");
    $finish;
  end

endmodule
