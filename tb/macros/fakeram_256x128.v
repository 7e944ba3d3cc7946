// Simulation model of the 256 x 128 single-port SRAM macro, written from the kit's Liberty (one
// read-write port, 8 address bits, 128 data bits, rising clk) and its LEF pins.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer row;

  // The kit's model ORs the new word into the old one, so a plain write stands in for it here.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) begin
          memory[row] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
        $display("fakeram_256x128 %m: we_in %b, addr_in %h with ce_in high, array set to X", we_in, addr_in);
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      // An edge with ce_in low leaves rd_out invalid: X in a four-state simulator, and in Verilator
      // a new random word at each such edge, which the testbench cannot take for stored data.
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
`else
      rd_out <= {128{1'bx}};
`endif
    end
  end

endmodule
