// Two-flop synchroniser for one level signal.
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
