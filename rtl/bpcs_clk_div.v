`default_nettype none

module bpcs_clk_div (
  input  wire clk,
  input  wire scan_mode,
  input  wire core_rst,
  output wire axi_clk
);

  reg  core_rst_q;
  reg  div_q;
  wire clear;
  wire clock_select;

  // one-cycle clear as the core reset asserts
  always @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  assign clear = core_rst & ~core_rst_q;

  // clear forces a low phase, so it can only stretch one
  always @(posedge clk) begin
    div_q <= clear ? 1'b0 : ~div_q;
  end

  // scan mux
  assign clock_select = (scan_mode & clk) | (~scan_mode & div_q);

  // generated clock is defined on this buffer output
  BUFx4_ASAP7_75t_L u_axi_clk_buf (
    .A(clock_select),
    .Y(axi_clk)
  );

endmodule

`default_nettype wire
