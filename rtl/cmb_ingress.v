// Ingress: port registers, skid buffer, header decode and the decode stage.
module cmb_ingress (
  input              clk,
  input              rst_n,
  input              link_up,
  input              scan_en,

  // PORT
  input              in_valid,
  output reg         in_ready,
  input      [255:0] in_data,
  input      [31:0]  in_hdr,

  // DESTINATION MAP
  input      [159:0] dest_map,

  // DECODE STAGE
  output reg         d_valid,
  output reg         d_first,           // first beat of a message or a packet
  output reg         d_message,
  output reg         d_config_write,
  output reg         d_config_read,
  output reg         d_map_write,
  output reg [4:0]   d_dest,            // physical destination
  output reg [31:0]  d_dest_select,     // same, one-hot
  output reg [3:0]   d_length,          // 1 to 8
  output reg [7:0]   d_length_select,   // same, one-hot from bit 0 for one beat
  output reg         d_fence,
  output reg         d_length_error,
  output reg [31:0]  d_descriptor,
  output reg [255:0] d_data,
  input              message_accept,
  input              config_free
);

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // PORT REGISTERS
  reg         port_valid;
  reg [255:0] port_data;
  reg [31:0]  port_hdr;

  wire accept = in_valid & in_ready;

  // SKID QUEUE
  // Two entries behind the port registers. Their data enables come from registered state only,
  // so the late accept decision of the assembler moves pointers and never a wide enable.
  reg [1:0]   queue_count;
  reg         queue_head;
  reg         queue_tail;
  reg [255:0] queue_data [0:1];
  reg [31:0]  queue_hdr [0:1];

  wire         queue_empty = queue_count == 2'd0;
  wire         queue_full  = queue_count == 2'd2;
  wire         head_valid  = ~queue_empty | port_valid;
  wire [255:0] head_data   = queue_empty ? port_data : queue_data[queue_head];
  wire [31:0]  head_hdr    = queue_empty ? port_hdr : queue_hdr[queue_head];

  // Hold the next beat behind a configuration write so that it sees the new value.
  wire consume = d_valid & (d_message ? message_accept : (d_config_read ? config_free : 1'b1));
  wire load    = head_valid & (~d_valid | consume) & ~(d_valid & d_config_write);

  wire take_queue = load & ~queue_empty;
  wire take_port  = load & queue_empty;
  wire port_push  = port_valid & ~queue_full & ~take_port;

  // Beats in front of the decode stage, at most three.
  wire [2:0] held_beats = {1'b0, queue_count} + {2'b00, port_valid};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~reset & link_up & (held_beats + {2'b00, accept} <= 3'd2);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (accept) begin
      port_valid <= 1'b1;
    end else if (take_port | port_push) begin
      port_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      port_data <= in_data;
      port_hdr  <= in_hdr;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, port_push} - {1'b0, take_queue};
      queue_head  <= queue_head ^ take_queue;
      queue_tail  <= queue_tail ^ port_push;
    end
  end

  // The tail entry is written whenever the port holds a beat, and counts only when pushed.
  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_queue
      always @(posedge clk) begin
        if (port_valid & ~queue_full & (queue_tail == k[0])) begin
          queue_data[k] <= port_data;
          queue_hdr[k]  <= port_hdr;
        end
      end
    end
  endgenerate

  // HEADER DECODE
  reg  [2:0] remain;      // beats of the current message still to come

  wire       first       = remain == 3'd0;
  wire [3:0] kind        = head_hdr[8:5];
  wire       is_write    = first & (kind == 4'hE);
  wire       is_read     = first & (kind == 4'hF);
  wire       is_message  = ~is_write & ~is_read;
  wire [3:0] raw_length  = head_hdr[12:9];
  wire       too_short   = raw_length == 4'd0;
  wire       too_long    = raw_length > 4'd8;
  wire [3:0] length      = too_short ? 4'd1 : (too_long ? 4'd8 : raw_length);
  wire [4:0] logical     = head_hdr[4:0];
  wire [4:0] physical    = dest_map[logical*5 +: 5];
  wire       map_address = head_data[15:5] == 11'h008;

  always @(posedge clk) begin
    if (reset) begin
      remain <= 3'd0;
    end else if (load) begin
      if (!first) begin
        remain <= remain - 3'd1;
      end else if (is_message) begin
        remain <= length[2:0] - 3'd1;
      end
    end
  end

  // DECODE STAGE REGISTERS
  // The decode stage is clocked through a gate enabled by the load, which keeps the late
  // accept decision off the enables of about 330 flops.
  wire decode_clk;

  cmb_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (load) begin
      d_valid <= 1'b1;
    end else if (consume) begin
      d_valid <= 1'b0;
    end
  end

  always @(posedge decode_clk) begin
    d_first         <= first;
    d_message       <= is_message;
    d_config_write  <= is_write;
    d_config_read   <= is_read;
    d_map_write     <= is_write & map_address;
    d_dest          <= physical;
    d_dest_select   <= 32'd1 << physical;
    d_length        <= length;
    d_length_select <= 8'd1 << (length - 4'd1);
    d_fence         <= first & is_message & head_hdr[13];
    d_length_error  <= first & is_message & (too_short | too_long);
    d_descriptor    <= {head_hdr[31:13], length, kind, physical};
    d_data          <= head_data;
  end

endmodule
