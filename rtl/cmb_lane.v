// One transmit lane with its FIFO macros, launch flops and forwarded clock.
module cmb_lane (
  input         core_clk,
  input         scan_en,
  input         write_enable,
  input  [4:0]  write_address,
  input  [65:0] write_beat,      // {last, header, data}
  input         lnk_clk,
  input         link_reset,      // registered once for the link side
  input         read_enable,
  input  [4:0]  read_address,
  input         beat_valid,
  output [63:0] ftx_data,
  output [3:0]  ftx_ctl,
  output        ftx_clk
);

  wire [45:0] read_low;
  wire [19:0] read_high;
  wire [25:0] unused_spare;      // spare macro bits, written as zero
  wire [65:0] beat;
  reg  [63:0] launch_data;
  reg  [3:0]  launch_ctl;

  // FIFO MACROS
  cmb_fifo_ram u_ram_low (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_beat[45:0]),
    .read_clk      (lnk_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_low)
  );

  cmb_fifo_ram u_ram_high (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({26'd0, write_beat[65:46]}),
    .read_clk      (lnk_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     ({unused_spare, read_high})
  );

  assign beat = {read_high, read_low};

  // LAUNCH FLOPS
  // The data pins hold whenever valid is low, also at the edge that clears it.
  always @(posedge lnk_clk) begin
    if (beat_valid & !link_reset) begin
      launch_data <= beat[63:0];
    end
  end

  always @(posedge lnk_clk) begin
    if (link_reset) begin
      launch_ctl <= 4'd0;
    end else begin
      launch_ctl[0] <= beat_valid;
      launch_ctl[1] <= beat_valid & beat[64];
      launch_ctl[2] <= beat_valid & beat[65];
      launch_ctl[3] <= beat_valid & (^beat[63:0]);
    end
  end

  assign ftx_data = launch_data;
  assign ftx_ctl = launch_ctl;

  // FORWARDED CLOCK
  cmb_clock_invert u_clock_invert (
    .clk_in  (lnk_clk),
    .clk_out (ftx_clk)
  );

endmodule
