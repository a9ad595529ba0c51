module smd_csa #(
    parameter ROWS     = 32,
    parameter LEVELS   = 4,
    parameter WIDTH    = 17,
    parameter OUT_ROWS = 7
) (
    input  [ROWS*WIDTH-1:0]     in_rows,
    output [OUT_ROWS*WIDTH-1:0] out_rows
);

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer step;
        begin
            rows_after = rows;
            for (step = 0; step < levels; step = step + 1)
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
    endfunction

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam COUNT = rows_after(ROWS, level);

            wire [COUNT*WIDTH-1:0] rows;

            if (level == 0) begin : g_input
                assign rows = in_rows;
            end else begin : g_reduce
                localparam IN_COUNT = rows_after(ROWS, level - 1);
                localparam GROUPS   = IN_COUNT / 3;

                wire [IN_COUNT*WIDTH-1:0] previous = g_level[level - 1].rows;

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a = previous[(3*group) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] b = previous[(3*group + 1) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] c = previous[(3*group + 2) * WIDTH +: WIDTH];
                    wire [WIDTH-2:0] carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                           | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                           | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                    assign rows[(2*group) * WIDTH +: WIDTH] = a ^ b ^ c;
                    assign rows[(2*group + 1) * WIDTH +: WIDTH] = {carry, 1'b0};
                end

                for (rest = 0; rest < IN_COUNT % 3; rest = rest + 1) begin : g_rest
                    assign rows[(2*GROUPS + rest) * WIDTH +: WIDTH] = previous[(3*GROUPS + rest) * WIDTH +: WIDTH];
                end
            end
        end
    endgenerate

    assign out_rows = g_level[LEVELS].rows;

endmodule
