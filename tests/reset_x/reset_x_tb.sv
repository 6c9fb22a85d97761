module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_PCLK_EDGES = 4;  // pclk edges after the later release
  localparam int WINDOW_PCLK_EDGES = 6;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic cmd_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic fill_tready;
  logic act_tready;
  logic res_tvalid;
  logic [127:0] res_tdata;
  logic res_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  // Sources idle and sinks not ready, so that no handshake clears a flop
  // that its reset missed.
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #0.4445 clk = !clk;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // CHECK
  int errors = 0;
  bit window = 1'b0;                     // resets have acted

  task automatic check_outputs(input string domain);
    logic [7:0] controls;
    controls = {cmd_ready, rsp_valid, fill_tready, act_tready, res_tvalid, res_tlast, apb_pready, apb_pslverr};
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("RESET_X FAIL at %0.3f ns (%s edge): cmd_ready %b rsp_valid %b fill_tready %b act_tready %b res_tvalid %b res_tlast %b apb_pready %b apb_pslverr %b",
                 $realtime, domain, cmd_ready, rsp_valid, fill_tready, act_tready, res_tvalid, res_tlast,
                 apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(posedge clk) begin
    if (window) begin
      check_outputs("clk");
    end
  end

  // RESETS AND WINDOW
  // Both resets are held over several edges of both clocks and released
  // between edges, then the outputs are sampled at every edge of a window.
  initial begin
    repeat (3) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (SETTLE_PCLK_EDGES) @(posedge pclk);

    window = 1'b1;
    repeat (WINDOW_PCLK_EDGES) begin
      @(posedge pclk);
      check_outputs("pclk");
    end
    window = 1'b0;

    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL (%0d samples with X or Z)", errors);
    end
    $finish;
  end

endmodule
