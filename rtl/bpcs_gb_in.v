`default_nettype none

module bpcs_gb_in (
  input  wire         clk,
  input  wire         core_rst,
  input  wire [127:0] gb_data0,
  input  wire [127:0] gb_data1,
  input  wire         gb_valid,
  output reg  [127:0] in_data0,
  output reg  [127:0] in_data1,
  output reg          in_valid
);

  always @(posedge clk) begin
    in_data0 <= gb_data0;
    in_data1 <= gb_data1;
  end

  always @(posedge clk) begin
    if (core_rst)
      in_valid <= 1'b0;
    else
      in_valid <= gb_valid;
  end

endmodule

`default_nettype wire
