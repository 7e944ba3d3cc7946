// Clock gate cell with its test enable.
module cmb_clock_gate #(
  parameter DRIVE = 1                // 8 for a gate that drives a macro clock pin alone
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  generate
    if (DRIVE == 8) begin : g_strong
      ICGx8DC_ASAP7_75t_R u_cell (
        .GCLK (gclk),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
      );
    end else begin : g_weak
      ICGx1_ASAP7_75t_R u_cell (
        .GCLK (gclk),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
      );
    end
  endgenerate

  // EDGE CHECK
  // Each free-clock edge with the enable or the test enable high must pass the gate, so that no
  // access reaches a macro or a register behind a closed gate. An unknown enable counts as high,
  // since it gives the gated clock an edge too.
`ifndef SYNTHESIS
  integer opened = 0;
  integer passed = 0;

  always @(posedge clk) begin
    if ((enable | scan_en) !== 1'b0) begin
      opened <= opened + 1;
    end
  end

  always @(posedge gclk) begin
    passed <= passed + 1;
  end

  always @(negedge clk) begin
    assert (passed == opened);
  end
`endif

endmodule
