// Write side of the lane FIFOs and the core half of the flush handshake.
module cmb_fifo_write (
  input        core_clk,
  input        core_rst_n,
  input        fifo_wr_en,
  input  [5:0] read_pointer,     // Gray, link domain
  input  [1:0] link_state,       // link domain
  output       write_enable,
  output [4:0] write_address,
  output [5:0] write_pointer,    // Gray
  output       flush_request,
  output       fifo_room,
  output       fifo_flush,
  output       link_up
);

  // HANDSHAKE STATES
  localparam REQUEST = 2'd0;
  localparam CLEAR   = 2'd1;
  localparam RELEASE = 2'd2;
  localparam UP      = 2'd3;

  // link state codes
  localparam LINK_RUN         = 2'b00;
  localparam LINK_ACKNOWLEDGE = 2'b01;

  // room for the drain's reads in flight
  localparam FILL_LIMIT = 6'd28;

  reg        core_reset;
  reg  [1:0] state;
  reg  [1:0] state_next;
  reg        request_q;
  reg        link_up_q;
  reg        flush_q;
  reg        room_q;
  reg  [5:0] write_count;
  reg  [5:0] write_gray;
  wire [5:0] read_gray_sync;
  wire [5:0] read_count_sync;
  wire [1:0] link_state_sync;
  wire [5:0] write_count_next;
  wire [5:0] fill_next;
  wire       clear_pointer;

  // RESET PIPELINE
  always @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // SYNCHRONIZERS
  // Both chains run through the core reset. A cleared chain would show a
  // running link or a free FIFO before the pipelined reset reaches the
  // logic that reads it.
  cmb_sync #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (read_pointer),
    .q     (read_gray_sync)
  );

  cmb_sync #(
    .WIDTH (2)
  ) u_link_state_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_state),
    .q     (link_state_sync)
  );

  // FLUSH HANDSHAKE
  // A core reset raises the request and holds the write pointer, because the
  // link side may still be reading until it has seen the request.
  always @(*) begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (link_state_sync == LINK_ACKNOWLEDGE) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (link_state_sync[1]) begin
          state_next = REQUEST;
        end else if (link_state_sync == LINK_RUN) begin
          state_next = UP;
        end
      end
      default: begin
        if (link_state_sync != LINK_RUN) begin
          state_next = REQUEST;
        end
      end
    endcase
    if (core_reset) begin
      state_next = REQUEST;
    end
  end

  // The pointer is cleared one edge before the request falls. The pointer
  // crossing is bounded at 0.5 ns, so the cleared value reaches the link
  // synchronizer before the falling request can.
  assign clear_pointer = (state_next == CLEAR);

  always @(posedge core_clk) begin
    state <= state_next;
    request_q <= (state_next == REQUEST) | (state_next == CLEAR);
    link_up_q <= (state_next == UP);
    flush_q <= (state_next != UP);
    room_q <= (state_next == UP) & (fill_next <= FILL_LIMIT);
  end

  // WRITE POINTER
  assign write_enable = fifo_wr_en & link_up_q;
  assign write_count_next = clear_pointer ? 6'd0 : write_count + {5'd0, write_enable};

  always @(posedge core_clk) begin
    write_count <= write_count_next;
    write_gray <= write_count_next ^ (write_count_next >> 1);
  end

  // FILL LEVEL
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_gray
      assign read_count_sync[bit_index] = ^read_gray_sync[5:bit_index];
    end
  endgenerate

  assign fill_next = write_count_next - read_count_sync;

  // OUTPUTS
  assign write_address = write_count[4:0];
  assign write_pointer = write_gray;
  assign flush_request = request_q;
  assign fifo_room = room_q;
  assign fifo_flush = flush_q;
  assign link_up = link_up_q;

endmodule
