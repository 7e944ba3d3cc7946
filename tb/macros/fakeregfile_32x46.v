// Simulation model of the two-clock 32 x 46 register file.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] memory [0:31];
  integer row;

  // WRITE PORT
  // The kit's model ignores the mask and ORs the new word into the old one. The Liberty view makes
  // wmask_in a write mask, so the masked bits are written plainly here.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (^waddr_in === 1'bx)) begin
      for (row = 0; row < 32; row = row + 1) begin
        memory[row] <= {46{1'bx}};
      end
      $display("fakeregfile_32x46 %m: wen_in %b, waddr_in %h, array set to X", wen_in, waddr_in);
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // rdata_out is registered on rclk, and an edge with ren_in low leaves it invalid, as the kit's
  // model intends: X in a four-state simulator, a new random word in Verilator.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
`ifdef VERILATOR
      rdata_out <= {$urandom, $urandom};
`else
      rdata_out <= {46{1'bx}};
`endif
    end
  end

endmodule
