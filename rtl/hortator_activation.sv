// Activation port, vector loader and step reads of the activation store.
module hortator_activation
  import hortator_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // ACTIVATION PORT
  input  logic                     act_tvalid,
  output logic                     act_tready,
  input  logic [ACT_WORD_BITS-1:0] act_tdata,
  input  logic                     act_tlast,
  output logic                     act_error_event,

  // LOADS
  input  logic                     load_request,
  input  logic [RESPONSE_BITS-1:0] load_response,
  output logic                     load_done,
  input  logic                     load_consume,
  output logic                     act_end,
  output logic [RESPONSE_BITS-1:0] act_end_response,
  output logic                     act_end_error,

  // STEP READS
  input  logic                     issue_next,
  input  logic [5:0]               candidate_column,

  // ACTIVATION STORE
  output logic                     act_chip_enable,
  output logic                     act_write_enable,
  output logic [5:0]               act_address,
  output logic [ACT_WORD_BITS-1:0] act_write_data
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_TAKE,
    LOAD_PAD,
    LOAD_DROP
  } load_state_t;

  // PORT REGISTER
  // act_tvalid loads only the beat register and its flag. The loader
  // handles the beat in the next cycle, and never stalls it.
  logic                     take;
  logic                     beat_valid;
  logic                     beat_last;
  logic [ACT_WORD_BITS-1:0] beat_data;
  logic                     beat_clock;

  assign take = act_tvalid && act_tready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= act_tlast;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (act_tready),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= act_tdata;
  end

  // LOADER
  load_state_t              load_state;
  load_state_t              load_state_next;
  logic [5:0]               word_count;
  logic [5:0]               word_count_next;
  logic [RESPONSE_BITS-1:0] load_owner;
  logic                     load_error;
  logic                     word_write;
  logic                     last_word;
  logic                     load_start;
  logic                     load_finish;
  logic                     length_error;
  logic                     vector_complete;
  logic                     data_clock;

  assign last_word = word_count == 6'(ACT_WORDS - 1);
  assign word_write = (load_state == LOAD_TAKE && beat_valid) || load_state == LOAD_PAD;

  always_comb begin
    load_state_next = load_state;
    load_start = 1'b0;
    load_finish = 1'b0;
    length_error = 1'b0;
    vector_complete = 1'b0;
    case (load_state)
      LOAD_IDLE: begin
        if (load_request && !load_done) begin
          load_state_next = LOAD_TAKE;
          load_start = 1'b1;
        end
      end
      LOAD_TAKE: begin
        if (beat_valid && last_word && beat_last) begin
          load_state_next = LOAD_IDLE;
          load_finish = 1'b1;
          vector_complete = 1'b1;
        end else if (beat_valid && last_word) begin
          load_state_next = LOAD_DROP;
          length_error = 1'b1;
          vector_complete = 1'b1;
        end else if (beat_valid && beat_last) begin
          load_state_next = LOAD_PAD;
          length_error = 1'b1;
        end
      end
      LOAD_PAD: begin
        if (last_word) begin
          load_state_next = LOAD_IDLE;
          load_finish = 1'b1;
          vector_complete = 1'b1;
        end
      end
      LOAD_DROP: begin
        if (beat_valid && beat_last) begin
          load_state_next = LOAD_IDLE;
          load_finish = 1'b1;
        end
      end
      default: begin
        load_state_next = LOAD_IDLE;
      end
    endcase
  end

  always_comb begin
    if (load_start) begin
      word_count_next = '0;
    end else if (word_write) begin
      word_count_next = word_count + 1'b1;
    end else begin
      word_count_next = word_count;
    end
  end

  // load_done rises with the decision to write word 63, so the first step
  // reads the store in the cycle after that write at the earliest.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      load_state <= LOAD_IDLE;
      word_count <= '0;
      load_owner <= '0;
      load_error <= 1'b0;
      load_done <= 1'b0;
      act_error_event <= 1'b0;
      act_end <= 1'b0;
      act_end_response <= '0;
      act_end_error <= 1'b0;
      act_chip_enable <= 1'b0;
      act_write_enable <= 1'b0;
    end else begin
      load_state <= load_state_next;
      word_count <= word_count_next;
      act_error_event <= length_error;
      act_end <= load_finish;
      act_end_response <= load_owner;
      act_end_error <= load_error;
      act_chip_enable <= issue_next || word_write;
      act_write_enable <= word_write;

      if (load_start) begin
        load_owner <= load_response;
        load_error <= 1'b0;
      end
      if (length_error) begin
        load_error <= 1'b1;
      end

      if (vector_complete) begin
        load_done <= 1'b1;
      end else if (load_consume) begin
        load_done <= 1'b0;
      end
    end
  end

  // PORT READY
  // act_tready is a flop. The accept only selects between two values formed
  // from flop state: the port closes behind a beat with act_tlast, and in
  // a load once the words written and the beat in the register reach 64.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      act_tready <= 1'b0;
    end else if (take) begin
      act_tready <= !act_tlast && ((load_state_next == LOAD_TAKE && word_count_next != 6'(ACT_WORDS - 1)) || load_state_next == LOAD_DROP);
    end else begin
      act_tready <= load_state_next == LOAD_TAKE || load_state_next == LOAD_DROP;
    end
  end

  // STORE PORT
  always_ff @(posedge clk) begin
    act_address <= word_write ? word_count : candidate_column;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    act_write_data <= (load_state == LOAD_TAKE) ? beat_data : '0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      load_during_step: assert (!(issue_next && word_write));
    end
  end

endmodule
