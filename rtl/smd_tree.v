module smd_tree #(
    parameter TEMPLATE_LEN = 40
) (
    input                       clk,
    input  [11*TEMPLATE_LEN-1:0] samples,
    input  [2*TEMPLATE_LEN-1:0]  symbols,
    input  [16:0]               offset,
    output [16:0]               score
);

    function integer reduced_rows;
        input integer rows;
        input integer levels;
        integer step;
        begin
            reduced_rows = rows;
            for (step = 0; step < levels; step = step + 1)
                reduced_rows = 2 * (reduced_rows / 3) + reduced_rows % 3;
        end
    endfunction

    function integer levels_to_two;
        input integer rows;
        integer step;
        begin
            levels_to_two = 0;
            for (step = 0; step < 16; step = step + 1)
                if (reduced_rows(rows, step) > 2)
                    levels_to_two = step + 1;
        end
    endfunction

    localparam SELECT_LEVELS   = 4;
    localparam SELECT_ROWS     = reduced_rows(TEMPLATE_LEN, SELECT_LEVELS);
    localparam COMPRESS_LEVELS = levels_to_two(SELECT_ROWS + 1);

    // select and compress
    // a -1 symbol adds the complement of the sample, and every row carries
    // an inverted sign bit, so the tile-wide offset supplies the +1 of each
    // negation and the -1024 of each sign
    wire [17*TEMPLATE_LEN-1:0] terms;

    genvar i;
    generate
        for (i = 0; i < TEMPLATE_LEN; i = i + 1) begin : g_term
            wire [10:0] sample = samples[11*i +: 11];
            wire        nonzero = symbols[2*i];
            wire        negative = symbols[2*i + 1];
            wire [10:0] flipped = sample ^ {11{negative}};
            wire [10:0] term = {11{nonzero}} & flipped;

            assign terms[17*i +: 17] = {6'd0, ~term[10], term[9:0]};
        end
    endgenerate

    wire [17*SELECT_ROWS-1:0] select_rows;

    smd_csa #(
        .ROWS     (TEMPLATE_LEN),
        .LEVELS   (SELECT_LEVELS),
        .WIDTH    (17),
        .OUT_ROWS (SELECT_ROWS)
    ) u_select_csa (
        .in_rows  (terms),
        .out_rows (select_rows)
    );

    reg [17*SELECT_ROWS-1:0] row_q;

    always @(posedge clk) begin
        row_q <= select_rows;
    end

    // compress
    wire [33:0] pair;

    smd_csa #(
        .ROWS     (SELECT_ROWS + 1),
        .LEVELS   (COMPRESS_LEVELS),
        .WIDTH    (17),
        .OUT_ROWS (2)
    ) u_compress_csa (
        .in_rows  ({offset, row_q}),
        .out_rows (pair)
    );

    reg [33:0] pair_q;

    always @(posedge clk) begin
        pair_q <= pair;
    end

    // carry-propagate
    reg [16:0] score_q;

    always @(posedge clk) begin
        score_q <= pair_q[16:0] + pair_q[33:17];
    end

    assign score = score_q;

endmodule
