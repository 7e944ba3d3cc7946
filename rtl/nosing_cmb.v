// Nosing-CMB: coherence message batcher of one optical port.
module nosing_cmb #(
  parameter BUFFERS = 64
) (
  input          core_clk,
  input          core_rst_n,
  input          lnk_clk,
  input          lnk_rst_n,
  input          crx_clk,
  input          crx_rst_n,
  input          in_valid,
  output         in_ready,
  input  [255:0] in_data,
  input  [31:0]  in_hdr,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_data,
  output [63:0]  ftx_data0,
  output [63:0]  ftx_data1,
  output [63:0]  ftx_data2,
  output [63:0]  ftx_data3,
  output [3:0]   ftx_ctl0,
  output [3:0]   ftx_ctl1,
  output [3:0]   ftx_ctl2,
  output [3:0]   ftx_ctl3,
  output         ftx_clk0,
  output         ftx_clk1,
  output         ftx_clk2,
  output         ftx_clk3,
  input  [15:0]  crx_credit,
  input          crx_ack,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  function integer index_width;
    input integer count;
    integer value;
    begin
      index_width = 0;
      value = count - 1;
      while (value > 0) begin
        index_width = index_width + 1;
        value = value >> 1;
      end
    end
  endfunction

  localparam DEPTH = 8 * (256 / BUFFERS);
  localparam BW    = index_width(BUFFERS);

  // Scan chains are stitched by the flow.
  assign scan_out = 16'd0;

  // CORE RESET
  wire core_reset_n;

  cmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  // INGRESS
  wire         link_up;
  wire [159:0] dest_map;
  wire         d_valid;
  wire         d_first;
  wire         d_message;
  wire         d_config_write;
  wire         d_config_read;
  wire         d_map_write;
  wire [4:0]   d_dest;
  wire [31:0]  d_dest_select;
  wire [3:0]   d_length;
  wire [7:0]   d_length_select;
  wire         d_fence;
  wire         d_length_error;
  wire [31:0]  d_descriptor;
  wire [255:0] d_data;
  wire         message_accept;
  wire         message_taken;
  wire         config_free;

  cmb_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .link_up        (link_up),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_hdr         (in_hdr),
    .dest_map       (dest_map),
    .d_valid        (d_valid),
    .d_first        (d_first),
    .d_message      (d_message),
    .d_config_write (d_config_write),
    .d_config_read  (d_config_read),
    .d_map_write    (d_map_write),
    .d_dest         (d_dest),
    .d_dest_select  (d_dest_select),
    .d_length       (d_length),
    .d_length_select (d_length_select),
    .d_fence        (d_fence),
    .d_length_error (d_length_error),
    .d_descriptor   (d_descriptor),
    .d_data         (d_data),
    .message_accept (message_accept),
    .config_free    (config_free)
  );

  // CONFIG
  wire [6:0]  fill_limit;
  wire [15:0] timeout;
  wire [15:0] ack_count;
  wire        batch_done;

  cmb_config #(
    .BUFFERS (BUFFERS),
    .DEPTH   (DEPTH)
  ) u_config (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .d_valid        (d_valid),
    .d_config_write (d_config_write),
    .d_config_read  (d_config_read),
    .d_address      (d_data[15:0]),
    .d_write_data   (d_data[79:64]),
    .config_free    (config_free),
    .message_taken  (message_taken),
    .length_error   (message_taken & d_length_error),
    .batch_done     (batch_done),
    .ack_count      (ack_count),
    .dest_map       (dest_map),
    .fill_limit     (fill_limit),
    .timeout        (timeout),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

  // ASSEMBLER
  wire [7:0]           payload_full;
  wire [7:0]           descriptor_full;
  wire                 release_valid;
  wire [BW-1:0]        release_buffer;
  wire [4:0]           release_dest;
  wire                 dry_valid;
  wire [BW-1:0]        dry_buffer;
  wire [4:0]           dry_dest;
  wire [BUFFERS-1:0]   held;
  wire [BUFFERS-1:0]   closed;
  wire [BUFFERS-1:0]   complete;
  wire [BUFFERS*7-1:0] buffer_epoch;
  wire [BUFFERS*5-1:0] buffer_dest;
  wire [BUFFERS*7-1:0] buffer_fill;
  wire [BUFFERS*7-1:0] buffer_msgs;
  wire [6:0]           current_epoch;
  wire                 open_valid;
  wire [BW-1:0]        open_buffer;
  wire                 stall;
  wire                 c_pay_valid;
  wire [2:0]           c_pay_bank;
  wire [7:0]           c_pay_row;
  wire [BW-1:0]        c_pay_buffer;
  wire [255:0]         c_pay_data;
  wire                 c_desc_valid;
  wire [2:0]           c_desc_bank;
  wire [7:0]           c_desc_row;
  wire [BW-1:0]        c_desc_buffer;
  wire [31:0]          c_desc_word;

  cmb_assembler #(
    .BUFFERS (BUFFERS),
    .DEPTH   (DEPTH),
    .BW      (BW)
  ) u_assembler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .d_valid         (d_valid),
    .d_first         (d_first),
    .d_message       (d_message),
    .d_map_write     (d_map_write),
    .d_dest          (d_dest),
    .d_dest_select   (d_dest_select),
    .d_length        (d_length),
    .d_length_select (d_length_select),
    .d_fence         (d_fence),
    .d_descriptor    (d_descriptor),
    .d_data          (d_data),
    .message_accept  (message_accept),
    .message_taken   (message_taken),
    .fill_limit      (fill_limit),
    .timeout         (timeout),
    .payload_full    (payload_full),
    .descriptor_full (descriptor_full),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .release_dest    (release_dest),
    .dry_valid       (dry_valid),
    .dry_buffer      (dry_buffer),
    .dry_dest        (dry_dest),
    .held            (held),
    .closed          (closed),
    .complete        (complete),
    .buffer_epoch    (buffer_epoch),
    .buffer_dest     (buffer_dest),
    .buffer_fill     (buffer_fill),
    .buffer_msgs     (buffer_msgs),
    .current_epoch   (current_epoch),
    .open_valid      (open_valid),
    .open_buffer     (open_buffer),
    .stall           (stall),
    .c_pay_valid     (c_pay_valid),
    .c_pay_bank      (c_pay_bank),
    .c_pay_row       (c_pay_row),
    .c_pay_buffer    (c_pay_buffer),
    .c_pay_data      (c_pay_data),
    .c_desc_valid    (c_desc_valid),
    .c_desc_bank     (c_desc_bank),
    .c_desc_row      (c_desc_row),
    .c_desc_buffer   (c_desc_buffer),
    .c_desc_word     (c_desc_word)
  );

  // ARBITER
  wire          drain_low;
  wire          take;
  wire          ahead_valid;
  wire [BW-1:0] ahead_buffer;
  wire [4:0]    ahead_dest;
  wire [6:0]    ahead_fill;
  wire [6:0]    ahead_msgs;

  cmb_arbiter #(
    .BUFFERS (BUFFERS),
    .BW      (BW)
  ) u_arbiter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .held           (held),
    .closed         (closed),
    .complete       (complete),
    .buffer_epoch   (buffer_epoch),
    .buffer_dest    (buffer_dest),
    .buffer_fill    (buffer_fill),
    .buffer_msgs    (buffer_msgs),
    .current_epoch  (current_epoch),
    .open_valid     (open_valid),
    .open_buffer    (open_buffer),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .stall          (stall),
    .drain_low      (drain_low),
    .decode_valid   (d_valid),
    .dry_valid      (dry_valid),
    .dry_buffer     (dry_buffer),
    .dry_dest       (dry_dest),
    .take           (take),
    .ahead_valid    (ahead_valid),
    .ahead_buffer   (ahead_buffer),
    .ahead_dest     (ahead_dest),
    .ahead_fill     (ahead_fill),
    .ahead_msgs     (ahead_msgs)
  );

  // QUEUE MIRROR
  wire             read_valid;
  wire             read_header;
  wire [2:0]       read_bank;
  wire [7:0]       read_row;
  wire [3:0]       read_words;
  wire             read_last;
  wire [BW-1:0]    read_buffer;
  wire [7:0]       payload_valid;
  wire [8*BW-1:0]  payload_buffer;
  wire [31:0]      descriptor_valid;
  wire [32*BW-1:0] descriptor_buffer;

  cmb_queue_mirror #(
    .BW (BW)
  ) u_mirror (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .c_pay_valid       (c_pay_valid),
    .c_pay_bank        (c_pay_bank),
    .c_pay_buffer      (c_pay_buffer),
    .c_desc_valid      (c_desc_valid),
    .c_desc_bank       (c_desc_bank),
    .c_desc_buffer     (c_desc_buffer),
    .read_valid        (read_valid),
    .read_header       (read_header),
    .read_bank         (read_bank),
    .read_buffer       (read_buffer),
    .payload_full      (payload_full),
    .descriptor_full   (descriptor_full),
    .payload_valid     (payload_valid),
    .payload_buffer    (payload_buffer),
    .descriptor_valid  (descriptor_valid),
    .descriptor_buffer (descriptor_buffer)
  );

  // DRAIN
  wire fifo_room;
  wire fifo_flush;

  cmb_drain #(
    .DEPTH (DEPTH),
    .BW    (BW)
  ) u_drain (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ahead_valid       (ahead_valid),
    .ahead_buffer      (ahead_buffer),
    .ahead_dest        (ahead_dest),
    .ahead_fill        (ahead_fill),
    .ahead_msgs        (ahead_msgs),
    .take              (take),
    .payload_valid     (payload_valid),
    .payload_buffer    (payload_buffer),
    .descriptor_valid  (descriptor_valid),
    .descriptor_buffer (descriptor_buffer),
    .fifo_room         (fifo_room),
    .fifo_flush        (fifo_flush),
    .read_valid        (read_valid),
    .read_header       (read_header),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_words        (read_words),
    .read_last         (read_last),
    .read_buffer       (read_buffer),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .release_dest      (release_dest),
    .batch_done        (batch_done),
    .drain_low         (drain_low)
  );

  // BANK ENDS
  wire         west_write;
  wire [131:0] west_lanes;
  wire [131:0] east_lanes;

  cmb_bank_end #(
    .SIDE (0)
  ) u_west (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .c_pay_valid  (c_pay_valid),
    .c_pay_bank   (c_pay_bank),
    .c_pay_row    (c_pay_row),
    .c_pay_data   (c_pay_data[127:0]),
    .c_desc_valid (c_desc_valid),
    .c_desc_bank  (c_desc_bank),
    .c_desc_row   (c_desc_row),
    .c_desc_word  (c_desc_word),
    .read_valid   (read_valid),
    .read_header  (read_header),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_words   (read_words),
    .read_last    (read_last),
    .fifo_flush   (fifo_flush),
    .fifo_write   (west_write),
    .fifo_lanes   (west_lanes)
  );

  cmb_bank_end #(
    .SIDE (1)
  ) u_east (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .c_pay_valid  (c_pay_valid),
    .c_pay_bank   (c_pay_bank),
    .c_pay_row    (c_pay_row),
    .c_pay_data   (c_pay_data[255:128]),
    .c_desc_valid (c_desc_valid),
    .c_desc_bank  (c_desc_bank),
    .c_desc_row   (c_desc_row),
    .c_desc_word  (c_desc_word),
    .read_valid   (read_valid),
    .read_header  (read_header),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_words   (read_words),
    .read_last    (read_last),
    .fifo_flush   (fifo_flush),
    .fifo_write   (),
    .fifo_lanes   (east_lanes)
  );

  // LINK SIDE
  cmb_link_side u_link (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .fifo_wr_en   (west_write),
    .fifo_wr_data ({east_lanes, west_lanes}),
    .fifo_room    (fifo_room),
    .fifo_flush   (fifo_flush),
    .link_up      (link_up),
    .ack_count    (ack_count),
    .lnk_clk      (lnk_clk),
    .lnk_rst_n    (lnk_rst_n),
    .crx_clk      (crx_clk),
    .crx_rst_n    (crx_rst_n),
    .crx_credit   (crx_credit),
    .crx_ack      (crx_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .ftx_data0    (ftx_data0),
    .ftx_data1    (ftx_data1),
    .ftx_data2    (ftx_data2),
    .ftx_data3    (ftx_data3),
    .ftx_ctl0     (ftx_ctl0),
    .ftx_ctl1     (ftx_ctl1),
    .ftx_ctl2     (ftx_ctl2),
    .ftx_ctl3     (ftx_ctl3),
    .ftx_clk0     (ftx_clk0),
    .ftx_clk1     (ftx_clk1),
    .ftx_clk2     (ftx_clk2),
    .ftx_clk3     (ftx_clk3)
  );

endmodule
