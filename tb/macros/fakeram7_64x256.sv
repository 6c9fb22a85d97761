// Behavioural model of the fakeram7_64x256 macro: one access a cycle, read data registered.
module fakeram7_64x256 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [5:0]      addr_in,
  input  logic [255:0]    wd_in,
  output logic [255:0]    rd_out
);

  logic [255:0] memory [64];

  // A write replaces the word and leaves the read data undefined, so that a
  // design which uses read data after a write fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
