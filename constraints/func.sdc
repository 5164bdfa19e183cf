# core clock
if {![info exists core_period]} {
  set core_period 1041.667
}
create_clock -name core_clk -period $core_period [get_ports clk]

# axi clock
# divide by two in the clock divider, defined on the buffer after the divider register because the tree
# builder fails on a clock defined at a register output
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
  [get_pins u_clk_div/u_axi_clk_buf/Y]
set axi_period [expr {2 * $core_period}]

# forwarded axi clock, a generated clock on its port so that its edges count from that pin
# it is created once the tree is built, since the tree builder refuses a second clock on the axi_clk net
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name axi_clk_out -source [get_pins u_clk_div/u_axi_clk_buf/Y] -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# functional mode: the scan mux passes the divider and every flop takes its data input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# a timing model for the top leaves the drivers out, since write_timing_model would count the clock pin's
# driver into every arc
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# gearbox
set_input_delay -min 0 {*}$core_arrival [get_ports {gb_data0[*] gb_data1[*] gb_valid}]
set_input_delay -max [expr {0.40 * $core_period}] {*}$core_arrival [get_ports {gb_data0[*] gb_data1[*] gb_valid}]

# codeword output
set_output_delay -min 0 {*}$core_arrival [get_ports cw_*]
set_output_delay -max [expr {0.45 * $core_period}] {*}$core_arrival [get_ports cw_*]

# decoder reports
set_input_delay -min 0 {*}$core_arrival [get_ports dec_*]
set_input_delay -max [expr {0.45 * $core_period}] {*}$core_arrival [get_ports dec_*]

# training
set_input_delay -min 0 {*}$core_arrival [get_ports {trn_req_ready trn_sts_*}]
set_input_delay -max [expr {0.50 * $core_period}] {*}$core_arrival [get_ports {trn_req_ready trn_sts_*}]
set_output_delay -min 0 {*}$core_arrival [get_ports {trn_req_valid trn_req_lane trn_req_preset[*]}]
set_output_delay -max [expr {0.50 * $core_period}] {*}$core_arrival [get_ports {trn_req_valid trn_req_lane trn_req_preset[*]}]

# axi4-lite registers
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -min 0 {*}$axi_arrival $axi_inputs
set_input_delay -max [expr {0.55 * $axi_period}] {*}$axi_arrival $axi_inputs
set_output_delay -min 0 {*}$axi_arrival $axi_outputs
set_output_delay -max [expr {0.55 * $axi_period}] {*}$axi_arrival $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the pins and enter two-register synchronizers, so the path to the
# first stage is bounded to one core period and has no hold check; the input delay only clocks the start
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $core_period
# hold at an asynchronous input is left to the synchronizer's second stage
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# forwarded clock port
# the port is the source of axi_clk_out and carries no data, so this delay only marks the port as constrained
set_output_delay 0 -clock axi_clk [get_ports axi_clk_out]

# scan ports, timed for their budget in scan mode
set_input_delay -min 0 {*}$core_arrival [get_ports scan_in[*]]
set_input_delay -max [expr {0.50 * $core_period}] {*}$core_arrival [get_ports scan_in[*]]
set_output_delay -min 0 {*}$core_arrival [get_ports scan_out[*]]
set_output_delay -max [expr {0.50 * $core_period}] {*}$core_arrival [get_ports scan_out[*]]
