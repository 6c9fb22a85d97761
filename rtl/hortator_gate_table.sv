// Gate table of 128 entries in flops, one write port and two read ports.
module hortator_gate_table (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [17:0] write_data,

  // READ PORTS
  input  logic        lookup_capture,   // samples the table for lookup_index
  input  logic [6:0]  lookup_index,
  output logic [17:0] lookup_data,      // valid in the cycle after the capture
  input  logic [6:0]  read_index,
  output logic [17:0] read_data
);

  localparam int ENTRIES = 128;

  // Every entry has its own clock gate, which acts as its write enable. The
  // kit's flops have no enable pin, so a gate shared by a row of entries
  // would need a hold multiplexer on each of the 2,304 bits.
  logic [17:0] entries [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [17:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 7'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[e] = value;
  end

  // TWO-CYCLE LOOKUP
  // The lookup is split after a 16:1 read in each row of 16 entries, so the
  // capture register holds one candidate per row and the row number.
  localparam int ROWS = 8;

  logic        capture_clk;
  logic [17:0] row_candidate [ROWS];
  logic [2:0]  lookup_row;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (lookup_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      row_candidate[row] <= entries[{3'(row), lookup_index[3:0]}];
    end
    lookup_row <= lookup_index[6:4];
  end

  assign lookup_data = row_candidate[lookup_row];
  assign read_data = entries[read_index];

endmodule
