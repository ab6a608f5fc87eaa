// Four-to-two compressor row

module permute_compressor (
    input  wire [31:0] first,
    input  wire [31:0] second,
    input  wire [31:0] third,
    input  wire [31:0] fourth,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    // Pass a carry to the next column from the first three inputs alone
    // It is their majority, and it does not depend on the incoming column
    // carry, so no chain forms along the row. Both carries are written as
    // majorities, because synthesis maps the multiplexer form of the same
    // function to much deeper logic.
    wire [30:0] column_out = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
    wire [31:0] column_in = {column_out, 1'b0};

    // Pair the inputs so that the sum is three XORs deep
    wire [31:0] low_pair = first ^ second;
    wire [31:0] high_pair = third ^ fourth;

    assign sum = low_pair ^ high_pair ^ column_in;

    // Form the carry of the second counter and shift it up one place
    // Carries out of bit 31 are dropped, because the sum wraps at 2^32.
    wire [30:0] partial = low_pair[30:0] ^ third[30:0];
    wire [30:0] majority = (partial & fourth[30:0]) | (partial & column_in[30:0]) | (fourth[30:0] & column_in[30:0]);

    assign carry = {majority, 1'b0};

endmodule
