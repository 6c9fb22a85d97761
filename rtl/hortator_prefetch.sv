// Fill port, group placement and bank write scheduling of the weight store.
module hortator_prefetch
  import hortator_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset_n,
  input  logic                             scan_en,

  // FILL PORT
  input  logic                             fill_tvalid,
  output logic                             fill_tready,
  input  logic [FILL_BEAT_BITS-1:0]        fill_tdata,
  input  logic                             fill_tlast,
  output logic                             fill_error_event,

  // PASSES
  input  logic                             fill_pass_valid,
  input  logic [ROW_COUNT_BITS-1:0]        fill_pass_rows,
  input  logic [RESPONSE_BITS-1:0]         fill_pass_response,
  output logic                             fill_pass_accept,
  output logic                             fill_end,
  output logic [RESPONSE_BITS-1:0]         fill_end_response,
  output logic                             fill_end_error,

  // ISSUE
  input  logic [BLOCK_BITS-1:0]            candidate_block,
  input  logic [3:0]                       candidate_beat,
  input  logic [LANE_BITS-1:0]             candidate_last_lane,
  output logic                             weights_ready,
  input  logic [BANKS-1:0]                 bank_read_next,
  input  logic [7:0]                       bank_read_address_next,
  input  logic                             issue_valid,
  input  logic [BLOCK_BITS-1:0]            issue_block,
  input  logic [5:0]                       issue_column,

  // SCALE STAGING
  output logic                             scale_write_request,
  output logic [7:0]                       scale_write_address,
  output logic [SCALE_WORD_BITS-1:0]       scale_write_data,
  output logic                             scale_write_mark_upper,
  input  logic                             scale_write_grant,

  // WEIGHT BANKS
  output logic [BANKS-1:0]                 bank_chip_enable,
  output logic [BANKS-1:0]                 bank_write_enable,
  output logic [BANKS*8-1:0]               bank_address,
  output logic [BANKS*FILL_SLOTS-1:0]      bank_fill_select,
  output logic [FILL_SLOTS*GROUP_BITS-1:0] fill_slot_data
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic [4:0] LAST_ROW_BEAT = 5'(BEATS_PER_ROW - 1);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_TAKE,
    FILL_PAD,
    FILL_DROP
  } fill_state_t;

  typedef struct packed {
    logic                  scale;       // scale beat, otherwise a weight beat
    logic                  zero;        // padding beat, data reads as zero
    logic [BLOCK_BITS-1:0] block;
    logic [LANE_BITS-1:0]  lane;
    logic [3:0]            beat;        // weight beat index within the row
    logic                  block_last;  // last weight beat of its block
    logic                  row_last;    // row is the last of its pass
  } beat_info_t;

  // SKID BUFFER
  // fill_tvalid loads only the two beat registers and their flags. Skid A
  // is the head that the pass counters place, and skid B takes a beat that
  // arrives while the head waits.
  logic                      tready;
  logic                      take;
  logic                      skid_a_valid;
  logic                      skid_b_valid;
  logic                      skid_a_last;
  logic                      skid_b_last;
  logic [FILL_BEAT_BITS-1:0] skid_a_data;
  logic [FILL_BEAT_BITS-1:0] skid_b_data;
  logic                      skid_pop;
  logic                      skid_a_open;
  logic                      skid_b_open;
  logic                      skid_a_clock;
  logic                      skid_b_clock;

  assign fill_tready = tready;
  assign take = fill_tvalid && tready;
  assign skid_a_open = !skid_a_valid || skid_pop;
  assign skid_b_open = skid_a_valid && !skid_pop && !skid_b_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_a_valid <= 1'b0;
      skid_b_valid <= 1'b0;
    end else begin
      skid_a_valid <= take || skid_b_valid || !skid_a_open;
      skid_b_valid <= skid_b_valid ? !skid_pop : take && skid_b_open;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_a_open) begin
      skid_a_last <= skid_b_valid ? skid_b_last : fill_tlast;
    end
    if (skid_b_open) begin
      skid_b_last <= fill_tlast;
    end
  end

  clock_gate u_skid_a_gate (
    .clk         (clk),
    .enable      (skid_a_open && (skid_b_valid || tready)),
    .test_enable (scan_en),
    .gated_clk   (skid_a_clock)
  );

  clock_gate u_skid_b_gate (
    .clk         (clk),
    .enable      (skid_b_open && tready),
    .test_enable (scan_en),
    .gated_clk   (skid_b_clock)
  );

  always_ff @(posedge skid_a_clock) begin
    skid_a_data <= skid_b_valid ? skid_b_data : fill_tdata;
  end

  always_ff @(posedge skid_b_clock) begin
    skid_b_data <= fill_tdata;
  end

  // PASS BEAT COUNTING
  // The counters place the head beat of the skid, or a padding beat after
  // an early fill_tlast, and advance when it is dispatched.
  fill_state_t               fill_state;
  fill_state_t               fill_state_next;
  logic [ROW_COUNT_BITS-1:0] rows_left;
  logic                      last_row;
  logic [LANE_BITS-1:0]      row_lane;
  logic [4:0]                row_beat;     // 0 is the scale beat
  logic [BLOCK_BITS-1:0]     row_block;
  logic [RESPONSE_BITS-1:0]  pass_response;
  logic                      pass_error;
  logic                      head_ready;
  logic                      dispatch;
  logic                      drop;
  logic                      pass_last_beat;
  logic                      pass_start;
  logic                      pass_finish;
  logic                      length_error;
  beat_info_t                head_info;

  assign head_ready = (fill_state == FILL_TAKE && skid_a_valid) || fill_state == FILL_PAD;
  assign drop = fill_state == FILL_DROP && skid_a_valid;
  assign skid_pop = (fill_state == FILL_TAKE && dispatch) || drop;
  assign pass_last_beat = last_row && row_beat == LAST_ROW_BEAT;
  assign fill_pass_accept = pass_start;

  always_comb begin
    fill_state_next = fill_state;
    pass_finish = 1'b0;
    length_error = 1'b0;
    case (fill_state)
      FILL_TAKE: begin
        if (dispatch && pass_last_beat && skid_a_last) begin
          pass_finish = 1'b1;
        end else if (dispatch && pass_last_beat) begin
          fill_state_next = FILL_DROP;
          length_error = 1'b1;
        end else if (dispatch && skid_a_last) begin
          fill_state_next = FILL_PAD;
          length_error = 1'b1;
        end
      end
      FILL_PAD: begin
        if (dispatch && pass_last_beat) begin
          pass_finish = 1'b1;
        end
      end
      FILL_DROP: begin
        if (drop && skid_a_last) begin
          pass_finish = 1'b1;
        end
      end
      default: begin
      end
    endcase

    // the next commanded pass starts as soon as the last one ends
    pass_start = fill_pass_valid && (fill_state == FILL_IDLE || pass_finish);
    if (pass_start) begin
      fill_state_next = FILL_TAKE;
    end else if (pass_finish) begin
      fill_state_next = FILL_IDLE;
    end
  end

  always_comb begin
    head_info.scale = row_beat == 5'd0;
    head_info.zero = fill_state == FILL_PAD;
    head_info.block = row_block;
    head_info.lane = row_lane;
    head_info.beat = 4'(row_beat - 5'd1);
    head_info.block_last = row_beat == LAST_ROW_BEAT && (row_lane == LAST_LANE || last_row);
    head_info.row_last = last_row;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_state <= FILL_IDLE;
      rows_left <= '0;
      last_row <= 1'b0;
      row_lane <= '0;
      row_beat <= '0;
      row_block <= '0;
      pass_response <= '0;
      pass_error <= 1'b0;
      fill_end <= 1'b0;
      fill_end_response <= '0;
      fill_end_error <= 1'b0;
      fill_error_event <= 1'b0;
    end else begin
      fill_state <= fill_state_next;
      fill_error_event <= length_error;
      fill_end <= pass_finish;
      fill_end_response <= pass_response;
      fill_end_error <= pass_error;

      if (length_error) begin
        pass_error <= 1'b1;
      end

      // row position of the next beat
      if (dispatch && row_beat == LAST_ROW_BEAT) begin
        row_beat <= '0;
        rows_left <= rows_left - 1'b1;
        last_row <= rows_left == ROW_COUNT_BITS'(2);
        if (row_lane == LAST_LANE || last_row) begin
          row_lane <= '0;
          row_block <= row_block + 1'b1;
        end else begin
          row_lane <= row_lane + 1'b1;
        end
      end else if (dispatch) begin
        row_beat <= row_beat + 1'b1;
      end

      if (pass_start) begin
        rows_left <= fill_pass_rows;
        last_row <= fill_pass_rows == ROW_COUNT_BITS'(1);
        pass_response <= fill_pass_response;
        pass_error <= 1'b0;
      end
    end
  end

  // FILL READY
  // tready is a flop. The accept only selects between two values formed
  // from flop state, and a beat with fill_tlast closes the port behind it.
  // The port also closes once the beats in the skid and the one being
  // taken complete the pass, which only matters in its last two beats.
  logic pass_second_last_beat;
  logic last_kept;
  logic room_after_take;
  logic room_after_idle;
  logic more_after_take;
  logic more_after_idle;
  logic open_after_take;
  logic open_after_idle;

  assign pass_second_last_beat = last_row && row_beat == LAST_ROW_BEAT - 5'd1;
  assign last_kept = (skid_b_valid && skid_b_last) || (skid_a_valid && !skid_pop && skid_a_last);
  assign room_after_take = !skid_b_valid && skid_a_open;
  assign room_after_idle = !skid_b_valid || skid_pop;

  always_comb begin
    case ({skid_b_valid, skid_a_valid})
      2'b00: begin
        more_after_idle = 1'b1;
        more_after_take = !pass_last_beat;
      end
      2'b01: begin
        more_after_idle = !pass_last_beat;
        more_after_take = !pass_last_beat && !pass_second_last_beat;
      end
      default: begin
        more_after_idle = !pass_last_beat && !pass_second_last_beat;
        more_after_take = 1'b0;
      end
    endcase
  end

  assign open_after_take = !last_kept && ((fill_state == FILL_TAKE && fill_state_next == FILL_TAKE && more_after_take) || fill_state_next == FILL_DROP);
  assign open_after_idle = !last_kept && (pass_start || (fill_state == FILL_TAKE && fill_state_next == FILL_TAKE && more_after_idle) || fill_state_next == FILL_DROP);

  // Every condition after a take implies the one without, so the port
  // pins only clear the value that holds without a take.
  logic tready_hold;
  logic tready_stop;

  assign tready_hold = room_after_idle && open_after_idle;
  assign tready_stop = !(room_after_take && open_after_take);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tready <= 1'b0;
    end else begin
      tready <= tready_hold && !(take && (tready_stop || fill_tlast));
    end
  end

  // DISPATCH
  // Block B+8 reuses the ring slot of block B, so its beats wait until the
  // candidate step has moved past block B.
  logic [BLOCK_BITS-1:0] ring_distance;
  logic                  ring_open;
  logic                  entry_free;
  logic                  staging_free;
  logic                  entry_load;
  logic                  staging_load;

  assign ring_distance = head_info.block - candidate_block;
  assign ring_open = !ring_distance[BLOCK_BITS-1];
  assign dispatch = head_ready && ring_open && (head_info.scale ? staging_free : entry_free);
  assign entry_load = dispatch && !head_info.scale;
  assign staging_load = dispatch && head_info.scale;

  // FILL BUFFER
  logic [FILL_ENTRIES-1:0]              entry_valid;
  logic [SLOTS_PER_BEAT-1:0]            entry_pending [FILL_ENTRIES];
  logic [SLOTS_PER_BEAT-1:0][BANKS-1:0] entry_slot_bank [FILL_ENTRIES];
  logic [6:0]                           entry_address [FILL_ENTRIES];  // ring slot and weight beat
  logic [BLOCK_BITS-1:0]                entry_block [FILL_ENTRIES];
  logic [LANE_BITS-1:0]                 entry_lane [FILL_ENTRIES];
  logic [3:0]                           entry_beat [FILL_ENTRIES];
  logic                                 entry_block_last [FILL_ENTRIES];
  logic [1:0]                           fill_head;
  logic [1:0]                           fill_tail;
  logic                                 head_retire;
  logic [SLOTS_PER_BEAT-1:0][BANKS-1:0] load_slot_bank;
  logic [2:0]                           load_first_bank;
  logic [1:0]                           entry_age [FILL_ENTRIES];
  logic [BANKS-1:0]                     bank_request [FILL_ENTRIES];
  logic [BANKS-1:0]                     bank_grant [FILL_ENTRIES];
  logic [SLOTS_PER_BEAT-1:0]            slot_grant [FILL_ENTRIES];
  logic [BANKS-1:0]                     write_next;
  logic [FILL_SLOTS-1:0]                select_next [BANKS];
  logic [7:0]                           write_address_next [BANKS];

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'(FILL_ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  assign head_retire = entry_valid[fill_head] && entry_pending[fill_head] == '0;
  assign entry_free = !entry_valid[fill_tail] || (head_retire && fill_tail == fill_head);

  // group 4q+j of lane i in block B goes to bank (4q + j + 2i + B) mod 8
  assign load_first_bank = {head_info.beat[0], 2'b00} + {head_info.lane, 1'b0} + head_info.block[2:0];

  always_comb begin
    for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
      load_slot_bank[slot] = BANKS'(1) << (load_first_bank + 3'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
      for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
        entry_pending[entry] <= '0;
      end
      fill_head <= '0;
      fill_tail <= '0;
    end else begin
      for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
        entry_pending[entry] <= entry_pending[entry] & ~slot_grant[entry];
      end
      if (head_retire) begin
        entry_valid[fill_head] <= 1'b0;
        fill_head <= next_entry(fill_head);
      end
      if (entry_load) begin
        entry_valid[fill_tail] <= 1'b1;
        entry_pending[fill_tail] <= '1;
        fill_tail <= next_entry(fill_tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_slot_bank[fill_tail] <= load_slot_bank;
      entry_address[fill_tail] <= {head_info.block[2:0], head_info.beat};
      entry_block[fill_tail] <= head_info.block;
      entry_lane[fill_tail] <= head_info.lane;
      entry_beat[fill_tail] <= head_info.beat;
      entry_block_last[fill_tail] <= head_info.block_last;
    end
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_entry
    logic                      entry_clock;
    logic [FILL_BEAT_BITS-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load && fill_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= head_info.zero ? '0 : skid_a_data;
    end

    for (genvar slot = 0; slot < SLOTS_PER_BEAT; slot++) begin : g_slot
      assign fill_slot_data[(entry * SLOTS_PER_BEAT + slot) * GROUP_BITS +: GROUP_BITS] = entry_data[slot * GROUP_BITS +: GROUP_BITS];
    end
  end

  // BANK WRITE ARBITRATION
  // Each free bank takes the oldest waiting group aimed at it. A bank that
  // a lane reads in the next cycle is not free.
  always_comb begin
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      entry_age[entry] = (2'(entry) >= fill_head) ? 2'(entry) - fill_head : 2'(entry) + 2'(FILL_ENTRIES) - fill_head;
      bank_request[entry] = '0;
      for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
        if (entry_valid[entry] && entry_pending[entry][slot]) begin
          bank_request[entry] = bank_request[entry] | entry_slot_bank[entry][slot];
        end
      end
    end

    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      logic [BANKS-1:0] older_request;
      older_request = '0;
      for (int other = 0; other < FILL_ENTRIES; other++) begin
        if (entry_age[other] < entry_age[entry]) begin
          older_request = older_request | bank_request[other];
        end
      end
      bank_grant[entry] = bank_request[entry] & ~older_request & ~bank_read_next;
      for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
        slot_grant[entry][slot] = |(bank_grant[entry] & entry_slot_bank[entry][slot]);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      write_next[bank] = 1'b0;
      write_address_next[bank] = '0;
      for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
        for (int slot = 0; slot < SLOTS_PER_BEAT; slot++) begin
          logic [BANKS-1:0] slot_bank;
          slot_bank = entry_slot_bank[entry][slot];
          select_next[bank][entry * SLOTS_PER_BEAT + slot] = bank_grant[entry][bank] && slot_bank[bank];
          if (select_next[bank][entry * SLOTS_PER_BEAT + slot]) begin
            write_address_next[bank] = write_address_next[bank] | {entry_address[entry], slot[1]};
          end
        end
        write_next[bank] = write_next[bank] | bank_grant[entry][bank];
      end
    end
  end

  // BANK PORTS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_chip_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_chip_enable <= bank_read_next | write_next;
      bank_write_enable <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_address[bank * 8 +: 8] <= bank_read_next[bank] ? bank_read_address_next : write_address_next[bank];
      bank_fill_select[bank * FILL_SLOTS +: FILL_SLOTS] <= select_next[bank];
    end
  end

  // WRITTEN WEIGHT BEATS
  // Beats retire in fill order, so one position tells which groups are in
  // the banks: every beat before (mark_block, mark_lane, mark_beats).
  logic [BLOCK_BITS-1:0] mark_block;
  logic [LANE_BITS-1:0]  mark_lane;
  logic [3:0]            mark_beats;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mark_block <= '0;
      mark_lane <= '0;
      mark_beats <= '0;
    end else if (head_retire && entry_block_last[fill_head]) begin
      mark_block <= entry_block[fill_head] + 1'b1;
      mark_lane <= '0;
      mark_beats <= '0;
    end else if (head_retire && entry_beat[fill_head] == 4'd15) begin
      mark_block <= entry_block[fill_head];
      mark_lane <= entry_lane[fill_head] + 1'b1;
      mark_beats <= '0;
    end else if (head_retire) begin
      mark_block <= entry_block[fill_head];
      mark_lane <= entry_lane[fill_head];
      mark_beats <= entry_beat[fill_head] + 1'b1;
    end
  end

  assign weights_ready = mark_block != candidate_block || (mark_lane == candidate_last_lane && mark_beats > candidate_beat);

  // SCALE STAGING
  // The scale beat shifts out one 64-bit word per store write, lowest first.
  logic [FILL_BEAT_BITS-1:0] staging_data;
  logic [3:0]                staging_left;
  logic [2:0]                staging_slot;
  logic [LANE_BITS-1:0]      staging_lane;
  logic [2:0]                staging_word;
  logic                      staging_row_last;
  logic                      staging_shift;
  logic                      staging_clock;

  assign staging_free = staging_left == 4'd0;
  assign scale_write_request = !staging_free;
  assign scale_write_address = {staging_slot, staging_lane, staging_word};
  assign scale_write_data = staging_data[SCALE_WORD_BITS-1:0];
  assign scale_write_mark_upper = staging_row_last;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      staging_left <= '0;
      staging_shift <= 1'b0;
    end else begin
      staging_shift <= scale_write_grant;
      if (staging_load) begin
        staging_left <= 4'(SCALE_WORDS_PER_ROW);
      end else if (scale_write_grant) begin
        staging_left <= staging_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staging_load) begin
      staging_slot <= head_info.block[2:0];
      staging_lane <= head_info.lane;
      staging_word <= '0;
      staging_row_last <= head_info.row_last;
    end else if (scale_write_grant) begin
      staging_word <= staging_word + 1'b1;
    end
  end

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load || staging_shift),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (staging_load) begin
      staging_data <= head_info.zero ? '0 : skid_a_data;
    end else begin
      staging_data <= staging_data >> SCALE_WORD_BITS;
    end
  end

  // CHECKS
  // A step may only read groups that left the fill buffer. Within the block
  // that the counters are placing, the beat at the counters and every later
  // beat of that row are still unwritten.
  logic unwritten_group;

  always_comb begin
    unwritten_group = 1'b0;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_block[entry] == issue_block && entry_beat[entry] == issue_column[5:2] && entry_pending[entry][issue_column[1:0]]) begin
        unwritten_group = 1'b1;
      end
    end
    if ((fill_state == FILL_TAKE || fill_state == FILL_PAD) && row_block == issue_block && (head_info.scale || head_info.beat <= issue_column[5:2])) begin
      unwritten_group = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      write_read_collision: assert ((bank_read_next & write_next) == '0);
      step_before_groups: assert (!issue_valid || !unwritten_group);
      staging_overrun: assert (!scale_write_grant || !staging_free);
    end
  end

endmodule
