// Walks the non-empty octets of the spike map in ascending order, one a cycle.
// A load copies the map's octet flags into a pending set. Each cycle the lowest
// pending octet is selected and cleared, and the next stage fetches its eight bits,
// so a reader that takes every cycle sees one octet a cycle with no gaps.
module snf_octet_picker (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          load,
  input  logic [127:0]  octet_flags,
  input  logic [1023:0] map_bits,

  input  logic          take,
  output logic          octet_valid,
  output logic [6:0]    octet_index,
  output logic [7:0]    octet_bits,
  output logic          more_pending
);

  // exclusive prefix OR: bit i is set when any lower bit is set
  function automatic logic [7:0] below8(input logic [7:0] bits);
    logic [7:0] level1;
    logic [7:0] level2;
    logic [7:0] level3;
    level1 = bits | {bits[6:0], 1'b0};
    level2 = level1 | {level1[5:0], 2'b00};
    level3 = level2 | {level2[3:0], 4'b0000};
    return level3 << 1;
  endfunction

  function automatic logic [15:0] below16(input logic [15:0] bits);
    logic [15:0] level1;
    logic [15:0] level2;
    logic [15:0] level3;
    logic [15:0] level4;
    level1 = bits | {bits[14:0], 1'b0};
    level2 = level1 | {level1[13:0], 2'b00};
    level3 = level2 | {level2[11:0], 4'b0000};
    level4 = level3 | {level3[7:0], 8'h00};
    return level4 << 1;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  logic [127:0] pending;
  logic         select_valid;
  logic [6:0]   select_index;

  // Lowest pending octet, in sixteen groups of eight. Clearing it keeps exactly
  // the pending bits that have a pending bit below them, which keeps the index
  // encoder out of the pending loop.
  logic [15:0]  group_any;
  logic [15:0]  group_below;
  logic [15:0]  group_first;
  logic [7:0]   octet_below [16];
  logic [127:0] any_below;
  logic [3:0]   group_index;
  logic [2:0]   octet_in_group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |pending[8*g +: 8];
      octet_below[g] = below8(pending[8*g +: 8]);
    end
  end

  assign group_below = below16(group_any);
  assign group_first = group_any & ~group_below;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      any_below[8*g +: 8] = {8{group_below[g]}} | octet_below[g];
    end
  end

  always_comb begin
    group_index = 4'd0;
    octet_in_group = 3'd0;
    for (int g = 0; g < 16; g++) begin
      group_index = group_index | (group_first[g] ? 4'(g) : 4'd0);
      octet_in_group = octet_in_group | (group_first[g] ? encode8(pending[8*g +: 8] & ~octet_below[g]) : 3'd0);
    end
  end

  // stage handshakes
  logic output_free;
  logic select_free;
  logic pick;

  assign output_free = ~octet_valid | take;
  assign select_free = ~select_valid | output_free;
  assign pick = select_free & (|group_any);

  assign more_pending = (|group_any) | select_valid;

  // Pending set. With nothing pending the clear changes nothing, so it waits only
  // for the select stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load) begin
      pending <= octet_flags;
    end else if (select_free) begin
      pending <= pending & any_below;
    end
  end

  // selected octet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_free) begin
      select_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      select_index <= {group_index, octet_in_group};
    end
  end

  // fetched octet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      octet_valid <= 1'b0;
    end else if (output_free) begin
      octet_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && select_valid) begin
      octet_index <= select_index;
      octet_bits <= map_bits[8*select_index +: 8];
    end
  end

endmodule
