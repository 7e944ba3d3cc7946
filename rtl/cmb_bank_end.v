// Bank end: the macros of one end, their write queues and the read select.
module cmb_bank_end #(
  parameter SIDE = 0                 // 0 west (lanes 0 and 1), 1 east (lanes 2 and 3)
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // WRITE COMMANDS
  input              c_pay_valid,
  input      [2:0]   c_pay_bank,
  input      [7:0]   c_pay_row,
  input      [127:0] c_pay_data,
  input              c_desc_valid,
  input      [2:0]   c_desc_bank,
  input      [7:0]   c_desc_row,
  input      [31:0]  c_desc_word,

  // READ COMMAND
  input              read_valid,
  input              read_header,
  input      [2:0]   read_bank,
  input      [7:0]   read_row,
  input      [3:0]   read_words,
  input              read_last,

  // LANE FIFO WRITE
  input              fifo_flush,      // cancels the reads in flight
  output             fifo_write,
  output     [131:0] fifo_lanes      // two lanes of {last, header, data}
);

  localparam LANE = 2 * SIDE;        // first lane of this end
  localparam WORD = 4 * SIDE;        // first descriptor bank of this end

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS
  reg         w_pay_valid;
  reg [2:0]   w_pay_bank;
  reg [7:0]   w_pay_row;
  reg [127:0] w_pay_data;
  reg         w_desc_valid;
  reg [2:0]   w_desc_bank;
  reg [7:0]   w_desc_row;
  reg [31:0]  w_desc_word;
  reg         r_valid;
  reg         r_header;
  reg [2:0]   r_bank;
  reg [7:0]   r_row;
  reg [3:0]   r_words;
  reg         r_last;

  always @(posedge clk) begin
    if (reset) begin
      w_pay_valid  <= 1'b0;
      w_desc_valid <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      w_pay_valid  <= c_pay_valid;
      w_desc_valid <= c_desc_valid & (c_desc_bank[2] == SIDE[0]);
      r_valid      <= read_valid;
    end
  end

  always @(posedge clk) begin
    w_pay_bank  <= c_pay_bank;
    w_pay_row   <= c_pay_row;
    w_pay_data  <= c_pay_data;
    w_desc_bank <= c_desc_bank;
    w_desc_row  <= c_desc_row;
    w_desc_word <= c_desc_word;
    r_header    <= read_header;
    r_bank      <= read_bank;
    r_row       <= read_row;
    r_words     <= read_words;
    r_last      <= read_last;
  end

  // PAYLOAD BANKS
  wire [8*128-1:0] payload_read;
  wire [7:0]       payload_access;
  wire [7:0]       payload_busy;

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      wire         busy = r_valid & ~r_header & (r_bank == k[2:0]);
      wire         push = w_pay_valid & (w_pay_bank == k[2:0]);
      wire         write;
      wire [135:0] write_entry;

      // A bank is never read in two cycles in a row, so one entry takes every write that the
      // centre lets through.
      cmb_write_queue #(
        .ENTRIES (1),
        .WIDTH   (136)
      ) u_queue (
        .clk         (clk),
        .reset       (reset),
        .read_busy   (busy),
        .push_valid  (push),
        .push_data   ({w_pay_row, w_pay_data}),
        .write       (write),
        .write_data  (write_entry),
        .entry_valid (),
        .entry_data  ()
      );

      wire [7:0] addr = busy ? r_row : write_entry[135:128];

      assign payload_access[k] = busy | write;
      assign payload_busy[k] = busy;

