`default_nettype none

module bpcs_axil_regs (
  input  wire         axi_clk,
  input  wire         axi_rst,
  input  wire         axi_rst_lead,
  input  wire         clk,
  input  wire         core_rst,
  input  wire         core_rst_lead,

  // bits 1:0 select a byte lane and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  // no writable field lies in byte 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  output wire         lock_enable,
  output wire         prbs_enable,
  output wire         train_enable,
  output wire         hist_enable,
  output wire [19:0]  am_period,
  output wire [3:0]   loss_threshold,
  output wire [15:0]  trn_frame_marker,
  output wire [11:0]  trn_frame_len,
  output wire [3:0]   trn_presets,
  output wire [19:0]  trn_settle,
  output wire [19:0]  trn_window,
  output wire [23:0]  trn_timeout,
  output wire [4:0]   trn_tail_bin,

  output wire         relock,
  output wire         count_clear,
  output wire         train_start,
  output wire         hist_swap,

  input  wire [7:0]   lane_locked,
  input  wire         lanes_ready,
  input  wire         deskew_released,
  input  wire [7:0]   searching,
  input  wire         train_busy,
  input  wire         train_done,
  input  wire         trn_final_timeout,
  input  wire         trn_protocol_error,
  input  wire         hist_clear_busy,
  input  wire [23:0]  lane_num,
  input  wire [7:0]   overflow,
  input  wire [71:0]  skew,
  input  wire [127:0] miss_count,
  input  wire [31:0]  prbs_errors0,
  input  wire [31:0]  prbs_errors1,
  input  wire [1:0]   prbs_frame_sync,
  input  wire [1:0]   prbs_pattern_lock,
  input  wire [15:0]  prbs_frames0,
  input  wire [15:0]  prbs_frames1,
  input  wire [3:0]   trn_best_preset0,
  input  wire [3:0]   trn_best_preset1,
  input  wire [31:0]  trn_score0,
  input  wire [31:0]  trn_score1,
  input  wire [15:0]  trn_proto_errors,
  input  wire [15:0]  hist_drops,

  output wire         hist_read_req,
  output wire [7:0]   hist_read_addr,
  input  wire         hist_read_done,
  input  wire [31:0]  hist_read_data
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // write channel
  reg         awready_q;
  reg         wready_q;
  reg         aw_held;
  reg         w_held;
  reg [9:0]   aw_word_q;
  reg [23:0]  w_data_q;
  reg [2:0]   w_strb_q;
  reg         write_failed;
  reg         bvalid_q;
  reg [1:0]   bresp_q;

  // ready falls no later than the edge at which either reset takes effect
  wire port_blocked = core_rst | core_rst_lead | axi_rst_lead;

  wire aw_take    = s_axi_awvalid & awready_q;
  wire w_take     = s_axi_wvalid & wready_q;
  wire write_go   = aw_held & w_held & ~bvalid_q;
  wire write_fail = write_failed | core_rst;
  wire write_do   = write_go & ~write_fail;
  wire b_done     = bvalid_q & s_axi_bready;

  wire aw_held_next = (aw_held & ~write_go) | aw_take;
  wire w_held_next  = (w_held & ~write_go) | w_take;
  wire bvalid_next  = (bvalid_q & ~b_done) | write_go;

  always @(posedge axi_clk) begin
    if (axi_rst | axi_rst_lead) begin
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_failed <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
    end else begin
      awready_q <= ~port_blocked & ~aw_held_next & ~bvalid_next;
      wready_q  <= ~port_blocked & ~w_held_next & ~bvalid_next;
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;

      // a core reset fails every write accepted and not yet answered
      if (write_go) begin
        write_failed <= 1'b0;
      end else if (core_rst & (aw_held | w_held | aw_take | w_take)) begin
        write_failed <= 1'b1;
      end

      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_fail ? RESP_SLVERR : RESP_OKAY;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata[23:0];
      w_strb_q <= s_axi_wstrb[2:0];
    end
  end

  // register file
  wire [9:0] write_word = aw_word_q;

  reg [3:0]  control_q;
  reg [19:0] am_period_q;
  reg [3:0]  loss_threshold_q;
  reg [15:0] frame_marker_q;
  reg [11:0] frame_len_q;
  reg [3:0]  presets_q;
  reg [19:0] settle_q;
  reg [19:0] window_q;
  reg [23:0] timeout_q;
  reg [4:0]  tail_bin_q;
  reg [3:0]  pulse_axi;

  wire [23:0] byte_mask = {{8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  wire [23:0] write_set = w_data_q & byte_mask;

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      control_q        <= 4'b1001;
      am_period_q      <= 20'd87040;
      loss_threshold_q <= 4'd3;
      frame_marker_q   <= 16'h7FFE;
      frame_len_q      <= 12'd256;
      presets_q        <= 4'd8;
      settle_q         <= 20'd1024;
      window_q         <= 20'd1024;
      timeout_q        <= 24'h10_0000;
      tail_bin_q       <= 5'd8;
      pulse_axi        <= 4'b0000;
    end else begin
      pulse_axi <= 4'b0000;
      if (write_do) begin
        case (write_word)
          10'h001: begin
            control_q <= (control_q & ~byte_mask[3:0]) | write_set[3:0];
            pulse_axi <= write_set[11:8];
          end
          10'h002: am_period_q      <= (am_period_q & ~byte_mask[19:0]) | write_set[19:0];
          10'h003: loss_threshold_q <= (loss_threshold_q & ~byte_mask[3:0]) | write_set[3:0];
          10'h01C: frame_marker_q   <= (frame_marker_q & ~byte_mask[15:0]) | write_set[15:0];
          10'h01D: frame_len_q      <= (frame_len_q & ~byte_mask[11:0]) | write_set[11:0];
          10'h020: presets_q        <= (presets_q & ~byte_mask[3:0]) | write_set[3:0];
          10'h021: settle_q         <= (settle_q & ~byte_mask[19:0]) | write_set[19:0];
          10'h022: window_q         <= (window_q & ~byte_mask[19:0]) | write_set[19:0];
          10'h023: timeout_q        <= (timeout_q & ~byte_mask[23:0]) | write_set[23:0];
          10'h024: tail_bin_q       <= (tail_bin_q & ~byte_mask[4:0]) | write_set[4:0];
          default: ;
        endcase
      end
    end
  end

  assign lock_enable      = control_q[0];
  assign prbs_enable      = control_q[1];
  assign train_enable     = control_q[2];
  assign hist_enable      = control_q[3];
  assign am_period        = am_period_q;
  assign loss_threshold   = loss_threshold_q;
  assign trn_frame_marker = frame_marker_q;
  assign trn_frame_len    = frame_len_q;
  assign trn_presets      = presets_q;
  assign trn_settle       = settle_q;
  assign trn_window       = window_q;
  assign trn_timeout      = timeout_q;
  assign trn_tail_bin     = tail_bin_q;

  // pulses to the core, one core cycle each
  reg [3:0] pulse_seen;
  reg [3:0] pulse_core;

  always @(posedge clk) begin
    pulse_seen <= pulse_axi;
    if (core_rst) begin
      pulse_core <= 4'b0000;
    end else begin
      pulse_core <= pulse_axi & ~pulse_seen;
    end
  end

  assign relock      = pulse_core[0];
  assign count_clear = pulse_core[1];
  assign train_start = pulse_core[2];
  assign hist_swap   = pulse_core[3];

  // read channel
  reg         arready_q;
  reg         ar_held;
  reg [9:0]   ar_word_q;
  reg         read_failed;
  reg         hist_req_q;
  reg         rvalid_q;
  reg [1:0]   rresp_q;
  reg [31:0]  rdata_q;

  wire       ar_take     = s_axi_arvalid & arready_q;
  wire       r_done      = rvalid_q & s_axi_rready;
  wire [9:0] read_word   = ar_word_q;
  wire       read_hist   = (ar_word_q[9:8] == 2'b01);
  wire       read_active = ar_held & ~rvalid_q;
  wire       read_fail   = read_failed | core_rst;
  wire       hist_finish = hist_req_q & hist_read_done;
  wire       read_go     = read_active & (read_fail | ~read_hist | hist_finish);

  wire ar_held_next = (ar_held & ~read_go) | ar_take;
  wire rvalid_next  = (rvalid_q & ~r_done) | read_go;

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (read_word)
      10'h000: read_value = 32'h4250_4353;
      10'h001: read_value = {28'd0, control_q};
      10'h002: read_value = {12'd0, am_period_q};
      10'h003: read_value = {28'd0, loss_threshold_q};
      10'h004: read_value = {4'd0, hist_clear_busy, trn_protocol_error, train_done, train_busy,
                             searching, 6'd0, deskew_released, lanes_ready, lane_locked};
      10'h005: read_value = {8'd0, lane_num};
      10'h006: read_value = {24'd0, overflow};
      10'h008: read_value = {23'd0, skew[8:0]};
      10'h009: read_value = {23'd0, skew[17:9]};
      10'h00A: read_value = {23'd0, skew[26:18]};
      10'h00B: read_value = {23'd0, skew[35:27]};
      10'h00C: read_value = {23'd0, skew[44:36]};
      10'h00D: read_value = {23'd0, skew[53:45]};
      10'h00E: read_value = {23'd0, skew[62:54]};
      10'h00F: read_value = {23'd0, skew[71:63]};
      10'h010: read_value = {16'd0, miss_count[15:0]};
      10'h011: read_value = {16'd0, miss_count[31:16]};
      10'h012: read_value = {16'd0, miss_count[47:32]};
      10'h013: read_value = {16'd0, miss_count[63:48]};
      10'h014: read_value = {16'd0, miss_count[79:64]};
      10'h015: read_value = {16'd0, miss_count[95:80]};
      10'h016: read_value = {16'd0, miss_count[111:96]};
      10'h017: read_value = {16'd0, miss_count[127:112]};
      10'h018: read_value = prbs_errors0;
      10'h019: read_value = prbs_errors1;
      10'h01A: read_value = {28'd0, prbs_pattern_lock, prbs_frame_sync};
      10'h01B: read_value = {prbs_frames1, prbs_frames0};
      10'h01C: read_value = {16'd0, frame_marker_q};
      10'h01D: read_value = {20'd0, frame_len_q};
      10'h020: read_value = {28'd0, presets_q};
      10'h021: read_value = {12'd0, settle_q};
      10'h022: read_value = {12'd0, window_q};
      10'h023: read_value = {8'd0, timeout_q};
      10'h024: read_value = {27'd0, tail_bin_q};
      10'h025: read_value = {22'd0, trn_final_timeout, train_done, trn_best_preset1, trn_best_preset0};
      10'h026: read_value = trn_score0;
      10'h027: read_value = trn_score1;
      10'h028: read_value = {16'd0, trn_proto_errors};
      10'h029: read_value = {16'd0, hist_drops};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge axi_clk) begin
    if (axi_rst | axi_rst_lead) begin
      arready_q   <= 1'b0;
      ar_held     <= 1'b0;
      read_failed <= 1'b0;
      hist_req_q  <= 1'b0;
      rvalid_q    <= 1'b0;
      rresp_q     <= RESP_OKAY;
    end else begin
      arready_q <= ~port_blocked & ~ar_held_next & ~rvalid_next;
      ar_held   <= ar_held_next;

      // a core reset fails every read accepted and not yet answered
      if (read_go) begin
        read_failed <= 1'b0;
      end else if (core_rst & (ar_held | ar_take)) begin
        read_failed <= 1'b1;
      end

      // the core side drops its done flag only after the request falls
      if (read_go | core_rst) begin
        hist_req_q <= 1'b0;
      end else if (read_active & read_hist & ~hist_read_done) begin
        hist_req_q <= 1'b1;
      end

      if (read_go) begin
        rvalid_q <= 1'b1;
        rresp_q  <= read_fail ? RESP_SLVERR : RESP_OKAY;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (ar_take) begin
      ar_word_q <= s_axi_araddr[11:2];
    end
    if (read_go) begin
      if (read_fail) begin
        rdata_q <= 32'd0;
      end else if (read_hist) begin
        rdata_q <= hist_read_data;
      end else begin
        rdata_q <= read_value;
      end
    end
  end

  assign hist_read_req  = hist_req_q;
  assign hist_read_addr = ar_word_q[7:0];

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

endmodule

`default_nettype wire
