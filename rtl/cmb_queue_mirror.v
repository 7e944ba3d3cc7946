// Queue mirror: centre copy of every bank write queue, by buffer number.
module cmb_queue_mirror #(
  parameter BW = 6
) (
  input            clk,
  input            rst_n,

  // WRITE COMMANDS
  input            c_pay_valid,
  input  [2:0]     c_pay_bank,
  input  [BW-1:0]  c_pay_buffer,
  input            c_desc_valid,
  input  [2:0]     c_desc_bank,
  input  [BW-1:0]  c_desc_buffer,

  // READ COMMAND
  input            read_valid,
  input            read_header,
  input  [2:0]     read_bank,
  input  [BW-1:0]  read_buffer,

  // OCCUPANCY
  output [7:0]     payload_full,
  output [7:0]     descriptor_full,
  output [7:0]     payload_valid,      // bank k entry at k
  output [8*BW-1:0] payload_buffer,
  output [31:0]    descriptor_valid,   // bank k entries at 4k+3:4k
  output [32*BW-1:0] descriptor_buffer
);

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // END INPUT REGISTERS
  // These copy the registers at the entry of each bank end.
  reg          w_pay_valid;
  reg [2:0]    w_pay_bank;
  reg [BW-1:0] w_pay_buffer;
  reg          w_desc_valid;
  reg [2:0]    w_desc_bank;
  reg [BW-1:0] w_desc_buffer;
  reg          r_valid;
  reg          r_header;
  reg [2:0]    r_bank;
  reg [BW-1:0] r_buffer;

  always @(posedge clk) begin
    if (reset) begin
      w_pay_valid  <= 1'b0;
      w_desc_valid <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      w_pay_valid  <= c_pay_valid;
      w_desc_valid <= c_desc_valid;
      r_valid      <= read_valid;
    end
  end

  always @(posedge clk) begin
    w_pay_bank    <= c_pay_bank;
    w_pay_buffer  <= c_pay_buffer;
    w_desc_bank   <= c_desc_bank;
    w_desc_buffer <= c_desc_buffer;
    r_header      <= read_header;
    r_bank        <= read_bank;
    r_buffer      <= read_buffer;
  end

  // QUEUES
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      wire pay_busy  = r_valid & ~r_header & (r_bank == k[2:0]);
      wire pay_push  = w_pay_valid & (w_pay_bank == k[2:0]);
      wire desc_busy = r_valid & r_header;
      wire desc_push = w_desc_valid & (w_desc_bank == k[2:0]);
      wire [2:0] pay_count;
      wire [2:0] desc_count;

      cmb_write_queue #(
        .ENTRIES (1),
        .WIDTH   (BW)
      ) u_payload (
        .clk         (clk),
        .reset       (reset),
        .read_busy   (pay_busy),
        .push_valid  (pay_push),
        .push_data   (w_pay_buffer),
        .write       (),
        .write_data  (),
        .entry_valid (payload_valid[k]),
        .entry_data  (payload_buffer[k*BW +: BW])
      );

      cmb_write_queue #(
        .ENTRIES (4),
        .WIDTH   (BW)
      ) u_descriptor (
        .clk         (clk),
        .reset       (reset),
        .read_busy   (desc_busy),
        .push_valid  (desc_push),
        .push_data   (w_desc_buffer),
        .write       (),
        .write_data  (),
        .entry_valid (descriptor_valid[4*k +: 4]),
        .entry_data  (descriptor_buffer[4*k*BW +: 4*BW])
      );

      // Writes in the centre register and the end input register count as already queued.
      assign pay_count  = {2'b00, payload_valid[k]} + {2'b00, pay_push}
                        + {2'b00, c_pay_valid & (c_pay_bank == k[2:0])};
      assign desc_count = {2'b00, descriptor_valid[4*k]} + {2'b00, descriptor_valid[4*k+1]}
                        + {2'b00, descriptor_valid[4*k+2]} + {2'b00, descriptor_valid[4*k+3]}
                        + {2'b00, desc_push} + {2'b00, c_desc_valid & (c_desc_bank == k[2:0])};
      assign payload_full[k]    = pay_count >= 3'd2;
      assign descriptor_full[k] = desc_count >= 3'd4;
    end
  endgenerate

  // A write still at the end input register must never be of the buffer being read.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(r_valid && !r_header && w_pay_valid && (w_pay_bank == r_bank) && (w_pay_buffer == r_buffer)));
      assert (!(r_valid && r_header && w_desc_valid && (w_desc_buffer == r_buffer)));
    end
  end

endmodule
