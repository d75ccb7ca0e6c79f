// Memory BIST of all twenty SRAMs at once with March C- through their BIST
// ports. A start request from the TAP opens the clock gate, and the run then
// holds the datapath in reset, raises bist_en with idle cycles around it,
// walks the six March elements over 256 words and compares every read at the
// bank against a solid background. The result registers load once at the end,
// when done rises, so the TAP can sample them behind its synchronized done.
module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_request,
  output logic         start_ack,
  output logic         running,
  output logic         done,
  output logic         fail,
  output logic [4:0]   first_bank,
  output logic [19:0]  fail_map,
  output logic         dp_hold,
  output logic         dropped,

  output logic [7:0]   pool_bist_en,
  output logic [7:0]   pool_bist_men,
  output logic [7:0]   pool_bist_wen,
  output logic [7:0]   pool_bist_ren,
  output logic [63:0]  pool_bist_addr,
  output logic [511:0] pool_bist_din,
  input  logic [511:0] pool_dout,

  output logic [11:0]  slope_bist_en,
  output logic [11:0]  slope_bist_men,
  output logic [11:0]  slope_bist_wen,
  output logic [11:0]  slope_bist_ren,
  output logic [95:0]  slope_bist_addr,
  output logic [575:0] slope_bist_din,
  input  logic [575:0] slope_dout
);

  localparam int BANKS = 20;
  localparam int POOL_BANKS = 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] EXIT_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENTER,
    BIST_OPEN,
    BIST_SETTLE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_CLOSE,
    BIST_EXIT
  } bist_state_t;

  logic              start_sync;
  logic              start_seen_q;
  logic              start_pulse;
  logic              active_q;
  logic              gclk;

  bist_state_t       state_q;
  logic [2:0]        element_q;
  logic [7:0]        index_q;
  logic              second_q;
  logic [2:0]        exit_count_q;
  logic              finish;
  logic              last_op;
  logic              running_q;
  logic              done_q;
  logic              first_cycle_q;

  logic              pair_element;
  logic              down_element;
  logic              read_op;
  logic              s0_en;
  logic              s0_men;
  logic              s0_wen;
  logic              s0_ren;
  logic [7:0]        s0_addr;
  logic              s0_data;
  logic              s0_expect;

  logic              en_s1;
  logic              men_s1;
  logic              wen_s1;
  logic              ren_s1;
  logic [7:0]        addr_s1;
  logic              data_s1;
  logic [3:0]        compare_q;
  logic [3:0]        expect_q;

  logic [BANKS-1:0]  bank_fail;
  logic [BANKS-1:0]  result_map_q;
  logic [4:0]        result_first_q;
  logic              result_fail_q;
  logic [4:0]        lowest_fail;

  // Start handshake on the free clock
  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_sync)
  );

  assign start_pulse = start_sync && !start_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      start_seen_q <= start_sync;
      active_q <= start_pulse || (active_q && !finish);
    end
  end

  assign start_ack = start_seen_q;

  // Everything below runs on the gated clock, open from start to finish
  cg_gate u_clock_gate (
    .clk(clk),
    .enable(active_q),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // March sequence
  assign pair_element = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign down_element = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_op = (element_q == LAST_ELEMENT) || (pair_element && !second_q);
  assign last_op = (element_q == LAST_ELEMENT) && (index_q == 8'hFF);
  assign finish = (state_q == BIST_EXIT) && (exit_count_q == EXIT_CYCLES - 3'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= BIST_IDLE;
      element_q <= 3'd0;
      index_q <= 8'd0;
      second_q <= 1'b0;
      exit_count_q <= 3'd0;
    end else begin
      case (state_q)
        BIST_IDLE: begin
          if (active_q) begin
            state_q <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          state_q <= BIST_OPEN;
        end
        BIST_OPEN: begin
          state_q <= BIST_SETTLE;
        end
        BIST_SETTLE: begin
          element_q <= 3'd0;
          index_q <= 8'd0;
          second_q <= 1'b0;
          state_q <= BIST_MARCH;
        end
        BIST_MARCH: begin
          if (pair_element && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            index_q <= index_q + 8'd1;
            if (index_q == 8'hFF) begin
              element_q <= element_q + 3'd1;
            end
            if (last_op) begin
              state_q <= BIST_DRAIN;
            end
          end
        end
        BIST_DRAIN: begin
          state_q <= BIST_CLOSE;
        end
        BIST_CLOSE: begin
          exit_count_q <= 3'd0;
          state_q <= BIST_EXIT;
        end
        default: begin
          exit_count_q <= exit_count_q + 3'd1;
          if (finish) begin
            state_q <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Run status
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      first_cycle_q <= 1'b0;
    end else begin
      first_cycle_q <= (state_q == BIST_IDLE) && active_q;
      if (state_q == BIST_IDLE && active_q) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
      end else if (finish) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Operation of this cycle, before the two broadcast stages
  always_comb begin
    s0_en = (state_q != BIST_IDLE) && (state_q != BIST_ENTER) && (state_q != BIST_EXIT);
    s0_men = (state_q == BIST_MARCH);
    s0_wen = s0_men && !read_op;
    s0_ren = s0_men && read_op;
    s0_addr = down_element ? ~index_q : index_q;
    s0_data = (element_q == 3'd1) || (element_q == 3'd3);
    s0_expect = (element_q == 3'd2) || (element_q == 3'd4);
  end

  // First broadcast stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      en_s1 <= 1'b0;
      men_s1 <= 1'b0;
      wen_s1 <= 1'b0;
      ren_s1 <= 1'b0;
    end else begin
      en_s1 <= s0_en;
      men_s1 <= s0_men;
      wen_s1 <= s0_wen;
      ren_s1 <= s0_ren;
    end
  end

  always_ff @(posedge gclk) begin
    addr_s1 <= s0_addr;
    data_s1 <= s0_data;
  end

  // Read data is registered after the macro, so it is seen four cycles
  // after the operation leaves the sequencer.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 4'd0;
      expect_q <= 4'd0;
    end else begin
      compare_q <= {compare_q[2:0], s0_ren};
      expect_q <= {expect_q[2:0], s0_expect};
    end
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    if (bank < POOL_BANKS) begin : g_pool
      mbist_bank #(
        .WIDTH(64)
      ) u_bank (
        .clk(gclk),
        .rst_n(rst_n),
        .en(en_s1),
        .men(men_s1),
        .wen(wen_s1),
        .ren(ren_s1),
        .addr(addr_s1),
        .data(data_s1),
        .clear(first_cycle_q),
        .compare(compare_q[3]),
        .expect_ones(expect_q[3]),
        .dout(pool_dout[64*bank +: 64]),
        .bist_en(pool_bist_en[bank]),
        .bist_men(pool_bist_men[bank]),
        .bist_wen(pool_bist_wen[bank]),
        .bist_ren(pool_bist_ren[bank]),
        .bist_addr(pool_bist_addr[8*bank +: 8]),
        .bist_din(pool_bist_din[64*bank +: 64]),
        .fail(bank_fail[bank])
      );
    end else begin : g_slope
      localparam int SLOPE_BANK = bank - POOL_BANKS;

      mbist_bank #(
        .WIDTH(48)
      ) u_bank (
        .clk(gclk),
        .rst_n(rst_n),
        .en(en_s1),
        .men(men_s1),
        .wen(wen_s1),
        .ren(ren_s1),
        .addr(addr_s1),
        .data(data_s1),
        .clear(first_cycle_q),
        .compare(compare_q[3]),
        .expect_ones(expect_q[3]),
        .dout(slope_dout[48*SLOPE_BANK +: 48]),
        .bist_en(slope_bist_en[SLOPE_BANK]),
        .bist_men(slope_bist_men[SLOPE_BANK]),
        .bist_wen(slope_bist_wen[SLOPE_BANK]),
        .bist_ren(slope_bist_ren[SLOPE_BANK]),
        .bist_addr(slope_bist_addr[8*SLOPE_BANK +: 8]),
        .bist_din(slope_bist_din[48*SLOPE_BANK +: 48]),
        .fail(bank_fail[bank])
      );
    end
  end

  // Lowest failing bank
  always_comb begin
    lowest_fail = 5'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (bank_fail[bank]) begin
        lowest_fail = 5'(bank);
      end
    end
  end

  // Results load once, together with done, and hold until the next finish
  always_ff @(posedge gclk) begin
    if (finish) begin
      result_map_q <= bank_fail;
      result_first_q <= lowest_fail;
      result_fail_q <= |bank_fail;
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign fail = result_fail_q;
  assign first_bank = result_first_q;
  assign fail_map = result_map_q;
  assign dropped = first_cycle_q;

  // The start pulse holds the datapath from the edge at which the request leaves
  // its synchronizer, so that a request still raised when a core reset ends
  // takes no budget before its run. The request level itself stays out, since
  // the TAP lowers it only on a TCK edge and TCK may stop after Update-IR.
  assign dp_hold = active_q || start_pulse;

endmodule
