// Credit check, shared read enable and beat valid of the link side.
module cmb_link_pacing (
  input         lnk_clk,
  input         link_reset,      // registered once for the link side
  input         credit_rst_n,    // credit domain
  input  [15:0] credit_value,
  input         credit_load,
  input         fifo_ready,
  output        read_enable,
  output        beat_valid
);

  wire        credit_running;
  reg         beat_valid_q;
  reg  [15:0] sent_count;
  reg  [15:0] issued_count;
  reg         credit_seen;
  reg         credit_open;
  wire [15:0] margin;
  wire [15:0] margin_next;
  wire        margin_open;

  // The sent count must see a credit reset even while the link side is in
  // reset, so this synchronizer has no clear.
  cmb_sync u_credit_reset_sync (
    .clk   (lnk_clk),
    .rst_n (1'b1),
    .d     (credit_rst_n),
    .q     (credit_running)
  );

  // READ PIPELINE
  // Reads stop as soon as the synchronized credit reset arrives, not two
  // cycles later with credit_open, to keep down the beats launched after the
  // PHY has restarted its count.
  assign read_enable = fifo_ready & credit_open & credit_running;

  always @(posedge lnk_clk) begin
    if (link_reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= read_enable;
    end
  end

  // SENT AND ISSUED COUNTS
  // The issued count is the sent count plus the beat between read and launch.
  always @(posedge lnk_clk) begin
    if (!credit_running) begin
      sent_count <= 16'd0;
    end else if (beat_valid_q & !link_reset) begin
      sent_count <= sent_count + 16'd1;
    end
  end

  always @(posedge lnk_clk) begin
    if (!credit_running) begin
      issued_count <= 16'd0;
    end else if (link_reset) begin
      issued_count <= sent_count;
    end else begin
      issued_count <= issued_count + {15'd0, read_enable};
    end
  end

  // CREDIT CHECK
  // The margin is taken against the issued count after this cycle's read, so
  // the registered result is exact for the next read.
  assign margin = credit_value - issued_count;
  assign margin_next = margin - {15'd0, read_enable};
  assign margin_open = (margin_next != 16'd0) & !margin_next[15];

  always @(posedge lnk_clk) begin
    if (link_reset | !credit_running) begin
      credit_seen <= 1'b0;
    end else if (credit_load) begin
      credit_seen <= 1'b1;
    end
  end

  always @(posedge lnk_clk) begin
    credit_open <= credit_seen & margin_open;
  end

  assign beat_valid = beat_valid_q;

endmodule
