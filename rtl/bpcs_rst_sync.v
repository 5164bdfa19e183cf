`default_nettype none

module bpcs_rst_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_out
);

  reg [STAGES-1:0] sync;

  always @(posedge clk) begin
    sync <= {sync[STAGES-2:0], ~rst_n_in};
  end

  assign rst_out = sync[STAGES-1];

endmodule

`default_nettype wire
