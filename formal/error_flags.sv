// Release 1.4: each error count's full flag against the count itself.
module error_flags_check (
  input        clk,
  input        reset,
  input [15:0] length_errors,
  input [15:0] address_errors,
  input        length_high,
  input        address_high
);

  // A count and its flag agree from the first cycle after a core reset.
  reg started = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b1;
    end
    if (started && !reset) begin
      assert ((length_high & length_errors[0]) == (&length_errors));
      assert ((address_high & address_errors[0]) == (&address_errors));
    end
  end

endmodule

bind cmb_config error_flags_check check (
  .clk(clk),
  .reset(reset),
  .length_errors(length_errors),
  .address_errors(address_errors),
  .length_high(length_high),
  .address_high(address_high)
);
