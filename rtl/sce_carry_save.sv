// Carry-save reduction of OPERANDS words to a sum and a carry word, modulo 2^WIDTH
module sce_carry_save #(
    parameter int OPERANDS = 3,
    parameter int WIDTH = 16
) (
    input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
    output logic [WIDTH-1:0]               sum,
    output logic [WIDTH-1:0]               carry
);

    // Each level turns every group of three rows into two and passes the rest on.
    function automatic int rows_after(input int levels);
        int rows;
        rows = OPERANDS;
        for (int level = 0; level < levels; level++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    function automatic int level_count();
        int rows;
        int levels;
        rows = OPERANDS;
        levels = 0;
        while (rows > 2) begin
            rows = 2 * (rows / 3) + rows % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    logic [LEVELS:0][OPERANDS-1:0][WIDTH-1:0] row;

    assign row[0] = operand;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int ROWS = rows_after(level);
        localparam int GROUPS = ROWS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = row[level][3 * group];
            assign b = row[level][3 * group + 1];
            assign c = row[level][3 * group + 2];
            assign row[level + 1][2 * group] = a ^ b ^ c;
            assign row[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar index = 2 * GROUPS; index < OPERANDS; index++) begin : g_rest
            if (index + GROUPS < ROWS) begin : g_pass
                assign row[level + 1][index] = row[level][index + GROUPS];
            end else begin : g_unused
                assign row[level + 1][index] = '0;
            end
        end
    end

    if (OPERANDS >= 2) begin : g_two
        assign sum = row[LEVELS][0];
        assign carry = row[LEVELS][1];
    end else begin : g_one
        assign sum = row[LEVELS][0];
        assign carry = '0;
    end

endmodule
