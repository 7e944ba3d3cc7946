// Proof models of the SRAM macros: one descriptor row is tracked, every other read is free.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  // Every instance keeps the proof's one free row exactly, and a read of any other row, or an
  // edge with ce_in low, gives a free value.
  wire [7:0] kept_row = mutant_desc_write_check.row;
  (* anyseq *) reg [31:0] other;
  reg [31:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == kept_row) begin
        word <= wd_in;
      end
      rd_out <= (addr_in == kept_row) ? word : other;
    end else begin
      rd_out <= other;
    end
  end

endmodule

// Payload data never reaches a header beat, so the payload macros give free values.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  (* anyseq *) reg [63:0] other;

  always @(posedge clk) begin
    rd_out <= other;
  end

endmodule
