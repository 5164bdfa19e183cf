`default_nettype none

module bpcs_deskew (
    input wire clk,
    input wire core_rst,
    input wire lanes_ready,
    input wire count_clear,
    input wire aln_valid,
    input wire aln_hit,
    input wire [7:0] lane_ok_all,
    input wire [7:0] seen_all,
    input wire [7:0] waiting_all,
    output wire lane_ok,
    output reg seen,
    output wire waiting,
    output wire mem_flush,
    output wire mem_push,
    output wire mem_pop,
    output reg released,
    output reg overflow,
    output reg [8:0] skew
);

    // a marker group is released when every lane's marker lies within this many words of the latest one
    localparam [8:0] SKEW_LIMIT = 9'd250;

    reg armed;
    reg [8:0] fill;
    reg release_pending;

    // restart at each marker until release
    wire restart = aln_hit & ~release_pending & ~released;
    assign mem_flush = core_rst | ~lanes_ready | restart;

    // fill counts words since the marker, marker word included, and goes on after an overflow
    wire at_limit = (fill == SKEW_LIMIT + 9'd1);
    wire want_push = aln_valid & (armed | released);
    wire overflow_event = want_push & ~released & at_limit & ~mem_flush;
    assign mem_push = want_push & ~overflow_event & ~mem_flush;
    assign mem_pop = aln_valid & released & lanes_ready;

    // the next word is the latest marker word, so the fill after it must stay within the limit
    wire fill_ok = aln_valid ? (fill < SKEW_LIMIT) : (fill <= SKEW_LIMIT);
    assign lane_ok = aln_hit | (armed & fill_ok);
    wire release_now = lanes_ready & ~release_pending & ~released & (&lane_ok_all);

    // a lane whose last marker is more than twice the limit old has not reached the current group
    assign waiting = (fill == 9'd0) | (fill > 2 * SKEW_LIMIT + 9'd1);
    wire group_incomplete = (&seen_all) & (|waiting_all);

    always @(posedge clk) begin
        if (core_rst || !lanes_ready) begin
            armed <= 1'b0;
            fill <= 9'd0;
            seen <= 1'b0;
            release_pending <= 1'b0;
            released <= 1'b0;
        end else begin
            if (restart) begin
                armed <= 1'b1;
                seen <= 1'b1;
                fill <= 9'd0;
            end else begin
                if (overflow_event) begin
                    armed <= 1'b0;
                end
                if (aln_valid && seen && !released && fill != 9'd511) begin
                    fill <= fill + 9'd1;
                end
            end
            release_pending <= release_now;
            released <= released | release_pending;
        end
    end

    // status
    always @(posedge clk) begin
        if (core_rst) begin
            overflow <= 1'b0;
            skew <= 9'd0;
        end else begin
            overflow <= (overflow & ~count_clear) | (overflow_event & group_incomplete);
            if (release_pending) begin
                skew <= fill;
            end
        end
    end

endmodule

`default_nettype wire
