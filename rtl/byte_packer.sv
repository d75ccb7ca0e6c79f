// Six sub-streams of one lane to tagged chunks of up to 16 bytes.
//
// Each coded field goes into its sub-stream's field FIFO, and a stuffer turns
// the fields into bytes and offers 16-byte chunks from a ring of slots. The
// open MEL and VLC bytes are closed together, fused where their bits do not
// overlap, and that decision gives Scup, which leaves with VLC bytes 0 and 1
// as the VLC head. An arbiter sends one chunk a cycle, stuffers that would
// otherwise stall first.
module byte_packer #(
  parameter bit LANE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [14:0]  block_tag,

  input  logic         magsgn_valid,
  input  logic [63:0]  magsgn_bits,
  input  logic [6:0]   magsgn_count,
  input  logic         mel_valid,
  input  logic [7:0]   mel_bits,
  input  logic [3:0]   mel_count,
  input  logic         vlc_valid,
  input  logic [31:0]  vlc_bits,
  input  logic [5:0]   vlc_count,
  input  logic         cleanup_done,
  input  logic         sigprop_valid,
  input  logic [23:0]  sigprop_bits,
  input  logic [4:0]   sigprop_count,
  input  logic         magref_valid,
  input  logic [7:0]   magref_bits,
  input  logic [3:0]   magref_count,
  input  logic         refine_done,

  output logic         hold,
  output logic         refine_ready,
  output logic         lengths_valid,
  output logic [11:0]  length_cleanup,
  output logic [11:0]  length_sigprop,
  output logic [11:0]  length_magref,

  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [127:0] chunk_data,
  output logic [4:0]   chunk_count,
  output logic [18:0]  chunk_tag,
  output logic         chunk_last
);

  localparam int STREAMS = 5;
  localparam int SOURCES = 6;
  localparam int MAGSGN = 0;
  localparam int MEL = 1;
  localparam int VLC = 2;
  localparam int SIGPROP = 3;
  localparam int MAGREF = 4;
  localparam int VLC_HEAD = 5;

  // Field FIFO depths (one more entry sits in the head register). A cleanup
  // field is written nine cycles after its quad enters the quad port, the
  // hold register adds one, and four more quads may come once hold rises,
  // so thirteen quads' fields (seven pairs' for VLC) can follow the one that
  // reached the hold level. The refinement passes stop issuing pairs on
  // refine_ready instead, which leaves six pairs in flight.
  localparam int FIELD_BITS [STREAMS] = '{64, 8, 32, 24, 8};
  localparam int DEPTH [STREAMS] = '{17, 16, 10, 10, 10};
  localparam int HOLD_LEVEL [STREAMS] = '{4, 4, 4, 0, 0};
  localparam int REFINE_LEVEL = 5;

  // 16-byte slots of each stuffer's ring, a third one for the widest stream
  localparam int SLOTS [STREAMS] = '{3, 2, 2, 2, 2};

  // Fields of each sub-stream
  logic [63:0] field_bits [STREAMS];
  logic [6:0]  field_count [STREAMS];
  logic        field_valid [STREAMS];
  logic        field_end [STREAMS];

  assign field_bits[MAGSGN]   = magsgn_bits;
  assign field_count[MAGSGN]  = magsgn_count;
  assign field_valid[MAGSGN]  = magsgn_valid;
  assign field_end[MAGSGN]    = cleanup_done;
  assign field_bits[MEL]      = 64'(mel_bits);
  assign field_count[MEL]     = 7'(mel_count);
  assign field_valid[MEL]     = mel_valid;
  assign field_end[MEL]       = cleanup_done;
  assign field_bits[VLC]      = 64'(vlc_bits);
  assign field_count[VLC]     = 7'(vlc_count);
  assign field_valid[VLC]     = vlc_valid;
  assign field_end[VLC]       = cleanup_done;
  assign field_bits[SIGPROP]  = 64'(sigprop_bits);
  assign field_count[SIGPROP] = 7'(sigprop_count);
  assign field_valid[SIGPROP] = sigprop_valid;
  assign field_end[SIGPROP]   = refine_done;
  assign field_bits[MAGREF]   = 64'(magref_bits);
  assign field_count[MAGREF]  = 7'(magref_count);
  assign field_valid[MAGREF]  = magref_valid;
  assign field_end[MAGREF]    = refine_done;

  logic [4:0]   field_level [STREAMS];
  logic         source_valid [SOURCES];
  logic         source_pop [SOURCES];
  logic [127:0] source_data [SOURCES];
  logic [4:0]   source_count [SOURCES];
  logic         source_last [SOURCES];
  logic         source_urgent [SOURCES];
  logic         source_behind [SOURCES];
  logic [14:0]  source_tag [SOURCES];

  logic         tail_valid [STREAMS];
  logic [7:0]   tail_value [STREAMS];
  logic [7:0]   tail_mask [STREAMS];
  logic         tail_second [STREAMS];
  logic [11:0]  tail_made [STREAMS];
  logic         end_valid [STREAMS];
  logic         end_emit [STREAMS];
  logic [7:0]   end_byte [STREAMS];
  logic [7:0]   second_byte [STREAMS];
  logic         total_valid [STREAMS];
  logic [11:0]  total_bytes [STREAMS];

  // Tags of the block being coded and of the one before it, which a stuffer
  // may still be finishing
  logic [14:0]        block_tags [2];
  logic               next_slot;
  logic [STREAMS-1:0] stuffer_slot;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int WORD = FIELD_BITS[s];
    localparam int COUNT_BITS = $clog2(WORD + 1);
    localparam int LEVEL_BITS = $clog2(DEPTH[s] + 2);

    logic                  push;
    logic [LEVEL_BITS-1:0] level;
    logic                  head_valid;
    logic [WORD-1:0]       head_data;
    logic [COUNT_BITS-1:0] head_count;
    logic                  head_last;
    logic                  head_pop;

    // Empty fields are dropped, but the block's end always leaves a mark.
    assign push = (field_valid[s] && field_count[s] != 7'd0) || field_end[s];

    sync_fifo #(
      .WIDTH (WORD + COUNT_BITS + 1),
      .DEPTH (DEPTH[s])
    ) u_fields (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data  ({field_end[s], field_count[s][COUNT_BITS-1:0], field_bits[s][WORD-1:0]}),
      .pop        (head_pop),
      .head_valid (head_valid),
      .head_data  ({head_last, head_count, head_data}),
      .level      (level),
      .full       ()
    );

    assign field_level[s] = 5'(level);

    byte_stuffer #(
      .NB        ((s == MAGSGN) ? 4 : (s == MEL || s == MAGREF) ? 1 : 2),
      .BACKWARD  ((s == VLC) || (s == MAGREF)),
      .MSB_FIRST (s == MEL),
      .HEAD      (s == VLC),
      .ENDING    ((s == MAGSGN) ? 0 : (s == SIGPROP) ? 1 : (s == MAGREF) ? 2 : 3),
      .WORD      (WORD),
      .SLOTS     (SLOTS[s])
    ) u_stuffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .word_valid   (head_valid),
      .word_data    (head_data),
      .word_count   (head_count),
      .word_last    (head_last),
      .word_pop     (head_pop),
      .chunk_valid  (source_valid[s]),
      .chunk_pop    (source_pop[s]),
      .chunk_data   (source_data[s]),
      .chunk_count  (source_count[s]),
      .chunk_last   (source_last[s]),
      .chunk_urgent (source_urgent[s]),
      .chunk_behind (source_behind[s]),
      .tail_valid   (tail_valid[s]),
      .tail_value   (tail_value[s]),
      .tail_mask    (tail_mask[s]),
      .tail_second  (tail_second[s]),
      .tail_made    (tail_made[s]),
      .end_valid    (end_valid[s]),
      .end_emit     (end_emit[s]),
      .end_byte     (end_byte[s]),
      .second_byte  (second_byte[s]),
      .total_valid  (total_valid[s]),
      .total_bytes  (total_bytes[s])
    );

    assign source_tag[s] = block_tags[stuffer_slot[s]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot    <= 1'b0;
      stuffer_slot <= '0;
    end else begin
      if (start) begin
        next_slot <= !next_slot;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (source_pop[s] && source_last[s]) begin
          stuffer_slot[s] <= !stuffer_slot[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_tags[next_slot] <= block_tag;
    end
  end

  // Lengths
  logic [STREAMS-1:0] total_seen;
  logic [11:0]        stream_bytes [STREAMS];
  logic [12:0]        sum_cleanup;
  logic [13:0]        sum_sigprop;
  logic [14:0]        sum_magref;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_seen    <= '0;
      lengths_valid <= 1'b0;
    end else begin
      if (start) begin
        total_seen    <= '0;
        lengths_valid <= 1'b0;
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          if (total_valid[s]) begin
            total_seen[s] <= 1'b1;
          end
        end
        lengths_valid <= (total_seen == 5'b11111);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (total_valid[s]) begin
        stream_bytes[s] <= total_bytes[s];
      end
    end
  end

  function automatic logic [11:0] saturate(input logic [14:0] value);
    return (value > 15'd4095) ? 12'd4095 : value[11:0];
  endfunction

  assign sum_cleanup = 13'(stream_bytes[MAGSGN]) + 13'(stream_bytes[MEL]) + 13'(stream_bytes[VLC]);
  assign sum_sigprop = 14'(sum_cleanup) + 14'(stream_bytes[SIGPROP]);
  assign sum_magref  = 15'(sum_sigprop) + 15'(stream_bytes[MAGREF]);

  always_ff @(posedge clk) begin
    length_cleanup <= saturate(15'(sum_cleanup));
    length_sigprop <= saturate(15'(sum_sigprop));
    length_magref  <= saturate(sum_magref);
  end

  // MEL and VLC termination: the open bytes fuse when their bits do not
  // overlap, the VLC byte is not the one that carries the low nibble of Scup,
  // and the result is not 0xFF. A block's termination waits until the VLC
  // head of the block before has left.
  logic        ending;
  logic        decided;
  logic        mel_emit;
  logic        vlc_emit;
  logic [7:0]  mel_last;
  logic [7:0]  vlc_last;
  logic [11:0] scup;
  logic        fuse;
  logic [7:0]  fused;
  logic        head_armed;
  logic        head_pending;

  assign ending = tail_valid[MEL] && tail_valid[VLC] && !head_pending;
  assign fused  = tail_value[MEL] | tail_value[VLC];
  assign fuse   = !tail_second[VLC]
               && ((tail_mask[MEL] & tail_mask[VLC]) == 8'd0)
               && (fused != 8'hFF)
               && (tail_mask[MEL] != 8'd0)
               && (tail_mask[VLC] != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided  <= 1'b0;
      mel_emit <= 1'b0;
      vlc_emit <= 1'b0;
      scup     <= '0;
    end else begin
      if (ending && !decided) begin
        decided  <= 1'b1;
        mel_emit <= fuse || (tail_mask[MEL] != 8'd0);
        vlc_emit <= !fuse && ((tail_mask[VLC] != 8'd0) || tail_second[VLC]);
        scup     <= tail_made[MEL] + tail_made[VLC]
                  + 12'(fuse || (tail_mask[MEL] != 8'd0))
                  + 12'(!fuse && ((tail_mask[VLC] != 8'd0) || tail_second[VLC]));
      end else if (decided) begin
        decided <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ending && !decided) begin
      mel_last <= fuse ? fused : tail_value[MEL];
      vlc_last <= tail_value[VLC];
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      end_valid[s] = 1'b0;
      end_emit[s]  = 1'b0;
      end_byte[s]  = 8'd0;
    end
    end_valid[MEL] = decided;
    end_emit[MEL]  = mel_emit;
    end_byte[MEL]  = mel_last;
    end_valid[VLC] = decided;
    end_emit[VLC]  = vlc_emit;
    end_byte[VLC]  = vlc_last;
  end

  // VLC head: Scup in byte 0 and in the low nibble of byte 1. It is taken
  // once the VLC stream has closed, which makes byte 1 when nothing else has,
  // and waits in its own register, so the VLC stuffer goes on with the next
  // block.
  logic [15:0] head_word;
  logic [14:0] head_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_armed   <= 1'b0;
      head_pending <= 1'b0;
    end else begin
      if (decided) begin
        head_armed <= 1'b1;
      end else if (head_armed && total_valid[VLC]) begin
        head_armed   <= 1'b0;
        head_pending <= 1'b1;
      end
      if (source_pop[VLC_HEAD]) begin
        head_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      head_tag <= source_tag[VLC];
    end
    if (head_armed && total_valid[VLC]) begin
      head_word <= {second_byte[VLC][7:4], scup[3:0], scup[11:4]};
    end
  end

  assign source_valid[VLC_HEAD]  = head_pending;
  assign source_data[VLC_HEAD]   = {112'd0, head_word};
  assign source_count[VLC_HEAD]  = 5'd2;
  assign source_last[VLC_HEAD]   = 1'b1;
  assign source_tag[VLC_HEAD]    = head_tag;
  assign source_urgent[VLC_HEAD] = 1'b0;
  assign source_behind[VLC_HEAD] = 1'b0;

  // Hold and the refinement passes' pace
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= 1'b0;
      refine_ready <= 1'b0;
    end else begin
      hold <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (s != SIGPROP && s != MAGREF && 32'(field_level[s]) >= HOLD_LEVEL[s]) begin
          hold <= 1'b1;
        end
      end
      refine_ready <= (32'(field_level[SIGPROP]) <= REFINE_LEVEL)
                   && (32'(field_level[MAGREF]) <= REFINE_LEVEL);
    end
  end

  // Arbiter. Stuffers that cannot go on are served first, then those with
  // bytes behind their front chunk, since fields pile up behind both. Every
  // eighth chunk is chosen by plain round robin with a pointer of its own,
  // so that no source waits longer than 48 chunks. The ranks are registered
  // to keep them off the path into the stuffers' fill, so a stuffer may keep
  // its rank for a cycle after it is served.
  localparam int FAIR_EVERY = 8;

  logic [SOURCES-1:0] offered;
  logic [SOURCES-1:0] urgent_q;
  logic [SOURCES-1:0] behind_q;
  logic [SOURCES-1:0] urgent;
  logic [SOURCES-1:0] behind;
  logic [SOURCES-1:0] eligible;
  logic [2:0]         ranked_last;
  logic [2:0]         fair_last;
  logic [2:0]         turn;
  logic               fair_turn;
  logic [2:0]         ranked_pick;
  logic [2:0]         fair_pick;
  logic [2:0]         chosen;
  logic               any;
  logic               load_out;

  // The first source in the mask after the last one served
  function automatic logic [2:0] round_robin(input logic [SOURCES-1:0] mask, input logic [2:0] last);
    round_robin = '0;
    for (int step = SOURCES; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = 3'((32'(last) + step) % SOURCES);
      if (mask[candidate]) begin
        round_robin = candidate;
      end
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_q <= '0;
      behind_q <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        urgent_q[s] <= source_urgent[s];
        behind_q[s] <= source_behind[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      offered[s] = source_valid[s];
    end
    urgent      = offered & urgent_q;
    behind      = offered & behind_q;
    eligible    = (urgent != '0) ? urgent : (behind != '0) ? behind : offered;
    ranked_pick = round_robin(eligible, ranked_last);
    fair_pick   = round_robin(offered, fair_last);
  end

  assign fair_turn = (turn == 3'(FAIR_EVERY - 1));
  assign chosen    = fair_turn ? fair_pick : ranked_pick;
  assign any       = (offered != '0);
  assign load_out  = any && (!chunk_valid || chunk_ready);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_pop[s] = load_out && (chosen == 3'(s));
    end
  end

  logic [127:0] picked_bytes;
  logic [4:0]   picked_count;
  logic         picked_last;
  logic [14:0]  picked_tag;

  always_comb begin
    picked_bytes = source_data[0];
    picked_count = source_count[0];
    picked_last  = source_last[0];
    picked_tag   = source_tag[0];
    for (int s = 1; s < SOURCES; s++) begin
      if (chosen == 3'(s)) begin
        picked_bytes = source_data[s];
        picked_count = source_count[s];
        picked_last  = source_last[s];
        picked_tag   = source_tag[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      ranked_last <= 3'(SOURCES - 1);
      fair_last   <= 3'(SOURCES - 1);
      turn        <= '0;
      chunk_count <= '0;
      chunk_last  <= 1'b0;
      chunk_tag   <= '0;
    end else begin
      if (load_out) begin
        chunk_valid <= 1'b1;
        turn        <= turn + 1'b1;
        if (fair_turn) begin
          fair_last <= chosen;
        end else begin
          ranked_last <= chosen;
        end
        chunk_count <= picked_count;
        chunk_last  <= picked_last;
        chunk_tag   <= {picked_tag[14:11], chosen, LANE, picked_tag[10:0]};
      end else if (chunk_ready) begin
        chunk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      chunk_data <= picked_bytes;
    end
  end

endmodule
