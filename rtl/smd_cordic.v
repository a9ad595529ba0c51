module smd_cordic (
    input clk,
    input rst_n,
    input load,
    input [19:0] vec_i,
    input [19:0] vec_q,
    output [19:0] mag,
    output [15:0] angle
);

    reg [21:0] x_q;
    reg [21:0] y_q;
    reg [15:0] z_q;
    reg [3:0] iter_q;

    wire running = (iter_q != 4'd14);

    // fold into the right half-plane
    wire flip = vec_i[19];
    wire [21:0] in_x = {{2{vec_i[19]}}, vec_i};
    wire [21:0] in_y = {{2{vec_q[19]}}, vec_q};
    wire [21:0] load_x = flip ? (22'd0 - in_x) : in_x;
    wire [21:0] load_y = flip ? (22'd0 - in_y) : in_y;
    wire [15:0] load_z = flip ? 16'h8000 : 16'h0000;

    // arctangent table, 2^-16 turn
    reg [15:0] atan;
    always @(*) begin
        case (iter_q)
            4'd0: atan = 16'd8192;
            4'd1: atan = 16'd4836;
            4'd2: atan = 16'd2555;
            4'd3: atan = 16'd1297;
            4'd4: atan = 16'd651;
            4'd5: atan = 16'd326;
            4'd6: atan = 16'd163;
            4'd7: atan = 16'd81;
            4'd8: atan = 16'd41;
            4'd9: atan = 16'd20;
            4'd10: atan = 16'd10;
            4'd11: atan = 16'd5;
            4'd12: atan = 16'd3;
            4'd13: atan = 16'd1;
            default: atan = 16'd0;
        endcase
    end

    // one rotation, both updates from the old values
    wire y_neg = y_q[21];
    wire [21:0] x_shift = $signed(x_q) >>> iter_q;
    wire [21:0] y_shift = $signed(y_q) >>> iter_q;
    wire [21:0] x_term = y_shift ^ {22{y_neg}};
    wire [21:0] y_term = x_shift ^ {22{~y_neg}};
    wire [15:0] z_term = atan ^ {16{y_neg}};
    wire [21:0] next_x = x_q + x_term + {21'd0, y_neg};
    wire [21:0] next_y = y_q + y_term + {21'd0, ~y_neg};
    wire [15:0] next_z = z_q + z_term + {15'd0, y_neg};

    always @(posedge clk) begin
        if (load) begin
            x_q <= load_x;
            y_q <= load_y;
            z_q <= load_z;
        end else if (running) begin
            x_q <= next_x;
            y_q <= next_y;
            z_q <= next_z;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            iter_q <= 4'd14;
        else if (load)
            iter_q <= 4'd0;
        else if (running)
            iter_q <= iter_q + 4'd1;
    end

    assign mag = x_q[19:0];
    assign angle = z_q;

endmodule
