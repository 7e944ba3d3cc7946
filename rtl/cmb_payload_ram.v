// Payload RAM: one 64-bit lane of one payload bank, clocked only for an access.
module cmb_payload_ram (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [63:0] write_data,
  output [63:0] read_data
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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
