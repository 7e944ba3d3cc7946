`timescale 1ns/1ps

// The design under test, nosing_cmb_wide for the wide-payload derivative
`ifndef CMB_DUT
`define CMB_DUT nosing_cmb
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD  = 10.0;      // shift at 100 MHz
  localparam int  CHECKED = 256;       // bits compared at each scan output

  // CLOCKS
  // The three domains shift on clocks of one period but apart in phase.
  logic core_clk = 0;
  logic lnk_clk = 0;
  logic crx_clk = 0;

  initial forever #(PERIOD / 2) core_clk = ~core_clk;
  initial #(PERIOD / 5) forever #(PERIOD / 2) lnk_clk = ~lnk_clk;
  initial #(2 * PERIOD / 5) forever #(PERIOD / 2) crx_clk = ~crx_clk;

  wire [2:0] clocks = {crx_clk, lnk_clk, core_clk};

  // DEVICE UNDER TEST
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;
  wire         in_ready;
  wire         cpl_valid;
  wire  [63:0] cpl_data;
  wire  [63:0] ftx_data0, ftx_data1, ftx_data2, ftx_data3;
  wire  [3:0]  ftx_ctl0, ftx_ctl1, ftx_ctl2, ftx_ctl3;
  wire         ftx_clk0, ftx_clk1, ftx_clk2, ftx_clk3;

  `CMB_DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (1'b1),
    .crx_clk    (crx_clk),
    .crx_rst_n  (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (256'd0),
    .in_hdr     (32'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .ftx_data0  (ftx_data0),
    .ftx_data1  (ftx_data1),
    .ftx_data2  (ftx_data2),
    .ftx_data3  (ftx_data3),
    .ftx_ctl0   (ftx_ctl0),
    .ftx_ctl1   (ftx_ctl1),
    .ftx_ctl2   (ftx_ctl2),
    .ftx_ctl3   (ftx_ctl3),
    .ftx_clk0   (ftx_clk0),
    .ftx_clk1   (ftx_clk1),
    .ftx_clk2   (ftx_clk2),
    .ftx_clk3   (ftx_clk3),
    .crx_credit (16'd0),
    .crx_ack    (1'b0),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  // The bit driven before shift edge k + 1 leaves scan_out after edge k + LENGTH,
  // inverted when the chain holds an odd number of inversions.
  int done = 0;
  int errors = 0;

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    bit pattern [$];
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3D);
    int mismatches = 0;

    initial begin
      @(negedge clocks[CLOCK[chain]]);
      for (int edge_count = 0; edge_count < LENGTH[chain] + CHECKED; edge_count++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[edge_count - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 5)
              $display("FAIL chain %0d: after %0d shifts scan_out is %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
          end
        end
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern.push_back(lfsr[0]);
        scan_in[chain] = lfsr[0];
        @(negedge clocks[CLOCK[chain]]);
      end
      $display("chain %0d: %0d flops, %0d of %0d bits intact", chain, LENGTH[chain],
               CHECKED - mismatches, CHECKED);
      errors += mismatches;
      done++;
    end
  end

  initial begin
    wait (done == 16);
    if (errors == 0)
      $display("scan_shift: passed");
    else
      $error("scan_shift: %0d bits wrong", errors);
    $finish;
  end

endmodule
