// Reset synchroniser whose output changes only at clock edges.
module reset_sample (
  input  logic clk,
  input  logic async_reset_n,
  output logic sampled_reset_n          // falls at the first edge after the reset falls, rises two edges after it rises
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // A pulse between two edges still holds the first stage low at the next
  // edge, so the second stage is low for at least one cycle. The first
  // stage feeds the second and nothing else.
  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign sampled_reset_n = second_stage;

endmodule
