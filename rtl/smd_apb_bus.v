module smd_apb_bus (
    input pclk,
    input rst_n,
    input psel,
    input penable,
    input pwrite,
    input [11:0] paddr,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    output req,
    output [11:0] req_addr,
    output req_write,
    output [31:0] req_wdata,
    output flag_echo,
    input ack_async,
    input flag_async,
    input [31:0] resp_rdata,
    input resp_err
);

    reg req_q;
    reg [11:0] req_addr_q;
    reg req_write_q;
    reg [31:0] req_wdata_q;
    reg pready_q;
    reg pslverr_q;
    reg [31:0] prdata_q;
    reg echo_q;

    // handshake inputs
    wire ack_sync;
    wire flag_sync;

    smd_sync u_sync_ack (
        .clk(pclk),
        .d(ack_async),
        .q(ack_sync)
    );

    smd_sync u_sync_flag (
        .clk(pclk),
        .d(flag_async),
        .q(flag_sync)
    );

    // access phase waiting for a response
    wire pending = psel & penable & ~pready_q & ~req_q;

    wire start = pending & ~flag_sync & ~ack_sync;
    wire refuse = pending & flag_sync;
    wire finish = req_q & ack_sync & ~flag_sync;
    wire abandon = req_q & flag_sync;

    always @(posedge pclk) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
            echo_q <= 1'b0;
        end
        else begin
            req_q <= start | (req_q & ~finish & ~abandon);
            pready_q <= refuse | finish | abandon;
            pslverr_q <= refuse | abandon | (finish & resp_err);
            prdata_q <= finish ? resp_rdata : 32'd0;
            echo_q <= flag_sync;
        end
    end

    // request held while req_q is up
    always @(posedge pclk) begin
        if (start) begin
            req_addr_q <= paddr;
            req_write_q <= pwrite;
            req_wdata_q <= pwdata;
        end
    end

    assign prdata = prdata_q;
    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign req = req_q;
    assign req_addr = req_addr_q;
    assign req_write = req_write_q;
    assign req_wdata = req_wdata_q;
    assign flag_echo = echo_q;

endmodule
