// Fill crossbar from the twelve fill buffer slots to the bank write inputs.
module hortator_fill_crossbar
  import hortator_pkg::*;
(
  input  logic [BANKS*FILL_SLOTS-1:0]      select,
  input  logic [FILL_SLOTS*GROUP_BITS-1:0] slot_data,
  output logic [BANKS*GROUP_BITS-1:0]      bank_write_data
);

  always_comb begin
    bank_write_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < FILL_SLOTS; slot++) begin
        if (select[bank * FILL_SLOTS + slot]) begin
          bank_write_data[bank * GROUP_BITS +: GROUP_BITS] = bank_write_data[bank * GROUP_BITS +: GROUP_BITS] | slot_data[slot * GROUP_BITS +: GROUP_BITS];
        end
      end
    end
  end

endmodule
