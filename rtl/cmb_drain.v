// Drain: header and payload reads of the picked batch, hazard check and release.
module cmb_drain #(
  parameter DEPTH = 32,
  parameter BW    = 6
) (
  input                 clk,
  input                 rst_n,

  // PICKED BATCH
  input                 ahead_valid,
  input      [BW-1:0]   ahead_buffer,
  input      [4:0]      ahead_dest,
  input      [6:0]      ahead_fill,
  input      [6:0]      ahead_msgs,
  output                take,

  // QUEUE MIRROR
  input      [7:0]      payload_valid,
  input      [8*BW-1:0] payload_buffer,
  input      [31:0]     descriptor_valid,
  input      [32*BW-1:0] descriptor_buffer,

  // LANE FIFO
  input                 fifo_room,
  input                 fifo_flush,

  // READ COMMAND
  output                read_valid,
  output                read_header,
  output     [2:0]      read_bank,
  output     [7:0]      read_row,
  output     [3:0]      read_words,       // descriptor words kept in a header beat
  output                read_last,        // last bit of the beat: first header beat or last payload beat
  output     [BW-1:0]   read_buffer,

  // RELEASE
  output reg            release_valid,
  output reg [BW-1:0]   release_buffer,
  output reg [4:0]      release_dest,
  output reg            batch_done,
  output                drain_low
);

  localparam       ROW_COUNT = DEPTH / 8;
  localparam [7:0] ROWS      = ROW_COUNT[7:0];

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // CURRENT BATCH
  reg          cur_valid;
  reg [BW-1:0] cur_buffer;
  reg [4:0]    cur_dest;
  reg [3:0]    header_left;
  reg [6:0]    msgs_left;
  reg [7:0]    header_row;
  reg [6:0]    payload_left;
  reg [2:0]    payload_bank;
  reg [7:0]    payload_row;
  reg [2:0]    payload_offset;
  reg [7:0]    reads_left;

  // NEXT READ
  wire       use_ahead    = ~cur_valid & ahead_valid;
  wire [7:0] ahead_base   = {{(8-BW){1'b0}}, ahead_buffer} * ROWS;
  wire [3:0] ahead_words  = (ahead_msgs >= 7'd8) ? 4'd8 : ahead_msgs[3:0];
  wire [3:0] ahead_header = ahead_msgs[6:3] + {3'b000, ahead_msgs[2:0] != 3'd0};
  wire [3:0] cur_words    = (msgs_left >= 7'd8) ? 4'd8 : msgs_left[3:0];
  wire       cur_header   = header_left != 4'd0;

  assign read_header = use_ahead | cur_header;
  assign read_bank   = payload_bank;
  assign read_row    = use_ahead ? ahead_base : (cur_header ? header_row : payload_row);
  assign read_words  = use_ahead ? ahead_words : cur_words;
  // A batch's first header beat carries the last bit too, so a receiver sees where a batch
  // starts after a flush has cut the one before it.
  wire   payload_last = ~use_ahead & ~cur_header & (payload_left == 7'd1);
  assign read_last   = use_ahead | payload_last;
  assign read_buffer = use_ahead ? ahead_buffer : cur_buffer;

  // HAZARD CHECK
  // Both candidates are compared in parallel and selected last, which keeps the issue short.
  reg ahead_hit;
  reg descriptor_hit;
  reg payload_hit;

  always @(*) begin : p_descriptor_hit
    integer n;
    ahead_hit      = 1'b0;
    descriptor_hit = 1'b0;
    for (n = 0; n < 32; n = n + 1) begin
      ahead_hit      = ahead_hit | (descriptor_valid[n] & (descriptor_buffer[n*BW +: BW] == ahead_buffer));
      descriptor_hit = descriptor_hit | (descriptor_valid[n] & (descriptor_buffer[n*BW +: BW] == cur_buffer));
    end
  end

  always @(*) begin : p_payload_hit
    integer n;
    payload_hit = 1'b0;
    for (n = 0; n < 8; n = n + 1) begin
      payload_hit = payload_hit | (payload_valid[n] & (n[2:0] == payload_bank) & (payload_buffer[n*BW +: BW] == cur_buffer));
    end
  end

  wire cur_ready   = cur_valid & ~(cur_header ? descriptor_hit : payload_hit);
  wire ahead_ready = ahead_valid & ~ahead_hit;

  assign read_valid = (cur_valid ? cur_ready : ahead_ready) & fifo_room & ~fifo_flush;
  assign take       = read_valid & use_ahead;
  assign drain_low  = ~cur_valid | (reads_left <= 8'd4);

  wire finish = read_valid & payload_last;
  wire abort  = fifo_flush & cur_valid;

  // BATCH STATE
  always @(posedge clk) begin
    if (reset) begin
      cur_valid <= 1'b0;
    end else if (take) begin
      cur_valid <= 1'b1;
    end else if (finish | abort) begin
      cur_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      cur_buffer     <= ahead_buffer;
      cur_dest       <= ahead_dest;
      header_left    <= ahead_header - 4'd1;
      msgs_left      <= (ahead_msgs >= 7'd8) ? ahead_msgs - 7'd8 : 7'd0;
      header_row     <= ahead_base + 8'd1;
      payload_left   <= ahead_fill;
      payload_bank   <= ahead_buffer[2:0];
      payload_row    <= ahead_base;
      payload_offset <= 3'd0;
      reads_left     <= {4'd0, ahead_header} + {1'b0, ahead_fill} - 8'd1;
    end else if (read_valid) begin
      reads_left <= reads_left - 8'd1;
      if (cur_header) begin
        header_left <= header_left - 4'd1;
        msgs_left   <= (msgs_left >= 7'd8) ? msgs_left - 7'd8 : 7'd0;
        header_row  <= header_row + 8'd1;
      end else begin
        payload_left   <= payload_left - 7'd1;
        payload_bank   <= payload_bank + 3'd1;
        payload_row    <= payload_row + {7'd0, payload_offset == 3'd7};
        payload_offset <= payload_offset + 3'd1;
      end
    end
  end

  // RELEASE
  always @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      batch_done    <= 1'b0;
    end else begin
      release_valid <= finish | abort;
      batch_done    <= finish;
    end
  end

  always @(posedge clk) begin
    release_buffer <= cur_buffer;
    release_dest   <= cur_dest;
  end

endmodule
