// Turns the bit fields of one sub-stream into stuffed bytes and 16-byte chunks.
//
// Fields are appended to a window of at least two field widths, and up to NB
// bytes leave it per cycle. A byte whose value decides the size of the next
// one (0xFF forward, above 0x8F backward) ends the cycle's group, so every
// byte after the first is a plain 8-bit slot and the window shifts by one of
// 2 x NB amounts. Bytes go into a ring of 16-byte slots whose oldest slot is
// offered as the chunk, so bytes keep coming while a chunk waits. At the end
// of a block the open byte is closed by the sub-stream's own rule, or by the
// MEL/VLC terminator, the length is reported, and the next block starts in
// the slot after the last chunk. For the VLC stream (HEAD) bytes 0 and 1 are
// never stored, because both leave later as the VLC head.
module byte_stuffer #(
  parameter int NB = 4,
  parameter bit BACKWARD = 1'b0,
  parameter bit MSB_FIRST = 1'b0,
  parameter bit HEAD = 1'b0,
  parameter int ENDING = 0,
  parameter int WORD = 64,
  parameter int SLOTS = 2,
  localparam int WORD_COUNT_BITS = $clog2(WORD + 1)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic                       word_valid,
  input  logic [WORD-1:0]            word_data,
  input  logic [WORD_COUNT_BITS-1:0] word_count,
  input  logic                       word_last,
  output logic                       word_pop,

  output logic         chunk_valid,
  input  logic         chunk_pop,
  output logic [127:0] chunk_data,
  output logic [4:0]   chunk_count,
  output logic         chunk_last,
  output logic         chunk_urgent,
  output logic         chunk_behind,

  output logic         tail_valid,
  output logic [7:0]   tail_value,
  output logic [7:0]   tail_mask,
  output logic         tail_second,
  output logic [11:0]  tail_made,
  input  logic         end_valid,
  input  logic         end_emit,
  input  logic [7:0]   end_byte,
  output logic [7:0]   second_byte,

  output logic         total_valid,
  output logic [11:0]  total_bytes
);

  // A word is loaded while the window has room for it behind the bits held.
  // Narrow words get a window of a word and NB + 1 bytes, so that a run of
  // full words still loads one every cycle.
  localparam int WINDOW = WORD + ((WORD > 8 * NB + 8) ? WORD : 8 * NB + 8);
  localparam int SIZE = 16 * SLOTS;
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;
  localparam logic [1:0] INIT = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;

  logic [1:0]           state;
  logic [WINDOW-1:0]    window;
  logic [7:0]           avail;
  logic [7:0]           load_offset;
  logic                 prev;
  logic                 got_last;
  logic                 closed;
  logic                 second_due;
  logic [11:0]          made;
  logic [2:0]           emitted;
  logic [11:0]          made_now;
  logic [7:0]           ring [SIZE];
  logic [SLOT_BITS-1:0] front;
  logic [5:0]           fill;
  logic                 last_pending;
  logic [5:0]           last_count;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  // Candidate bytes
  logic            short_first;
  logic [7:0]      raw [NB];
  logic [7:0]      value [NB];
  logic [NB-1:0]   complete;
  logic [NB-1:0]   hazard;

  always_comb begin
    if (BACKWARD) begin
      short_first = prev && (window[6:0] == 7'h7F);
    end else begin
      short_first = prev;
    end
    for (int k = 0; k < NB; k++) begin
      if (k == 0) begin
        raw[k] = short_first ? {1'b0, window[6:0]} : window[7:0];
      end else begin
        raw[k] = short_first ? window[8*k-1 +: 8] : window[8*k +: 8];
      end
      if (!MSB_FIRST) begin
        value[k] = raw[k];
      end else if (k == 0 && short_first) begin
        value[k] = reverse8({raw[k][6:0], 1'b0});
      end else begin
        value[k] = reverse8(raw[k]);
      end
      complete[k] = short_first ? (avail >= 8'(8*k + 7)) : (avail >= 8'(8*k + 8));
      if (BACKWARD) begin
        hazard[k] = (value[k] > 8'h8F);
      end else begin
        hazard[k] = (value[k] == 8'hFF);
      end
    end
  end

  // Bytes this cycle, as many as the ring has space for. The space comes
  // from registers, so taking a chunk never steers the byte count.
  logic          room;
  logic [NB-1:0] space;
  logic [2:0]    run_count;
  logic          stop;

  assign room = (fill < 6'(SIZE));

  always_comb begin
    for (int k = 0; k < NB; k++) begin
      space[k] = (fill + 6'(k) < 6'(SIZE));
    end
    run_count = '0;
    stop      = 1'b0;
    for (int k = 0; k < NB; k++) begin
      if (!stop && complete[k] && space[k]) begin
        run_count = 3'(k + 1);
        stop      = hazard[k];
      end else begin
        stop = 1'b1;
      end
    end
    if (state != RUN) begin
      run_count = '0;
    end
  end

  // The first byte takes 7 or 8 bits and every later one 8, so the window
  // moves by a short shift chosen early and a byte shift chosen late. Every
  // possible next count is formed from registers, so only a select follows
  // the byte count.
  logic              load;
  logic [WINDOW-1:0] loaded;
  logic [WINDOW-1:0] after_first;
  logic [WINDOW-1:0] window_next;
  logic [7:0]        avail_next;
  logic [7:0]        avail_kept [NB + 1];
  logic [7:0]        avail_filled [NB + 1];

  assign load     = (state == RUN) && !got_last && word_valid && (avail <= 8'(WINDOW - WORD));
  assign word_pop = load;
  // The load shifter has its own copy of the count, which keeps the
  // count's fanout low on the loop through the byte select.
  assign loaded   = load ? (window | (WINDOW'(word_data) << load_offset)) : window;

  assign after_first = short_first ? (loaded >> 7) : (loaded >> 8);

  always_comb begin
    for (int k = 0; k <= NB; k++) begin
      logic [7:0] taken;
      taken = (k == 0) ? 8'd0 : (short_first ? 8'(8 * k - 1) : 8'(8 * k));
      avail_kept[k]   = avail - taken;
      avail_filled[k] = avail + 8'(word_count) - taken;
    end
  end

  logic prev_next;

  always_comb begin
    window_next = loaded;
    avail_next  = load ? avail_filled[0] : avail_kept[0];
    prev_next   = prev;
    for (int k = 1; k <= NB; k++) begin
      if (run_count == 3'(k)) begin
        window_next = after_first >> (8 * (k - 1));
        avail_next  = load ? avail_filled[k] : avail_kept[k];
        prev_next   = hazard[k - 1];
      end
    end
  end

  // Closing byte of the block
  logic [7:0] partial;
  logic [7:0] ones_above;
  logic [7:0] padded;
  logic       close_emit;
  logic [7:0] close_byte;

  assign partial    = window[7:0];
  assign ones_above = prev ? (8'h7F & (8'hFF << avail[2:0])) : (8'hFF << avail[2:0]);
  assign padded     = partial | ones_above;

  always_comb begin
    close_emit = 1'b0;
    close_byte = partial;
    case (ENDING)
      0: begin
        close_byte = padded;
        close_emit = (padded != 8'hFF);
      end
      1: begin
        close_emit = (avail != 8'd0) || prev;
      end
      2: begin
        close_emit = (avail != 8'd0);
      end
      default: begin
        close_emit = end_emit;
        close_byte = end_byte;
      end
    endcase
  end

  // A block closes once the last chunk of the block before has left, so the
  // ring never holds two block ends. It also waits until the last bytes are
  // in the count, so the terminator reads made itself and the count's adder
  // stays off the path to Scup.
  assign tail_valid  = (state == TAIL) && room && !last_pending && (emitted == 3'd0);
  assign tail_value  = value[0];
  assign tail_mask   = MSB_FIRST ? (8'hFF << ((prev ? 4'd7 : 4'd8) - 4'(avail[2:0])))
                                 : ((8'd1 << avail[2:0]) - 8'd1);
  assign tail_second = (made == 12'd1);
  assign tail_made   = made;
  assign made_now    = made + 12'(emitted);

  logic closing;
  assign closing = tail_valid && ((ENDING != 3) || end_valid);

  // Bytes into the ring
  logic [2:0]      emit_count;
  logic [7:0]      emit [NB];

  always_comb begin
    emit_count = run_count;
    for (int k = 0; k < NB; k++) begin
      emit[k] = value[k];
    end
    if (closing) begin
      emit_count = 3'(close_emit);
      emit[0]    = close_byte;
    end
  end

  // VLC byte 1 goes to the head register instead of the ring.
  logic            drop_first;
  logic [2:0]      store_count;
  logic [7:0]      store [NB];

  assign drop_first = HEAD && second_due && (emit_count != 3'd0);

  always_comb begin
    store_count = drop_first ? (emit_count - 3'd1) : emit_count;
    for (int k = 0; k < NB; k++) begin
      store[k] = emit[k];
      if (drop_first && k + 1 < NB) begin
        store[k] = emit[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_first) begin
      second_byte <= emit[0];
    end
  end

  // fill counts the bytes from the start of the front slot. A byte's place
  // in the ring depends on registers only, and a chunk taken in the same
  // cycle just moves the front on.
  function automatic int place(input logic [SLOT_BITS-1:0] first, input int offset);
    return 16 * ((int'(first) + offset / 16) % SLOTS) + offset % 16;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < NB; k++) begin
      if (3'(k) < store_count) begin
        ring[place(front, int'(fill) + k)] <= store[k];
      end
    end
  end

  logic [5:0] stored_fill;
  logic [5:0] filled;

  assign stored_fill = fill + 6'(store_count);
  assign filled      = chunk_pop ? (stored_fill - 6'd16) : stored_fill;

  // Chunks. The last chunk of a block holds last_count bytes of the front
  // slot, and the next block starts in the slot behind it.
  logic [127:0] front_bytes;
  logic [127:0] used_bytes;
  logic         last_front;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      front_bytes[8*i +: 8] = ring[i];
      for (int s = 1; s < SLOTS; s++) begin
        if (front == SLOT_BITS'(s)) begin
          front_bytes[8*i +: 8] = ring[16*s + i];
        end
      end
      used_bytes[8*i +: 8] = (6'(i) < last_count) ? 8'hFF : 8'h00;
    end
  end

  assign last_front  = last_pending && (last_count <= 6'd16);
  assign chunk_valid = last_pending || (fill >= 6'd16);
  assign chunk_data  = last_front ? (front_bytes & used_bytes) : front_bytes;
  assign chunk_count = last_front ? last_count[4:0] : 5'd16;
  assign chunk_last  = last_front;

  // The packer serves a stuffer first that cannot go on (urgent) or that
  // holds bytes behind its front chunk (behind).
  assign chunk_urgent = !space[NB-1] || ((state == TAIL) && last_pending);
  assign chunk_behind = (fill > 6'd16);

  // The length is known once the closing byte is made.
  assign total_valid = closed;
  assign total_bytes = made_now;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= INIT;
      window       <= '0;
      avail        <= '0;
      load_offset  <= '0;
      prev         <= 1'b0;
      got_last     <= 1'b0;
      closed       <= 1'b0;
      second_due   <= 1'b0;
      made         <= '0;
      emitted      <= '0;
      front        <= '0;
      fill         <= '0;
      last_pending <= 1'b0;
      last_count   <= '0;
    end else begin
      emitted <= emit_count;
      made    <= made + 12'(emitted);
      closed  <= closing;
      if (drop_first) begin
        second_due <= 1'b0;
      end

      // Ring and the pending block end. A closed block's bytes are padded
      // to whole slots.
      if (chunk_pop) begin
        front <= (front == SLOT_BITS'(SLOTS - 1)) ? '0 : front + 1'b1;
      end
      if (closing) begin
        last_pending <= 1'b1;
        last_count   <= filled;
        fill         <= (filled == 6'd0) ? 6'd16 : ((filled + 6'd15) & 6'h30);
      end else begin
        fill <= filled;
        if (chunk_pop && last_pending) begin
          if (last_count <= 6'd16) begin
            last_pending <= 1'b0;
          end else begin
            last_count <= last_count - 6'd16;
          end
        end
      end

      case (state)
        INIT: begin
          window      <= HEAD ? WINDOW'(4'hF) : '0;
          avail       <= HEAD ? 8'd4 : 8'd0;
          load_offset <= HEAD ? 8'd4 : 8'd0;
          prev        <= BACKWARD;
          got_last    <= 1'b0;
          second_due  <= HEAD;
          // VLC byte 0 carries only Scup and is counted without being stored
          made        <= HEAD ? 12'd1 : 12'd0;
          state       <= RUN;
        end
        RUN: begin
          window      <= window_next;
          avail       <= avail_next;
          load_offset <= avail_next;
          prev        <= prev_next;
          if (load && word_last) begin
            got_last <= 1'b1;
          end
          if (got_last && !complete[0]) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (closing) begin
            state <= INIT;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  if (SLOTS < 2 || SLOTS > 3) begin : g_slots_check
    $error("byte_stuffer: SLOTS must be 2 or 3");
  end

endmodule
