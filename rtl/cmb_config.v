// Config: registers, destination map, counters and the completion port.
module cmb_config #(
  parameter BUFFERS = 64,
  parameter DEPTH   = 32
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // DECODE STAGE
  input              d_valid,
  input              d_config_write,
  input              d_config_read,
  input      [15:0]  d_address,
  input      [15:0]  d_write_data,
  output             config_free,

  // EVENTS
  input              message_taken,
  input              length_error,
  input              batch_done,
  input      [15:0]  ack_count,

  // SETTINGS
  output reg [159:0] dest_map,
  output reg [6:0]   fill_limit,        // effective fill threshold
  output reg [15:0]  timeout,

  // COMPLETION PORT
  output reg         cpl_valid,
  input              cpl_ready,
  output reg [63:0]  cpl_data
);

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ADDRESS DECODE
  localparam [15:0] ADDRESS_ID     = 16'h0000;
  localparam [15:0] ADDRESS_TIME   = 16'h0001;
  localparam [15:0] ADDRESS_FILL   = 16'h0002;
  localparam [15:0] ADDRESS_ACK    = 16'h0003;
  localparam [15:0] ADDRESS_MSG    = 16'h0004;
  localparam [15:0] ADDRESS_BATCH  = 16'h0005;
  localparam [15:0] ADDRESS_ERROR  = 16'h0006;

  wire is_id     = d_address == ADDRESS_ID;
  wire is_time   = d_address == ADDRESS_TIME;
  wire is_fill   = d_address == ADDRESS_FILL;
  wire is_ack    = d_address == ADDRESS_ACK;
  wire is_msg    = d_address == ADDRESS_MSG;
  wire is_batch  = d_address == ADDRESS_BATCH;
  wire is_error  = d_address == ADDRESS_ERROR;
  wire is_map    = d_address[15:5] == 11'h008;
  wire readable  = is_id | is_time | is_fill | is_ack | is_msg | is_batch | is_error | is_map;
  wire writable  = is_time | is_fill | is_error | is_map;

  // A read waits while any completion is held, so cpl_ready feeds only the cpl_valid flop.
  assign config_free = ~cpl_valid;

  wire write_take = d_valid & d_config_write;
  wire read_take  = d_valid & d_config_read & config_free;
  wire bad_access = (write_take & ~writable) | (read_take & ~readable);
  wire error_clear = write_take & is_error;

  // SETTINGS
  // Timeout, fill setting and destination map load only in reset or on a write, so they are
  // clocked through a gate opened by either. The effective fill limit follows the setting one
  // cycle later and stays on the free clock.
  reg [6:0] fill_raw;
  wire      settings_clk;

  cmb_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (reset | write_take),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (reset) begin
      timeout <= 16'd1024;
    end else if (write_take & is_time) begin
      timeout <= d_write_data[15:0];
    end
  end

  always @(posedge settings_clk) begin
    if (reset) begin
      fill_raw <= DEPTH[6:0];
    end else if (write_take & is_fill) begin
      fill_raw <= d_write_data[6:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fill_limit <= DEPTH[6:0];
    end else if ((fill_raw == 7'd0) || (fill_raw > DEPTH[6:0])) begin
      fill_limit <= DEPTH[6:0];
    end else begin
      fill_limit <= fill_raw;
    end
  end

  genvar d;
  generate
    for (d = 0; d < 32; d = d + 1) begin : g_map
      always @(posedge settings_clk) begin
        if (reset) begin
          dest_map[d*5 +: 5] <= d[4:0];
        end else if (write_take & is_map & (d_address[4:0] == d[4:0])) begin
          dest_map[d*5 +: 5] <= d_write_data[4:0];
        end
      end
    end
  endgenerate

  // COUNTERS
  // Events are registered before the counters to keep the carry chains off the accept path.
  // A read in the next cycle adds the event still pending. A write to ERROR clears the error
  // counts and drops the event of the beat before it, which is still pending in that cycle.
  // The error counts saturate: at 0xFFFF an event is dropped, so the count and a read with the
  // event pending both stay at 0xFFFF until a write to ERROR clears them.
  reg [31:0] message_count;
  reg [31:0] batch_count;
  reg [15:0] length_errors;
  reg [15:0] address_errors;
  reg        message_event;
  reg        length_event;
  reg        address_event;
  reg        length_high;
  reg        address_high;

  // A count steps by one or clears, so it reads 0xFFFF only if it was 0xFFFE or 0xFFFF in the
  // cycle before. The upper fifteen bits are therefore taken a cycle ahead, which keeps a
  // sixteen-input AND off the path from the event through the adders.
  always @(posedge clk) begin
    length_high  <= &length_errors[15:1];
    address_high <= &address_errors[15:1];
  end

  wire length_counted  = length_event & ~(length_high & length_errors[0]);
  wire address_counted = address_event & ~(address_high & address_errors[0]);

  always @(posedge clk) begin
    if (reset) begin
      message_event <= 1'b0;
      length_event  <= 1'b0;
      address_event <= 1'b0;
    end else begin
      message_event <= message_taken;
      length_event  <= length_error;
      address_event <= bad_access;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      message_count <= 32'd0;
    end else if (message_event) begin
      message_count <= message_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      batch_count <= 32'd0;
    end else if (batch_done) begin
      batch_count <= batch_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      length_errors <= 16'd0;
    end else if (error_clear) begin
      length_errors <= 16'd0;
    end else if (length_counted) begin
      length_errors <= length_errors + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      address_errors <= 16'd0;
    end else if (error_clear) begin
      address_errors <= 16'd0;
    end else if (address_counted) begin
      address_errors <= address_errors + 16'd1;
    end
  end

  wire [31:0] message_total = message_count + {31'd0, message_event};
  wire [15:0] length_total  = length_errors + {15'd0, length_counted};
  wire [15:0] address_total = address_errors + {15'd0, address_counted};

  // READ DATA
  reg [63:0] read_data;

  always @(*) begin
    read_data = 64'd0;
    if (is_id) begin
      read_data[15:0] = {DEPTH[7:0], BUFFERS[7:0]};
    end
    if (is_time) begin
      read_data[15:0] = timeout;
    end
    if (is_fill) begin
      read_data[6:0] = fill_raw;
    end
    if (is_ack) begin
      read_data[15:0] = ack_count;
    end
    if (is_msg) begin
      read_data[31:0] = message_total;
    end
    if (is_batch) begin
      read_data[31:0] = batch_count;
    end
    if (is_error) begin
      read_data[31:0] = {address_total, length_total};
    end
    if (is_map) begin
      read_data[4:0] = dest_map[d_address[4:0]*5 +: 5];
    end
  end

  // COMPLETION PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (reset) begin
      cpl_valid <= 1'b0;
    end else if (read_take) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_take) begin
      cpl_data <= read_data;
    end
  end

endmodule
