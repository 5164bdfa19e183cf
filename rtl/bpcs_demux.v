`default_nettype none

module bpcs_demux (
  input  wire [127:0] in_data0,
  input  wire [127:0] in_data1,
  output wire [255:0] lane_data
);

  genvar lane;
  genvar bit_index;

  // pma bit i goes to virtual lane i mod 4, bit i / 4
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
        assign lane_data[32 * lane + bit_index] = in_data0[4 * bit_index + lane];
        assign lane_data[32 * (lane + 4) + bit_index] = in_data1[4 * bit_index + lane];
      end
    end
  endgenerate

endmodule

`default_nettype wire
