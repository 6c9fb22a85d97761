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
  logic                 beat_taken;

  assign beat_close = word_valid && (word_position == 2'd3 || word_pass_last);
  assign beat_taken = res_tvalid && res_tready;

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
      if (beat_taken) begin
        slot_full[read_slot] <= 1'b0;
        slot_present[read_slot] <= '0;
        slot_block_ends[read_slot] <= '0;
        read_slot <= read_slot + 1'b1;
      end
      if (word_valid) begin
        slot_present[write_slot][word_position] <= 1'b1;
        slot_block_ends[write_slot] <= slot_block_ends[write_slot] + 2'(word_block_end);
      end
      if (beat_close) begin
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

  // RESULT STREAM
  // Words that no row wrote in a pass's last beat go out as zero.
  assign res_tvalid = slot_full[read_slot];
  assign res_tlast = slot_last[read_slot];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      res_tdata[32*w +: 32] = slot_present[read_slot][w] ? entries[read_slot][w] : 32'd0;
    end
  end

  // RESULT CREDITS
  // A beat can free two blocks at three lanes, so freed blocks queue here and
  // leave as one credit pulse a cycle.
  logic [2:0] credits_owed;

  assign result_credit = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_owed + (beat_taken ? 3'(slot_block_ends[read_slot]) : 3'd0) - 3'(result_credit);
    end
  end

  // PASS COMPLETION
  // A router pass completes only once its gate lookup is done, which may be
  // after its last beat has left.
  logic last_taken;
  logic done_waiting;
  logic done_router;
  logic done_fire;

  assign last_taken = beat_taken && res_tlast;
  assign done_fire = (last_taken || done_waiting) && !lookup_busy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_waiting <= 1'b0;
      done_router <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      done_waiting <= (last_taken || done_waiting) && !done_fire;
      if (last_taken) begin
        done_router <= slot_router[read_slot];
      end
      pass_done <= done_fire;
    end
  end

  assign pass_top_expert = done_router ? top_expert : 4'd0;
  assign pass_second_expert = done_router ? second_expert : 4'd0;
  assign pass_top_gate = done_router ? top_gate : 9'd0;
  assign pass_second_gate = done_router ? second_gate : 9'd0;

endmodule
