    // pattern
    // Every chain takes the same stream: 0011 repeated, then a marker that
    // no shift of the repeat matches, then zeros. The stream comes out of a
    // chain inverted once for every QN-only flop in it.
    localparam REPEAT = 64;
    localparam MARKER = 16'b1110_1011_0010_0001;
    localparam PATTERN = REPEAT + 16;
    localparam LONGEST = LENGTH_0 > LENGTH_1 ? (LENGTH_0 > LENGTH_2 ? (LENGTH_0 > LENGTH_3 ? LENGTH_0 : LENGTH_3)
                                                                  : (LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3))
                                             : (LENGTH_1 > LENGTH_2 ? (LENGTH_1 > LENGTH_3 ? LENGTH_1 : LENGTH_3)
                                                                    : (LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3));

    function stream(input integer index);
        begin
            if (index < REPEAT)
                stream = index % 4 >= 2;
            else if (index < PATTERN)
                stream = MARKER[PATTERN - 1 - index];
            else
                stream = 1'b0;
        end
    endfunction

    integer lengths [0:3];
    integer inversions [0:3];
    integer matched [0:3];
    integer errors [0:3];
    integer edge_count;
    integer chain;
    integer index;
    reg     expected;

    initial begin
        lengths[0] = LENGTH_0;
        lengths[1] = LENGTH_1;
        lengths[2] = LENGTH_2;
        lengths[3] = LENGTH_3;
        inversions[0] = INVERT_0;
        inversions[1] = INVERT_1;
        inversions[2] = INVERT_2;
        inversions[3] = INVERT_3;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            matched[chain] = 0;
            errors[chain] = 0;
        end
        edge_count = 0;
    end

    // stimulus and comparison
    always @(negedge shift_clock) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            index = edge_count - lengths[chain];
            if (index >= 0 && index < PATTERN) begin
                expected = stream(index) ^ inversions[chain][0];
                if (scan_out[chain] === expected) begin
                    matched[chain] = matched[chain] + 1;
                end else begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] <= 3)
                        $display("scan_shift: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                                 chain, index, edge_count, scan_out[chain], expected);
                end
            end
        end
        scan_in = {stream(edge_count), stream(edge_count), stream(edge_count), stream(edge_count)};
        edge_count = edge_count + 1;
        if (edge_count > LONGEST + PATTERN + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1)
                $display("scan_shift: chain %0d length %0d inverted %0d: %0d of %0d bits matched",
                         chain, lengths[chain], inversions[chain], matched[chain], PATTERN);
            if (errors[0] + errors[1] + errors[2] + errors[3] == 0 &&
                matched[0] + matched[1] + matched[2] + matched[3] == 4 * PATTERN)
                $display("scan_shift: pass");
            else
                $display("scan_shift: FAIL");
            $finish;
        end
    end
