// Hortator-MOE mixture-of-experts W4A8 GEMV engine.
module hortator
  import hortator_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // COMMAND AND RESPONSE
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [63:0]               cmd_data,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [31:0]               rsp_data,

  // FILL STREAM
  input  logic                      fill_tvalid,
  output logic                      fill_tready,
  input  logic [FILL_BEAT_BITS-1:0] fill_tdata,
  input  logic                      fill_tlast,

  // ACTIVATION STREAM
  input  logic                      act_tvalid,
  output logic                      act_tready,
  input  logic [ACT_WORD_BITS-1:0]  act_tdata,
  input  logic                      act_tlast,

  // RESULT STREAM
  output logic                      res_tvalid,
  input  logic                      res_tready,
  output logic [127:0]              res_tdata,
  output logic                      res_tlast,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // CORE RESET
  // Copy 0 of the synchroniser's second stage resets the core. Copies 1 to 5
  // each gate one handshake output, so that each can be placed at its own
  // pin: one flop for all five, placed anywhere, missed the output budgets.
  localparam int PORT_RELEASES = 5;

  logic [PORT_RELEASES:0] core_release_n;
  logic                   core_reset_n;

  reset_sync #(.COPIES(PORT_RELEASES + 1)) u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_release_n)
  );

  assign core_reset_n = core_release_n[0];

  // The chains are stitched in the netlist, so the scan inputs have no
  // load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // HANDSHAKE OUTPUTS
  // Each output's own flop is cleared synchronously by the core reset, and
  // is still high at the first edge after a reset pulse that ends between
  // two edges. The synchroniser's copies clear as rst_n falls and stay low
  // until the core is released, so no transfer completes in between.
  logic cmd_ready_core;
  logic rsp_valid_core;
  logic fill_tready_core;
  logic act_tready_core;
  logic res_tvalid_core;

  assign cmd_ready = cmd_ready_core && core_release_n[1];
  assign rsp_valid = rsp_valid_core && core_release_n[2];
  assign fill_tready = fill_tready_core && core_release_n[3];
  assign act_tready = act_tready_core && core_release_n[4];
  assign res_tvalid = res_tvalid_core && core_release_n[5];

  // SEQUENCER
  logic                      rejected_event;
  logic                      fill_error_event;
  logic                      act_error_event;
  logic                      fill_pass_valid;
  logic [ROW_COUNT_BITS-1:0] fill_pass_rows;
  logic [RESPONSE_BITS-1:0]  fill_pass_response;
  logic                      fill_pass_accept;
  logic                      fill_end;
  logic [RESPONSE_BITS-1:0]  fill_end_response;
  logic                      fill_end_error;
  logic                      load_request;
  logic [RESPONSE_BITS-1:0]  load_response;
  logic                      load_done;
  logic                      load_consume;
  logic                      act_end;
  logic [RESPONSE_BITS-1:0]  act_end_response;
  logic                      act_end_error;
  logic [BLOCK_BITS-1:0]     candidate_block;
  logic [5:0]                candidate_column;
  logic [LANE_BITS-1:0]      candidate_last_lane;
  logic                      weights_ready;
  logic                      scales_ready;
  logic                      issue_next;
  logic [BANKS-1:0]          bank_read_next;
  logic [7:0]                bank_read_address_next;
  logic                      issue_valid;
  logic [BLOCK_BITS-1:0]     issue_block;
  logic [5:0]                issue_column;
  logic [LANES*BANKS-1:0]    read_select_next;
  logic                      read_valid;
  logic [LANES-1:0]          read_lane_active;
  logic [LANES*GROUP_BITS-1:0] read_weights;
  logic [ACT_WORD_BITS-1:0]  read_activations;
  logic [LANES*8-1:0]        read_scales;
  logic [5:0]                read_column;
  logic [1:0]                read_kind;
  logic [10:0]               read_row_base;
  logic                      read_pass_last;
  logic                      result_credit;
  logic                      pass_done;
  logic [3:0]                pass_top_expert;
  logic [3:0]                pass_second_expert;
  logic [8:0]                pass_top_gate;
  logic [8:0]                pass_second_gate;

  hortator_sequencer u_sequencer (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready_core),
    .cmd_data               (cmd_data),
    .rsp_valid              (rsp_valid_core),
    .rsp_ready              (rsp_ready),
    .rsp_data               (rsp_data),
    .rejected_event         (rejected_event),
    .fill_pass_valid        (fill_pass_valid),
    .fill_pass_rows         (fill_pass_rows),
    .fill_pass_response     (fill_pass_response),
    .fill_pass_accept       (fill_pass_accept),
    .fill_end               (fill_end),
    .fill_end_response      (fill_end_response),
    .fill_end_error         (fill_end_error),
    .load_request           (load_request),
    .load_response          (load_response),
    .load_done              (load_done),
    .load_consume           (load_consume),
    .act_end                (act_end),
    .act_end_response       (act_end_response),
    .act_end_error          (act_end_error),
    .candidate_block        (candidate_block),
    .candidate_column       (candidate_column),
    .candidate_last_lane    (candidate_last_lane),
    .weights_ready          (weights_ready),
    .scales_ready           (scales_ready),
    .issue_next             (issue_next),
    .bank_read_next         (bank_read_next),
    .bank_read_address_next (bank_read_address_next),
    .issue_valid            (issue_valid),
    .issue_block            (issue_block),
    .issue_column           (issue_column),
    .read_select_next       (read_select_next),
    .read_valid             (read_valid),
    .read_lane_active       (read_lane_active),
    .read_column            (read_column),
    .read_kind              (read_kind),
    .read_row_base          (read_row_base),
    .read_pass_last         (read_pass_last),
    .result_credit          (result_credit),
    .pass_done              (pass_done),
    .pass_top_expert        (pass_top_expert),
    .pass_second_expert     (pass_second_expert),
    .pass_top_gate          (pass_top_gate),
    .pass_second_gate       (pass_second_gate)
  );

  // PREFETCH SCHEDULER
  logic                             scale_write_request;
  logic [7:0]                       scale_write_address;
  logic [SCALE_WORD_BITS-1:0]       scale_write_data;
  logic                             scale_write_mark_upper;
  logic                             scale_write_grant;
  logic [BANKS-1:0]                 bank_chip_enable;
  logic [BANKS-1:0]                 bank_write_enable;
  logic [BANKS*8-1:0]               bank_address;
  logic [BANKS*FILL_SLOTS-1:0]      bank_fill_select;
  logic [FILL_SLOTS*GROUP_BITS-1:0] fill_slot_data;
  logic [BANKS*GROUP_BITS-1:0]      bank_write_data;
  logic [BANKS*GROUP_BITS-1:0]      bank_read_data;

  hortator_prefetch u_prefetch (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .fill_tvalid            (fill_tvalid),
    .fill_tready            (fill_tready_core),
    .fill_tdata             (fill_tdata),
    .fill_tlast             (fill_tlast),
    .fill_error_event       (fill_error_event),
    .fill_pass_valid        (fill_pass_valid),
    .fill_pass_rows         (fill_pass_rows),
    .fill_pass_response     (fill_pass_response),
    .fill_pass_accept       (fill_pass_accept),
    .fill_end               (fill_end),
    .fill_end_response      (fill_end_response),
    .fill_end_error         (fill_end_error),
    .candidate_block        (candidate_block),
    .candidate_beat         (candidate_column[5:2]),
    .candidate_last_lane    (candidate_last_lane),
    .weights_ready          (weights_ready),
    .bank_read_next         (bank_read_next),
    .bank_read_address_next (bank_read_address_next),
    .issue_valid            (issue_valid),
    .issue_block            (issue_block),
    .issue_column           (issue_column),
    .scale_write_request    (scale_write_request),
    .scale_write_address    (scale_write_address),
    .scale_write_data       (scale_write_data),
    .scale_write_mark_upper (scale_write_mark_upper),
    .scale_write_grant      (scale_write_grant),
    .bank_chip_enable       (bank_chip_enable),
    .bank_write_enable      (bank_write_enable),
    .bank_address           (bank_address),
    .bank_fill_select       (bank_fill_select),
    .fill_slot_data         (fill_slot_data)
  );

  hortator_fill_crossbar u_fill_crossbar (
    .select          (bank_fill_select),
    .slot_data       (fill_slot_data),
    .bank_write_data (bank_write_data)
  );

  // WEIGHT BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_bank u_bank (
      .clk          (clk),
      .chip_enable  (bank_chip_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank * 8 +: 8]),
      .write_data   (bank_write_data[bank * GROUP_BITS +: GROUP_BITS]),
      .read_data    (bank_read_data[bank * GROUP_BITS +: GROUP_BITS])
    );
  end

  hortator_read_crossbar u_read_crossbar (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .select_next    (read_select_next),
    .bank_read_data (bank_read_data),
    .lane_weights   (read_weights)
  );

  // SCALES
  logic                       scale_chip_enable;
  logic                       scale_write_enable;
  logic [7:0]                 scale_address;
  logic [SCALE_WORD_BITS-1:0] scale_read_data;

  hortator_scale_reader u_scale_reader (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .write_request      (scale_write_request),
    .write_address      (scale_write_address),
    .write_mark_upper   (scale_write_mark_upper),
    .write_grant        (scale_write_grant),
    .issue_next         (issue_next),
    .candidate_slot     (candidate_block[2:0]),
    .candidate_column   (candidate_column),
    .scales_ready       (scales_ready),
    .read_scales        (read_scales),
    .scale_chip_enable  (scale_chip_enable),
    .scale_write_enable (scale_write_enable),
    .scale_address      (scale_address),
    .scale_read_data    (scale_read_data)
  );

  sram_scale u_scale_store (
    .clk          (clk),
    .chip_enable  (scale_chip_enable),
    .write_enable (scale_write_enable),
    .address      (scale_address),
    .write_data   (scale_write_data),
    .read_data    (scale_read_data)
  );

  // ACTIVATIONS
  logic                     act_chip_enable;
  logic                     act_write_enable;
  logic [5:0]               act_address;
  logic [ACT_WORD_BITS-1:0] act_write_data;

  hortator_activation u_activation (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .act_tvalid       (act_tvalid),
    .act_tready       (act_tready_core),
    .act_tdata        (act_tdata),
    .act_tlast        (act_tlast),
    .act_error_event  (act_error_event),
    .load_request     (load_request),
    .load_response    (load_response),
    .load_done        (load_done),
    .load_consume     (load_consume),
    .act_end          (act_end),
    .act_end_response (act_end_response),
    .act_end_error    (act_end_error),
    .issue_next       (issue_next),
    .candidate_column (candidate_column),
    .act_chip_enable  (act_chip_enable),
    .act_write_enable (act_write_enable),
    .act_address      (act_address),
    .act_write_data   (act_write_data)
  );

  sram_activation u_activation_store (
    .clk          (clk),
    .chip_enable  (act_chip_enable),
    .write_enable (act_write_enable),
    .address      (act_address),
    .write_data   (act_write_data),
    .read_data    (read_activations)
  );

  // COMPUTE
  logic [4:0]  gate_shift;
  logic        gate_write_enable;
  logic [6:0]  gate_write_index;
  logic [17:0] gate_write_data;
  logic [6:0]  gate_read_index;
  logic [17:0] gate_read_data;

  hortator_compute u_compute (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_lane_active   (read_lane_active),
    .read_weights       (read_weights),
    .read_activations   (read_activations),
    .read_scales        (read_scales),
    .read_column        (read_column),
    .read_kind          (read_kind),
    .read_row_base      (read_row_base),
    .read_pass_last     (read_pass_last),
    .result_credit      (result_credit),
    .pass_done          (pass_done),
    .pass_top_expert    (pass_top_expert),
    .pass_second_expert (pass_second_expert),
    .pass_top_gate      (pass_top_gate),
    .pass_second_gate   (pass_second_gate),
    .gate_shift         (gate_shift),
    .gate_write_enable  (gate_write_enable),
    .gate_write_index   (gate_write_index),
    .gate_write_data    (gate_write_data),
    .gate_read_index    (gate_read_index),
    .gate_read_data     (gate_read_data),
    .res_tvalid         (res_tvalid_core),
    .res_tready         (res_tready),
    .res_tdata          (res_tdata),
    .res_tlast          (res_tlast)
  );

  // REGISTERS AND APB
  logic        apb_request;
  logic        apb_write;
  logic [9:0]  apb_word_address;
  logic [31:0] apb_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  hortator_registers u_registers (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .apb_request       (apb_request),
    .apb_write         (apb_write),
    .apb_word_address  (apb_word_address),
    .apb_write_data    (apb_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .fill_error_event  (fill_error_event),
    .act_error_event   (act_error_event),
    .rejected_event    (rejected_event),
    .gate_shift        (gate_shift),
    .gate_write_enable (gate_write_enable),
    .gate_write_index  (gate_write_index),
    .gate_write_data   (gate_write_data),
    .gate_read_index   (gate_read_index),
    .gate_read_data    (gate_read_data)
  );

  hortator_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .rst_n            (rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_request      (apb_request),
    .apb_write        (apb_write),
    .apb_word_address (apb_word_address),
    .apb_write_data   (apb_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

endmodule
