// Arbiter: eligibility, age matrix and pick.
module cmb_arbiter #(
  parameter BUFFERS = 64,
  parameter BW      = 6
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,

  // BUFFER STATE
  input      [BUFFERS-1:0]   held,
  input      [BUFFERS-1:0]   closed,
  input      [BUFFERS-1:0]   complete,
  input      [BUFFERS*7-1:0] buffer_epoch,
  input      [BUFFERS*5-1:0] buffer_dest,
  input      [BUFFERS*7-1:0] buffer_fill,
  input      [BUFFERS*7-1:0] buffer_msgs,
  input      [6:0]           current_epoch,
  input                      open_valid,
  input      [BW-1:0]        open_buffer,
  input                      release_valid,
  input      [BW-1:0]        release_buffer,

  // DRY LINK
  input                      stall,
  input                      drain_low,
  input                      decode_valid,
  output reg                 dry_valid,
  output reg [BW-1:0]        dry_buffer,
  output reg [4:0]           dry_dest,

  // PICKED BATCH
  input                      take,
  output reg                 ahead_valid,
  output reg [BW-1:0]        ahead_buffer,
  output reg [4:0]           ahead_dest,
  output reg [6:0]           ahead_fill,
  output reg [6:0]           ahead_msgs
);

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // HEAD EPOCH
  reg  [BUFFERS-1:0] picked;
  reg  [BUFFERS-1:0] eligible;
  reg  [6:0]         head_epoch;
  reg  [BUFFERS-1:0] in_head;

  always @(*) begin : p_head
    integer n;
    for (n = 0; n < BUFFERS; n = n + 1) begin
      in_head[n] = buffer_epoch[n*7 +: 7] == head_epoch;
    end
  end

  wire head_busy = |(held & ~picked & in_head);

  always @(posedge clk) begin
    if (reset) begin
      head_epoch <= 7'd0;
    end else if (~head_busy & (head_epoch != current_epoch)) begin
      head_epoch <= head_epoch + 7'd1;
    end
  end

  // ELIGIBILITY
  always @(posedge clk) begin
    if (reset) begin
      eligible <= {BUFFERS{1'b0}};
    end else begin
      eligible <= held & closed & complete & ~picked & in_head;
    end
  end

  // AGE MATRIX
  // Only the upper triangle is stored. For i < j the bit is set when buffer i opened after buffer j.
  wire [BUFFERS*BUFFERS-1:0] newer;
  wire [BUFFERS*BUFFERS-1:0] older;   // bit i*BUFFERS+j: buffer j opened before buffer i

  // The matrix changes only when a buffer opens, so it is clocked through a gate opened by
  // open_valid, which every load condition below contains.
  wire age_clk;

  cmb_clock_gate u_age_gate (
    .clk     (clk),
    .enable  (open_valid),
    .scan_en (scan_en),
    .gclk    (age_clk)
  );

  genvar i;
  genvar j;
  generate
    for (i = 0; i < BUFFERS; i = i + 1) begin : g_row
      for (j = 0; j < BUFFERS; j = j + 1) begin : g_column
        if (i < j) begin : g_stored
          reg bit_q;

          always @(posedge age_clk) begin
            if (open_valid & (open_buffer == i[BW-1:0])) begin
              bit_q <= 1'b1;
            end else if (open_valid & (open_buffer == j[BW-1:0])) begin
              bit_q <= 1'b0;
            end
          end

          assign newer[i*BUFFERS+j] = bit_q;
          assign older[i*BUFFERS+j] = bit_q;
        end else if (i > j) begin : g_mirrored
          assign newer[i*BUFFERS+j] = 1'b0;
          assign older[i*BUFFERS+j] = ~newer[j*BUFFERS+i];
        end else begin : g_diagonal
          assign newer[i*BUFFERS+j] = 1'b0;
          assign older[i*BUFFERS+j] = 1'b0;
        end
      end
    end
  endgenerate

  // PICK
  // A buffer's age row is written at the edge after its open, so in the cycle of the open it still
  // ranks by its previous open. The dry-link close leaves it out for that cycle.
  reg  dry_mode;
  reg  [2:0] holdoff;
  reg  [BUFFERS-1:0] fresh;

  always @(*) begin : p_fresh
    integer n;
    for (n = 0; n < BUFFERS; n = n + 1) begin
      fresh[n] = open_valid & (open_buffer == n[BW-1:0]);
    end
  end

  wire [BUFFERS-1:0] filling   = held & ~closed & ~fresh;
  wire [BUFFERS-1:0] ready     = eligible & ~picked;
  wire [BUFFERS-1:0] candidate = dry_mode ? filling : ready;
  reg  [BUFFERS-1:0] winner;

  always @(*) begin : p_winner
    integer n;
    for (n = 0; n < BUFFERS; n = n + 1) begin
      winner[n] = candidate[n] & ~|(older[n*BUFFERS +: BUFFERS] & candidate);
    end
  end

  reg [BW-1:0] winner_index;
  reg [4:0]    winner_dest;
  reg [6:0]    winner_fill;
  reg [6:0]    winner_msgs;

  always @(*) begin : p_winner_fields
    integer n;
    winner_index = {BW{1'b0}};
    winner_dest  = 5'd0;
    winner_fill  = 7'd0;
    winner_msgs  = 7'd0;
    for (n = 0; n < BUFFERS; n = n + 1) begin
      winner_index = winner_index | ({BW{winner[n]}} & n[BW-1:0]);
      winner_dest  = winner_dest | ({5{winner[n]}} & buffer_dest[n*5 +: 5]);
      winner_fill  = winner_fill | ({7{winner[n]}} & buffer_fill[n*7 +: 7]);
      winner_msgs  = winner_msgs | ({7{winner[n]}} & buffer_msgs[n*7 +: 7]);
    end
  end

  wire pick = ~ahead_valid & ~dry_mode & (|ready);

  always @(posedge clk) begin
    if (reset) begin
      ahead_valid <= 1'b0;
    end else if (pick) begin
      ahead_valid <= 1'b1;
    end else if (take) begin
      ahead_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      ahead_buffer <= winner_index;
      ahead_dest   <= winner_dest;
      ahead_fill   <= winner_fill;
      ahead_msgs   <= winner_msgs;
    end
  end

  genvar b;
  generate
    for (b = 0; b < BUFFERS; b = b + 1) begin : g_picked
      always @(posedge clk) begin
        if (reset) begin
          picked[b] <= 1'b0;
        end else if (pick & winner[b]) begin
          picked[b] <= 1'b1;
        end else if (release_valid & (release_buffer == b[BW-1:0])) begin
          picked[b] <= 1'b0;
        end
      end
    end
  endgenerate

  // DRY LINK CLOSE
  localparam [9:0] STALL_WINDOW = 10'd1023;
  localparam [6:0] LOADED_HELD  = 7'd6;
  localparam [6:0] BUSY_RUN     = 7'd127;

  reg  [9:0] stall_window;
  reg  [6:0] held_count;
  reg        loaded;

  always @(posedge clk) begin
    if (reset) begin
      stall_window <= 10'd0;
    end else if (stall) begin
      stall_window <= STALL_WINDOW;
    end else if (stall_window != 10'd0) begin
      stall_window <= stall_window - 10'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      held_count <= 7'd0;
    end else begin
      held_count <= held_count + {6'd0, open_valid} - {6'd0, release_valid};
    end
  end

  // The fence window opens when the current epoch moves on, which a fence or a map write does, and
  // lasts 1,024 cycles like the stall window.
  reg  [6:0] epoch_seen;
  reg  [9:0] fence_window;

  always @(posedge clk) begin
    epoch_seen <= current_epoch;
  end

  always @(posedge clk) begin
    if (reset) begin
      fence_window <= 10'd0;
    end else if (epoch_seen != current_epoch) begin
      fence_window <= STALL_WINDOW;
    end else if (fence_window != 10'd0) begin
      fence_window <= fence_window - 10'd1;
    end
  end

  // Cycles in a row in which the decode stage has held a beat, counted up to BUSY_RUN.
  reg  [6:0] busy_run;

  always @(posedge clk) begin
    if (reset | ~decode_valid) begin
      busy_run <= 7'd0;
    end else if (busy_run != BUSY_RUN) begin
      busy_run <= busy_run + 7'd1;
    end
  end

  // After a long stall many buffers hold part of a batch and none fills for hundreds of cycles, so
  // the close stays on for 1,024 cycles while 6 buffers are held. One or two busy destinations hold
  // four at most, and their buffers are left to close on fill rather than leave with one message.
  // After a fence the new epoch holds no more buffers than there are busy destinations, so within
  // 1,024 cycles of a new epoch the close also stays on while the decode stage has held a beat in
  // each of the last 127 cycles: the ingress then offers beats as fast as the core takes them,
  // faster than the link sends them. At light load the decode stage empties and batches close on
  // fill.
  always @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else begin
      loaded <= (stall_window != 10'd0)
              & ((held_count >= LOADED_HELD) | ((fence_window != 10'd0) & (busy_run == BUSY_RUN)));
    end
  end

  // The hold-off gives a dry close time to make its batch eligible before the next one is considered.
  always @(posedge clk) begin
    if (reset) begin
      dry_mode <= 1'b0;
    end else begin
      dry_mode <= (stall | loaded) & drain_low & ~ahead_valid & ~(|ready) & (holdoff == 3'd0) & ~dry_mode;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      holdoff <= 3'd0;
    end else if (dry_mode) begin
      holdoff <= 3'd6;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      dry_valid <= 1'b0;
    end else begin
      dry_valid <= dry_mode & (|filling);
    end
  end

  always @(posedge clk) begin
    dry_buffer <= winner_index;
    dry_dest   <= winner_dest;
  end

endmodule
