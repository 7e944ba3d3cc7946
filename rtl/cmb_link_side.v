// Link side of the batcher, from the lane FIFOs to the pins.
module cmb_link_side (
  input          core_clk,
  input          core_rst_n,
  input          fifo_wr_en,
  input  [263:0] fifo_wr_data,
  output         fifo_room,
  output         fifo_flush,
  output         link_up,
  output [15:0]  ack_count,
  input          lnk_clk,
  input          lnk_rst_n,
  input          crx_clk,
  input          crx_rst_n,
  input  [15:0]  crx_credit,
  input          crx_ack,
  input          scan_mode,
  input          scan_en,
  output [63:0]  ftx_data0, ftx_data1, ftx_data2, ftx_data3,
  output [3:0]   ftx_ctl0, ftx_ctl1, ftx_ctl2, ftx_ctl3,
  output         ftx_clk0, ftx_clk1, ftx_clk2, ftx_clk3
);

  wire         link_rst_n;
  reg          link_reset;
  wire         credit_rst_n;
  wire         write_enable;
  wire [4:0]   write_address;
  wire [5:0]   write_pointer;
  wire         flush_request;
  wire [5:0]   read_pointer;
  wire [1:0]   link_state;
  wire         fifo_ready;
  wire         read_enable;
  wire [4:0]   read_address;
  wire         beat_valid;
  wire [15:0]  credit_value;
  wire         credit_load;
  wire [255:0] lane_data;
  wire [15:0]  lane_ctl;
  wire [3:0]   lane_clk;

  // RESET SYNCHRONIZERS
  cmb_reset_sync u_link_reset (
    .clk       (lnk_clk),
    .rst_in_n  (lnk_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_rst_n)
  );

  cmb_reset_sync u_credit_reset (
    .clk       (crx_clk),
    .rst_in_n  (crx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (credit_rst_n)
  );

  // LINK RESET
  // The lanes, the pacing with the sent count, the FIFO read side and the credit crossing all
  // act on this one register, so they take a link reset on the same lnk_clk edge. Its fan-out
  // is an ordinary lnk_clk path; only this flop sees the synchronizer's asynchronous assertion.
  always @(posedge lnk_clk) begin
    link_reset <= !link_rst_n;
  end

  // FIFO CONTROL
  cmb_fifo_write u_fifo_write (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_wr_en    (fifo_wr_en),
    .read_pointer  (read_pointer),
    .link_state    (link_state),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_pointer (write_pointer),
    .flush_request (flush_request),
    .fifo_room     (fifo_room),
    .fifo_flush    (fifo_flush),
    .link_up       (link_up)
  );

  cmb_fifo_read u_fifo_read (
    .lnk_clk       (lnk_clk),
    .link_reset    (link_reset),
    .write_pointer (write_pointer),
    .flush_request (flush_request),
    .read_enable   (read_enable),
    .fifo_ready    (fifo_ready),
    .read_address  (read_address),
    .read_pointer  (read_pointer),
    .link_state    (link_state)
  );

  // PACING AND CREDITS
  cmb_link_pacing u_pacing (
    .lnk_clk      (lnk_clk),
    .link_reset   (link_reset),
    .credit_rst_n (credit_rst_n),
    .credit_value (credit_value),
    .credit_load  (credit_load),
    .fifo_ready   (fifo_ready),
    .read_enable  (read_enable),
    .beat_valid   (beat_valid)
  );

  cmb_credit u_credit (
    .crx_clk      (crx_clk),
    .credit_rst_n (credit_rst_n),
    .crx_credit   (crx_credit),
    .crx_ack      (crx_ack),
    .lnk_clk      (lnk_clk),
    .link_reset   (link_reset),
    .credit_value (credit_value),
    .credit_load  (credit_load),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ack_count    (ack_count)
  );

  // LANES
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      cmb_lane u_lane (
        .core_clk      (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_beat    (fifo_wr_data[66*lane+65:66*lane]),
        .lnk_clk       (lnk_clk),
        .link_reset    (link_reset),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .beat_valid    (beat_valid),
        .ftx_data      (lane_data[64*lane+63:64*lane]),
        .ftx_ctl       (lane_ctl[4*lane+3:4*lane]),
        .ftx_clk       (lane_clk[lane])
      );
    end
  endgenerate

  assign ftx_data0 = lane_data[63:0];
  assign ftx_data1 = lane_data[127:64];
  assign ftx_data2 = lane_data[191:128];
  assign ftx_data3 = lane_data[255:192];
  assign ftx_ctl0 = lane_ctl[3:0];
  assign ftx_ctl1 = lane_ctl[7:4];
  assign ftx_ctl2 = lane_ctl[11:8];
  assign ftx_ctl3 = lane_ctl[15:12];
  assign ftx_clk0 = lane_clk[0];
  assign ftx_clk1 = lane_clk[1];
  assign ftx_clk2 = lane_clk[2];
  assign ftx_clk3 = lane_clk[3];

endmodule
