// Wide-payload derivative of Nosing-CMB, a cell of its own around the batcher.
module nosing_cmb_wide #(
  parameter BUFFERS = 64
) (
  input          core_clk,
  input          core_rst_n,
  input          lnk_clk,
  input          lnk_rst_n,
  input          crx_clk,
  input          crx_rst_n,
  input          in_valid,
  output         in_ready,
  input  [255:0] in_data,
  input  [31:0]  in_hdr,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_data,
  output [63:0]  ftx_data0,
  output [63:0]  ftx_data1,
  output [63:0]  ftx_data2,
  output [63:0]  ftx_data3,
  output [3:0]   ftx_ctl0,
  output [3:0]   ftx_ctl1,
  output [3:0]   ftx_ctl2,
  output [3:0]   ftx_ctl3,
  output         ftx_clk0,
  output         ftx_clk1,
  output         ftx_clk2,
  output         ftx_clk3,
  input  [15:0]  crx_credit,
  input          crx_ack,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  nosing_cmb #(
    .BUFFERS (BUFFERS)
  ) u_core (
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
    .ftx_data0  (ftx_data0),
    .ftx_data1  (ftx_data1),
    .ftx_data2  (ftx_data2),
    .ftx_data3  (ftx_data3),
    .ftx_ctl0   (ftx_ctl0),
    .ftx_ctl1   (ftx_ctl1),
    .ftx_ctl2   (ftx_ctl2),
    .ftx_ctl3   (ftx_ctl3),
    .ftx_clk0   (ftx_clk0),
    .ftx_clk1   (ftx_clk1),
    .ftx_clk2   (ftx_clk2),
    .ftx_clk3   (ftx_clk3),
    .crx_credit (crx_credit),
    .crx_ack    (crx_ack),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
