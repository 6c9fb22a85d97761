// Result FIFO that packs four rows to a beat, with result credits and pass completion.
module hortator_result_buffer
  import hortator_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // RESULT WORDS IN ROW ORDER
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [1:0]   word_position,
  input  logic         word_pass_last,
  input  logic         word_block_end,
  input  logic         word_router,

  // GATING
  input  logic         lookup_busy,
  output logic         answer_taken,
  input  logic [3:0]   top_expert,
  input  logic [3:0]   second_expert,
  input  logic [8:0]   top_gate,
  input  logic [8:0]   second_gate,

  // FRONT END
  output logic         result_credit,
  output logic         pass_done,
  output logic [3:0]   pass_top_expert,
  output logic [3:0]   pass_second_expert,
  output logic [8:0]   pass_top_gate,
  output logic [8:0]   pass_second_gate,

  // RESULT STREAM
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast
);

  // One slot holds one beat. A slot holds rows of at most two blocks, and
  // RESULT_CREDITS blocks never span more than RESULT_CREDITS slots.
  localparam int SLOTS = RESULT_CREDITS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // SLOT STATE
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOTS-1:0]     slot_full;
  logic [SLOTS-1:0]     slot_last;
  logic [SLOTS-1:0]     slot_router;
  logic [3:0]           slot_present [SLOTS];
  logic [1:0]           slot_block_ends [SLOTS];
  logic                 beat_close;
  logic                 beat_move;
  logic                 beat_direct;

  // With no full slot, read_slot equals write_slot, so a beat that closes
  // then can go straight to an empty output register.
  assign beat_close = word_valid && (word_position == 2'd3 || word_pass_last);
  assign beat_move = slot_full[read_slot] && !res_tvalid;
  assign beat_direct = beat_close && !slot_full[read_slot] && !res_tvalid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_slot <= '0;
      read_slot <= '0;
      slot_full <= '0;
      slot_last <= '0;
      slot_router <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_present[s] <= '0;
        slot_block_ends[s] <= '0;
      end
    end else begin
      if (beat_move) begin
        slot_full[read_slot] <= 1'b0;
        slot_present[read_slot] <= '0;
        slot_block_ends[read_slot] <= '0;
        read_slot <= read_slot + 1'b1;
      end
      if (word_valid) begin
        slot_present[write_slot][word_position] <= 1'b1;
        slot_block_ends[write_slot] <= slot_block_ends[write_slot] + 2'(word_block_end);
      end
      if (beat_direct) begin
        slot_present[write_slot] <= '0;
        slot_block_ends[write_slot] <= '0;
        write_slot <= write_slot + 1'b1;
        read_slot <= read_slot + 1'b1;
      end else if (beat_close) begin
        slot_full[write_slot] <= 1'b1;
        slot_last[write_slot] <= word_pass_last;
        slot_router[write_slot] <= word_router;
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // WORD ENTRIES
  logic [31:0] entries [SLOTS][4];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        entry_clk;
      logic [31:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_valid && write_slot == SLOT_BITS'(s) && word_position == 2'(w)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= word_data;
      end

      assign entries[s][w] = value;
    end
  end

  // RESULT STREAM REGISTER
  // The oldest full slot moves into the output register once it is empty,
  // so res_tready loads only the flags below. Words that no row wrote in a
  // pass's last beat go out as zero.
  logic stream_router;
  logic stream_clk;
  logic last_taken;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      stream_router <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      res_tvalid <= beat_move || beat_direct || (res_tvalid && !res_tready);
      last_taken <= res_tvalid && res_tready && res_tlast;
      if (beat_move) begin
        res_tlast <= slot_last[read_slot];
        stream_router <= slot_router[read_slot];
      end
      if (beat_direct) begin
        res_tlast <= word_pass_last;
        stream_router <= word_router;
      end
    end
  end

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (beat_move || beat_direct),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (beat_direct && word_position == 2'(w)) begin
        res_tdata[32*w +: 32] <= word_data;
      end else begin
        res_tdata[32*w +: 32] <= slot_present[read_slot][w] ? entries[read_slot][w] : 32'd0;
      end
    end
  end

  // RESULT CREDITS
  // A beat can free two blocks at three lanes, so freed blocks queue here and
  // leave as one credit pulse a cycle.
  logic [2:0] credits_owed;
  logic [1:0] freed_blocks;

  assign result_credit = credits_owed != '0;
  assign freed_blocks = (beat_move || beat_direct) ? slot_block_ends[read_slot] + 2'(beat_direct && word_block_end) : 2'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_owed + 3'(freed_blocks) - 3'(result_credit);
    end
  end

  // PASS COMPLETION
  // A router pass completes only once its gate lookup is done, which may be
  // after its last beat has left. last_taken follows the accept by a cycle,
  // in which the output register still holds the pass's router flag.
  logic done_waiting;
  logic done_router;
  logic pass_router;

  assign pass_done = (last_taken || done_waiting) && !lookup_busy;
  assign pass_router = last_taken ? stream_router : done_router;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_waiting <= 1'b0;
      done_router <= 1'b0;
    end else begin
      done_waiting <= (last_taken || done_waiting) && lookup_busy;
      if (last_taken) begin
        done_router <= stream_router;
      end
    end
  end

  assign answer_taken = pass_done && pass_router;
  assign pass_top_expert = pass_router ? top_expert : 4'd0;
  assign pass_second_expert = pass_router ? second_expert : 4'd0;
  assign pass_top_gate = pass_router ? top_gate : 9'd0;
  assign pass_second_gate = pass_router ? second_gate : 9'd0;

endmodule
