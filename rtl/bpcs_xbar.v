`default_nettype none

module bpcs_xbar (
    input wire clk,
    input wire core_rst,
    input wire [255:0] lane_data,
    input wire lane_valid,
    input wire lane_aligned,
    input wire [23:0] lane_num,
    output reg [255:0] pcs_data,
    output reg pcs_valid,
    output reg pcs_aligned
);

    integer position;
    integer lane;
    reg [255:0] select_data;

    // pcs lane n from the virtual lane that carries it
    always @* begin
        select_data = 256'd0;
        for (position = 0; position < 8; position = position + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (lane_num[3*lane +: 3] == position[2:0]) begin
                    select_data[32*position +: 32] = select_data[32*position +: 32] | lane_data[32*lane +: 32];
                end
            end
        end
    end

    always @(posedge clk) begin
        pcs_data <= select_data;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            pcs_valid <= 1'b0;
            pcs_aligned <= 1'b0;
        end else begin
            pcs_valid <= lane_valid;
            pcs_aligned <= lane_aligned;
        end
    end

endmodule

`default_nettype wire
