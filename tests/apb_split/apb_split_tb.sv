module apb_split_tb;

  import hortator_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACCESS_LIMIT = 60;      // pclk edges an access may wait for apb_pready
  localparam int REQUEST_LIMIT = 4;      // pclk edges for the slave to raise its request
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_REFUSE = 2'd2;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic cmd_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic fill_tready;
  logic act_tready;
  logic res_tvalid;
  logic [127:0] res_tdata;
  logic res_tlast;
  logic [15:0] scan_out;

  // The core ports stay idle: only the APB slave's handshake is under test.
  hortator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (64'd0),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b0),
    .rsp_data    (rsp_data),
    .fill_tvalid (1'b0),
    .fill_tready (fill_tready),
    .fill_tdata  (512'd0),
    .fill_tlast  (1'b0),
    .act_tvalid  (1'b0),
    .act_tready  (act_tready),
    .act_tdata   (256'd0),
    .act_tlast   (1'b0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b0),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #0.445;
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
    end
  end

  // The odd start keeps pclk edges away from clk edges.
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("APB_SPLIT FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("APB_SPLIT PASS");
    end else begin
      $display("APB_SPLIT FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    #20000;
    fail("watchdog: run still going after 20000 ns");
    finish();
  end

  // APB MASTER
  // Requests change 1 ns after a pclk edge. An access that meets no
  // apb_pready within ACCESS_LIMIT edges is abandoned and reported as hung,
  // because APB3 has no time-out of its own.

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit ended);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    ended = 1'b0;
    read_data = '0;
    error = 1'b0;
    for (waits = 0; waits < ACCESS_LIMIT && !ended; waits++) begin
      @(posedge pclk);
      if (apb_pready) begin
        ended = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit ended;
    apb_access(1'b1, address, data, read_data, error, ended);
    if (!ended) begin
      fail($sformatf("write of %h to %h hung: no apb_pready in %0d pclk cycles", data, address, ACCESS_LIMIT));
      finish();
    end
    if (error) begin
      fail($sformatf("apb_pslverr on a write of %h to %h", data, address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    bit ended;
    apb_access(1'b0, address, 32'd0, read_data, error, ended);
    if (!ended) begin
      fail($sformatf("read of %h hung: no apb_pready in %0d pclk cycles", address, ACCESS_LIMIT));
      finish();
    end
    if (error) begin
      fail($sformatf("apb_pslverr on a read of %h", address));
    end else if (read_data != expected) begin
      fail($sformatf("apb_prdata at %h: expected %h, got %h", address, expected, read_data));
    end
  endtask

  // SPLIT REFUSAL
  // In silicon the state and request flops can resolve a core reset that
  // falls at a pclk edge differently, leaving the refusal with the request
  // still high. A zero-delay simulation cannot split them, so both flops are
  // forced to that result of the edge and then released.

  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input real low_ns);
    logic [31:0] read_data;
    bit error;
    bit ended;
    bit requested;
    fork
      apb_access(1'b1, address, data, read_data, error, ended);
      begin
        requested = 1'b0;
        for (int edge_index = 0; edge_index < REQUEST_LIMIT && !requested; edge_index++) begin
          @(posedge pclk);
          #0.5;
          requested = dut.u_apb.state == STATE_REQUEST && dut.u_apb.apb_request;
        end
        if (!requested) begin
          fail("write never reached its request phase");
        end else begin
          // core reset 1 ns before the next pclk edge
          #8.5;
          rst_n = 1'b0;
          @(posedge pclk);
          #0.2;

          // The state type is local to the slave, so its encoding is forced as a number.
          /* verilator lint_off ENUMVALUE */
          force dut.u_apb.state = STATE_REFUSE;
          /* verilator lint_on ENUMVALUE */
          force dut.u_apb.apb_request = 1'b1;
          #0.1;
          release dut.u_apb.state;
          release dut.u_apb.apb_request;
          #0.1;
          if (dut.u_apb.state != STATE_REFUSE || dut.u_apb.apb_request !== 1'b1) begin
            fail("deposit of the split refusal did not hold");
          end
          #(low_ns - 1.4);
          rst_n = 1'b1;
        end
      end
    join
    if (!ended) begin
      fail($sformatf("write of %h to %h that met a core reset hung: no apb_pready in %0d pclk cycles",
                     data, address, ACCESS_LIMIT));
      finish();
    end
    if (!error) begin
      fail($sformatf("write of %h to %h that met a core reset ended without apb_pslverr", data, address));
    end
  endtask

  // RUN
  initial begin
    repeat (3) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);

    apb_write(ADDR_CONTROL, 32'h0000_000B);
    apb_check(ADDR_CONTROL, 32'h0000_000B);
    apb_write(ADDR_GATE_BASE + 12'd12, 32'h0123_0145);
    apb_check(ADDR_GATE_BASE + 12'd12, 32'h0123_0145);

    // Covers: A core reset that falls at a pclk edge hangs the APB bus.
    // The reset lasts several pclk cycles, and the accesses after it start
    // once the APB side's copy of it has released.
    split_write(ADDR_CONTROL, 32'h0000_0015, 45.0);
    repeat (8) @(posedge pclk);
    apb_write(ADDR_CONTROL, 32'h0000_0009);
    apb_check(ADDR_CONTROL, 32'h0000_0009);
    apb_write(ADDR_GATE_BASE + 12'd12, 32'h0067_0089);
    apb_check(ADDR_GATE_BASE + 12'd12, 32'h0067_0089);

    // the same with a reset shorter than a pclk period
    split_write(ADDR_GATE_BASE + 12'd16, 32'h01AB_00CD, 3.0);
    repeat (8) @(posedge pclk);
    apb_check(ADDR_CONTROL, 32'h0000_0000);
    apb_write(ADDR_CONTROL, 32'h0000_0016);
    apb_check(ADDR_CONTROL, 32'h0000_0016);
    apb_write(ADDR_GATE_BASE + 12'd16, 32'h0021_0043);
    apb_check(ADDR_GATE_BASE + 12'd16, 32'h0021_0043);

    finish();
  end

endmodule
