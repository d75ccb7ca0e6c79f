// HT cleanup pass encoder of one lane (ITU-T T.814 | ISO/IEC 15444-15, clause 7.3).
// Quads enter in raster order, at most one per cycle, and pass through seven
// register stages: magnitudes at the plane, exponents as thermometer codes,
// exponent bound and context, codeword lookup and MEL, then two stages that
// pack a quad's MagSgn bits and a pair's VLC bits. Everything reaches the
// outputs seven cycles after the quad, whatever the gaps between quads.
// State that spans quads is the MEL coder, the left quad's significance, the
// first quad of a pair and a 17-quad line buffer of the lower row above.

module ht_cleanup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  plane,
  input  logic        quad_valid,
  input  logic [63:0] quad_data,
  output logic        magsgn_valid,
  output logic [63:0] magsgn_bits,
  output logic [6:0]  magsgn_count,
  output logic        mel_valid,
  output logic [7:0]  mel_bits,
  output logic [3:0]  mel_count,
  output logic        vlc_valid,
  output logic [31:0] vlc_bits,
  output logic [5:0]  vlc_count,
  output logic        done,
  output logic        mel_flush
);

  localparam int LINE = 17;

  // lower row of a quad as kept for the line-pair below
  typedef struct packed {
    logic       sig_left;
    logic       sig_right;
    logic [4:0] exp_left;
    logic [4:0] exp_right;
  } lower_row_t;

  function automatic logic [4:0] therm_count(input logic [15:0] therm);
    logic [15:0] top;
    logic [4:0]  value;
    top = therm & ~{1'b0, therm[15:1]};
    value = 5'd0;
    for (int i = 0; i < 16; i++) begin
      value = value | (top[i] ? 5'(i + 1) : 5'd0);
    end
    return value;
  endfunction

  function automatic logic [3:0] kappa_count(input logic [14:0] therm);
    logic [14:0] top;
    logic [3:0]  value;
    top = therm & ~{1'b0, therm[14:1]};
    value = 4'd0;
    for (int i = 0; i < 15; i++) begin
      value = value | (top[i] ? 4'(i + 1) : 4'd0);
    end
    return value;
  endfunction

  // thermometer of max(E - 1, 0): bit i set when E > i + 1
  function automatic logic [14:0] less_therm(input logic [4:0] value);
    logic [14:0] therm;
    for (int i = 0; i < 15; i++) begin
      therm[i] = value > 5'(i + 1);
    end
    return therm;
  endfunction

  // quad index
  logic [7:0] next_index;
  logic [7:0] in_index;

  assign in_index = start ? 8'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 8'd0;
    end else if (quad_valid) begin
      next_index <= in_index + 8'd1;
    end else if (start) begin
      next_index <= 8'd0;
    end
  end

  // stage 1: input
  logic        s1_valid;
  logic [7:0]  s1_index;
  logic [63:0] s1_data;
  logic [3:0]  s1_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_index <= 8'd0;
    end else begin
      s1_valid <= quad_valid;
      s1_index <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= quad_data;
    s1_plane <= plane;
  end

  // stage 2: magnitudes at the plane
  logic        s2_valid;
  logic [7:0]  s2_index;
  logic [14:0] s2_mu [4];
  logic [3:0]  s2_sign;
  logic [3:0]  s2_rho;
  logic [14:0] coded [4];
  logic [3:0]  coded_sig;

  for (genvar n = 0; n < 4; n++) begin : g_coded
    assign coded[n] = s1_data[16*n +: 15] >> s1_plane;
    assign coded_sig[n] = coded[n] != 15'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_index <= 8'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_index <= s1_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      s2_mu[n] <= coded[n];
      s2_sign[n] <= s1_data[16*n + 15];
    end
    s2_rho <= coded_sig;
  end

  // stage 3: MagSgn values and exponents as thermometer codes
  logic        s3_valid;
  logic [7:0]  s3_index;
  logic [15:0] s3_value [4];
  // s3_therm[n][i] is thermometer level i + 1 (E > i + 1); the array counts from 0 so that
  // every reader of the RTL names its bits as synthesis does
  logic [14:0] s3_therm [4];
  logic [3:0]  s3_rho;
  logic [14:0] less [4];
  logic [14:0] smear [4];

  // smear[i] is set when any bit of mu - 1 from i upwards is set, so E > i + 1
  for (genvar n = 0; n < 4; n++) begin : g_less
    logic [14:0] smear1;
    logic [14:0] smear2;
    logic [14:0] smear4;
    assign less[n] = s2_mu[n] - 15'd1;
    assign smear1 = less[n] | {1'b0, less[n][14:1]};
    assign smear2 = smear1 | {2'b0, smear1[14:2]};
    assign smear4 = smear2 | {4'b0, smear2[14:4]};
    assign smear[n] = smear4 | {8'b0, smear4[14:8]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_index <= 8'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_index <= s2_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      s3_value[n] <= {less[n], s2_sign[n]};
      s3_therm[n] <= s2_rho[n] ? smear[n] : 15'd0;
    end
    s3_rho <= s2_rho;
  end

  // stage 4: context, exponent bound and EMB pattern
  logic        s4_valid;
  logic [7:0]  s4_index;
  logic [15:0] s4_value [4];
  logic [3:0]  s4_rho;
  logic [15:1] s4_therm_bound;
  logic [14:1] s4_therm_kappa;
  logic [3:0]  s4_eps;
  logic [2:0]  s4_ctx;
  logic        s4_u_off;
  logic        s4_big;
  logic        s4_mel_valid;

  lower_row_t  line [LINE];
  logic [3:0]  left_rho;
  logic        initial3;
  logic        has_left;
  logic        has_right;
  logic [3:0]  left;
  logic [15:0] therm [4];
  logic [15:0] therm_max;
  logic [3:0]  equal_max;
  logic [14:0] therm_above_less;
  logic        gamma;
  logic [14:0] therm_kappa;
  logic        u_off;
  logic [2:0]  ctx_initial;
  logic [2:0]  ctx_later;
  logic [2:0]  ctx;
  lower_row_t  lower;

  assign initial3 = s3_index[7:4] == 4'd0;
  assign has_left = s3_index[3:0] != 4'd0;
  assign has_right = s3_index[3:0] != 4'd15;
  assign left = has_left ? left_rho : 4'd0;

  for (genvar n = 0; n < 4; n++) begin : g_equal
    assign therm[n] = {s3_therm[n], s3_rho[n]};
    assign equal_max[n] = therm[n] == therm_max;
  end

  assign therm_max = therm[0] | therm[1] | therm[2] | therm[3];

  // line buffer: line[14] is the quad above and to the right, line[16] above and to the left
  assign therm_above_less = (has_left ? less_therm(line[16].exp_right) : 15'd0)
                          | less_therm(line[15].exp_left)
                          | less_therm(line[15].exp_right)
                          | (has_right ? less_therm(line[14].exp_left) : 15'd0);
  assign gamma = (s3_rho & (s3_rho - 4'd1)) != 4'd0;
  assign therm_kappa = (!initial3 && gamma) ? (therm_above_less | 15'd1) : 15'd1;
  assign u_off = (therm_max & ~{1'b0, therm_kappa}) != 16'd0;

  assign ctx_initial = {left[3], left[2], left[1] | left[0]};
  assign ctx_later = {line[15].sig_right | (has_right & line[14].sig_left),
                      left[3] | left[2],
                      (has_left & line[16].sig_right) | line[15].sig_left};
  assign ctx = initial3 ? ctx_initial : ctx_later;

  assign lower.sig_left = s3_rho[1];
  assign lower.sig_right = s3_rho[3];
  assign lower.exp_left = therm_count(therm[1]);
  assign lower.exp_right = therm_count(therm[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_rho <= 4'd0;
    end else if (s3_valid) begin
      left_rho <= s3_rho;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      line[0] <= lower;
      for (int i = 1; i < LINE; i++) begin
        line[i] <= line[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_index <= 8'd0;
      s4_ctx <= 3'd0;
      s4_u_off <= 1'b0;
      s4_big <= 1'b0;
      s4_mel_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_index <= s3_index;
      s4_ctx <= ctx;
      s4_u_off <= u_off;
      s4_big <= therm_max[3];
      s4_mel_valid <= ctx == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      s4_value[n] <= s3_value[n];
    end
    s4_rho <= s3_rho;
    s4_therm_bound <= therm_max[15:1] | {1'b0, therm_kappa[14:1]};
    s4_therm_kappa <= therm_kappa[14:1];
    s4_eps <= u_off ? (equal_max & s3_rho) : 4'd0;
  end

  // stage 5: CxtVLC codeword, residual and MEL
  logic        s5_valid;
  logic [7:0]  s5_index;
  logic [15:0] s5_value [4];
  logic [3:0]  s5_rho;
  logic [15:1] s5_therm_bound;
  logic [4:0]  s5_bound;
  logic [4:0]  s5_bound_less;
  logic [3:0]  s5_u;
  logic [3:0]  s5_known;
  logic [2:0]  s5_length;
  logic [6:0]  s5_codeword;

  logic        initial4;
  logic        odd4;
  logic [3:0]  table_known;
  logic [2:0]  table_length;
  logic [6:0]  table_codeword;
  logic [4:0]  bound;
  logic [3:0]  kappa;
  logic [3:0]  residual;
  logic        held_u_off;
  logic        held_big;
  logic        pair_symbol_valid;
  logic [5:0]  mel_word;
  logic [2:0]  mel_word_count;
  logic        mel_run_open;

  assign initial4 = s4_index[7:4] == 4'd0;
  assign odd4 = s4_index[0];

  ht_vlc_table u_vlc_table (
    .initial_row (initial4),
    .ctx         (s4_ctx),
    .rho         (s4_rho),
    .eps         (s4_eps),
    .known       (table_known),
    .length      (table_length),
    .codeword    (table_codeword)
  );

  assign bound = therm_count({s4_therm_bound, 1'b1});
  assign kappa = kappa_count({s4_therm_kappa, 1'b1});
  assign residual = bound[3:0] - kappa;

  // first quad of the pair, for the pair's MEL symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_u_off <= 1'b0;
      held_big <= 1'b0;
    end else if (s4_valid && !odd4) begin
      held_u_off <= s4_u_off;
      held_big <= s4_big;
    end
  end

  // A pair symbol needs both quads significant, and then the second quad's
  // context is not 0, so a quad never brings two MEL symbols.
  assign pair_symbol_valid = initial4 & odd4 & held_u_off & s4_u_off;

  ht_mel_encoder u_mel (
    .clk           (clk),
    .rst_n         (rst_n),
    .step          (s4_valid),
    .restart       (s4_index == 8'd0),
    .symbol_valid  (s4_mel_valid | pair_symbol_valid),
    .symbol        (s4_mel_valid ? s4_rho != 4'd0 : held_big & s4_big),
    .bits          (mel_word),
    .count         (mel_word_count),
    .run_open      (mel_run_open)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_index <= 8'd0;
    end else begin
      s5_valid <= s4_valid;
      s5_index <= s4_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      s5_value[n] <= s4_value[n];
    end
    s5_rho <= s4_rho;
    s5_therm_bound <= s4_therm_bound;
    s5_bound <= bound;
    s5_bound_less <= bound - 5'd1;
    s5_u <= residual;
    s5_known <= table_known;
    s5_length <= table_length;
    s5_codeword <= table_codeword;
  end

  // stage 6: MagSgn halves, pair words and the MEL closing bit
  logic        s6_valid;
  logic        s6_pair_valid;
  logic        s6_last;
  logic        s6_flush;
  logic [31:0] s6_low;
  logic [5:0]  s6_low_count;
  logic [31:0] s6_high;
  logic [5:0]  s6_high_count;
  logic [13:0] s6_words;
  logic [3:0]  s6_words_count;
  logic [5:0]  s6_prefix;
  logic [4:0]  s6_suffix_offset;
  logic [8:0]  s6_suffix;
  logic [3:0]  s6_suffix_count;
  logic [5:0]  s6_mel;
  logic [2:0]  s6_mel_count;

  logic [15:0] kept [4];
  logic [4:0]  width [4];
  logic        initial5;
  logic        odd5;
  logic        last5;
  logic        flush;
  logic [2:0]  held_length;
  logic [6:0]  held_codeword;
  logic [3:0]  held_u;
  logic [13:0] words;
  logic [3:0]  words_count;
  logic [5:0]  prefix_bits;
  logic [2:0]  prefix_count;
  logic [8:0]  suffix_bits;
  logic [3:0]  suffix_count;

  assign initial5 = s5_index[7:4] == 4'd0;
  assign odd5 = s5_index[0];
  assign last5 = s5_index == 8'hFF;

  for (genvar n = 0; n < 4; n++) begin : g_kept
    logic [15:0] take;
    assign take = !s5_rho[n] ? 16'd0 : s5_known[n] ? {1'b0, s5_therm_bound} : {s5_therm_bound, 1'b1};
    assign kept[n] = s5_value[n] & take;
    assign width[n] = !s5_rho[n] ? 5'd0 : s5_known[n] ? s5_bound_less : s5_bound;
  end

  // first quad of the pair, for the VLC word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_length <= 3'd0;
      held_codeword <= 7'd0;
      held_u <= 4'd0;
    end else if (s5_valid && !odd5) begin
      held_length <= s5_length;
      held_codeword <= s5_codeword;
      held_u <= s5_u;
    end
  end

  ht_uvlc u_uvlc (
    .initial_row  (initial5),
    .u_first      (held_u),
    .u_second     (s5_u),
    .prefix_bits  (prefix_bits),
    .prefix_count (prefix_count),
    .suffix_bits  (suffix_bits),
    .suffix_count (suffix_count)
  );

  assign words = {7'd0, held_codeword} | ({7'd0, s5_codeword} << held_length);
  assign words_count = {1'b0, held_length} + {1'b0, s5_length};
  // An open run after the last quad means that quad sent no MEL bits, so the
  // closing bit is the whole word.
  assign flush = s5_valid & last5 & mel_run_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_pair_valid <= 1'b0;
      s6_last <= 1'b0;
      s6_flush <= 1'b0;
      s6_mel <= 6'd0;
      s6_mel_count <= 3'd0;
    end else begin
      s6_valid <= s5_valid;
      s6_pair_valid <= s5_valid & odd5;
      s6_last <= s5_valid & last5;
      s6_flush <= flush;
      s6_mel <= flush ? 6'd1 : mel_word;
      s6_mel_count <= flush ? 3'd1 : mel_word_count;
    end
  end

  always_ff @(posedge clk) begin
    s6_low <= {16'd0, kept[0]} | ({16'd0, kept[1]} << width[0]);
    s6_low_count <= {1'b0, width[0]} + {1'b0, width[1]};
    s6_high <= {16'd0, kept[2]} | ({16'd0, kept[3]} << width[2]);
    s6_high_count <= {1'b0, width[2]} + {1'b0, width[3]};
    s6_words <= words;
    s6_words_count <= words_count;
    s6_prefix <= prefix_bits;
    s6_suffix_offset <= {1'b0, words_count} + {2'd0, prefix_count};
    s6_suffix <= suffix_bits;
    s6_suffix_count <= suffix_count;
  end

  // stage 7: outputs
  logic [5:0]  mel_word_out;
  logic [2:0]  mel_count_out;

  assign mel_valid = magsgn_valid;
  assign mel_bits = {2'd0, mel_word_out};
  assign mel_count = {1'b0, mel_count_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magsgn_valid <= 1'b0;
      vlc_valid <= 1'b0;
      done <= 1'b0;
      mel_flush <= 1'b0;
      mel_word_out <= 6'd0;
      mel_count_out <= 3'd0;
      magsgn_count <= 7'd0;
      vlc_count <= 6'd0;
    end else begin
      magsgn_valid <= s6_valid;
      vlc_valid <= s6_pair_valid;
      done <= s6_last;
      mel_flush <= s6_last & s6_flush;
      mel_word_out <= s6_mel;
      mel_count_out <= s6_mel_count;
      magsgn_count <= {1'b0, s6_low_count} + {1'b0, s6_high_count};
      vlc_count <= {1'b0, s6_suffix_offset} + {2'd0, s6_suffix_count};
    end
  end

  always_ff @(posedge clk) begin
    magsgn_bits <= {32'd0, s6_low} | ({32'd0, s6_high} << s6_low_count);
    vlc_bits <= {18'd0, s6_words} | ({26'd0, s6_prefix} << s6_words_count) | ({23'd0, s6_suffix} << s6_suffix_offset);
  end

endmodule
