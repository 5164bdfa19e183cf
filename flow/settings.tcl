# floorplan, with the outline fixed at rtl freeze; the core is 52% full at 1.3:1
set core_width 157.248
set core_height 120.96
set die_margin 2.16
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.3
set routing_layers {M2 M7}

# macros
set deskew_memory fakeram7_128x64
set histogram_memory fakeram7_256x32
set deskew_channel 40.0
set macro_halo 1.08
set pin_edge_keepout 4.32

# pins by interface, with the die edge each must sit on
set pin_sides {
  west  {gb_data0[*] gb_valid gb_data1[*]}
  east  {cw_a_data[*] cw_valid cw_start cw_start_half cw_aligned cw_b_data[*] dec_rpt_valid dec_rpt_count[*] dec_rpt_uncorrectable[*]}
  north {s_axi_awaddr[*] s_axi_awvalid s_axi_awready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_rready axi_clk_out trn_req_valid trn_req_ready trn_req_lane trn_req_preset[*] trn_sts_valid trn_sts_lane trn_sts_preset[*]}
  south {scan_in[*] scan_mode rst_n clk axi_rst_n scan_en scan_out[*]}
}

# placement
set place_density 0.60

# spare cells, placed after global placement on a grid of 8 by 5 points over the core
set spare_columns 8
set spare_grid_rows 5
set spare_search 6.0
set spare_reach 25.0

# scan
set scan_chains 16

# routing
set routing_adjustment 0.25