`ifdef CMB_WIDE_PAYLOAD
      // Wide-payload derivative: one 256 x 128 macro holds both lanes of the bank.
      cmb_payload_ram_wide u_payload (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (payload_access[k]),
        .write      (write),
        .addr       (addr),
        .write_data (write_entry[127:0]),
        .read_data  (payload_read[k*128 +: 128])
      );
`else
      for (j = LANE; j < LANE + 2; j = j + 1) begin : g_lane
        cmb_payload_ram u_payload (
          .clk        (clk),
          .scan_en    (scan_en),
          .enable     (payload_access[k]),
          .write      (write),
          .addr       (addr),
          .write_data (write_entry[(j-LANE)*64 +: 64]),
          .read_data  (payload_read[k*128 + (j-LANE)*64 +: 64])
        );
      end
`endif
    end
  endgenerate

  // DESCRIPTOR BANKS
  wire [127:0] descriptor_read;
  wire [3:0]   descriptor_access;
  wire         header_busy = r_valid & r_header;

  generate
    for (k = WORD; k < WORD + 4; k = k + 1) begin : g_desc
      wire        push = w_desc_valid & (w_desc_bank == k[2:0]);
      wire        write;
      wire [39:0] write_entry;

      cmb_write_queue #(
        .ENTRIES (4),
        .WIDTH   (40)
      ) u_queue (
        .clk         (clk),
        .reset       (reset),
        .read_busy   (header_busy),
        .push_valid  (push),
        .push_data   ({w_desc_row, w_desc_word}),
        .write       (write),
        .write_data  (write_entry),
        .entry_valid (),
        .entry_data  ()
      );

      assign descriptor_access[k-WORD] = header_busy | write;

      cmb_desc_ram u_desc (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (descriptor_access[k-WORD]),
        .write      (write),
        .addr       (header_busy ? r_row : write_entry[39:32]),
        .write_data (write_entry[31:0]),
        .read_data  (descriptor_read[(k-WORD)*32 +: 32])
      );
    end
  endgenerate

  // READ SELECT
  reg       s_valid;
  reg       s_header;
  reg [7:0] s_select;
  reg [3:0] s_kept;          // descriptor words of this end kept, one bit each
  reg       s_last;

  always @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= r_valid & ~fifo_flush;
    end
  end

  always @(posedge clk) begin : p_select
    integer n;
    s_header <= r_header;
    s_select <= 8'd1 << r_bank;
    s_last   <= r_last;
    for (n = 0; n < 4; n = n + 1) begin
      s_kept[n] <= (WORD + n) < r_words;
    end
  end

  reg [127:0] payload_beat;

  always @(*) begin : p_payload_beat
    integer n;
    payload_beat = 128'd0;
    for (n = 0; n < 8; n = n + 1) begin
      payload_beat = payload_beat | ({128{s_select[n]}} & payload_read[n*128 +: 128]);
    end
  end

  // Words past the message count are zeroed here, since the rows still hold older batches.
  wire [127:0] header_beat = {{32{s_kept[3]}} & descriptor_read[127:96],
                              {32{s_kept[2]}} & descriptor_read[95:64],
                              {32{s_kept[1]}} & descriptor_read[63:32],
                              {32{s_kept[0]}} & descriptor_read[31:0]};
  wire [127:0] beat = s_header ? header_beat : payload_beat;

  assign fifo_write = s_valid & ~fifo_flush;
  assign fifo_lanes = {s_last, s_header, beat[127:64], s_last, s_header, beat[63:0]};

  // READ DATA
  // A macro's read data is taken only in the cycle after its read, since a gated macro holds
  // the last read and the kit's model of an ungated one does not. The macro enables must be known
  // once the reset has passed, or an unknown clock edge would reach the macros.
`ifndef SYNTHESIS
  reg [7:0] read_banks;

  always @(posedge clk) begin
    read_banks <= payload_busy;
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(s_valid & ~s_header) || ((s_select & read_banks) == s_select));
    end
  end

  // The proofs leave out the check for unknown values, which only a four-state simulator has.
`ifndef FORMAL
  always @(posedge clk) begin
    if (!reset) begin
      assert ((^{payload_access, descriptor_access}) !== 1'bx);
    end
  end
`endif
`endif

endmodule
