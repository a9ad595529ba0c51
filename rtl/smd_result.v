module smd_result (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [3:0]   select,
    input          arm,
    input          armed,
    input  [16:0]  peak_score,
    input  [1:0]   peak_k,
    input  [119:0] sums_a,
    input  [119:0] sums_b,
    output [19:0]  res_data
);

    reg [19:0] res_data_q;
    reg        sum_shown_q;

    // the register is clocked whenever its ungated next value could differ
    // from the value it holds: a select of a sum, the cycle after one, an
    // armed slot, and the cycle that clears the armed bit
    wire gclk;

    smd_clock_gate u_gate (
        .clk     (clk),
        .en      (~rst_n | arm | armed | res_data_q[19] | (|select) | sum_shown_q),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        if (!rst_n) begin
            res_data_q <= 20'd0;
            sum_shown_q <= 1'b0;
        end else begin
            sum_shown_q <= (select != 4'd0);
            case (select)
                4'd0:    res_data_q <= {armed, peak_k, peak_score};
                4'd1:    res_data_q <= sums_a[19:0];
                4'd2:    res_data_q <= sums_a[39:20];
                4'd3:    res_data_q <= sums_a[59:40];
                4'd4:    res_data_q <= sums_a[79:60];
                4'd5:    res_data_q <= sums_a[99:80];
                4'd6:    res_data_q <= sums_a[119:100];
                4'd7:    res_data_q <= sums_b[19:0];
                4'd8:    res_data_q <= sums_b[39:20];
                4'd9:    res_data_q <= sums_b[59:40];
                4'd10:   res_data_q <= sums_b[79:60];
                4'd11:   res_data_q <= sums_b[99:80];
                4'd12:   res_data_q <= sums_b[119:100];
                default: res_data_q <= 20'd0;
            endcase
        end
    end

    assign res_data = res_data_q;

endmodule
