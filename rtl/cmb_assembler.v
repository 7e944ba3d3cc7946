// Assembler: free list, destination buffers, reservation, closes and write commands.
module cmb_assembler #(
  parameter BUFFERS = 64,
  parameter DEPTH   = 32,
  parameter BW      = 6
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  // DECODE STAGE
  input                    d_valid,
  input                    d_first,
  input                    d_message,
  input                    d_map_write,
  input      [4:0]         d_dest,
  input      [31:0]        d_dest_select,
  input      [3:0]         d_length,
  input      [7:0]         d_length_select,
  input                    d_fence,
  input      [31:0]        d_descriptor,
  input      [255:0]       d_data,
  output                   message_accept,
  output                   message_taken,   // first beat of a message taken

  // SETTINGS
  input      [6:0]         fill_limit,
  input      [15:0]        timeout,

  // WRITE QUEUE OCCUPANCY
  input      [7:0]         payload_full,
  input      [7:0]         descriptor_full,

  // RELEASE AND DRY CLOSE
  input                    release_valid,
  input      [BW-1:0]      release_buffer,
  input      [4:0]         release_dest,
  input                    dry_valid,
  input      [BW-1:0]      dry_buffer,
  input      [4:0]         dry_dest,

  // BUFFER STATE
  output reg [BUFFERS-1:0] held,
  output reg [BUFFERS-1:0] closed,
  output     [BUFFERS-1:0] complete,
  output reg [BUFFERS*7-1:0] buffer_epoch,
  output reg [BUFFERS*5-1:0] buffer_dest,
  output reg [BUFFERS*7-1:0] buffer_fill,
  output reg [BUFFERS*7-1:0] buffer_msgs,
  output reg [6:0]         current_epoch,
  output reg               open_valid,
  output reg [BW-1:0]      open_buffer,
  output reg               stall,             // first beat waits for a buffer

  // WRITE COMMANDS
  output reg               c_pay_valid,
  output reg [2:0]         c_pay_bank,
  output reg [7:0]         c_pay_row,
  output reg [BW-1:0]      c_pay_buffer,
  output reg [255:0]       c_pay_data,
  output reg               c_desc_valid,
  output reg [2:0]         c_desc_bank,
  output reg [7:0]         c_desc_row,
  output reg [BW-1:0]      c_desc_buffer,
  output reg [31:0]        c_desc_word
);

  localparam       ROW_COUNT = DEPTH / 8;   // descriptor and payload rows per buffer
  localparam [7:0] ROWS      = ROW_COUNT[7:0];

  // RESET PIPELINE
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // DESTINATION STATE
  reg [31:0]   dest_filling;
  reg [7:0]    dest_fits [0:31];    // bit n: filling and room for n+1 beats
  reg [BW-1:0] dest_buffer [0:31];   // most recent buffer of the destination
  reg [6:0]    dest_fill [0:31];
  reg [6:0]    dest_msgs [0:31];
  reg [2:0]    dest_bank [0:31];     // bank of the next free slot
  reg [1:0]    dest_held [0:31];
  reg [15:0]   dest_age [0:31];      // core cycles since the timer start, saturating
  reg [31:0]   dest_age_on;

  // SELECTED DESTINATION
  reg          sel_filling;
  reg [7:0]    sel_fits;
  reg [BW-1:0] sel_buffer;
  reg [6:0]    sel_fill;
  reg [6:0]    sel_msgs;
  reg [2:0]    sel_bank;
  reg          sel_held_two;

  always @(*) begin : p_select
    integer n;
    sel_filling  = 1'b0;
    sel_fits     = 8'd0;
    sel_buffer   = {BW{1'b0}};
    sel_fill     = 7'd0;
    sel_msgs     = 7'd0;
    sel_bank     = 3'd0;
    sel_held_two = 1'b0;
    for (n = 0; n < 32; n = n + 1) begin
      sel_filling  = sel_filling | (d_dest_select[n] & dest_filling[n]);
      sel_fits     = sel_fits | ({8{d_dest_select[n]}} & dest_fits[n]);
      sel_buffer   = sel_buffer | ({BW{d_dest_select[n]}} & dest_buffer[n]);
      sel_fill     = sel_fill | ({7{d_dest_select[n]}} & dest_fill[n]);
      sel_msgs     = sel_msgs | ({7{d_dest_select[n]}} & dest_msgs[n]);
      sel_bank     = sel_bank | ({3{d_dest_select[n]}} & dest_bank[n]);
      sel_held_two = sel_held_two | (d_dest_select[n] & dest_held[n][1]);
    end
  end

  // FREE LIST
  reg  [BUFFERS-1:0] free;
  reg  [1:0]         spare_count;
  reg  [BW-1:0]      spare0;
  reg  [BW-1:0]      spare1;
  wire               free_any;
  wire [BW-1:0]      free_index;

  cmb_first_one #(
    .WIDTH       (BUFFERS),
    .INDEX_WIDTH (BW)
  ) u_free_first (
    .bits  (free),
    .any   (free_any),
    .index (free_index)
  );

  wire spare_valid = spare_count != 2'd0;
  wire refill      = (spare_count != 2'd2) & free_any;

  // CURRENT MESSAGE
  reg          in_message;
  reg [2:0]    cur_remain;
  reg [BW-1:0] cur_buffer;
  reg [2:0]    cur_bank;
  reg [7:0]    cur_row;
  reg [2:0]    cur_offset;

  // RESERVATION
  wire fits       = |(sel_fits & d_length_select);
  wire need_new   = ~fits | d_fence;
  wire can_open   = spare_valid & ~sel_held_two;
  wire spare_full = payload_full[spare0[2:0]] | descriptor_full[0];
  wire join_full  = payload_full[sel_bank] | descriptor_full[sel_msgs[2:0]];
  wire first_ok   = need_new ? (can_open & ~spare_full) : ~join_full;
  wire next_ok    = ~payload_full[cur_bank];

  assign message_accept = d_valid & d_message & (d_first ? first_ok : next_ok);
  assign message_taken  = message_accept & d_first;

  wire take_first = message_accept & d_first;
  wire take_next  = message_accept & ~d_first;
  wire opening    = take_first & need_new;
  wire joining    = take_first & ~need_new;

  // Map writes are fences too; they are always taken.
  wire fence_event = (take_first & d_fence) | (d_valid & d_map_write);
  reg  opened_in_current;
  wire bump        = fence_event & opened_in_current;
  wire [6:0] open_epoch = (d_fence & opened_in_current) ? current_epoch + 7'd1 : current_epoch;

  wire [6:0] join_fill  = sel_fill + {3'b000, d_length};
  wire [7:0] close_room = {1'b0, fill_limit} - {4'd0, d_length};
  wire       join_close = close_room[7] | ({1'b0, sel_fill} >= close_room);
  wire       open_close = {3'b000, d_length} >= fill_limit;

  wire [BW-1:0] target       = need_new ? spare0 : sel_buffer;
  wire [6:0]    slot         = need_new ? 7'd0 : sel_fill;
  wire [6:0]    word         = need_new ? 7'd0 : sel_msgs;
  wire [2:0]    slot_bank    = need_new ? spare0[2:0] : sel_bank;
  wire [7:0]    target_base  = {{(8-BW){1'b0}}, target} * ROWS;
  wire [7:0]    slot_row     = target_base + {4'd0, slot[6:3]};
  wire [7:0]    word_row     = target_base + {4'd0, word[6:3]};
  wire [6:0]    next_fill    = need_new ? {3'b000, d_length} : join_fill;
  wire [6:0]    next_msgs    = need_new ? 7'd1 : sel_msgs + 7'd1;
  wire [2:0]    next_bank    = slot_bank + d_length[2:0];

  // ROOM AFTER THE RESERVATION
  reg [7:0] open_fits;
  reg [7:0] join_fits;

  always @(*) begin : p_room
    integer n;
    for (n = 0; n < 8; n = n + 1) begin
      open_fits[n] = ~open_close & ({3'b000, d_length} <= DEPTH[6:0] - n[6:0] - 7'd1);
    end
  end

  // Room after a join, taken from the fill before the join so that no adder sits on the path.
  always @(*) begin : p_join_room
    integer n;
    integer k;
    for (n = 0; n < 8; n = n + 1) begin
      join_fits[n] = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        join_fits[n] = join_fits[n] | (d_length_select[k] & (sel_fill <= DEPTH[6:0] - n[6:0] - k[6:0] - 7'd2));
      end
      join_fits[n] = join_fits[n] & ~join_close;
    end
  end

  // The buffer reserved into was filling and now closes, either because the message did not fit or because it filled it.
  wire close_selected = take_first & sel_filling & (need_new | join_close);

  // AGE AND DRY CLOSE PORT
  reg  [31:0]   age_request;
  wire          age_any;
  wire [4:0]    age_dest;
  reg           port_valid;
  reg  [4:0]    open_dest;
  reg  [4:0]    port_dest;
  reg  [BW-1:0] port_buffer;

  // The age counts up from the cycle after the open and is compared in every cycle with the
  // TIMEOUT in force, so a write reaches the buffers already open. The request is registered and
  // the count starts a cycle after the open, so a request raised four cycles early registers the
  // close exactly TIMEOUT cycles after the reservation. TIMEOUT 0 raises none.
  wire        timeout_on = timeout != 16'd0;
  wire [15:0] age_limit  = (timeout > 16'd4) ? timeout - 16'd4 : 16'd0;

  always @(posedge clk) begin : p_age
    integer n;
    for (n = 0; n < 32; n = n + 1) begin
      if (reset) begin
        age_request[n] <= 1'b0;
      end else begin
        age_request[n] <= dest_filling[n] & dest_age_on[n] & timeout_on & (dest_age[n] >= age_limit) & ~(age_any & (age_dest == n[4:0]));
      end
    end
  end

  cmb_first_one #(
    .WIDTH       (32),
    .INDEX_WIDTH (5)
  ) u_age_first (
    .bits  (age_request & dest_age_on & {32{timeout_on}}),
    .any   (age_any),
    .index (age_dest)
  );

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= age_any | dry_valid;
    end
  end

  always @(posedge clk) begin
    if (age_any) begin
      port_dest   <= age_dest;
      port_buffer <= dest_buffer[age_dest];
    end else begin
      port_dest   <= dry_dest;
      port_buffer <= dry_buffer;
    end
  end

  // DESTINATION UPDATE
  genvar d;
  generate
    for (d = 0; d < 32; d = d + 1) begin : g_dest
      wire hit       = d_dest_select[d];
      wire port_hit  = port_valid & (port_dest == d[4:0]) & (dest_buffer[d] == port_buffer);
      wire open_hit  = opening & hit;
      wire gone_hit  = release_valid & (release_dest == d[4:0]);

      always @(posedge clk) begin
        if (reset) begin
          dest_filling[d] <= 1'b0;
          dest_fits[d]    <= 8'd0;
        end else if (opening & hit) begin
          dest_filling[d] <= ~open_close;
          dest_fits[d]    <= open_fits;
        end else if (joining & hit) begin
          dest_filling[d] <= ~join_close & ~port_hit;
          dest_fits[d]    <= join_fits & {8{~port_hit}};
        end else if (fence_event | port_hit) begin
          dest_filling[d] <= 1'b0;
          dest_fits[d]    <= 8'd0;
        end
      end

      always @(posedge clk) begin
        if (take_first & hit) begin
          dest_buffer[d] <= target;
          dest_fill[d]   <= next_fill;
          dest_msgs[d]   <= next_msgs;
          dest_bank[d]   <= next_bank;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          dest_held[d] <= 2'd0;
        end else begin
          dest_held[d] <= dest_held[d] + {1'b0, open_hit} - {1'b0, gone_hit};
        end
      end

      wire timer_start = open_valid & (open_dest == d[4:0]);

      always @(posedge clk) begin
        if (timer_start) begin
          dest_age[d] <= 16'd0;
        end else if (dest_age_on[d] & (dest_age[d] != 16'hffff)) begin
          dest_age[d] <= dest_age[d] + 16'd1;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          dest_age_on[d] <= 1'b0;
        end else if (open_hit) begin
          dest_age_on[d] <= 1'b0;
        end else if (timer_start) begin
          dest_age_on[d] <= 1'b1;
        end else if (age_any & (age_dest == d[4:0])) begin
          dest_age_on[d] <= 1'b0;
        end
      end
    end
  endgenerate

  // BUFFER COUNTS
  // The fill and message counts of the buffers load only with count_valid, so they are clocked
  // through a gate that it opens.
  reg          count_valid;
  reg [BW-1:0] count_buffer;
  reg [6:0]    count_fill;
  reg [6:0]    count_msgs;
  wire         count_clk;

  cmb_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= take_first;
    end
  end

  always @(posedge clk) begin
    count_buffer <= target;
    count_fill   <= next_fill;
    count_msgs   <= next_msgs;
  end

  // BUFFER UPDATE
  genvar b;
  generate
    for (b = 0; b < BUFFERS; b = b + 1) begin : g_buffer
      wire is_spare    = spare0 == b[BW-1:0];
      wire is_selected = sel_buffer == b[BW-1:0];
      wire is_port     = port_buffer == b[BW-1:0];
      wire is_released = release_buffer == b[BW-1:0];
      wire is_refill   = free_index == b[BW-1:0];

      always @(posedge clk) begin
        if (reset) begin
          held[b] <= 1'b0;
        end else if (opening & is_spare) begin
          held[b] <= 1'b1;
        end else if (release_valid & is_released) begin
          held[b] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          closed[b] <= 1'b0;
        end else if (opening & is_spare) begin
          closed[b] <= open_close;
        end else if (fence_event | (close_selected & is_selected) | (port_valid & is_port)) begin
          closed[b] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          free[b] <= 1'b1;
        end else if (release_valid & is_released) begin
          free[b] <= 1'b1;
        end else if (refill & is_refill) begin
          free[b] <= 1'b0;
        end
      end

      // Fill and message count are first read at the pick, two cycles after the reservation.
      always @(posedge count_clk) begin
        if (count_valid & (count_buffer == b[BW-1:0])) begin
          buffer_fill[b*7 +: 7] <= count_fill;
          buffer_msgs[b*7 +: 7] <= count_msgs;
        end
      end

      // A spare buffer is free, so its epoch and destination are written every cycle and hold
      // the values of the open once it is no longer the spare.
      always @(posedge clk) begin
        if (spare_valid & is_spare) begin
          buffer_epoch[b*7 +: 7] <= open_epoch;
          buffer_dest[b*5 +: 5]  <= d_dest;
        end
      end

      assign complete[b] = ~(in_message & (cur_buffer == b[BW-1:0]));
    end
  endgenerate

  // SPARE BUFFERS
  always @(posedge clk) begin
    if (reset) begin
      spare_count <= 2'd0;
    end else begin
      spare_count <= spare_count + {1'b0, refill} - {1'b0, opening};
    end
  end

  always @(posedge clk) begin
    if (refill & ((spare_count == 2'd0) | ((spare_count == 2'd1) & opening))) begin
      spare0 <= free_index;
    end else if (opening) begin
      spare0 <= spare1;
    end
  end

  always @(posedge clk) begin
    if (refill) begin
      spare1 <= free_index;
    end
  end

  // FENCE EPOCHS
  always @(posedge clk) begin
    if (reset) begin
      current_epoch <= 7'd0;
    end else if (bump) begin
      current_epoch <= current_epoch + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      opened_in_current <= 1'b0;
    end else if (opening) begin
      opened_in_current <= 1'b1;
    end else if (bump) begin
      opened_in_current <= 1'b0;
    end
  end

  // CURRENT MESSAGE
  always @(posedge clk) begin
    if (reset) begin
      in_message <= 1'b0;
      cur_remain <= 3'd0;
    end else if (take_first) begin
      in_message <= d_length != 4'd1;
      cur_remain <= d_length[2:0] - 3'd1;
    end else if (take_next) begin
      in_message <= cur_remain != 3'd1;
      cur_remain <= cur_remain - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (take_first) begin
      cur_buffer <= target;
      cur_bank   <= slot_bank + 3'd1;
      cur_row    <= slot_row + {7'd0, slot[2:0] == 3'd7};
      cur_offset <= slot[2:0] + 3'd1;
    end else if (take_next) begin
      cur_bank   <= cur_bank + 3'd1;
      cur_row    <= cur_row + {7'd0, cur_offset == 3'd7};
      cur_offset <= cur_offset + 3'd1;
    end
  end

  // OPEN EVENT AND STALL
  always @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= opening;
    end
  end

  always @(posedge clk) begin
    open_buffer <= spare0;
    open_dest   <= d_dest;
  end

  always @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= d_valid & d_message & d_first & need_new & (sel_held_two | (~spare_valid & ~free_any));
    end
  end

  // WRITE LIMIT
  // A write command leaves only for a bank whose queue has room for it.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(message_accept && payload_full[d_first ? slot_bank : cur_bank]));
      assert (!(take_first && descriptor_full[word[2:0]]));
    end
  end

  // WRITE COMMANDS
  always @(posedge clk) begin
    if (reset) begin
      c_pay_valid  <= 1'b0;
      c_desc_valid <= 1'b0;
    end else begin
      c_pay_valid  <= message_accept;
      c_desc_valid <= take_first;
    end
  end

  always @(posedge clk) begin
    c_pay_data    <= d_data;
    c_desc_word   <= d_descriptor;
    c_desc_bank   <= word[2:0];
    c_desc_row    <= word_row;
    c_desc_buffer <= target;
    if (d_first) begin
      c_pay_bank   <= slot_bank;
      c_pay_row    <= slot_row;
      c_pay_buffer <= target;
    end else begin
      c_pay_bank   <= cur_bank;
      c_pay_row    <= cur_row;
      c_pay_buffer <= cur_buffer;
    end
  end

endmodule
