// Core-domain registers and the receiving side of the APB handshake.
module hortator_registers
  import hortator_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // APB REQUEST FROM THE PCLK DOMAIN
  input  logic        apb_request,
  input  logic        apb_write,
  input  logic [9:0]  apb_word_address,
  // No register has a bit at 15:9 or 31:25.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,

  // EVENTS FROM THE FRONT END
  input  logic        fill_error_event,
  input  logic        act_error_event,
  input  logic        rejected_event,

  // TO hortator_compute
  output logic [4:0]  gate_shift,
  output logic        gate_write_enable,
  output logic [6:0]  gate_write_index,
  output logic [17:0] gate_write_data,
  output logic [6:0]  gate_read_index,
  input  logic [17:0] gate_read_data
);

  localparam logic [9:0] WORD_CAPABILITY = 10'(ADDR_CAPABILITY >> 2);
  localparam logic [9:0] WORD_CONTROL = 10'(ADDR_CONTROL >> 2);
  localparam logic [9:0] WORD_STATUS = 10'(ADDR_STATUS >> 2);
  localparam logic [2:0] WORD_GATE_PAGE = 3'(ADDR_GATE_BASE >> 9);

  // REQUEST EDGE
  // The last request level is reset high, so a request that is already high
  // when the core leaves reset is never acted on. The APB side ends that
  // access with an error and raises a new request for the next one.
  logic request_synced;
  logic request_seen;
  logic request_rise;

  sync_cell u_request_sync (.clk(clk), .data_in(apb_request), .data_out(request_synced));

  assign request_rise = request_synced && !request_seen;

  // DECODE
  logic select_control;
  logic select_status;
  logic select_gate;
  logic write_control;
  logic write_status;

  assign select_control = apb_word_address == WORD_CONTROL;
  assign select_status = apb_word_address == WORD_STATUS;
  assign select_gate = apb_word_address[9:7] == WORD_GATE_PAGE;
  assign write_control = request_rise && apb_write && select_control;
  assign write_status = request_rise && apb_write && select_status;

  // HANDSHAKE, CONTROL AND STATUS
  logic [2:0] status;
  logic [2:0] status_events;

  assign status_events = {rejected_event, act_error_event, fill_error_event};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_seen <= 1'b1;
      core_acknowledge <= 1'b0;
      gate_shift <= '0;
      status <= '0;
    end else begin
      request_seen <= request_synced;
      if (request_rise) begin
        core_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        core_acknowledge <= 1'b0;
      end
      if (write_control) begin
        gate_shift <= apb_write_data[4:0];
      end
      if (write_status) begin
        status <= (status & ~apb_write_data[2:0]) | status_events;
      end else begin
        status <= status | status_events;
      end
    end
  end

  // GATE TABLE ACCESS
  assign gate_write_enable = request_rise && apb_write && select_gate;
  assign gate_write_index = apb_word_address[6:0];
  assign gate_write_data = {apb_write_data[24:16], apb_write_data[8:0]};
  assign gate_read_index = apb_word_address[6:0];

  // READ DATA
  // Captured once at the request edge and held while the acknowledge is high.
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (apb_word_address == WORD_CAPABILITY) begin
      read_value[3:0] = 4'(LANES);
      read_value[11:8] = VERSION;
    end
    if (select_control) begin
      read_value[4:0] = gate_shift;
    end
    if (select_status) begin
      read_value[2:0] = status;
    end
    if (select_gate) begin
      read_value[8:0] = gate_read_data[8:0];
      read_value[24:16] = gate_read_data[17:9];
    end
  end

  clock_gate u_read_gate (.clk(clk), .enable(request_rise && !apb_write), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
