// Reset synchroniser: asserts asynchronously, releases after two clock edges.
module reset_sync #(
  parameter int COPIES = 1              // synchronisers, one for each group of loads
) (
  input  logic              clk,
  input  logic              async_reset_n,
  output logic [COPIES-1:0] sync_reset_n
);

  // Each copy is a whole synchroniser of its own, so that a first stage
  // feeds its own second stage and nothing else. Copies release at the same
  // edge or one edge apart. As bits of one register with the same input,
  // synthesis kept a single flop for all of them, so each stage is a
  // register of its own.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge async_reset_n) begin
      if (!async_reset_n) begin
        first_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
      end
    end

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
