`default_nettype none

module bpcs_sram_2p128x64 (
    input wire clk,
    input wire test_enable,
    input wire flush,
    input wire push,
    input wire [31:0] push_data,
    input wire pop,
    output wire [31:0] rd_data
);

    // word and pair state
    reg in_slot;
    reg in_half;
    reg in_bypass;
    reg [3:0] write_valid;
    wire [127:0] write_words;
    reg write_head;
    reg [3:0] read_valid;
    wire [127:0] read_words;
    reg [1:0] read_head;
    reg [6:0] write_address;
    reg [6:0] read_address;
    reg read_slot;
    reg return_valid;
    reg return_slot;

    wire [63:0] sram_rd;
    wire sram_empty = (write_address == read_address);
    wire write_empty = ~|write_valid;
    wire [1:0] slot_free = {~read_valid[3] & ~read_valid[2], ~read_valid[1] & ~read_valid[0]};

    // port grant, read first
    wire read_grant = ~flush & ~sram_empty & slot_free[read_slot];
    wire write_complete = write_head ? (write_valid[3] & write_valid[2]) : (write_valid[1] & write_valid[0]);
    wire transfer = ~flush & write_complete & sram_empty & ~return_valid & slot_free[write_head];
    wire write_grant = ~flush & write_complete & ~read_grant & ~transfer;
    wire [63:0] write_out = ({64{write_head}} & write_words[127:64]) | ({64{~write_head}} & write_words[63:0]);

    fakeram7_128x64 u_sram (
        .clk(clk),
        .ce_in(read_grant | write_grant),
        .we_in(write_grant),
        .addr_in(write_grant ? write_address : read_address),
        .wd_in(write_out),
        .rd_out(sram_rd)
    );

    // input word placement
    wire accept = push & ~flush;
    wire pair_start = accept & ~in_half;
    wire bypass_start = write_empty & sram_empty & ~return_valid & slot_free[in_slot];
    wire to_read = in_half ? in_bypass : bypass_start;
    wire [1:0] input_index = {in_slot, in_half};
    wire [3:0] input_onehot = accept ? (4'b0001 << input_index) : 4'b0000;
    wire [3:0] read_word_load = to_read ? input_onehot : 4'b0000;
    wire [3:0] write_word_load = to_read ? 4'b0000 : input_onehot;

    // read side input: a returned pair, a transferred write pair or a passing word, never two at once
    wire select_word = ~return_valid & ~transfer;
    wire [63:0] pair_in = ({64{return_valid}} & sram_rd)
                        | ({64{transfer}} & write_out)
                        | ({64{select_word}} & {push_data, push_data});
    wire [1:0] pair_load;
    assign pair_load[0] = (return_valid & ~return_slot) | (transfer & ~write_head);
    assign pair_load[1] = (return_valid & return_slot) | (transfer & write_head);
    wire write_leave = write_grant | transfer;
    wire [3:0] write_clear = ~write_leave ? 4'b0000 : (write_head ? 4'b1100 : 4'b0011);

    wire take = pop & ~flush;
    wire [3:0] read_clear = take ? (4'b0001 << read_head) : 4'b0000;

    // control state
    always @(posedge clk) begin
        if (flush) begin
            in_slot <= 1'b0;
            in_half <= 1'b0;
            in_bypass <= 1'b0;
            write_valid <= 4'b0000;
            write_head <= 1'b0;
            read_valid <= 4'b0000;
            read_head <= 2'b00;
            write_address <= 7'd0;
            read_address <= 7'd0;
            read_slot <= 1'b0;
            return_valid <= 1'b0;
            return_slot <= 1'b0;
        end else begin
            if (accept) begin
                in_half <= ~in_half;
                in_slot <= in_slot ^ in_half;
            end
            if (pair_start) begin
                in_bypass <= bypass_start;
            end
            write_valid <= (write_valid & ~write_clear) | write_word_load;
            write_head <= write_head ^ (write_leave | (pair_start & bypass_start));
            read_valid <= (read_valid & ~read_clear) | read_word_load | {{2{pair_load[1]}}, {2{pair_load[0]}}};
            if (take) begin
                read_head <= read_head + 2'd1;
            end
            if (write_grant) begin
                write_address <= write_address + 7'd1;
            end
            if (read_grant) begin
                read_address <= read_address + 7'd1;
            end
            read_slot <= read_slot ^ (read_grant | transfer | (pair_start & bypass_start));
            return_valid <= read_grant;
            return_slot <= read_slot;
        end
    end

    // word registers, one clock gate per word
    wire [3:0] read_load = read_word_load | {{2{pair_load[1]}}, {2{pair_load[0]}}};
    wire [3:0] write_clock;
    wire [3:0] read_clock;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_word
            reg [31:0] write_data;
            reg [31:0] read_data;

            bpcs_clock_gate u_write_gate (
                .clk(clk),
                .enable(write_word_load[i]),
                .test_enable(test_enable),
                .gclk(write_clock[i])
            );

            always @(posedge write_clock[i]) begin
                write_data <= push_data;
            end

            assign write_words[32 * i +: 32] = write_data;

            bpcs_clock_gate u_read_gate (
                .clk(clk),
                .enable(read_load[i]),
                .test_enable(test_enable),
                .gclk(read_clock[i])
            );

            always @(posedge read_clock[i]) begin
                read_data <= pair_in[32 * (i % 2) +: 32];
            end

            assign read_words[32 * i +: 32] = read_data;
        end
    endgenerate

    wire [3:0] head_select = 4'b0001 << read_head;
    assign rd_data = ({32{head_select[0]}} & read_words[31:0]) | ({32{head_select[1]}} & read_words[63:32])
                   | ({32{head_select[2]}} & read_words[95:64]) | ({32{head_select[3]}} & read_words[127:96]);

endmodule

`default_nettype wire
