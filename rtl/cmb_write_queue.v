// Write queue of one bank: holds writes that meet a drain read.
module cmb_write_queue #(
  parameter ENTRIES = 2,
  parameter WIDTH   = 8
) (
  input                        clk,
  input                        reset,
  input                        read_busy,       // drain read owns the bank
  input                        push_valid,      // write arriving from the input register
  input      [WIDTH-1:0]       push_data,
  output                       write,           // bank write this cycle
  output     [WIDTH-1:0]       write_data,
  output reg [ENTRIES-1:0]     entry_valid,
  output     [ENTRIES*WIDTH-1:0] entry_data
);

  reg [WIDTH-1:0] entry [0:ENTRIES-1];

  wire head_valid = entry_valid[0];

  // BANK ACCESS
  // The oldest queued write goes first, and an arriving write bypasses an empty queue.
  assign write      = ~read_busy & (head_valid | push_valid);
  assign write_data = head_valid ? entry[0] : push_data;

  wire pop     = ~read_busy & head_valid;
  wire enqueue = push_valid & (read_busy | head_valid);

  // SHIFT AND FILL
  reg [ENTRIES-1:0] shifted_valid;
  reg [ENTRIES-1:0] fill_slot;

  always @(*) begin : p_shift
    integer i;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (i == ENTRIES - 1) begin
        shifted_valid[i] = pop ? 1'b0 : entry_valid[i];
      end else begin
        shifted_valid[i] = pop ? entry_valid[i + 1] : entry_valid[i];
      end
    end
  end

  always @(*) begin : p_fill
    integer i;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (i == 0) begin
        fill_slot[i] = enqueue & ~shifted_valid[i];
      end else begin
        fill_slot[i] = enqueue & ~shifted_valid[i] & shifted_valid[i - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      entry_valid <= shifted_valid | fill_slot;
    end
  end

  genvar k;
  generate
    for (k = 0; k < ENTRIES; k = k + 1) begin : g_entry
      if (k == ENTRIES - 1) begin : g_last
        always @(posedge clk) begin
          if (fill_slot[k]) begin
            entry[k] <= push_data;
          end
        end
      end else begin : g_inner
        always @(posedge clk) begin
          if (fill_slot[k]) begin
            entry[k] <= push_data;
          end else if (pop) begin
            entry[k] <= entry[k + 1];
          end
        end
      end
      assign entry_data[k*WIDTH +: WIDTH] = entry[k];
    end
  endgenerate

  // HIGH-WATER MARK
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(enqueue && (&shifted_valid)));
    end
  end

endmodule
