// Row results of a finished block, one lane a cycle, with the gated merge of merged-down rows.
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

  // TOP ACCUMULATOR HOLD
  // The next block may restart acc_top in the very next cycle, so every
  // lane's acc_top is copied here. acc_second is read in place, because it
  // restarts only at column 32.
  logic        hold_clk;
  logic [31:0] hold_top [LANES];

  clock_gate u_hold_gate (.clk(clk), .enable(block_done), .test_enable(scan_en), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < LANES; i++) begin
      hold_top[i] <= lane_top[32*i +: 32];
    end
  end

  // LANE SCAN
  logic                 scanning;
  logic [LANE_BITS-1:0] scan_lane;
  logic                 scan_take;
  logic                 scan_down;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scanning <= 1'b0;
      scan_lane <= '0;
    end else if (block_done) begin
      scanning <= 1'b1;
      scan_lane <= '0;
    end else if (scanning) begin
      scanning <= scan_lane != LANE_BITS'(LANES - 1);
      scan_lane <= scan_lane + 1'b1;
    end
  end

  assign scan_take = scanning && block_active[scan_lane];
  assign scan_down = block_kind == KIND_DOWN;

  // SELECT STAGE
  logic        select_clk;
  logic        select_valid;
  logic [31:0] select_top;
  logic [31:0] select_second;
  logic [8:0]  select_top_gate;
  logic [8:0]  select_second_gate;
  logic [3:0]  select_row;
  logic        select_pass_last;
  logic        select_block_end;
  logic        select_router;

  clock_gate u_select_gate (.clk(clk), .enable(scan_take), .test_enable(scan_en), .gated_clk(select_clk));

  // Up and router rows go through the same datapath with g1 = 1.0 and g2 = 0,
  // which returns acc_top unchanged.
  always_ff @(posedge select_clk) begin
    select_top <= hold_top[scan_lane];
    select_second <= scan_down ? lane_second[32*scan_lane +: 32] : '0;
    select_top_gate <= scan_down ? top_gate : 9'd256;
    select_second_gate <= scan_down ? second_gate : 9'd0;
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

  // PRODUCT STAGE
  // Each gate is split into its low four and high five bits, so that no
  // product needs a carry chain wider than 38 bits in one cycle.
  logic               product_clk;
  logic               product_valid;
  logic signed [36:0] product_top_low;
  logic signed [37:0] product_top_high;
  logic signed [36:0] product_second_low;
  logic signed [37:0] product_second_high;
  logic [1:0]         product_position;
  logic               product_pass_last;
  logic               product_block_end;
  logic               product_router;

  clock_gate u_product_gate (.clk(clk), .enable(select_valid), .test_enable(scan_en), .gated_clk(product_clk));

  always_ff @(posedge product_clk) begin
    product_top_low <= 37'($signed(select_top) * $signed({1'b0, select_top_gate[3:0]}));
    product_top_high <= 38'($signed(select_top) * $signed({1'b0, select_top_gate[8:4]}));
    product_second_low <= 37'($signed(select_second) * $signed({1'b0, select_second_gate[3:0]}));
    product_second_high <= 38'($signed(select_second) * $signed({1'b0, select_second_gate[8:4]}));
    product_position <= select_row[1:0];
    product_pass_last <= select_pass_last;
    product_block_end <= select_block_end;
    product_router <= select_router;
  end

  // SUM STAGE
  logic               sum_clk;
  logic               sum_valid;
  logic signed [41:0] merged;
  logic [1:0]         sum_position;
  logic               sum_pass_last;
  logic               sum_block_end;
  logic               sum_router;

  clock_gate u_sum_gate (.clk(clk), .enable(product_valid), .test_enable(scan_en), .gated_clk(sum_clk));

  always_ff @(posedge sum_clk) begin
    merged <= 42'(product_top_low) + (42'(product_top_high) <<< 4)
            + 42'(product_second_low) + (42'(product_second_high) <<< 4);
    sum_position <= product_position;
    sum_pass_last <= product_pass_last;
    sum_block_end <= product_block_end;
    sum_router <= product_router;
  end

  // ROUND AND SATURATE
  // Round half to even at bit 8: up when the fraction is above one half, or
  // exactly one half with an odd quotient.
  logic signed [33:0] quotient;
  logic               round_up;
  logic signed [33:0] rounded;

  assign quotient = merged[41:8];
  assign round_up = merged[7] && (merged[8] || merged[6:0] != '0);
  assign rounded = quotient + 34'(round_up);

  always_comb begin
    if (rounded > 34'sh0_7fff_ffff) begin
      word_data = 32'h7fff_ffff;
    end else if (rounded < -34'sh0_8000_0000) begin
      word_data = 32'h8000_0000;
    end else begin
      word_data = rounded[31:0];
    end
  end

  assign word_valid = sum_valid;
  assign word_position = sum_position;
  assign word_pass_last = sum_pass_last;
  assign word_block_end = sum_block_end;
  assign word_router = sum_router;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      select_valid <= scan_take;
      product_valid <= select_valid;
      sum_valid <= product_valid;
    end
  end

endmodule
