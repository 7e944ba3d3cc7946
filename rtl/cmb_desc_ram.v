// Descriptor RAM: one bank of 32-bit descriptor words, clocked only for an access.
module cmb_desc_ram (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [31:0] write_data,
  output [31:0] read_data
);

  wire macro_clk;

  cmb_clock_gate #(
    .DRIVE (8)
  ) u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
