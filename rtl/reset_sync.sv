// Reset synchroniser: asserts asynchronously, releases after two clock edges.
module reset_sync #(
  parameter int COPIES = 1              // second stages, one for each group of loads
) (
  input  logic              clk,
  input  logic              async_reset_n,
  output logic [COPIES-1:0] sync_reset_n
);

  logic              first_stage;
  logic [COPIES-1:0] second_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= '0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= {COPIES{first_stage}};
    end
  end

  assign sync_reset_n = second_stage;

endmodule
