// APB3 slave on pclk that forwards each access to the core over a four-phase handshake.
module hortator_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        apb_psel,
  // penable is not needed, because a transfer is taken from its setup phase
  // and pready rises no earlier than its third access cycle. paddr[1:0] is
  // ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE WITH THE CORE
  output logic        apb_request,
  output logic        apb_write,
  output logic [9:0]  apb_word_address,
  output logic [31:0] apb_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  // RESETS
  // Every flop reads the core reset only through core_ready, which changes
  // only at pclk edges: it falls at the first edge after rst_n falls (the
  // second, when rst_n falls just before the first), even for a pulse with
  // no edge inside it, and rises two edges after rst_n rises.
  logic apb_reset_n;
  logic core_ready;

  reset_sync u_apb_reset (.clk(pclk), .async_reset_n(presetn), .sync_reset_n(apb_reset_n));
  reset_sample u_core_reset (.clk(pclk), .async_reset_n(rst_n), .sampled_reset_n(core_ready));

  // ACKNOWLEDGE
  logic acknowledge;

  sync_cell u_acknowledge_sync (.clk(pclk), .data_in(core_acknowledge), .data_out(acknowledge));

  // DECODE
  logic [9:0] word_address;
  logic       mapped;

  assign word_address = apb_paddr[11:2];
  assign mapped = word_address <= 10'd2 || word_address[9:7] == 3'b010;

  // TRANSFER
  // A transfer starts in its setup phase. A refused access still waits two
  // cycles, so that every transfer has at least two wait states. A new
  // request is raised only once the acknowledge of the last one has fallen,
  // and the request is high only in the REQUEST state. An acknowledge taken
  // before core_ready has fallen ends the access normally: the core did the
  // access before its reset and holds the read data through it.
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    REFUSE,
    REFUSE_LAST
  } state_t;

  state_t state;
  logic   ready;
  logic   error;
  logic   start;
  logic   refuse;
  logic   raise;

  assign start = state == IDLE && apb_psel && !ready;
  assign refuse = start && (!mapped || !core_ready);
  assign raise = start && !refuse && !acknowledge;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      apb_request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      apb_request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (refuse) begin
            state <= REFUSE;
          end else if (raise) begin
            state <= REQUEST;
            apb_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            state <= REFUSE;
          end else if (acknowledge) begin
            state <= IDLE;
            ready <= 1'b1;
          end else begin
            apb_request <= 1'b1;
          end
        end
        REFUSE: begin
          state <= REFUSE_LAST;
        end
        REFUSE_LAST: begin
          state <= IDLE;
          ready <= 1'b1;
          error <= 1'b1;
        end
      endcase
    end
  end

  // HELD REQUEST FIELDS
  always_ff @(posedge pclk) begin
    if (raise) begin
      apb_write <= apb_pwrite;
      apb_word_address <= word_address;
      apb_write_data <= apb_pwdata;
    end
  end

  // READ DATA
  // The core holds its read data while the acknowledge is high.
  always_ff @(posedge pclk) begin
    if (state == REQUEST && acknowledge && core_ready && !apb_write) begin
      apb_prdata <= core_read_data;
    end else begin
      apb_prdata <= '0;
    end
  end

  assign apb_pready = ready && apb_reset_n;
  assign apb_pslverr = error && apb_reset_n;

endmodule
