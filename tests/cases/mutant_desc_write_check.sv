// Proof that descriptor bank 2's write enable stuck at 1 changes no lane FIFO write of the west end.
module mutant_desc_write_check (
  input          clk,
  input          rst_n,
  input          c_pay_valid,
  input  [2:0]   c_pay_bank,
  input  [7:0]   c_pay_row,
  input  [127:0] c_pay_data,
  input          c_desc_valid,
  input  [2:0]   c_desc_bank,
  input  [7:0]   c_desc_row,
  input  [31:0]  c_desc_word,
  input          read_valid,
  input          read_header,
  input  [2:0]   read_bank,
  input  [7:0]   read_row,
  input  [3:0]   read_words,
  input          read_last,
  input          fifo_flush,
  input  [7:0]   row_pick
);

  wire         fifo_write;
  wire [131:0] fifo_lanes;

  cmb_bank_end #(
    .SIDE (0)
  ) u_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .c_pay_valid  (c_pay_valid),
    .c_pay_bank   (c_pay_bank),
    .c_pay_row    (c_pay_row),
    .c_pay_data   (c_pay_data),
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
    .fifo_write   (fifo_write),
    .fifo_lanes   (fifo_lanes)
  );

  // MUTANT MACRO
  // The mutant's macro sees the pins of bank 2's macro with we_in held at 1. Nothing else in the
  // end differs, and its read data reaches the lanes only through word 2 of a header beat.
  wire [31:0] mutant_read;

  fakeram7_256x32 u_mutant (
    .clk     (clk),
    .ce_in   (u_end.g_desc[2].u_desc.enable),
    .we_in   (1'b1),
    .addr_in (u_end.g_desc[2].u_desc.addr),
    .wd_in   (u_end.g_desc[2].u_desc.write_data),
    .rd_out  (mutant_read)
  );

  // TRACKED ROW
  // The macros keep this one row, taken free at the first edge and held from then on.
  reg        row_taken = 1'b0;
  reg  [7:0] row_held;
  wire [7:0] row = row_taken ? row_held : row_pick;

  always @(posedge clk) begin
    row_taken <= 1'b1;
    if (!row_taken) begin
      row_held <= row_pick;
    end
  end

  // RESET AND PAYLOAD
  // The end leaves reset once, since a core reset drops every batch whose rows are read later,
  // and takes commands once its reset stage has cleared. Payload writes share nothing with the
  // descriptor banks, so none is sent.
  reg [1:0] start = 2'd0;

  always @(posedge clk) begin
    if (start != 2'd3) begin
      start <= start + 2'd1;
    end
  end

  wire running = (start == 2'd3) & ~u_end.reset;

  always @(*) begin
    assume (rst_n == (start == 2'd3));
    assume (!c_pay_valid);
    if (!running) begin
      assume (!c_desc_valid && !read_valid);
    end
  end

  // DRAIN RULES
  // A header read finds no write of its row queued in bank 2, in the end input register or in the
  // centre register. A word that it keeps in bank 2 was written after the row's last header read.
  wire         header_issue = read_valid & read_header;
  wire [3:0]   queue_valid  = u_end.g_desc[2].u_queue.entry_valid;
  wire [159:0] queue_data   = u_end.g_desc[2].u_queue.entry_data;
  wire         input_write  = u_end.w_desc_valid & (u_end.w_desc_bank == 3'd2);
  wire         centre_write = c_desc_valid & (c_desc_bank == 3'd2);
  reg          fresh;

  function automatic bit queued(input [7:0] address);
    integer n;
    queued = 1'b0;
    for (n = 0; n < 4; n = n + 1) begin
      queued = queued | (queue_valid[n] & (queue_data[n*40+32 +: 8] == address));
    end
  endfunction

  always @(*) begin
    if (header_issue) begin
      assume (!queued(read_row));
      assume (!(input_write && u_end.w_desc_row == read_row));
      assume (!(centre_write && c_desc_row == read_row));
      if (read_row == row && read_words > 4'd2) begin
        assume (fresh);
      end
    end
  end

  always @(posedge clk) begin
    if (!running) begin
      fresh <= 1'b0;
    end else if (centre_write && c_desc_row == row) begin
      fresh <= 1'b1;
    end else if (header_issue && read_row == row) begin
      fresh <= 1'b0;
    end
  end

  // CHECK
  // A header beat read from the tracked row carries the same word 2 from either macro. The second
  // check holds the proof's induction: once the row's new word has left the queue, both macros
  // hold it.
  reg [1:0] row_read;

  always @(posedge clk) begin
    row_read <= {row_read[0], header_issue & (read_row == row)};
  end

  wire pending = queued(row) | (input_write & (u_end.w_desc_row == row)) | (centre_write & (c_desc_row == row));

  always @(posedge clk) begin
    if (running) begin
      if (fifo_write && u_end.s_header && u_end.s_kept[2] && row_read[1]) begin
        assert (u_end.g_desc[2].u_desc.read_data == mutant_read);
      end
      if (fresh && !pending) begin
        assert (u_end.g_desc[2].u_desc.u_macro.word == u_mutant.word);
      end
    end
  end

endmodule
