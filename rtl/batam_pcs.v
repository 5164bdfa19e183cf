`default_nettype none

module batam_pcs #(
  parameter NUM_SEARCHERS = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,

  input  wire [127:0] gb_data0,
  input  wire [127:0] gb_data1,
  input  wire         gb_valid,

  output wire [127:0] cw_a_data,
  output wire [127:0] cw_b_data,
  output wire         cw_valid,
  output wire         cw_start,
  output wire         cw_start_half,
  output wire         cw_aligned,

  input  wire         dec_rpt_valid,
  input  wire [31:0]  dec_rpt_count,
  input  wire [1:0]   dec_rpt_uncorrectable,

  output wire         trn_req_valid,
  input  wire         trn_req_ready,
  output wire         trn_req_lane,
  output wire [3:0]   trn_req_preset,
  input  wire         trn_sts_valid,
  input  wire         trn_sts_lane,
  input  wire [3:0]   trn_sts_preset,

  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [11:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire         axi_clk_out
);

  // clocks and resets
  wire core_rst;
  wire core_rst_lead;
  wire axi_rst;
  wire axi_rst_lead;
  wire axi_clk;

  // two cycles of lead cover a core reset that rises between two edges of axi_clk
  bpcs_rst_sync #(
    .LEAD(2)
  ) u_core_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_lead(core_rst_lead),
    .rst_out(core_rst)
  );

  bpcs_clk_div u_clk_div (
    .clk(clk),
    .scan_mode(scan_mode),
    .core_rst(core_rst),
    .axi_clk(axi_clk)
  );

  bpcs_rst_sync #(
    .LEAD(1)
  ) u_axi_rst_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .rst_lead(axi_rst_lead),
    .rst_out(axi_rst)
  );

  assign axi_clk_out = axi_clk;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // control from the register file
  wire         lock_enable;
  wire         prbs_enable;
  wire         train_enable;
  wire         hist_enable;
  wire [19:0]  am_period;
  wire [3:0]   loss_threshold;
  wire [15:0]  trn_frame_marker;
  wire [11:0]  trn_frame_len;
  wire [3:0]   trn_presets;
  wire [19:0]  trn_settle;
  wire [19:0]  trn_window;
  wire [23:0]  trn_timeout;
  wire [4:0]   trn_tail_bin;
  wire         relock;
  wire         count_clear;
  wire         train_start;
  wire         user_swap;

  // input register and demux
  wire [127:0] in_data0;
  wire [127:0] in_data1;
  wire         in_valid;
  wire [255:0] lane_data;

  bpcs_gb_in u_gb_in (
    .clk(clk),
    .core_rst(core_rst),
    .gb_data0(gb_data0),
    .gb_data1(gb_data1),
    .gb_valid(gb_valid),
    .in_data0(in_data0),
    .in_data1(in_data1),
    .in_valid(in_valid)
  );

  bpcs_demux u_demux (
    .in_data0(in_data0),
    .in_data1(in_data1),
    .lane_data(lane_data)
  );

  // lock search and lane alignment
  wire         aln_valid;
  wire [255:0] aln_data;
  wire [7:0]   aln_hit;
  wire [7:0]   lane_locked;
  wire [23:0]  lane_num;
  wire         lanes_ready;
  wire [127:0] miss_count;
  wire [7:0]   searching;

  bpcs_lock_ctrl #(
    .NUM_SEARCHERS(NUM_SEARCHERS)
  ) u_lock_ctrl (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .in_valid(in_valid),
    .lock_enable(lock_enable),
    .relock(relock),
    .am_period(am_period),
    .loss_threshold(loss_threshold),
    .count_clear(count_clear),
    .aln_valid(aln_valid),
    .aln_data(aln_data),
    .aln_hit(aln_hit),
    .aln_marker(),
    .lane_locked(lane_locked),
    .lane_num(lane_num),
    .lanes_ready(lanes_ready),
    .miss_count(miss_count),
    .searching(searching)
  );

  // deskew, one memory per lane
  wire [7:0]   lane_ok;
  wire [7:0]   seen;
  wire [7:0]   waiting;
  wire [7:0]   mem_flush;
  wire [7:0]   mem_push;
  wire [7:0]   mem_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]   released;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   overflow;
  wire [71:0]  skew;
  wire [255:0] read_data;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      bpcs_deskew u_deskew (
        .clk(clk),
        .core_rst(core_rst),
        .lanes_ready(lanes_ready),
        .count_clear(count_clear),
        .aln_valid(aln_valid),
        .aln_hit(aln_hit[lane]),
        .lane_ok_all(lane_ok),
        .seen_all(seen),
        .waiting_all(waiting),
        .lane_ok(lane_ok[lane]),
        .seen(seen[lane]),
        .waiting(waiting[lane]),
        .mem_flush(mem_flush[lane]),
        .mem_push(mem_push[lane]),
        .mem_pop(mem_pop[lane]),
        .released(released[lane]),
        .overflow(overflow[lane]),
        .skew(skew[9 * lane +: 9])
      );

      bpcs_sram_2p128x64 u_memory (
        .clk(clk),
        .test_enable(scan_en),
        .flush(mem_flush[lane]),
        .push(mem_push[lane]),
        .push_data(aln_data[32 * lane +: 32]),
        .pop(mem_pop[lane]),
        .rd_data(read_data[32 * lane +: 32])
      );
    end
  endgenerate

  wire deskew_released = released[0];

  // lane order and codeword output
  wire [255:0] pcs_data;
  wire         pcs_valid;
  wire         pcs_aligned;

  bpcs_xbar u_xbar (
    .clk(clk),
    .core_rst(core_rst),
    .lane_data(read_data),
    .lane_valid(mem_pop[0]),
    .lane_aligned(released[0]),
    .lane_num(lane_num),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .pcs_aligned(pcs_aligned)
  );

  bpcs_cw_out u_cw_out (
    .clk(clk),
    .core_rst(core_rst),
    .test_enable(scan_en),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .pcs_aligned(pcs_aligned),
    .cw_a_data(cw_a_data),
    .cw_b_data(cw_b_data),
    .cw_valid(cw_valid),
    .cw_start(cw_start),
    .cw_start_half(cw_start_half),
    .cw_aligned(cw_aligned)
  );

  // training pattern checkers
  wire [31:0] prbs_errors0;
  wire [31:0] prbs_errors1;
  wire [15:0] prbs_frames0;
  wire [15:0] prbs_frames1;
  wire [1:0]  prbs_frame_sync;
  wire [1:0]  prbs_pattern_lock;

  bpcs_prbs13_chk u_prbs0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .prbs_enable(prbs_enable),
    .count_clear(count_clear),
    .in_data(in_data0),
    .in_valid(in_valid),
    .frame_marker(trn_frame_marker),
    .frame_len(trn_frame_len),
    .error_count(prbs_errors0),
    .frame_count(prbs_frames0),
    .frame_sync(prbs_frame_sync[0]),
    .pattern_lock(prbs_pattern_lock[0])
  );

  bpcs_prbs13_chk u_prbs1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .prbs_enable(prbs_enable),
    .count_clear(count_clear),
    .in_data(in_data1),
    .in_valid(in_valid),
    .frame_marker(trn_frame_marker),
    .frame_len(trn_frame_len),
    .error_count(prbs_errors1),
    .frame_count(prbs_frames1),
    .frame_sync(prbs_frame_sync[1]),
    .pattern_lock(prbs_pattern_lock[1])
  );

  // histograms and training
  wire        train_busy;
  wire        train_done;
  wire        final_timeout;
  wire [3:0]  best_preset0;
  wire [3:0]  best_preset1;
  wire [31:0] best_score0;
  wire [31:0] best_score1;
  wire        protocol_error;
  wire [15:0] protocol_errors;
  wire        hist_collect;
  wire        hist_swap;
  wire        hist_clear;
  wire        hist_rpt_counted;
  wire        hist_drained;
  wire        hist_clear_busy;
  wire [15:0] hist_drops;
  wire        hist_read;
  wire [7:0]  hist_addr;
  wire [31:0] hist_data;
  wire        hist_data_valid;
  wire        window_read_req;
  wire [7:0]  window_read_addr;
  wire        window_read_done;
  wire [31:0] window_read_data;

  bpcs_fec_hist u_fec_hist (
    .clk(clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .count_clear(count_clear),
    .hist_enable(hist_enable),
    .train_active(train_busy),
    .collect(hist_collect),
    .seq_swap(hist_swap),
    .seq_clear(hist_clear),
    .user_swap(user_swap),
    .dec_rpt_valid(dec_rpt_valid),
    .dec_rpt_count(dec_rpt_count),
    .dec_rpt_uncorrectable(dec_rpt_uncorrectable),
    .rpt_counted(hist_rpt_counted),
    .drained(hist_drained),
    .clear_busy(hist_clear_busy),
    .drop_count(hist_drops),
    .seq_read(hist_read),
    .seq_addr(hist_addr),
    .seq_data(hist_data),
    .seq_data_valid(hist_data_valid),
    .axi_read_req(window_read_req),
    .axi_read_addr(window_read_addr),
    .axi_read_done(window_read_done),
    .axi_read_data(window_read_data)
  );

  bpcs_train_seq u_train_seq (
    .clk(clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .train_enable(train_enable),
    .train_start(train_start),
    .count_clear(count_clear),
    .trn_presets(trn_presets),
    .trn_settle(trn_settle),
    .trn_window(trn_window),
    .trn_timeout(trn_timeout),
    .trn_tail_bin(trn_tail_bin),
    .lane_num(lane_num),
    .link_up(deskew_released),
    .trn_req_valid(trn_req_valid),
    .trn_req_ready(trn_req_ready),
    .trn_req_lane(trn_req_lane),
    .trn_req_preset(trn_req_preset),
    .trn_sts_valid(trn_sts_valid),
    .trn_sts_lane(trn_sts_lane),
    .trn_sts_preset(trn_sts_preset),
    .hist_collect(hist_collect),
    .hist_swap(hist_swap),
    .hist_clear(hist_clear),
    .hist_rpt_counted(hist_rpt_counted),
    .hist_drained(hist_drained),
    .hist_clear_busy(hist_clear_busy),
    .hist_read(hist_read),
    .hist_addr(hist_addr),
    .hist_data(hist_data),
    .hist_data_valid(hist_data_valid),
    .train_busy(train_busy),
    .train_done(train_done),
    .final_timeout(final_timeout),
    .best_preset0(best_preset0),
    .best_preset1(best_preset1),
    .best_score0(best_score0),
    .best_score1(best_score1),
    .protocol_error(protocol_error),
    .protocol_errors(protocol_errors)
  );

  // register file
  bpcs_axil_regs u_axil_regs (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .axi_rst_lead(axi_rst_lead),
    .clk(clk),
    .core_rst(core_rst),
    .core_rst_lead(core_rst_lead),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .lock_enable(lock_enable),
    .prbs_enable(prbs_enable),
    .train_enable(train_enable),
    .hist_enable(hist_enable),
    .am_period(am_period),
    .loss_threshold(loss_threshold),
    .trn_frame_marker(trn_frame_marker),
    .trn_frame_len(trn_frame_len),
    .trn_presets(trn_presets),
    .trn_settle(trn_settle),
    .trn_window(trn_window),
    .trn_timeout(trn_timeout),
    .trn_tail_bin(trn_tail_bin),
    .relock(relock),
    .count_clear(count_clear),
    .train_start(train_start),
    .hist_swap(user_swap),
    .lane_locked(lane_locked),
    .lanes_ready(lanes_ready),
    .deskew_released(deskew_released),
    .searching(searching),
    .train_busy(train_busy),
    .train_done(train_done),
    .trn_final_timeout(final_timeout),
    .trn_protocol_error(protocol_error),
    .hist_clear_busy(hist_clear_busy),
    .lane_num(lane_num),
    .overflow(overflow),
    .skew(skew),
    .miss_count(miss_count),
    .prbs_errors0(prbs_errors0),
    .prbs_errors1(prbs_errors1),
    .prbs_frame_sync(prbs_frame_sync),
    .prbs_pattern_lock(prbs_pattern_lock),
    .prbs_frames0(prbs_frames0),
    .prbs_frames1(prbs_frames1),
    .trn_best_preset0(best_preset0),
    .trn_best_preset1(best_preset1),
    .trn_score0(best_score0),
    .trn_score1(best_score1),
    .trn_proto_errors(protocol_errors),
    .hist_drops(hist_drops),
    .hist_read_req(window_read_req),
    .hist_read_addr(window_read_addr),
    .hist_read_done(window_read_done),
    .hist_read_data(window_read_data)
  );

endmodule

`default_nettype wire
