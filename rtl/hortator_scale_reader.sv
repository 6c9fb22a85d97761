// Scale store port and the per-lane scale words for the issued steps.
module hortator_scale_reader
  import hortator_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // STAGED SCALE WRITES
  input  logic                       write_request,
  input  logic [7:0]                 write_address,
  input  logic                       write_mark_upper,
  output logic                       write_grant,

  // ISSUE
  input  logic                       issue_next,
  input  logic [2:0]                 candidate_slot,
  input  logic [5:0]                 candidate_column,
  output logic                       scales_ready,
  output logic [LANES*8-1:0]         read_scales,

  // SCALE STORE
  output logic                       scale_chip_enable,
  output logic                       scale_write_enable,
  output logic [7:0]                 scale_address,
  input  logic [SCALE_WORD_BITS-1:0] scale_read_data
);

  // WRITTEN SCALE BEATS
  // A flag per ring slot and lane is set once the row's eight words are in
  // the store, and cleared when the block's last step issues. The last row
  // of a pass also sets the flags of the idle lanes above it, whose words
  // are read but never used.
  logic [RING_SLOTS*LANES-1:0] scale_written;  // slot s, lane i at s * LANES + i
  logic                 written_last;
  logic [2:0]           written_slot;
  logic [LANE_BITS-1:0] written_lane;
  logic                 written_upper;
  logic                 block_retire;
  logic                 word_pop;

  assign block_retire = issue_next && candidate_column == 6'd63;
  assign word_pop = issue_next && candidate_column[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scale_written <= '0;
    end else begin
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (block_retire && candidate_slot == 3'(slot)) begin
            scale_written[slot * LANES + lane] <= 1'b0;
          end else if (written_last && written_slot == 3'(slot) && (written_lane == LANE_BITS'(lane) || (written_upper && written_lane < LANE_BITS'(lane)))) begin
            scale_written[slot * LANES + lane] <= 1'b1;
          end
        end
      end
    end
  end

  // LANE FETCH
  // Each lane walks its own words (ring slot, word) and keeps at most two
  // of them, counting reads still in flight.
  logic [2:0]           fetch_slot [LANES];
  logic [2:0]           fetch_word [LANES];
  logic [1:0]           reserved [LANES];
  logic [1:0]           held [LANES];
  logic [LANES-1:0]     lane_wants;
  logic [LANES-1:0]     lane_pick;
  logic                 read_go;
  logic [7:0]           read_address;
  logic [LANES-1:0]     read_first;
  logic [LANES-1:0]     read_second;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wants[lane] = scale_written[int'(fetch_slot[lane]) * LANES + lane] && reserved[lane] != 2'd2;
    end
    lane_pick = '0;
    read_address = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_wants[lane]) begin
        lane_pick = LANES'(1) << lane;
        read_address = {fetch_slot[lane], LANE_BITS'(lane), fetch_word[lane]};
      end
    end
  end

  // Reads go first because a lane that waits stalls every step, and the
  // staged writes still get every other cycle at the full step rate.
  assign read_go = |lane_wants;
  assign write_grant = write_request && !read_go;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_slot[lane] <= '0;
        fetch_word[lane] <= '0;
        reserved[lane] <= '0;
        held[lane] <= '0;
      end
      read_first <= '0;
      read_second <= '0;
      scale_chip_enable <= 1'b0;
      scale_write_enable <= 1'b0;
      written_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_pick[lane]) begin
          fetch_word[lane] <= fetch_word[lane] + 1'b1;
          if (fetch_word[lane] == 3'd7) begin
            fetch_slot[lane] <= fetch_slot[lane] + 1'b1;
          end
        end
        reserved[lane] <= reserved[lane] + {1'b0, lane_pick[lane]} - {1'b0, word_pop};
        held[lane] <= held[lane] + {1'b0, read_second[lane]} - {1'b0, word_pop};
      end
      read_first <= lane_pick;
      read_second <= read_first;
      scale_chip_enable <= read_go || write_grant;
      scale_write_enable <= write_grant;
      written_last <= write_grant && write_address[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    scale_address <= read_go ? read_address : write_address;
    written_slot <= write_address[7:5];
    written_lane <= write_address[4:3];
    written_upper <= write_mark_upper;
  end

  // LANE SCALE WORDS
  logic [LANES-1:0] lane_held;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                       current_from_read;
    logic                       current_from_next;
    logic                       next_from_read;
    logic                       word_clock;
    logic [SCALE_WORD_BITS-1:0] word_current;
    logic [SCALE_WORD_BITS-1:0] word_next;
    logic [7:0]                 issue_scale;

    assign current_from_read = read_second[lane] && (held[lane] == 2'd0 || (word_pop && held[lane] == 2'd1));
    assign current_from_next = word_pop && held[lane] == 2'd2;
    assign next_from_read = read_second[lane] && held[lane] == 2'd1 && !word_pop;
    assign lane_held[lane] = held[lane] != 2'd0;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (current_from_read || current_from_next || next_from_read),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (current_from_read) begin
        word_current <= scale_read_data;
      end else if (current_from_next) begin
        word_current <= word_next;
      end
      if (next_from_read) begin
        word_next <= scale_read_data;
      end
    end

    // byte c mod 8 of the word, taken when the step is decided
    always_ff @(posedge clk) begin
      if (issue_next) begin
        issue_scale <= word_current[candidate_column[2:0] * 8 +: 8];
      end
      read_scales[lane * 8 +: 8] <= issue_scale;
    end
  end

  assign scales_ready = &lane_held;

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      staged_word_read: assert (!(read_go && write_request && write_address[7:3] == read_address[7:3]));
      step_before_scales: assert (!issue_next || &scale_written[int'(candidate_slot) * LANES +: LANES]);
    end
  end

endmodule
