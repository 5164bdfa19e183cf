`default_nettype none

module bpcs_rst_sync #(
  parameter STAGES = 2,
  parameter LEAD = 1
) (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_lead,
  output wire rst_out
);

  reg [STAGES+LEAD-1:0] chain;

  always @(posedge clk) begin
    chain <= {chain[STAGES+LEAD-2:0], ~rst_n_in};
  end

  // rst_lead runs LEAD cycles ahead of rst_out, so port handshakes can close before the logic enters reset
  assign rst_lead = chain[STAGES-1];
  assign rst_out = chain[STAGES+LEAD-1];

endmodule

`default_nettype wire
