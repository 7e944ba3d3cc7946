// Read side of the lane FIFOs and the link half of the flush handshake.
module cmb_fifo_read (
  input        lnk_clk,
  input        link_reset,       // registered once for the link side
  input  [5:0] write_pointer,    // Gray, core domain
  input        flush_request,    // core domain
  input        read_enable,
  output       fifo_ready,
  output [4:0] read_address,
  output [5:0] read_pointer,     // Gray
  output [1:0] link_state
);

  // LINK STATES
  // Every change between these codes flips one bit, so the core side never
  // sees a false code on the way.
  localparam RUN         = 2'b00;
  localparam ACKNOWLEDGE = 2'b01;
  localparam DOWN        = 2'b10;
  localparam WAIT        = 2'b11;

  reg  [1:0] state;
  reg  [5:0] read_count;
  reg  [5:0] read_gray;
  wire [5:0] write_gray_sync;
  wire       request_sync;
  wire       running;
  wire [5:0] read_count_next;

  // SYNCHRONIZERS
  // Both chains run through the link reset. A cleared chain would show a
  // released request or a filled FIFO before the pipelined reset reaches
  // the logic that reads it.
  cmb_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk   (lnk_clk),
    .rst_n (1'b1),
    .d     (write_pointer),
    .q     (write_gray_sync)
  );

  cmb_sync u_request_sync (
    .clk   (lnk_clk),
    .rst_n (1'b1),
    .d     (flush_request),
    .q     (request_sync)
  );

  // FLUSH HANDSHAKE
  // A reset leaves RUN through DOWN to WAIT in two steps. The reset
  // synchronizer holds the pipelined reset for at least two edges, so DOWN
  // never outlasts the reset.
  always @(posedge lnk_clk) begin
    if (link_reset) begin
      if (state == RUN) begin
        state <= DOWN;
      end else begin
        state <= WAIT;
      end
    end else begin
      case (state)
        RUN: begin
          if (request_sync) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= RUN;
          end
        end
        default: begin
          if (request_sync) begin
            state <= ACKNOWLEDGE;
          end
        end
      endcase
    end
  end

  assign running = (state == RUN);

  // READ POINTER
  assign read_count_next = read_count + 6'd1;

  always @(posedge lnk_clk) begin
    if (link_reset | !running) begin
      read_count <= 6'd0;
      read_gray <= 6'd0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // OUTPUTS
  assign fifo_ready = running & (write_gray_sync != read_gray);
  assign read_address = read_count[4:0];
  assign read_pointer = read_gray;
  assign link_state = state;

endmodule
