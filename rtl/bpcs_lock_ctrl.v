`default_nettype none

module bpcs_lock_ctrl #(
  parameter NUM_SEARCHERS = 8
) (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire [255:0] lane_data,
  input  wire         in_valid,
  input  wire         lock_enable,
  input  wire         relock,
  input  wire [19:0]  am_period,
  input  wire [3:0]   loss_threshold,
  input  wire         count_clear,
  output wire         aln_valid,
  output wire [255:0] aln_data,
  output wire [7:0]   aln_hit,
  output wire [7:0]   aln_marker,
  output wire [7:0]   lane_locked,
  output wire [23:0]  lane_num,
  output reg          lanes_ready,
  output wire [127:0] miss_count,
  output wire [7:0]   searching
);

  reg         drop_q;
  reg  [19:0] period_last_q;
  wire [7:0]  lane_unlocked;

  always @(posedge clk) begin
    if (core_rst)
      drop_q <= 1'b1;
    else
      drop_q <= relock | ~lock_enable;
  end

  always @(posedge clk) begin
    period_last_q <= am_period - 20'd1;
  end

  // searcher state
  reg  [NUM_SEARCHERS-1:0]   busy_q;
  wire [NUM_SEARCHERS-1:0]   releasing;
  reg  [NUM_SEARCHERS-1:0]   active_q;
  reg  [NUM_SEARCHERS-1:0]   start_q;
  reg  [NUM_SEARCHERS-1:0]   clock_enable_q;
  reg  [8*NUM_SEARCHERS-1:0] hold_q;
  reg  [3*NUM_SEARCHERS-1:0] select_q;
  wire [NUM_SEARCHERS-1:0]   found;
  wire [5*NUM_SEARCHERS-1:0] offset;
  wire [NUM_SEARCHERS-1:0]   search_clk;
  wire [NUM_SEARCHERS-1:0]   commit;

  // lowest free searcher takes the lowest unlocked lane that no searcher holds
  reg [7:0]               held;
  reg [7:0]               eligible;
  reg [2:0]               next_lane;
  reg                     lane_waiting;
  reg [NUM_SEARCHERS-1:0] grant;
  reg                     granted;
  integer                 s;
  integer                 v;

  always @* begin
    held = 8'd0;
    for (s = 0; s < NUM_SEARCHERS; s = s + 1)
      held = held | hold_q[8 * s +: 8];
    eligible = lane_unlocked & ~held;
    lane_waiting = |eligible;

    next_lane = 3'd0;
    for (v = 7; v >= 0; v = v - 1)
      if (eligible[v])
        next_lane = v[2:0];

    grant = {NUM_SEARCHERS{1'b0}};
    granted = ~lock_enable | drop_q | ~lane_waiting;
    for (s = 0; s < NUM_SEARCHERS; s = s + 1) begin
      if ((~busy_q[s] | releasing[s]) & ~granted) begin
        grant[s] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < NUM_SEARCHERS; g = g + 1) begin : g_searcher
      wire held_locked = |(hold_q[8 * g +: 8] & lane_locked);
      wire held_unlocked = |(hold_q[8 * g +: 8] & lane_unlocked);
      reg  active_next;

      assign releasing[g] = busy_q[g] & ~active_q[g] & held_locked;

      // a gated searcher keeps its last match, so found is ignored in the start cycle
      assign commit[g] = active_q[g] & ~start_q[g] & found[g];

      always @* begin
        if (drop_q)
          active_next = 1'b0;
        else if (grant[g])
          active_next = 1'b1;
        else if (active_q[g])
          active_next = ~commit[g];
        else
          active_next = busy_q[g] & held_unlocked;
      end

      always @(posedge clk) begin
        if (core_rst | drop_q) begin
          busy_q[g] <= 1'b0;
          hold_q[8 * g +: 8] <= 8'd0;
        end else if (grant[g]) begin
          busy_q[g] <= 1'b1;
          hold_q[8 * g +: 8] <= 8'd1 << next_lane;
        end else if (releasing[g]) begin
          busy_q[g] <= 1'b0;
          hold_q[8 * g +: 8] <= 8'd0;
        end
      end

      always @(posedge clk) begin
        if (core_rst) begin
          active_q[g] <= 1'b0;
          start_q[g] <= 1'b0;
          clock_enable_q[g] <= 1'b1;
          select_q[3 * g +: 3] <= 3'd0;
        end else begin
          active_q[g] <= active_next;
          start_q[g] <= active_next & ~active_q[g];
          clock_enable_q[g] <= active_next;
          if (grant[g])
            select_q[3 * g +: 3] <= next_lane;
        end
      end

      // enable and start rise together, so the first gated edge clears the window
      bpcs_clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable_q[g]),
        .test_enable(scan_en),
        .gclk(search_clk[g])
      );

      bpcs_am_search u_search (
        .clk(search_clk[g]),
        .reset(core_rst),
        .start(start_q[g]),
        .lane_select(select_q[3 * g +: 3]),
        .lane_data(lane_data),
        .in_valid(in_valid),
        .found(found[g]),
        .offset(offset[5 * g +: 5])
      );
    end
  endgenerate

  // commit routing, one searcher at most holds a lane
  reg [7:0]  lane_commit;
  reg [39:0] lane_offset;

  always @* begin
    lane_commit = 8'd0;
    lane_offset = 40'd0;
    for (v = 0; v < 8; v = v + 1) begin
      for (s = 0; s < NUM_SEARCHERS; s = s + 1) begin
        lane_commit[v] = lane_commit[v] | (hold_q[8 * s + v] & commit[s]);
        lane_offset[5 * v +: 5] = lane_offset[5 * v +: 5] | ({5{hold_q[8 * s + v]}} & offset[5 * s +: 5]);
      end
    end
  end

  // aligners, lane 0 drives aln_valid
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] aligned_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_lane
      bpcs_lane_align u_align (
        .clk(clk),
        .core_rst(core_rst),
        .lane_word(lane_data[32 * g +: 32]),
        .in_valid(in_valid),
        .commit(lane_commit[g]),
        .commit_offset(lane_offset[5 * g +: 5]),
        .drop(drop_q),
        .period_last(period_last_q),
        .loss_threshold(loss_threshold),
        .count_clear(count_clear),
        .aligned_valid(aligned_valid[g]),
        .aligned_data(aln_data[32 * g +: 32]),
        .hit(aln_hit[g]),
        .marker(aln_marker[g]),
        .unlocked(lane_unlocked[g]),
        .locked(lane_locked[g]),
        .lane_number(lane_num[3 * g +: 3]),
        .miss_count(miss_count[16 * g +: 16])
      );
    end
  endgenerate

  assign aln_valid = aligned_valid[0];
  assign searching = held;

  // every lane locked, with eight distinct numbers
  reg [7:0] numbers_seen;

  always @* begin
    numbers_seen = 8'd0;
    for (v = 0; v < 8; v = v + 1)
      numbers_seen = numbers_seen | (8'd1 << lane_num[3 * v +: 3]);
  end

  always @(posedge clk) begin
    if (core_rst | drop_q)
      lanes_ready <= 1'b0;
    else
      lanes_ready <= (&lane_locked) & (&numbers_seen);
  end

endmodule

`default_nettype wire
