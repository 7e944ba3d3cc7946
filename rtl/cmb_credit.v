// Credit return capture, acknowledge count and their crossings.
module cmb_credit (
  input         crx_clk,
  input         credit_rst_n,
  input  [15:0] crx_credit,
  input         crx_ack,
  input         lnk_clk,
  input         link_reset,      // registered once for the link side
  output [15:0] credit_value,
  output        credit_load,
  input         core_clk,
  input         core_rst_n,
  output [15:0] ack_count
);

  reg        credit_reset;
  reg        core_reset;
  reg [15:0] credit_pins;
  reg        ack_pin;
  reg [15:0] ack_total;
  wire       unused_ack_load;

  // RESET PIPELINES
  // One registered reset for the credit side, so its regions take a reset on the same edge.
  always @(posedge crx_clk) begin
    credit_reset <= !credit_rst_n;
  end

  always @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // PIN CAPTURE
  always @(posedge crx_clk) begin
    credit_pins <= crx_credit;
    ack_pin <= crx_ack;
  end

  // ACKNOWLEDGE COUNT
  always @(posedge crx_clk) begin
    if (credit_reset) begin
      ack_total <= 16'd0;
    end else if (ack_pin) begin
      ack_total <= ack_total + 16'd1;
    end
  end

  // CROSSINGS
  cmb_held_sync #(
    .WIDTH (16),
    .CLEAR (0)
  ) u_credit_cross (
    .src_clk   (crx_clk),
    .src_reset (credit_reset),
    .src_data  (credit_pins),
    .dst_clk   (lnk_clk),
    .dst_reset (link_reset),
    .dst_data  (credit_value),
    .dst_load  (credit_load)
  );

  cmb_held_sync #(
    .WIDTH (16),
    .CLEAR (1)
  ) u_ack_cross (
    .src_clk   (crx_clk),
    .src_reset (credit_reset),
    .src_data  (ack_total),
    .dst_clk   (core_clk),
    .dst_reset (core_reset),
    .dst_data  (ack_count),
    .dst_load  (unused_ack_load)
  );

endmodule
