// One lane: group dot product, scaling and the row accumulators.
module hortator_lane (
  input  logic         clk,
  input  logic         scan_en,

  // READ STAGE
  input  logic         read_enable,          // step for this lane in the Read stage
  input  logic [127:0] read_weights,
  input  logic [255:0] read_activations,
  input  logic [7:0]   read_scale,

  // STAGE VALIDS
  input  logic         operand_valid,
  input  logic         pair_valid,
  input  logic         group_valid,
  input  logic         scaled_valid,
  input  logic         accumulate_start,     // first column of this accumulator
  input  logic         accumulate_second,    // columns 32 to 63 of a merged-down row

  // ACCUMULATORS
  output logic [31:0]  acc_top,
  output logic [31:0]  acc_second
);

  // Booth radix-4 row of one weight digit, before the +1 of a negative digit
  function automatic logic signed [9:0] booth_row(input logic [2:0] code, input logic signed [7:0] activation);
    logic signed [9:0] magnitude;
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = 10'(activation);
      3'b011, 3'b100: magnitude = 10'(activation) <<< 1;
      default: magnitude = '0;
    endcase
    booth_row = booth_negative(code) ? ~magnitude : magnitude;
  endfunction

  function automatic logic booth_negative(input logic [2:0] code);
    booth_negative = code[2] & ~(code[1] & code[0]);
  endfunction

  // CLOCK GATES
  logic operand_clk;
  logic pair_clk;
  logic group_clk;
  logic scaled_clk;
  logic top_clk;
  logic second_clk;

  clock_gate u_operand_gate (.clk(clk), .enable(read_enable), .test_enable(scan_en), .gated_clk(operand_clk));
  clock_gate u_pair_gate (.clk(clk), .enable(operand_valid), .test_enable(scan_en), .gated_clk(pair_clk));
  clock_gate u_group_gate (.clk(clk), .enable(pair_valid), .test_enable(scan_en), .gated_clk(group_clk));
  clock_gate u_scaled_gate (.clk(clk), .enable(group_valid), .test_enable(scan_en), .gated_clk(scaled_clk));
  clock_gate u_top_gate (.clk(clk), .enable(scaled_valid & ~accumulate_second), .test_enable(scan_en), .gated_clk(top_clk));
  clock_gate u_second_gate (.clk(clk), .enable(scaled_valid & accumulate_second), .test_enable(scan_en), .gated_clk(second_clk));

  // OPERAND AND ACTIVATION REGISTERS
  logic [127:0] weights;
  logic [255:0] activations;
  logic [7:0]   operand_scale;

  always_ff @(posedge operand_clk) begin
    weights <= read_weights;
    activations <= read_activations;
    operand_scale <= read_scale;
  end

  // MULTIPLY STAGE
  // Each pair sum adds the two Booth rows of two weights. The +1 of every
  // negative row is collected into one small extra operand.
  logic signed [12:0] pair_next [16];
  logic signed [12:0] pair_sum [16];
  logic [7:0]         pair_scale;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [2:0] even_low;
      logic [2:0] even_high;
      logic [2:0] odd_low;
      logic [2:0] odd_high;
      logic [7:0] even_activation;
      logic [7:0] odd_activation;
      logic [3:0] negative_ones;

      even_low = {weights[8*p+1], weights[8*p], 1'b0};
      even_high = weights[8*p+1 +: 3];
      odd_low = {weights[8*p+5], weights[8*p+4], 1'b0};
      odd_high = weights[8*p+5 +: 3];
      even_activation = activations[16*p +: 8];
      odd_activation = activations[16*p+8 +: 8];
      negative_ones[0] = booth_negative(even_low) ^ booth_negative(odd_low);
      negative_ones[1] = booth_negative(even_low) & booth_negative(odd_low);
      negative_ones[2] = booth_negative(even_high) ^ booth_negative(odd_high);
      negative_ones[3] = booth_negative(even_high) & booth_negative(odd_high);

      pair_next[p] = 13'(booth_row(even_low, even_activation))
                   + (13'(booth_row(even_high, even_activation)) <<< 2)
                   + 13'(booth_row(odd_low, odd_activation))
                   + (13'(booth_row(odd_high, odd_activation)) <<< 2)
                   + 13'(negative_ones);
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 16; p++) begin
      pair_sum[p] <= pair_next[p];
    end
    pair_scale <= operand_scale;
  end

  // SUM STAGE
  // One 16-operand sum lets synthesis build a single carry-save tree with one
  // carry-propagate adder at its end.
  logic signed [16:0] group_sum;
  logic [7:0]         group_scale;

  always_ff @(posedge group_clk) begin
    group_sum <= 17'(pair_sum[0]) + 17'(pair_sum[1]) + 17'(pair_sum[2]) + 17'(pair_sum[3])
               + 17'(pair_sum[4]) + 17'(pair_sum[5]) + 17'(pair_sum[6]) + 17'(pair_sum[7])
               + 17'(pair_sum[8]) + 17'(pair_sum[9]) + 17'(pair_sum[10]) + 17'(pair_sum[11])
               + 17'(pair_sum[12]) + 17'(pair_sum[13]) + 17'(pair_sum[14]) + 17'(pair_sum[15]);
    group_scale <= pair_scale;
  end

  // SCALE STAGE
  logic signed [24:0] scaled;

  always_ff @(posedge scaled_clk) begin
    scaled <= 25'(group_sum * $signed({1'b0, group_scale}));
  end

  // ACCUMULATE STAGE
  logic [31:0] accumulate_base;
  logic [31:0] accumulate_sum;

  always_comb begin
    if (accumulate_start) begin
      accumulate_base = '0;
    end else if (accumulate_second) begin
      accumulate_base = acc_second;
    end else begin
      accumulate_base = acc_top;
    end
    accumulate_sum = accumulate_base + 32'(scaled);
  end

  always_ff @(posedge top_clk) begin
    acc_top <= accumulate_sum;
  end

  always_ff @(posedge second_clk) begin
    acc_second <= accumulate_sum;
  end

endmodule
