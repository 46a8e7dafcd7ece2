// Radix-4 Booth partial products, each row sign-extended to the full width
module usrx_booth_rows #(
    parameter MULTIPLICAND_WIDTH = 16,
    parameter MULTIPLIER_WIDTH = 16,
    parameter WIDTH = 32,
    parameter NEGATE = 0
) (
    input  [MULTIPLICAND_WIDTH-1:0]                    multiplicand,
    input  [MULTIPLIER_WIDTH-1:0]                      multiplier,
    output [((MULTIPLIER_WIDTH + 1) / 2 + 1)*WIDTH-1:0] rows
);

    localparam DIGITS = (MULTIPLIER_WIDTH + 1) / 2;

    wire [MULTIPLIER_WIDTH+1:0] recoded = {multiplier[MULTIPLIER_WIDTH-1], multiplier, 1'b0};
    wire [WIDTH-1:0] single = {{(WIDTH-MULTIPLICAND_WIDTH){multiplicand[MULTIPLICAND_WIDTH-1]}}, multiplicand};
    wire [WIDTH-1:0] double = {single[WIDTH-2:0], 1'b0};
    wire [DIGITS-1:0] inverted;

    genvar d;
    generate
        for (d = 0; d < DIGITS; d = d + 1) begin : gen_digit
            wire [2:0] bits = recoded[2*d+2:2*d];
            wire one = bits[1] ^ bits[0];
            wire two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            wire negative = bits[2] & ~(bits[1] & bits[0]);
            wire [WIDTH-1:0] magnitude = ({WIDTH{one}} & single) | ({WIDTH{two}} & double);
            wire [WIDTH-1:0] term;

            // NEGATE flips every nonzero digit, so the rows sum to -(a * b)
            if (NEGATE != 0) begin : gen_negated
                assign inverted[d] = (one | two) & ~negative;
            end else begin : gen_plain
                assign inverted[d] = negative;
            end

            assign term = (magnitude ^ {WIDTH{inverted[d]}}) << (2*d);

            // The +1 of the previous digit's inversion fills a low bit that this row leaves zero
            if (d == 0) begin : gen_first
                assign rows[WIDTH-1:0] = term;
            end else begin : gen_next
                assign rows[d*WIDTH +: WIDTH] = term | ({{(WIDTH-1){1'b0}}, inverted[d-1]} << (2*d-2));
            end
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = {{(WIDTH-1){1'b0}}, inverted[DIGITS-1]} << (2*DIGITS-2);

endmodule
