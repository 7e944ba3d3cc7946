// Write queues of both bank ends with the queue mirror and the drain, fed by free write commands.
module write_queues_formal (
  input          clk,
  input          rst_n,

  // WRITE COMMANDS
  input          c_pay_valid,
  input  [2:0]   c_pay_bank,
  input  [7:0]   c_pay_row,
  input  [5:0]   c_pay_buffer,
  input  [255:0] c_pay_data,
  input          c_desc_valid,
  input  [2:0]   c_desc_bank,
  input  [7:0]   c_desc_row,
  input  [5:0]   c_desc_buffer,
  input  [31:0]  c_desc_word,

  // PICKED BATCH
  input          ahead_valid,
  input  [5:0]   ahead_buffer,
  input  [4:0]   ahead_dest,
  input  [6:0]   ahead_fill,
  input  [6:0]   ahead_msgs,

  // LANE FIFO
  input          fifo_room,
  input          fifo_flush
);

  // POWER-UP
  // The reset pin is held low for the first two cycles, so every reset pipeline is set before the
  // first check.
  reg [1:0] steps = 2'd0;

  always @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @(*) begin
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
  end

  // QUEUE MIRROR
  wire        read_valid;
  wire        read_header;
  wire [2:0]  read_bank;
  wire [7:0]  read_row;
  wire [3:0]  read_words;
  wire        read_last;
  wire [5:0]  read_buffer;
  wire [7:0]  payload_full;
  wire [7:0]  descriptor_full;
  wire [7:0]  payload_valid;
  wire [47:0] payload_buffer;
  wire [31:0] descriptor_valid;
  wire [191:0] descriptor_buffer;

  cmb_queue_mirror #(
    .BW (6)
  ) u_mirror (
    .clk               (clk),
    .rst_n             (rst_n),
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

  // WRITE LIMIT
  // The assembler takes a beat only while the queue of its bank has room, and registers the
  // command once. The same rule is an assertion in the assembler.
  reg [7:0] payload_full_before = 8'hff;
  reg [7:0] descriptor_full_before = 8'hff;

  always @(posedge clk) begin
    payload_full_before    <= payload_full;
    descriptor_full_before <= descriptor_full;
  end

  always @(*) begin
    if (c_pay_valid) begin
      assume (!payload_full_before[c_pay_bank]);
    end
    if (c_desc_valid) begin
      assume (!descriptor_full_before[c_desc_bank]);
    end
  end

  // DRAIN
  wire       take;
  wire       release_valid;
  wire [5:0] release_buffer;
  wire [4:0] release_dest;
  wire       batch_done;
  wire       drain_low;

  cmb_drain #(
    .DEPTH (32),
    .BW    (6)
  ) u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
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
  cmb_bank_end #(
    .SIDE (0)
  ) u_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .fifo_write   (),
    .fifo_lanes   ()
  );

  cmb_bank_end #(
    .SIDE (1)
  ) u_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .fifo_lanes   ()
  );

endmodule
