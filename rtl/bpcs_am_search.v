`default_nettype none

module bpcs_am_search (
  input  wire         clk,
  input  wire         reset,
  input  wire         start,
  input  wire [2:0]   lane_select,
  input  wire [255:0] lane_data,
  input  wire         in_valid,
  output wire         found,
  output wire [4:0]   offset
);

  localparam [47:0] COMMON_MARKER = 48'hD9_B5_65_26_4A_9A;

  reg  [31:0] selected_word;
  reg  [86:0] window_q;
  reg  [1:0]  fill_q;
  reg  [1:0]  fill_next;
  reg         window_new_q;
  reg  [31:0] match_q;
  reg         match_valid_q;
  wire [31:0] match;

  // lane select
  always @* begin
    case (lane_select)
      3'd0: selected_word = lane_data[31:0];
      3'd1: selected_word = lane_data[63:32];
      3'd2: selected_word = lane_data[95:64];
      3'd3: selected_word = lane_data[127:96];
      3'd4: selected_word = lane_data[159:128];
      3'd5: selected_word = lane_data[191:160];
      3'd6: selected_word = lane_data[223:192];
      default: selected_word = lane_data[255:224];
    endcase
  end

  // three-word window, bits 95:9 of {w[t], w[t-1], w[t-2]}
  always @(posedge clk) begin
    if (in_valid)
      window_q <= {selected_word, window_q[86:55], window_q[54:32]};
  end

  // words of the current lane in the window
  always @* begin
    if (start)
      fill_next = {1'b0, in_valid};
    else if (fill_q == 2'd3)
      fill_next = 2'd3;
    else
      fill_next = fill_q + {1'b0, in_valid};
  end

  always @(posedge clk) begin
    if (reset) begin
      fill_q <= 2'd0;
      window_new_q <= 1'b0;
      match_valid_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      window_new_q <= in_valid & (fill_next == 2'd3);
      match_valid_q <= window_new_q & ~start;
    end
  end

  // common marker compare at all offsets, one byte of tolerance
  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_offset
      wire [5:0] byte_equal;
      wire       low_all;
      wire       high_all;
      wire       low_two;
      wire       high_two;

      assign byte_equal[0] = window_q[k +: 8] == COMMON_MARKER[7:0];
      assign byte_equal[1] = window_q[k + 8 +: 8] == COMMON_MARKER[15:8];
      assign byte_equal[2] = window_q[k + 16 +: 8] == COMMON_MARKER[23:16];
      assign byte_equal[3] = window_q[k + 32 +: 8] == COMMON_MARKER[31:24];
      assign byte_equal[4] = window_q[k + 40 +: 8] == COMMON_MARKER[39:32];
      assign byte_equal[5] = window_q[k + 48 +: 8] == COMMON_MARKER[47:40];

      assign low_all = &byte_equal[2:0];
      assign high_all = &byte_equal[5:3];
      assign low_two = (byte_equal[0] & byte_equal[1]) | (byte_equal[0] & byte_equal[2]) | (byte_equal[1] & byte_equal[2]);
      assign high_two = (byte_equal[3] & byte_equal[4]) | (byte_equal[3] & byte_equal[5]) | (byte_equal[4] & byte_equal[5]);
      assign match[k] = (low_all & high_two) | (high_all & low_two);
    end
  endgenerate

  always @(posedge clk) begin
    match_q <= match;
  end

  // lowest matching offset, as a tree of pairs
  reg [15:0] any_2;
  reg [15:0] index_2;
  reg [7:0]  any_4;
  reg [15:0] index_4;
  reg [3:0]  any_8;
  reg [11:0] index_8;
  reg [1:0]  any_16;
  reg [7:0]  index_16;
  reg        any_32;
  reg [4:0]  index_32;
  integer    i;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      any_2[i] = match_q[2 * i] | match_q[2 * i + 1];
      index_2[i] = ~match_q[2 * i];
    end

    for (i = 0; i < 8; i = i + 1) begin
      any_4[i] = any_2[2 * i] | any_2[2 * i + 1];
      index_4[2 * i +: 2] = any_2[2 * i] ? {1'b0, index_2[2 * i]} : {1'b1, index_2[2 * i + 1]};
    end

    for (i = 0; i < 4; i = i + 1) begin
      any_8[i] = any_4[2 * i] | any_4[2 * i + 1];
      index_8[3 * i +: 3] = any_4[2 * i] ? {1'b0, index_4[4 * i +: 2]} : {1'b1, index_4[4 * i + 2 +: 2]};
    end

    for (i = 0; i < 2; i = i + 1) begin
      any_16[i] = any_8[2 * i] | any_8[2 * i + 1];
      index_16[4 * i +: 4] = any_8[2 * i] ? {1'b0, index_8[6 * i +: 3]} : {1'b1, index_8[6 * i + 3 +: 3]};
    end

    any_32 = any_16[0] | any_16[1];
    index_32 = any_16[0] ? {1'b0, index_16[3:0]} : {1'b1, index_16[7:4]};
  end

  assign found = match_valid_q & any_32;
  assign offset = index_32;

endmodule

`default_nettype wire
