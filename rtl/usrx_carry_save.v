// Wallace reduction of a row list to a sum and carry pair
module usrx_carry_save #(
    parameter ROWS = 9,
    parameter WIDTH = 32
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    function integer rows_after;
        input integer levels;
        integer count;
        integer level;
        begin
            count = ROWS;
            for (level = 0; level < levels; level = level + 1)
                count = count - count / 3;
            rows_after = count;
        end
    endfunction

    function integer level_count;
        input integer first_rows;
        integer count;
        begin
            count = first_rows;
            level_count = 0;
            while (count > 2) begin
                count = count - count / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    wire [(LEVELS+1)*ROWS*WIDTH-1:0] level_rows;

    assign level_rows[ROWS*WIDTH-1:0] = rows;

    genvar l, g;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : gen_level
            localparam COUNT = rows_after(l);
            localparam GROUPS = COUNT / 3;
            localparam LEFT = COUNT - 3*GROUPS;
            localparam BASE_IN = l*ROWS*WIDTH;
            localparam BASE_OUT = (l+1)*ROWS*WIDTH;

            for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
                wire [WIDTH-1:0] a = level_rows[BASE_IN + (3*g)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = level_rows[BASE_IN + (3*g+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = level_rows[BASE_IN + (3*g+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
                assign level_rows[BASE_OUT + (2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
                assign level_rows[BASE_OUT + (2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (LEFT > 0) begin : gen_pass
                assign level_rows[BASE_OUT + 2*GROUPS*WIDTH +: LEFT*WIDTH] = level_rows[BASE_IN + 3*GROUPS*WIDTH +: LEFT*WIDTH];
            end

            if (ROWS > COUNT - GROUPS) begin : gen_unused
                assign level_rows[BASE_OUT + (COUNT-GROUPS)*WIDTH +: (ROWS-COUNT+GROUPS)*WIDTH] = {((ROWS-COUNT+GROUPS)*WIDTH){1'b0}};
            end
        end
    endgenerate

    assign sum = level_rows[LEVELS*ROWS*WIDTH +: WIDTH];
    assign carry = level_rows[LEVELS*ROWS*WIDTH + WIDTH +: WIDTH];

endmodule
