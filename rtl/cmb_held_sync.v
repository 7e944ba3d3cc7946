// Held-value crossing with a four-phase request and acknowledge.
module cmb_held_sync #(
  parameter WIDTH = 16,
  parameter CLEAR = 0            // clear the destination copy on its reset
) (
  input              src_clk,
  input              src_reset,   // registered reset of the source side
  input  [WIDTH-1:0] src_data,
  input              dst_clk,
  input              dst_reset,   // registered reset of the destination side
  output [WIDTH-1:0] dst_data,
  output             dst_load
);

  reg              request;
  reg  [WIDTH-1:0] hold;
  wire             acknowledge_sync;
  wire             start;
  reg              acknowledge;
  reg              armed;
  reg  [WIDTH-1:0] held;
  wire             request_sync;
  wire             load;

  // SOURCE SIDE
  // Both handshake synchronizers run through their own side's reset, so a
  // side leaving reset sees where the other side really is.
  cmb_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // a new sample once the last acknowledge has fallen
  assign start = !request & !acknowledge_sync & !src_reset;

  always @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_sync;
    end
  end

  always @(posedge src_clk) begin
    if (start) begin
      hold <= src_data;
    end
  end

  // DESTINATION SIDE
  cmb_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // A request already high when this side leaves reset is acknowledged but
  // not loaded, because its sample may be older than the reset. Nothing is
  // loaded in the first cycle out of reset, and from then on the
  // acknowledge holds off that request until it falls.
  assign load = request_sync & !acknowledge & armed;

  always @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      armed <= 1'b1;
    end
  end

  always @(posedge dst_clk) begin
    if ((CLEAR != 0) & dst_reset) begin
      held <= {WIDTH{1'b0}};
    end else if (load) begin
      held <= hold;
    end
  end

  assign dst_data = held;
  assign dst_load = load;

endmodule
