// Read crossbar from the eight weight banks to the lane operand inputs.
module hortator_read_crossbar
  import hortator_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic [LANES*BANKS-1:0]        select_next,
  input  logic [BANKS*GROUP_BITS-1:0]   bank_read_data,
  output logic [LANES*GROUP_BITS-1:0]   lane_weights
);

  // The selects are flops so that only the multiplexer sits between the
  // bank outputs and the lane operand registers.
  logic [LANES*BANKS-1:0] select;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  always_comb begin
    lane_weights = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (select[lane * BANKS + bank]) begin
          lane_weights[lane * GROUP_BITS +: GROUP_BITS] = lane_weights[lane * GROUP_BITS +: GROUP_BITS] | bank_read_data[bank * GROUP_BITS +: GROUP_BITS];
        end
      end
    end
  end

endmodule
