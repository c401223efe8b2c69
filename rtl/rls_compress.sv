// Carry-save tree of 3:2 compressors that reduces ROWS rows to two, modulo 2^WIDTH.
module rls_compress #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 64
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    function automatic int rows_after(input int count);
        return 2 * (count / 3) + count % 3;
    endfunction

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int index = 0; index < level; index++) begin
            count = rows_after(count);
        end
        return count;
    endfunction

    function automatic int levels_for(input int count);
        int levels;
        levels = 0;
        while (count > 2) begin
            count = rows_after(count);
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = levels_for(ROWS);

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [rows_at(level)-1:0][WIDTH-1:0] stage;

        if (level == 0) begin : g_input
            assign stage = rows;
        end else begin : g_compress
            localparam int ABOVE  = rows_at(level - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;
                logic [WIDTH-1:0] majority;

                assign first    = g_level[level - 1].stage[3 * group];
                assign second   = g_level[level - 1].stage[3 * group + 1];
                assign third    = g_level[level - 1].stage[3 * group + 2];
                assign majority = (first & second) | (first & third) | (second & third);

                assign stage[2 * group]     = first ^ second ^ third;
                assign stage[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
            end

            for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
                assign stage[2 * GROUPS + rest] = g_level[level - 1].stage[3 * GROUPS + rest];
            end
        end
    end

    assign sum   = g_level[LEVELS].stage[0];
    assign carry = g_level[LEVELS].stage[1];

endmodule
