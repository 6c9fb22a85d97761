// Top-two expert tracker and gate lookup of a router pass.
module hortator_gating (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // ROUTER SCORES IN ROW ORDER
  input  logic        score_valid,
  input  logic [31:0] score,
  input  logic [3:0]  score_expert,
  input  logic        score_first,          // row 0 of the pass
  input  logic        score_last,           // last row of the pass

  // LOOKUP
  input  logic [4:0]  gate_shift,
  output logic        lookup_capture,
  output logic [6:0]  lookup_index,
  input  logic [17:0] lookup_data,

  // GATES OF THE LAST LOOKUP, FOR MERGE
  output logic [8:0]  top_gate,
  output logic [8:0]  second_gate,
  output logic        lookup_busy,

  // OLDEST ANSWER NOT YET TAKEN
  input  logic        answer_taken,
  output logic [3:0]  answer_top_expert,
  output logic [3:0]  answer_second_expert,
  output logic [8:0]  answer_top_gate,
  output logic [8:0]  answer_second_gate
);

  // CONTROL
  logic difference_pending;
  logic index_pending;
  logic lookup_pending;
  logic gate_pending;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      difference_pending <= 1'b0;
      index_pending <= 1'b0;
      lookup_pending <= 1'b0;
      gate_pending <= 1'b0;
    end else begin
      difference_pending <= score_valid & score_last;
      index_pending <= difference_pending;
      lookup_pending <= index_pending;
      gate_pending <= lookup_pending;
    end
  end

  assign lookup_busy = difference_pending | index_pending | lookup_pending | gate_pending;
  assign lookup_capture = lookup_pending;

  // TOP-TWO TRACKER
  // A score replaces only when strictly greater, so the lower row wins ties.
  logic        tracker_clk;
  logic [31:0] top_score;
  logic [31:0] second_score;
  logic [3:0]  top_row;
  logic [3:0]  second_row;
  logic        second_seen;
  logic        above_top;
  logic        above_second;

  clock_gate u_tracker_gate (.clk(clk), .enable(score_valid), .test_enable(scan_en), .gated_clk(tracker_clk));

  assign above_top = $signed(score) > $signed(top_score);
  assign above_second = $signed(score) > $signed(second_score);

  always_ff @(posedge tracker_clk) begin
    if (score_first) begin
      top_score <= score;
      top_row <= score_expert;
      second_seen <= 1'b0;
    end else if (above_top) begin
      top_score <= score;
      top_row <= score_expert;
      second_score <= top_score;
      second_row <= top_row;
      second_seen <= 1'b1;
    end else if (!second_seen || above_second) begin
      second_score <= score;
      second_row <= score_expert;
      second_seen <= 1'b1;
    end
  end

  // DIFFERENCE
  logic        difference_clk;
  logic [32:0] difference;

  clock_gate u_difference_gate (.clk(clk), .enable(difference_pending), .test_enable(scan_en), .gated_clk(difference_clk));

  always_ff @(posedge difference_clk) begin
    difference <= {top_score[31], top_score} - {second_score[31], second_score};
  end

  // TABLE INDEX
  logic        index_clk;
  logic [32:0] shifted;

  clock_gate u_index_gate (.clk(clk), .enable(index_pending), .test_enable(scan_en), .gated_clk(index_clk));

  assign shifted = difference >> gate_shift;

  always_ff @(posedge index_clk) begin
    lookup_index <= (|shifted[32:7]) ? 7'd127 : shifted[6:0];
  end

  // KEPT GATES
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      top_gate <= '0;
      second_gate <= '0;
    end else if (gate_pending) begin
      top_gate <= lookup_data[8:0];
      second_gate <= lookup_data[17:9];
    end
  end

  // ANSWER QUEUE
  // A router pass takes its answer when its last result beat has gone. At
  // four lanes the result credits let the next router pass finish its
  // lookup before then, so each lookup's answer waits here for its own pass.
  // Two entries suffice, because the credits stop a third router pass
  // before its last block.
  logic [25:0] answers [2];
  logic        answer_write;
  logic        answer_read;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      answer_write <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      answer_write <= answer_write ^ gate_pending;
      answer_read <= answer_read ^ answer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_pending) begin
      answers[answer_write] <= {top_row, second_row, lookup_data};
    end
  end

  assign {answer_top_expert, answer_second_expert, answer_second_gate, answer_top_gate} = answers[answer_read];

endmodule
