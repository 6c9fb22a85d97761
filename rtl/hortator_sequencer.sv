// Command queue, step issue and response port of the weight front end.
module hortator_sequencer
  import hortator_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,

  // COMMAND AND RESPONSE PORTS
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [63:0]               cmd_data,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [31:0]               rsp_data,
  output logic                      rejected_event,

  // FILL PASSES
  output logic                      fill_pass_valid,
  output logic [ROW_COUNT_BITS-1:0] fill_pass_rows,
  output logic [RESPONSE_BITS-1:0]  fill_pass_response,
  input  logic                      fill_pass_accept,
  input  logic                      fill_end,
  input  logic [RESPONSE_BITS-1:0]  fill_end_response,
  input  logic                      fill_end_error,

  // ACTIVATION LOADS
  output logic                      load_request,
  output logic [RESPONSE_BITS-1:0]  load_response,
  input  logic                      load_done,
  output logic                      load_consume,
  input  logic                      act_end,
  input  logic [RESPONSE_BITS-1:0]  act_end_response,
  input  logic                      act_end_error,

  // NEXT STEP
  output logic [BLOCK_BITS-1:0]     candidate_block,
  output logic [5:0]                candidate_column,
  output logic [LANE_BITS-1:0]      candidate_last_lane,
  input  logic                      weights_ready,
  input  logic                      scales_ready,
  output logic                      issue_next,
  output logic [BANKS-1:0]          bank_read_next,
  output logic [7:0]                bank_read_address_next,

  // ISSUE STAGE
  output logic                      issue_valid,
  output logic [BLOCK_BITS-1:0]     issue_block,
  output logic [5:0]                issue_column,
  output logic [LANES*BANKS-1:0]    read_select_next,

  // READ STAGE
  output logic                      read_valid,
  output logic [LANES-1:0]          read_lane_active,
  output logic [5:0]                read_column,
  output logic [1:0]                read_kind,
  output logic [10:0]               read_row_base,
  output logic                      read_pass_last,

  // BACK END
  input  logic                      result_credit,
  input  logic                      pass_done,
  input  logic [3:0]                pass_top_expert,
  input  logic [3:0]                pass_second_expert,
  input  logic [8:0]                pass_top_gate,
  input  logic [8:0]                pass_second_gate
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic [ROW_COUNT_BITS-1:0] LANE_ROWS = ROW_COUNT_BITS'(LANES);
  localparam int CREDIT_BITS = 3;

  // COMMAND REGISTER
  // cmd_data goes straight into flops, and the command is decoded in the next
  // cycle. A command is accepted only while the queue and the response FIFO
  // have room for it, so the register always empties in that cycle.
  logic                      command_accept;
  logic                      command_valid;
  logic [1:0]                command_kind;
  logic                      command_load;
  logic [2:0]                command_tag;
  logic [10:0]               command_rows_minus_one;
  logic [ROW_COUNT_BITS-1:0] command_rows;
  logic                      command_rejected;

  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_accept;
    end
  end

  always_ff @(posedge clk) begin
    command_kind <= cmd_data[CMD_KIND_LSB +: 2];
    command_load <= cmd_data[CMD_LOAD_BIT];
    command_tag <= cmd_data[CMD_TAG_LSB +: 3];
    command_rows_minus_one <= cmd_data[CMD_ROWS_LSB +: 11];
  end

  // The reserved bits of the command word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] command_unused;
  assign command_unused = cmd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // COMMAND DECODE
  assign command_rows = (command_kind == KIND_ROUTER) ? ROW_COUNT_BITS'(ROUTER_ROWS) : {1'b0, command_rows_minus_one} + 12'd1;
  assign command_rejected = command_kind == KIND_RESERVED;

  // PASS QUEUE
  logic [1:0]                queue_valid;
  logic [1:0]                queue_fill_taken;
  logic [1:0]                queue_load;
  logic [1:0]                queue_kind [2];
  logic [ROW_COUNT_BITS-1:0] queue_rows [2];
  logic [RESPONSE_BITS-1:0]  queue_response [2];
  logic                      queue_head;
  logic                      queue_tail;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      fill_index;
  logic                      fill_waiting;
  logic [1:0]                queue_count;
  logic [1:0]                queue_count_next;

  assign queue_tail = queue_valid[queue_head] ? !queue_head : queue_head;
  assign queue_push = command_valid && !command_rejected;
  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_valid <= '0;
      queue_fill_taken <= '0;
      queue_head <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
      if (fill_pass_accept && fill_waiting) begin
        queue_fill_taken[fill_index] <= 1'b1;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_fill_taken[queue_tail] <= fill_pass_accept && !fill_waiting;
      end
    end
  end

  // RESPONSE ENTRIES
  logic [RESPONSE_DEPTH-1:0]    response_valid;
  logic [RESPONSE_DEPTH-1:0]    response_rejected;
  logic [RESPONSE_DEPTH-1:0]    response_fill_ended;
  logic [RESPONSE_DEPTH-1:0]    response_fill_error;
  logic [RESPONSE_DEPTH-1:0]    response_act_ended;
  logic [RESPONSE_DEPTH-1:0]    response_act_error;
  logic [RESPONSE_DEPTH-1:0]    response_done;
  logic [2:0]                   response_tag [RESPONSE_DEPTH];
  logic [3:0]                   response_top_expert [RESPONSE_DEPTH];
  logic [3:0]                   response_second_expert [RESPONSE_DEPTH];
  logic [8:0]                   response_top_gate [RESPONSE_DEPTH];
  logic [8:0]                   response_second_gate [RESPONSE_DEPTH];
  logic [31:0]                  response_word;
  logic [RESPONSE_BITS-1:0]     response_head;
  logic [RESPONSE_BITS-1:0]     response_tail;
  logic [RESPONSE_BITS:0]       response_count;       // allocated and not yet sent
  logic [RESPONSE_BITS:0]       response_count_next;
  logic                         response_complete;
  logic                         head_done_now;
  logic                         response_pop;
  logic                         response_sent;
  logic [RESPONSE_BITS-1:0]     pass_order [RESPONSE_DEPTH];
  logic [RESPONSE_BITS-1:0]     pass_order_head;
  logic [RESPONSE_BITS-1:0]     pass_order_tail;
  logic [RESPONSE_BITS-1:0]     done_response;

  // The head entry can go out in the cycle of its own pass_done, with the
  // experts and gates taken from the back end.
  assign head_done_now = pass_done && done_response == response_head;
  assign response_complete = response_valid[response_head] && (response_done[response_head] || head_done_now) && response_fill_ended[response_head] && response_act_ended[response_head];
  assign response_pop = response_complete && !rsp_valid;
  assign response_count_next = response_count + {3'd0, command_valid} - {3'd0, response_sent};
  assign done_response = pass_order[pass_order_head];

  always_comb begin
    response_word = '0;
    response_word[RSP_TAG_LSB +: 3] = response_tag[response_head];
    response_word[RSP_FILL_ERROR_BIT] = response_fill_error[response_head];
    response_word[RSP_ACT_ERROR_BIT] = response_act_error[response_head];
    response_word[RSP_REJECTED_BIT] = response_rejected[response_head];
    if (head_done_now) begin
      response_word[RSP_TOP_EXPERT_LSB +: 4] = pass_top_expert;
      response_word[RSP_SECOND_EXPERT_LSB +: 4] = pass_second_expert;
      response_word[RSP_TOP_GATE_LSB +: 9] = pass_top_gate;
      response_word[RSP_SECOND_GATE_LSB +: 9] = pass_second_gate;
    end else begin
      response_word[RSP_TOP_EXPERT_LSB +: 4] = response_top_expert[response_head];
      response_word[RSP_SECOND_EXPERT_LSB +: 4] = response_second_expert[response_head];
      response_word[RSP_TOP_GATE_LSB +: 9] = response_top_gate[response_head];
      response_word[RSP_SECOND_GATE_LSB +: 9] = response_second_gate[response_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      response_valid <= '0;
      response_head <= '0;
      response_tail <= '0;
      response_count <= '0;
      pass_order_head <= '0;
      pass_order_tail <= '0;
      cmd_ready <= 1'b0;
      rsp_valid <= 1'b0;
      response_sent <= 1'b0;
      rejected_event <= 1'b0;
    end else begin
      response_count <= response_count_next;
      rejected_event <= command_valid && command_rejected;

      // A command accepted now sits in the command register in the next
      // cycle, where it counts as held and as owed a response.
      if (command_accept) begin
        cmd_ready <= queue_count_next == 2'd0 && response_count_next < (RESPONSE_BITS + 1)'(RESPONSE_DEPTH - 1);
      end else begin
        cmd_ready <= queue_count_next != 2'd2 && response_count_next != (RESPONSE_BITS + 1)'(RESPONSE_DEPTH);
      end

      if (command_valid) begin
        response_valid[response_tail] <= 1'b1;
        response_tail <= response_tail + 1'b1;
      end
      if (queue_push) begin
        pass_order_tail <= pass_order_tail + 1'b1;
      end
      if (pass_done) begin
        pass_order_head <= pass_order_head + 1'b1;
      end

      // response output register
      if (response_pop) begin
        response_valid[response_head] <= 1'b0;
        response_head <= response_head + 1'b1;
      end
      rsp_valid <= response_pop || (rsp_valid && !rsp_ready);
      response_sent <= rsp_valid && rsp_ready;
    end
  end

  // Completion flags are written without reset because an entry is always
  // initialised when its command is accepted.
  always_ff @(posedge clk) begin
    if (command_valid) begin
      response_tag[response_tail] <= command_tag;
      response_rejected[response_tail] <= command_rejected;
      response_done[response_tail] <= command_rejected;
      response_fill_ended[response_tail] <= command_rejected;
      response_fill_error[response_tail] <= 1'b0;
      response_act_ended[response_tail] <= command_rejected || !command_load;
      response_act_error[response_tail] <= 1'b0;
      response_top_expert[response_tail] <= '0;
      response_second_expert[response_tail] <= '0;
      response_top_gate[response_tail] <= '0;
      response_second_gate[response_tail] <= '0;
    end
    if (queue_push) begin
      pass_order[pass_order_tail] <= response_tail;
    end
    if (fill_end) begin
      response_fill_ended[fill_end_response] <= 1'b1;
      response_fill_error[fill_end_response] <= fill_end_error;
    end
    if (act_end) begin
      response_act_ended[act_end_response] <= 1'b1;
      response_act_error[act_end_response] <= act_end_error;
    end
    if (pass_done) begin
      response_done[done_response] <= 1'b1;
      response_top_expert[done_response] <= pass_top_expert;
      response_second_expert[done_response] <= pass_second_expert;
      response_top_gate[done_response] <= pass_top_gate;
      response_second_gate[done_response] <= pass_second_gate;
    end
    if (response_pop) begin
      rsp_data <= response_word;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_load[queue_tail] <= command_load;
      queue_kind[queue_tail] <= command_kind;
      queue_rows[queue_tail] <= command_rows;
      queue_response[queue_tail] <= response_tail;
    end
  end

  // FILL ORDER
  // A pass that enters an empty fill order is offered to the prefetch
  // scheduler from the command register, a cycle before it is queued.
  assign fill_index = queue_fill_taken[queue_head] ? !queue_head : queue_head;
  assign fill_waiting = queue_valid[fill_index] && !queue_fill_taken[fill_index];
  assign fill_pass_valid = fill_waiting || queue_push;
  assign fill_pass_rows = fill_waiting ? queue_rows[fill_index] : command_rows;
  assign fill_pass_response = fill_waiting ? queue_response[fill_index] : response_tail;

  // CANDIDATE STEP
  logic                      candidate_valid;
  logic [1:0]                candidate_kind;
  logic                      candidate_load;
  logic                      candidate_started;
  logic [ROW_COUNT_BITS-1:0] candidate_rows_left;
  logic [ROW_COUNT_BITS-1:0] rows_after_block;
  logic [ROW_COUNT_BITS-1:0] rows_for_shape;
  logic [10:0]               candidate_row_base;
  logic [LANES-1:0]          candidate_lane_active;
  logic                      candidate_pass_last;
  logic                      candidate_needs_load;
  logic                      candidate_load_pass;
  logic                      candidate_next_block;
  logic [CREDIT_BITS-1:0]    credits;
  logic                      credit_taken;
  logic [LANES-1:0]          shape_lane_active;
  logic [LANE_BITS-1:0]      shape_last_lane;

  assign candidate_needs_load = candidate_load && !candidate_started;
  assign candidate_load_pass = !candidate_valid && queue_valid[queue_head];
  assign candidate_next_block = issue_next && candidate_column == 6'(GROUPS - 1);
  assign rows_after_block = candidate_rows_left - LANE_ROWS;
  assign rows_for_shape = candidate_load_pass ? queue_rows[queue_head] : rows_after_block;

  // lanes of the next block that hold a row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shape_lane_active[lane] = rows_for_shape > ROW_COUNT_BITS'(lane);
    end
    shape_last_lane = (rows_for_shape >= LANE_ROWS) ? LAST_LANE : rows_for_shape[LANE_BITS-1:0] - 1'b1;
  end

  assign issue_next = candidate_valid && weights_ready && scales_ready && (candidate_column != 6'd0 || credits != '0) && (!candidate_needs_load || load_done);
  assign queue_pop = candidate_next_block && candidate_pass_last;
  assign credit_taken = issue_next && candidate_column == 6'd0;
  assign load_request = candidate_valid && candidate_needs_load;
  assign load_response = queue_response[queue_head];
  assign load_consume = issue_next && candidate_needs_load;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      candidate_valid <= 1'b0;
      candidate_block <= '0;
      candidate_column <= '0;
      candidate_started <= 1'b0;
      candidate_lane_active <= '0;
      candidate_last_lane <= '0;
      candidate_pass_last <= 1'b0;
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credits <= credits + {2'd0, result_credit} - {2'd0, credit_taken};
      if (issue_next) begin
        candidate_started <= 1'b1;
        candidate_column <= candidate_column + 1'b1;
      end
      if (candidate_next_block) begin
        candidate_block <= candidate_block + 1'b1;
        candidate_lane_active <= shape_lane_active;
        candidate_last_lane <= shape_last_lane;
        candidate_pass_last <= (rows_after_block <= LANE_ROWS);
        if (candidate_pass_last) begin
          candidate_valid <= 1'b0;
        end
      end
      if (candidate_load_pass) begin
        candidate_valid <= 1'b1;
        candidate_started <= 1'b0;
        candidate_lane_active <= shape_lane_active;
        candidate_last_lane <= shape_last_lane;
        candidate_pass_last <= (queue_rows[queue_head] <= LANE_ROWS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_next_block) begin
      candidate_rows_left <= rows_after_block;
      candidate_row_base <= candidate_row_base + 11'(LANES);
    end
    if (candidate_load_pass) begin
      candidate_rows_left <= queue_rows[queue_head];
      candidate_row_base <= '0;
      candidate_kind <= queue_kind[queue_head];
      candidate_load <= queue_load[queue_head];
    end
  end

  // BANK READS FOR THE NEXT CYCLE
  always_comb begin
    bank_read_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] bank;
      bank = candidate_column[2:0] + candidate_block[2:0] + 3'(2 * lane);
      if (candidate_lane_active[lane]) begin
        bank_read_next[bank] = issue_next;
      end
    end
  end

  assign bank_read_address_next = {candidate_block[2:0], candidate_column[5:1]};

  // ISSUE STAGE
  logic [LANES-1:0] issue_lane_active;
  logic [1:0]       issue_kind;
  logic [10:0]      issue_row_base;
  logic             issue_pass_last;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
      issue_lane_active <= '0;
      read_valid <= 1'b0;
      read_lane_active <= '0;
    end else begin
      issue_valid <= issue_next;
      if (issue_next) begin
        issue_lane_active <= candidate_lane_active;
      end
      read_valid <= issue_valid;
      if (issue_valid) begin
        read_lane_active <= issue_lane_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      issue_block <= candidate_block;
      issue_column <= candidate_column;
      issue_kind <= candidate_kind;
      issue_row_base <= candidate_row_base;
      issue_pass_last <= candidate_pass_last;
    end
    if (issue_valid) begin
      read_column <= issue_column;
      read_kind <= issue_kind;
      read_row_base <= issue_row_base;
      read_pass_last <= issue_pass_last;
    end
  end

  // crossbar selects for the Read stage, one-hot per lane
  always_comb begin
    read_select_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] bank;
      bank = issue_column[2:0] + issue_block[2:0] + 3'(2 * lane);
      read_select_next[lane * BANKS + int'(bank)] = issue_valid && issue_lane_active[lane];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      credit_limit: assert (credits <= CREDIT_BITS'(RESULT_CREDITS));
      pass_done_expected: assert (!pass_done || pass_order_head != pass_order_tail);
    end
  end

endmodule
