`timescale 1ns/1ps

// The design under test, nosing_cmb_wide for the wide-payload derivative
`ifndef CMB_DUT
`define CMB_DUT nosing_cmb
`endif

module reset_xcheck_tb;

  localparam real CORE_PERIOD   = 0.798;
  localparam real LINK_PERIOD   = 1.0;
  localparam real CREDIT_PERIOD = 2.0;
  localparam real RESET_LENGTH  = 16.0;   // minimum length of each reset
  localparam real TIME_LIMIT    = 3000.0;

  // CLOCKS
  logic core_clk = 0;
  logic lnk_clk = 0;
  logic crx_clk = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) lnk_clk = ~lnk_clk;
  always #(CREDIT_PERIOD / 2) crx_clk = ~crx_clk;

  // INPUTS
  logic         core_rst_n = 0;
  logic         lnk_rst_n = 0;
  logic         crx_rst_n = 0;
  logic         in_valid = 0;
  logic [255:0] in_data = 0;
  logic [31:0]  in_hdr = 0;
  logic         cpl_ready = 1;
  logic [15:0]  crx_credit = 16'd64;
  logic         crx_ack = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;

  // OUTPUTS
  wire          in_ready;
  wire          cpl_valid;
  wire [63:0]   cpl_data;
  wire [63:0]   ftx_data [4];
  wire [3:0]    ftx_ctl [4];
  wire [3:0]    ftx_clk;
  wire [15:0]   scan_out;

  `CMB_DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .crx_clk    (crx_clk),
    .crx_rst_n  (crx_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_hdr     (in_hdr),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .ftx_data0  (ftx_data[0]),
    .ftx_data1  (ftx_data[1]),
    .ftx_data2  (ftx_data[2]),
    .ftx_data3  (ftx_data[3]),
    .ftx_ctl0   (ftx_ctl[0]),
    .ftx_ctl1   (ftx_ctl[1]),
    .ftx_ctl2   (ftx_ctl[2]),
    .ftx_ctl3   (ftx_ctl[3]),
    .ftx_clk0   (ftx_clk[0]),
    .ftx_clk1   (ftx_clk[1]),
    .ftx_clk2   (ftx_clk[2]),
    .ftx_clk3   (ftx_clk[3]),
    .crx_credit (crx_credit),
    .crx_ack    (crx_ack),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKS
  bit armed = 0;
  int errors = 0;
  int header_beats [4] = '{0, 0, 0, 0};

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      if ($isunknown(in_ready))
        report($sformatf("in_ready is %b", in_ready));
      if ($isunknown(cpl_valid))
        report($sformatf("cpl_valid is %b", cpl_valid));
    end
  end

  // The launch flops change on the rising link edge, so the lanes are sampled on the falling one.
  always @(negedge lnk_clk) begin
    if (armed) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(ftx_ctl[lane]))
          report($sformatf("ftx_ctl%0d is %b", lane, ftx_ctl[lane]));
        if ($isunknown(ftx_clk[lane]))
          report($sformatf("ftx_clk%0d is %b", lane, ftx_clk[lane]));
        if (ftx_ctl[lane][1:0] === 2'b11) begin
          header_beats[lane]++;
          $display("header beat on lane %0d: %h", lane, ftx_data[lane]);
          if ($isunknown(ftx_data[lane]))
            report($sformatf("header word on ftx_data%0d is %h", lane, ftx_data[lane]));
        end
      end
    end
  end

  // INGRESS
  // in_ready is registered, so its value at the falling edge holds for the next rising one. This
  // keeps the bench out of the race with netlist flops that switch at the rising edge.
  task automatic send_beat(logic [31:0] header, logic [255:0] data);
    bit taken;
    @(negedge core_clk);
    in_valid = 1;
    in_hdr = header;
    in_data = data;
    do begin
      taken = in_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    in_valid = 0;
    in_hdr = 0;
    in_data = 0;
  endtask

  // A configuration write carries its address in bits 15:0 and its value in bits 127:64.
  task automatic write_register(logic [15:0] address, logic [63:0] value);
    send_beat({19'd0, 4'd1, 4'hE, 5'd0}, {128'd0, value, 48'd0, address});
  endtask

  // SEQUENCE
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1;
    lnk_rst_n = 1;
    crx_rst_n = 1;
    armed = 1;

    fork
      begin
        wait (in_ready === 1'b1);

        // A fill threshold of three beats closes the batch on its third one-beat message.
        write_register(16'h0002, 64'd3);
        for (int message = 0; message < 3; message++)
          send_beat({18'h155 + 18'(message), 1'b0, 4'd1, 4'h1, 5'd7}, {8{32'hA5A5_0000 + message}});

        wait (header_beats[0] > 0 && header_beats[1] > 0 && header_beats[2] > 0 && header_beats[3] > 0);
        repeat (20) @(posedge lnk_clk);
      end
      begin
        #(TIME_LIMIT);
        report($sformatf("no header beat on every lane by %0.0f ns", TIME_LIMIT));
      end
    join_any

    if (errors == 0) begin
      $display("reset_xcheck: passed");
    end else begin
      $error("reset_xcheck: %0d failures", errors);
    end
    $finish;
  end

endmodule
