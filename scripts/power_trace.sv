`timescale 1ns/1ps

module power_trace;

  batam_pcs_tb tb ();

  localparam logic [11:0] STATUS = 12'h010;

  string vcd_file;
  logic [11:0] read_address = '0;
  bit ready_seen = 1'b0;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, tb.dut);
    end
  end

  // first STATUS read with lanes_ready and every lane locked
  always @(posedge tb.axi_clk_out) begin
    if (tb.s_axi_arvalid && tb.s_axi_arready) begin
      read_address <= tb.s_axi_araddr;
    end
    if (tb.s_axi_rvalid && tb.s_axi_rready && read_address == STATUS && !ready_seen
        && tb.s_axi_rdata[8] && tb.s_axi_rdata[7:0] == 8'hFF) begin
      ready_seen <= 1'b1;
      $display("POWER lanes_ready_ns %0.3f", $realtime);
    end
  end

  final begin
    $display("POWER end_ns %0.3f", $realtime);
  end

endmodule
