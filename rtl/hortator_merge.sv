// Row results of a finished block, one lane at a time, with the gated merge of merged-down rows.
module hortator_merge
  import hortator_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               scan_en,

  // BLOCK FIELDS AT THE READ STAGE OF COLUMN 63
  input  logic               block_last_step,
  input  logic [1:0]         read_kind,
  input  logic [3:0]         read_row,
  input  logic               read_pass_last,
  input  logic [LANES-1:0]   read_lane_active,

  // FINAL ACCUMULATORS
  input  logic               block_done,         // the lanes hold the block's final accumulators
  input  logic [LANES*32-1:0] lane_top,
  input  logic [LANES*32-1:0] lane_second,

  // KEPT GATES
  input  logic [8:0]         top_gate,
  input  logic [8:0]         second_gate,

  // ROUTER SCORES TO GATING
  output logic               score_valid,
  output logic [31:0]        score,
  output logic [3:0]         score_expert,
  output logic               score_first,
  output logic               score_last,

  // RESULT WORDS
  output logic               word_valid,
  output logic [31:0]        word_data,
  output logic [1:0]         word_position,     // word within its beat
  output logic               word_pass_last,
  output logic               word_block_end,
  output logic               word_router
);

  // BLOCK FIELDS
  logic               block_clk;
  logic [1:0]         block_kind;
  logic [3:0]         block_row;
  logic               block_pass_last;
  logic [LANES-1:0]   block_active;
  logic [LANES-1:0]   block_final_lane;

  clock_gate u_block_gate (.clk(clk), .enable(block_last_step), .test_enable(scan_en), .gated_clk(block_clk));

  always_ff @(posedge block_clk) begin
    block_kind <= read_kind;
    block_row <= read_row;
    block_pass_last <= read_pass_last;
    block_active <= read_lane_active;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      block_final_lane[i] = block_active[i] && (block_active >> (i + 1)) == '0;
    end
  end

  // ACCUMULATOR HOLD
  // The next block may restart acc_top in the very next cycle, so both
  // accumulators of every lane are copied here when a block ends.
  logic        hold_clk;
  logic [31:0] hold_top [LANES];
  logic [31:0] hold_second [LANES];

  clock_gate u_hold_gate (.clk(clk), .enable(block_done), .test_enable(scan_en), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < LANES; i++) begin
      hold_top[i] <= lane_top[32*i +: 32];
      hold_second[i] <= lane_second[32*i +: 32];
    end
  end

  // LANE SCAN
  // Each lane takes ROW_CYCLES cycles: one to select its row, one for each
  // gate bit and one to round. A block thus needs 44 cycles at most, against
  // at least 64 between two blocks.
  localparam int ROW_CYCLES = 11;
  localparam logic [3:0] LAST_BIT_STEP = 4'd9;

  logic                 scanning;
  logic [LANE_BITS-1:0] scan_lane;
  logic [3:0]           scan_step;
  logic                 scan_take;
  logic                 scan_down;
  logic                 row_active;
  logic                 row_rounding;
  logic                 select_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scanning <= 1'b0;
      scan_lane <= '0;
      scan_step <= '0;
      row_active <= 1'b0;
      row_rounding <= 1'b0;
      word_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      if (block_done) begin
        scanning <= 1'b1;
        scan_lane <= '0;
        scan_step <= '0;
      end else if (scanning) begin
        if (scan_step == 4'(ROW_CYCLES - 1)) begin
          scanning <= scan_lane != LANE_BITS'(LANES - 1);
          scan_lane <= scan_lane + 1'b1;
          scan_step <= '0;
        end else begin
          scan_step <= scan_step + 1'b1;
        end
      end
      if (scan_take) begin
        row_active <= 1'b1;
      end else if (scan_step == LAST_BIT_STEP) begin
        row_active <= 1'b0;
      end
      row_rounding <= row_active && scan_step == LAST_BIT_STEP;
      word_valid <= row_rounding;
      select_valid <= scan_take;
    end
  end

  assign scan_take = scanning && scan_step == '0 && block_active[scan_lane];
  assign scan_down = block_kind == KIND_DOWN;

  // SELECT STAGE
  logic        select_clk;
  logic [31:0] select_top;
  logic [31:0] select_second;
  logic [3:0]  select_row;
  logic        select_pass_last;
  logic        select_block_end;
  logic        select_router;

  clock_gate u_select_gate (.clk(clk), .enable(scan_take), .test_enable(scan_en), .gated_clk(select_clk));

  always_ff @(posedge select_clk) begin
    select_top <= hold_top[scan_lane];
    select_second <= scan_down ? hold_second[scan_lane] : '0;
    select_row <= block_row + 4'(scan_lane);
    select_pass_last <= block_pass_last && block_final_lane[scan_lane];
    select_block_end <= block_final_lane[scan_lane];
    select_router <= block_kind == KIND_ROUTER;
  end

  assign score_valid = select_valid && select_router;
  assign score = select_top;
  assign score_expert = select_row;
  assign score_first = select_row == 4'd0;
  assign score_last = select_pass_last;

  // GATED SUM, ONE GATE BIT A CYCLE
  // merged = g1 x acc_top + g2 x acc_second, built most significant gate bit
  // first. Up and router rows use g1 = 1.0 and g2 = 0, which returns acc_top
  // unchanged.
  logic               digits_clk;
  logic               merge_clk;
  logic [8:0]         top_digits;
  logic [8:0]         second_digits;
  logic signed [41:0] merged;

  clock_gate u_digits_gate (.clk(clk), .enable(scan_take || row_active), .test_enable(scan_en), .gated_clk(digits_clk));
  clock_gate u_merge_gate (.clk(clk), .enable(row_active), .test_enable(scan_en), .gated_clk(merge_clk));

  always_ff @(posedge digits_clk) begin
    if (scan_take) begin
      top_digits <= scan_down ? top_gate : 9'd256;
      second_digits <= scan_down ? second_gate : 9'd0;
    end else begin
      top_digits <= top_digits << 1;
      second_digits <= second_digits << 1;
    end
  end

  // The first bit starts from zero: select_valid is high only in that cycle.
  always_ff @(posedge merge_clk) begin
    merged <= (select_valid ? 42'sd0 : merged <<< 1)
            + (top_digits[8] ? 42'($signed(select_top)) : 42'sd0)
            + (second_digits[8] ? 42'($signed(select_second)) : 42'sd0);
  end

  // ROUND AND SATURATE
  // Round half to even at bit 8: up when the fraction is above one half, or
  // exactly one half with an odd quotient. The select registers still hold
  // the row in the cycle after, when the word leaves.
  logic               word_clk;
  logic signed [33:0] quotient;
  logic               round_up;
  logic signed [33:0] rounded;

  assign quotient = merged[41:8];
  assign round_up = merged[7] && (merged[8] || merged[6:0] != '0);
  assign rounded = quotient + 34'(round_up);

  clock_gate u_word_gate (.clk(clk), .enable(row_rounding), .test_enable(scan_en), .gated_clk(word_clk));

  always_ff @(posedge word_clk) begin
    if (rounded > 34'sh0_7fff_ffff) begin
      word_data <= 32'h7fff_ffff;
    end else if (rounded < -34'sh0_8000_0000) begin
      word_data <= 32'h8000_0000;
    end else begin
      word_data <= rounded[31:0];
    end
  end

  assign word_position = select_row[1:0];
  assign word_pass_last = select_pass_last;
  assign word_block_end = select_block_end;
  assign word_router = select_router;

endmodule
