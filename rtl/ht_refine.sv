// HT SigProp and HT MagRef at plane p-1, two stripe columns per cycle.
//
// Quads are written into a ring of three line-pair buffers, and stripe s is
// worked as soon as the first row of stripe s+1 has come in up to the next
// column, so the passes trail the cleanup by one line-pair. A pair of columns
// goes through read, membership, compaction and assembly stages, with new
// significance carried from pair to pair and from stripe to stripe. The sign
// bits of a group of four columns follow its magnitude bits.
module ht_refine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  plane,
  input  logic        quad_valid,
  input  logic [63:0] quad_data,

  output logic        sigprop_valid,
  output logic [23:0] sigprop_bits,
  output logic [4:0]  sigprop_count,
  output logic        magref_valid,
  output logic [7:0]  magref_bits,
  output logic [3:0]  magref_count,

  input  logic        pass_ready,
  output logic        lagging,

  output logic        newsig_valid,
  output logic [7:0]  newsig,
  output logic [31:0] newsig_fraction,

  output logic        done
);

  // Sample word layout in the buffers
  localparam int SIG = 0;
  localparam int BIT = 1;
  localparam int SIGN = 2;
  localparam int FRAC = 3;

  logic [3:0] plane_r;
  logic       enabled;

  // Quad capture
  logic        q_valid;
  logic [63:0] q_data;
  logic [3:0]  q_index;
  logic [8:0]  received;
  logic [8:0]  written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_r  <= '0;
      enabled  <= 1'b0;
      q_valid  <= 1'b0;
      q_index  <= '0;
      received <= '0;
    end else begin
      q_valid <= quad_valid;
      if (start) begin
        plane_r  <= plane;
        enabled  <= (plane != 4'd0);
        received <= '0;
      end else if (quad_valid) begin
        q_index  <= received[3:0];
        received <= received + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    q_data <= quad_data;
  end

  // Sample classification
  function automatic logic [6:0] classify(input logic [15:0] word, input logic [3:0] p);
    logic [15:0] magnitude;
    logic [18:0] extended;
    logic [3:0]  below;
    logic [6:0]  info;
    magnitude       = {1'b0, word[14:0]};
    extended        = {word[14:0], 4'b0};
    below           = p - 4'd1;
    info            = '0;
    info[SIG]       = |(magnitude >> p);
    info[BIT]       = magnitude[below];
    info[SIGN]      = word[15] && (magnitude != 16'd0);
    info[FRAC +: 4] = extended[{1'b0, below} +: 4];
    return info;
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : (slot + 2'd1);
  endfunction

  // Line-pair L sits in slot L mod 3. A stripe's top line-pair is
  // overwritten by the line-pair three below it, which only starts after
  // the stripe's last pair has been read.
  logic [6:0] buffer [3][2][32];
  logic [1:0] write_slot;
  logic [4:0] w_column;

  assign w_column = {q_index, 1'b0};

  always_ff @(posedge clk) begin
    if (q_valid) begin
      buffer[write_slot][0][w_column]        <= classify(q_data[15:0], plane_r);
      buffer[write_slot][1][w_column]        <= classify(q_data[31:16], plane_r);
      buffer[write_slot][0][w_column + 5'd1] <= classify(q_data[47:32], plane_r);
      buffer[write_slot][1][w_column + 5'd1] <= classify(q_data[63:48], plane_r);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written    <= '0;
      write_slot <= '0;
    end else if (start) begin
      written    <= '0;
      write_slot <= '0;
    end else if (q_valid) begin
      written <= written + 9'd1;
      if (q_index == 4'd15) begin
        write_slot <= next_slot(write_slot);
      end
    end
  end

  // Issue: pair j of stripe s once the next stripe's first row reaches
  // column 2j+2 (or the block's last row, for the last stripe)
  logic       running;
  logic [2:0] stripe;
  logic [3:0] pair;
  logic [8:0] needed;
  logic       issue;
  logic [3:0] pair_next_column;

  assign pair_next_column = (pair == 4'd15) ? 4'd15 : (pair + 4'd1);
  assign needed = ((stripe == 3'd7) ? 9'd240 : ({stripe, 5'b0} + 9'd32)) + 9'd1 + 9'(pair_next_column);
  assign issue  = running && (written >= needed) && pass_ready;

  logic       zero_plane_done;
  logic [1:0] top_slot;
  logic [1:0] bottom_slot;
  logic [1:0] below_slot;

  assign bottom_slot = next_slot(top_slot);
  assign below_slot  = next_slot(bottom_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      stripe          <= '0;
      pair            <= '0;
      top_slot        <= '0;
      zero_plane_done <= 1'b0;
      lagging         <= 1'b0;
    end else begin
      zero_plane_done <= 1'b0;
      // Line-pair 2s+3 overwrites stripe s from column 0 on, 13 quads past
      // the pass's need. The hold takes a cycle to register and the crossbar
      // still delivers the reads in flight, up to six quads in all, so the
      // quads are held once the pass trails them by four.
      lagging <= running && (stripe != 3'd7) && (written >= needed + 9'd4);
      if (start) begin
        running  <= (plane != 4'd0);
        stripe   <= '0;
        pair     <= '0;
        top_slot <= '0;
      end else if (issue) begin
        pair <= pair + 4'd1;
        if (pair == 4'd15) begin
          stripe   <= stripe + 3'd1;
          top_slot <= below_slot;
          if (stripe == 3'd7) begin
            running <= 1'b0;
          end
        end
      end
      if (!enabled && q_valid && written == 9'd255) begin
        zero_plane_done <= 1'b1;
      end
    end
  end

  // Read: columns 2j-1 to 2j+2 of the stripe, and the next stripe's first row
  logic       r_valid;
  logic       r_stripe_last;
  logic [3:0] r_pair;
  logic [3:0] r_sig [4];
  logic [3:0] r_below;
  logic [3:0] r_bit [2];
  logic [3:0] r_sign [2];
  logic [3:0] r_frac [2][4];

  // Slot 3 never occurs; it reads slot 2 so that no read falls outside the buffer.
  function automatic logic [6:0] slot_sample(input logic [1:0] slot, input logic row, input logic [4:0] column);
    case (slot)
      2'd0: return buffer[0][row][column];
      2'd1: return buffer[1][row][column];
      default: return buffer[2][row][column];
    endcase
  endfunction

  function automatic logic [6:0] stripe_sample(input logic [1:0] top, input logic [1:0] bottom,
                                                input int row, input logic [4:0] column);
    if (row < 2) begin
      return slot_sample(top, 1'(row), column);
    end
    return slot_sample(bottom, 1'(row - 2), column);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid       <= 1'b0;
      r_stripe_last <= 1'b0;
      r_pair        <= '0;
    end else begin
      r_valid       <= issue;
      r_stripe_last <= (stripe == 3'd7) && (pair == 4'd15);
      r_pair        <= pair;
    end
  end

  // Columns 2j-1 to 2j+2 of the stripe and of the next stripe's first row
  logic [6:0] seen [4][4];
  logic [6:0] seen_below [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < 4; row++) begin
        seen[k][row] = stripe_sample(top_slot, bottom_slot, row, 5'({pair, 1'b0} + 5'(k) - 5'd1));
      end
      seen_below[k] = slot_sample(below_slot, 1'b0, 5'({pair, 1'b0} + 5'(k) - 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < 4; row++) begin
        if ((k == 0 && pair == 4'd0) || (k == 3 && pair == 4'd15)) begin
          r_sig[k][row] <= 1'b0;
        end else begin
          r_sig[k][row] <= seen[k][row][SIG];
        end
      end
      if ((k == 0 && pair == 4'd0) || (k == 3 && pair == 4'd15) || stripe == 3'd7) begin
        r_below[k] <= 1'b0;
      end else begin
        r_below[k] <= seen_below[k][SIG];
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int row = 0; row < 4; row++) begin
        r_bit[k][row]  <= seen[k + 1][row][BIT];
        r_sign[k][row] <= seen[k + 1][row][SIGN];
        r_frac[k][row] <= seen[k + 1][row][FRAC +: 4];
      end
    end
  end

  // Membership: a sample is coded when it is not significant and a neighbour
  // is, counting what this pass has made significant earlier in the scan
  logic [31:0] above_row;
  logic        above_saved;
  logic [3:0]  carry;
  logic [3:0]  above;
  logic [3:0]  member [2];
  logic [3:0]  became [2];

  always_comb begin
    above[0] = (r_pair == 4'd0) ? 1'b0 : above_saved;
    above[1] = above_row[{r_pair, 1'b0}];
    above[2] = above_row[{r_pair, 1'b1}];
    above[3] = (r_pair == 4'd15) ? 1'b0 : above_row[5'({r_pair, 1'b1} + 5'd1)];
  end

  function automatic logic grid(input logic above_bit, input logic [3:0] column_sig,
                                input logic below_bit, input int row);
    if (row < 0) begin
      return above_bit;
    end
    if (row > 3) begin
      return below_bit;
    end
    return column_sig[row];
  endfunction

  // Rows top to bottom: a sample also counts the new significance of the one
  // above it and of the three beside it in the column to the left.
  function automatic logic [7:0] scan_column(input logic [3:0] neighbour, input logic [3:0] left,
                                             input logic [3:0] sig, input logic [3:0] bits);
    logic [3:0] coded;
    logic [3:0] new_sig;
    logic       reach;
    for (int row = 0; row < 4; row++) begin
      reach = neighbour[row] | left[row];
      if (row > 0) begin
        reach = reach | new_sig[row - 1] | left[row - 1];
      end
      if (row < 3) begin
        reach = reach | left[row + 1];
      end
      coded[row]   = !sig[row] && reach;
      new_sig[row] = coded[row] && bits[row];
    end
    return {new_sig, coded};
  endfunction

  logic [3:0] neighbour [2];
  logic [3:0] left_new;
  logic [7:0] scanned [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int row = 0; row < 4; row++) begin
        neighbour[k][row] = 1'b0;
        for (int dk = 0; dk < 3; dk++) begin
          for (int dr = -1; dr <= 1; dr++) begin
            if (!(dk == 1 && dr == 0)) begin
              neighbour[k][row] = neighbour[k][row]
                | grid(above[k + dk], r_sig[k + dk], r_below[k + dk], row + dr);
            end
          end
        end
      end
    end
    left_new   = (r_pair == 4'd0) ? 4'b0 : carry;
    scanned[0] = scan_column(neighbour[0], left_new, r_sig[1], r_bit[0]);
    scanned[1] = scan_column(neighbour[1], scanned[0][7:4], r_sig[2], r_bit[1]);
    for (int k = 0; k < 2; k++) begin
      member[k] = scanned[k][3:0];
      became[k] = scanned[k][7:4];
    end
  end

  logic       m_valid;
  logic       m_stripe_last;
  logic       m_second;
  logic [7:0] m_member;
  logic [7:0] m_bits;
  logic [7:0] m_became;
  logic [7:0] m_signs;
  logic [7:0] m_refine;
  logic [31:0] m_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid       <= 1'b0;
      m_stripe_last <= 1'b0;
      m_second      <= 1'b0;
      above_row     <= '0;
      above_saved   <= 1'b0;
      carry         <= '0;
    end else begin
      m_valid       <= r_valid;
      m_stripe_last <= r_valid && r_stripe_last;
      m_second      <= r_pair[0];
      if (start) begin
        above_row <= '0;
      end else if (r_valid) begin
        above_saved <= above_row[{r_pair, 1'b1}];
        above_row[{r_pair, 1'b0}] <= r_sig[1][3] || became[0][3];
        above_row[{r_pair, 1'b1}] <= r_sig[2][3] || became[1][3];
        carry <= became[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    m_member <= {member[1], member[0]};
    m_bits   <= {r_bit[1], r_bit[0]};
    m_became <= {became[1], became[0]};
    m_signs  <= {r_sign[1], r_sign[0]};
    m_refine <= {r_sig[2], r_sig[1]};
    for (int k = 0; k < 2; k++) begin
      for (int row = 0; row < 4; row++) begin
        m_frac[16*k + 4*row +: 4] <= r_frac[k][row];
      end
    end
  end

  // Compaction
  function automatic logic [11:0] compact8(input logic [7:0] bits, input logic [7:0] keep);
    logic [7:0] field;
    logic [3:0] count;
    field = '0;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      if (keep[i]) begin
        field[count[2:0]] = bits[i];
        count = count + 4'd1;
      end
    end
    return {count, field};
  endfunction

  logic        c_valid;
  logic        c_stripe_last;
  logic        c_second;
  logic [11:0] c_magnitude;
  logic [11:0] c_sign;
  logic [11:0] c_refine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid       <= 1'b0;
      c_stripe_last <= 1'b0;
      c_second      <= 1'b0;
      newsig_valid  <= 1'b0;
    end else begin
      c_valid       <= m_valid;
      c_stripe_last <= m_stripe_last;
      c_second      <= m_second;
      newsig_valid  <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_magnitude     <= compact8(m_bits, m_member);
    c_sign          <= compact8(m_signs, m_became);
    c_refine        <= compact8(m_bits, m_refine);
    newsig          <= m_became;
    newsig_fraction <= m_frac;
  end

  // Assembly: magnitude bits, then the group's sign bits after its second pair
  logic [7:0]  pending_sign;
  logic [3:0]  pending_count;
  logic [23:0] assembled;
  logic [4:0]  assembled_count;
  logic [3:0]  magnitude_count;
  logic [3:0]  sign_count;

  assign magnitude_count = c_magnitude[11:8];
  assign sign_count      = c_sign[11:8];

  always_comb begin
    if (c_second) begin
      assembled = 24'(c_magnitude[7:0])
                | (24'(pending_sign) << magnitude_count)
                | (24'(c_sign[7:0]) << (5'(magnitude_count) + 5'(pending_count)));
      assembled_count = 5'(magnitude_count) + 5'(pending_count) + 5'(sign_count);
    end else begin
      assembled       = 24'(c_magnitude[7:0]);
      assembled_count = 5'(magnitude_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
      sigprop_valid <= 1'b0;
      sigprop_count <= '0;
      magref_valid  <= 1'b0;
      magref_count  <= '0;
      done          <= 1'b0;
    end else begin
      sigprop_valid <= c_valid;
      magref_valid  <= c_valid;
      sigprop_count <= c_valid ? assembled_count : 5'd0;
      magref_count  <= c_valid ? c_refine[11:8] : 4'd0;
      if (c_valid) begin
        pending_count <= c_second ? 4'd0 : sign_count;
      end
      done <= (c_valid && c_stripe_last) || zero_plane_done;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && !c_second) begin
      pending_sign <= c_sign[7:0];
    end
    sigprop_bits <= assembled;
    magref_bits  <= c_refine[7:0];
  end

endmodule
