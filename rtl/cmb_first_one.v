// First one: index of the lowest set bit of a vector.
module cmb_first_one #(
  parameter WIDTH       = 64,
  parameter INDEX_WIDTH = 6
) (
  input      [WIDTH-1:0]       bits,
  output                       any,
  output reg [INDEX_WIDTH-1:0] index
);

  localparam GROUPS = (WIDTH + 7) / 8;

  // GROUPS OF EIGHT
  wire [GROUPS*8-1:0] padded = {{(GROUPS*8-WIDTH){1'b0}}, bits};
  reg  [GROUPS-1:0]   group_any;
  reg  [7:0]          group_bits;
  reg  [INDEX_WIDTH-1:0] group_index;
  reg  [2:0]          low_index;

  always @(*) begin : p_group_any
    integer g;
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_any[g] = |padded[g*8 +: 8];
    end
  end

  assign any = |group_any;

  always @(*) begin : p_group_index
    integer g;
    group_index = {INDEX_WIDTH{1'b0}};
    for (g = GROUPS - 1; g >= 0; g = g - 1) begin
      if (group_any[g]) begin
        group_index = g[INDEX_WIDTH-1:0];
      end
    end
  end

  always @(*) begin : p_group_bits
    integer g;
    group_bits = 8'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      if (group_index == g[INDEX_WIDTH-1:0]) begin
        group_bits = padded[g*8 +: 8];
      end
    end
  end

  always @(*) begin : p_low_index
    integer i;
    low_index = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (group_bits[i]) begin
        low_index = i[2:0];
      end
    end
  end

  always @(*) begin
    index = (group_index << 3) | {{(INDEX_WIDTH-3){1'b0}}, low_index};
  end

endmodule
