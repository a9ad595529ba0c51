module smd_apb_core (
    input core_clk,
    input rst_n,
    input req_async,
    input flag_echo_async,
    input [11:0] req_addr,
    input req_write,
    input [31:0] req_wdata,
    output ack,
    output flag,
    output [31:0] resp_rdata,
    output resp_err,
    output acc_valid,
    output acc_write,
    output [11:0] acc_addr,
    output [31:0] acc_wdata,
    input [31:0] acc_rdata,
    input acc_err
);

    reg flag_q;
    reg [5:0] flag_hold_q;
    reg acc_valid_q;
    reg ack_q;
    reg acc_write_q;
    reg [11:0] acc_addr_q;
    reg [31:0] acc_wdata_q;
    reg resp_err_q;
    reg [31:0] resp_rdata_q;

    // handshake inputs
    wire req_sync;
    wire echo_sync;

    smd_sync u_sync_req (
        .clk(core_clk),
        .d(req_async),
        .q(req_sync)
    );

    smd_sync u_sync_echo (
        .clk(core_clk),
        .d(flag_echo_async),
        .q(echo_sync)
    );

    // hold the flag at least 63 cycles after reset, because an echo of an
    // earlier flag can take about 48 cycles to drain through both
    // synchronizers and must not clear the flag of a new reset
    wire hold_done = &flag_hold_q;
    wire flag_clear = flag_q & hold_done & echo_sync & ~req_sync;

    wire start = req_sync & ~flag_q & ~acc_valid_q & ~ack_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            flag_q <= 1'b1;
            flag_hold_q <= 6'd0;
            acc_valid_q <= 1'b0;
            ack_q <= 1'b0;
        end
        else begin
            flag_q <= flag_q & ~flag_clear;
            flag_hold_q <= flag_hold_q + {5'd0, ~hold_done};
            acc_valid_q <= start;
            ack_q <= acc_valid_q | (ack_q & req_sync);
        end
    end

    // request sampled once the synchronized request is seen
    always @(posedge core_clk) begin
        if (start) begin
            acc_write_q <= req_write;
            acc_addr_q <= req_addr;
            acc_wdata_q <= req_wdata;
        end
    end

    // response held while ack_q is up
    always @(posedge core_clk) begin
        if (acc_valid_q) begin
            resp_err_q <= acc_err;
            resp_rdata_q <= acc_rdata;
        end
    end

    assign ack = ack_q;
    assign flag = flag_q;
    assign resp_rdata = resp_rdata_q;
    assign resp_err = resp_err_q;
    assign acc_valid = acc_valid_q;
    assign acc_write = acc_write_q;
    assign acc_addr = acc_addr_q;
    assign acc_wdata = acc_wdata_q;

endmodule
