// Payload RAM of the wide-payload derivative: both 64-bit lanes of one payload bank in one
// 256 x 128 macro, clocked only for an access (specification, Wide-payload derivative).
module cmb_payload_ram_wide (
  input          clk,
  input          scan_en,
  input          enable,
  input          write,
  input  [7:0]   addr,
  input  [127:0] write_data,
  output [127:0] read_data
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

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
