// One lane FIFO macro, written from the core clock and read on the link clock, each clock gated.
module cmb_fifo_ram (
  input         scan_en,
  input         write_clk,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data
);

  wire macro_write_clk;
  wire macro_read_clk;

  cmb_clock_gate #(
    .DRIVE (8)
  ) u_write_gate (
    .clk     (write_clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (macro_write_clk)
  );

  cmb_clock_gate #(
    .DRIVE (8)
  ) u_read_gate (
    .clk     (read_clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (macro_read_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (macro_read_clk),
    .wclk      (macro_write_clk)
  );

endmodule
