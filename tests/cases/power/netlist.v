module batam_pcs (clk, gb_data0, cw_valid);
  input clk;
  input [1:0] gb_data0;
  output cw_valid;

  wire _10_;
  wire \u_gb_in/data_q[0] ;

  BUFx2_ASAP7_75t_L input1 (.A(gb_data0[0]),
    .Y(_10_));
  SDFHx1_ASAP7_75t_L \u_gb_in/data_q[0]$_DFF_P_  (.CLK(clk),
    .D(_10_),
    .QN(\u_gb_in/data_q[0] ),
    .SE(gb_data0[1]),
    .SI(_10_));
  INVx1_ASAP7_75t_L _11_ (.A(\u_gb_in/data_q[0] ),
    .Y(cw_valid));
endmodule
