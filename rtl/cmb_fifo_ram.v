// One lane FIFO macro, written from the core clock and read on the link clock.
module cmb_fifo_ram (
  input         write_clk,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
