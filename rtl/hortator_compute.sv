// Compute back end: lanes, gating, merge and the result stream.
module hortator_compute
  import hortator_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // READ STAGE FROM THE FRONT END
  input  logic                    read_valid,
  input  logic [LANES-1:0]        read_lane_active,
  input  logic [LANES*128-1:0]    read_weights,
  input  logic [255:0]            read_activations,
  input  logic [LANES*8-1:0]      read_scales,
  input  logic [5:0]              read_column,
  input  logic [1:0]              read_kind,
  // Only the low four row bits are used, to number experts and to place words in a beat.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]             read_row_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    read_pass_last,

  // RESULT CREDITS
  output logic                    result_credit,

  // PASS COMPLETION
  output logic                    pass_done,
  output logic [3:0]              pass_top_expert,
  output logic [3:0]              pass_second_expert,
  output logic [8:0]              pass_top_gate,
  output logic [8:0]              pass_second_gate,

  // CONFIGURATION
  input  logic [4:0]              gate_shift,
  input  logic                    gate_write_enable,
  input  logic [6:0]              gate_write_index,
  input  logic [17:0]             gate_write_data,
  input  logic [6:0]              gate_read_index,
  output logic [17:0]             gate_read_data,

  // RESULT STREAM
  output logic                    res_tvalid,
  input  logic                    res_tready,
  output logic [127:0]            res_tdata,
  output logic                    res_tlast
);

  // STEP DECODE
  // Up and router rows accumulate all 64 columns into acc_top. Merged-down
  // rows restart in acc_second at column 32.
  logic read_down;
  logic read_start;
  logic read_second;
  logic read_final;

  assign read_down = read_kind == KIND_DOWN;
  assign read_start = read_column[4:0] == 5'd0 && (!read_column[5] || read_down);
  assign read_second = read_column[5] && read_down;
  assign read_final = read_column == 6'd63;

  // STEP PIPELINE
  logic [LANES-1:0] operand_valid;
  logic [LANES-1:0] pair_valid;
  logic [LANES-1:0] group_valid;
  logic [LANES-1:0] scaled_valid;
  logic [2:0]       step_start;                 // operand, pair, group
  logic [2:0]       step_second;
  logic [2:0]       step_final;
  logic             scaled_start;
  logic             scaled_second;
  logic             scaled_final;
  logic             block_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      operand_valid <= '0;
      pair_valid <= '0;
      group_valid <= '0;
      scaled_valid <= '0;
      block_done <= 1'b0;
    end else begin
      operand_valid <= read_valid ? read_lane_active : '0;
      pair_valid <= operand_valid;
      group_valid <= pair_valid;
      scaled_valid <= group_valid;
      block_done <= scaled_valid != '0 && scaled_final;
    end
  end

  always_ff @(posedge clk) begin
    step_start <= {step_start[1:0], read_start};
    step_second <= {step_second[1:0], read_second};
    step_final <= {step_final[1:0], read_final};
    scaled_start <= step_start[2];
    scaled_second <= step_second[2];
    scaled_final <= step_final[2];
  end

  // LANES
  logic [LANES*32-1:0] lane_top;
  logic [LANES*32-1:0] lane_second;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hortator_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_enable       (read_valid && read_lane_active[i]),
      .read_weights      (read_weights[128*i +: 128]),
      .read_activations  (read_activations),
      .read_scale        (read_scales[8*i +: 8]),
      .operand_valid     (operand_valid[i]),
      .pair_valid        (pair_valid[i]),
      .group_valid       (group_valid[i]),
      .scaled_valid      (scaled_valid[i]),
      .accumulate_start  (scaled_start),
      .accumulate_second (scaled_second),
      .acc_top           (lane_top[32*i +: 32]),
      .acc_second        (lane_second[32*i +: 32])
    );
  end

  // MERGE
  logic        score_valid;
  logic [31:0] score;
  logic [3:0]  score_expert;
  logic        score_first;
  logic        score_last;
  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  word_position;
  logic        word_pass_last;
  logic        word_block_end;
  logic        word_router;
  logic [8:0]  top_gate;
  logic [8:0]  second_gate;

  hortator_merge u_merge (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .block_last_step  (read_valid && read_final),
    .read_kind        (read_kind),
    .read_row         (read_row_base[3:0]),
    .read_pass_last   (read_pass_last),
    .read_lane_active (read_lane_active),
    .block_done       (block_done),
    .lane_top         (lane_top),
    .lane_second      (lane_second),
    .top_gate         (top_gate),
    .second_gate      (second_gate),
    .score_valid      (score_valid),
    .score            (score),
    .score_expert     (score_expert),
    .score_first      (score_first),
    .score_last       (score_last),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_position    (word_position),
    .word_pass_last   (word_pass_last),
    .word_block_end   (word_block_end),
    .word_router      (word_router)
  );

  // GATING
  logic        lookup_capture;
  logic [6:0]  lookup_index;
  logic [17:0] lookup_data;
  logic        lookup_busy;
  logic        answer_taken;
  logic [3:0]  answer_top_expert;
  logic [3:0]  answer_second_expert;
  logic [8:0]  answer_top_gate;
  logic [8:0]  answer_second_gate;

  hortator_gating u_gating (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .score_valid    (score_valid),
    .score          (score),
    .score_expert   (score_expert),
    .score_first    (score_first),
    .score_last     (score_last),
    .gate_shift     (gate_shift),
    .lookup_capture (lookup_capture),
    .lookup_index   (lookup_index),
    .lookup_data    (lookup_data),
    .top_gate             (top_gate),
    .second_gate          (second_gate),
    .lookup_busy          (lookup_busy),
    .answer_taken         (answer_taken),
    .answer_top_expert    (answer_top_expert),
    .answer_second_expert (answer_second_expert),
    .answer_top_gate      (answer_top_gate),
    .answer_second_gate   (answer_second_gate)
  );

  hortator_gate_table u_gate_table (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (gate_write_enable),
    .write_index    (gate_write_index),
    .write_data     (gate_write_data),
    .lookup_capture (lookup_capture),
    .lookup_index   (lookup_index),
    .lookup_data    (lookup_data),
    .read_index     (gate_read_index),
    .read_data      (gate_read_data)
  );

  // RESULT BUFFER
  hortator_result_buffer u_result_buffer (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_position      (word_position),
    .word_pass_last     (word_pass_last),
    .word_block_end     (word_block_end),
    .word_router        (word_router),
    .lookup_busy        (lookup_busy),
    .answer_taken       (answer_taken),
    .top_expert         (answer_top_expert),
    .second_expert      (answer_second_expert),
    .top_gate           (answer_top_gate),
    .second_gate        (answer_second_gate),
    .result_credit      (result_credit),
    .pass_done          (pass_done),
    .pass_top_expert    (pass_top_expert),
    .pass_second_expert (pass_second_expert),
    .pass_top_gate      (pass_top_gate),
    .pass_second_gate   (pass_second_gate),
    .res_tvalid         (res_tvalid),
    .res_tready         (res_tready),
    .res_tdata          (res_tdata),
    .res_tlast          (res_tlast)
  );

endmodule
