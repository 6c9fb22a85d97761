// Reset synchroniser: asserts asynchronously, releases after two clock edges.
module reset_sync #(
  parameter int COPIES = 1              // second stages, one for each group of loads
) (
  input  logic              clk,
  input  logic              async_reset_n,
  output logic [COPIES-1:0] sync_reset_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // Each copy is a register of its own. As bits of one register with the
  // same input, synthesis kept a single flop for all of them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic second_stage;

    always_ff @(posedge clk or negedge async_reset_n) begin
      if (!async_reset_n) begin
        second_stage <= 1'b0;
      end else begin
        second_stage <= first_stage;
      end
    end

    assign sync_reset_n[copy] = second_stage;
  end

endmodule
