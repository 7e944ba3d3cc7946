// Inverter cell that forms a forwarded lane clock.
module cmb_clock_invert (
  input  clk_in,
  output clk_out
);

  INVx2_ASAP7_75t_R u_cell (
    .Y (clk_out),
    .A (clk_in)
  );

endmodule
