// Clock gate stand-in for the proofs: always open, so that a gated macro sees every edge.
module cmb_clock_gate #(
  parameter DRIVE = 1
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // The macro models of the proofs take no access with ce_in low, as a gated macro sees no edge.
  // That each access passes its gate is checked by the gate's own assertion in the testbench.
  assign gclk = clk;

endmodule
