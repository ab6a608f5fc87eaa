// Sixteen-word signed maximum

module permute_max_tree (
    input  wire [511:0] words,
    input  wire         enable,
    output wire [31:0]  maximum
);

    genvar first;
    genvar second;
    genvar position;

    // Invert the sign bits so that an unsigned compare orders signed words
    wire [511:0] biased;

    generate
        for (first = 0; first < 16; first = first + 1) begin : bias
            assign biased[32*first +: 32] = {~words[32*first+31], words[32*first +: 31]};
        end
    endgenerate

    // Compare all 120 pairs at once
    // A word wins against every lower word it exceeds and every higher word
    // it equals or exceeds, so exactly one word wins a tie. A word's win
    // against itself is the enable, so no word wins while it is low.
    wire [255:0] wins;
    wire [15:0]  winner;

    generate
        for (first = 0; first < 16; first = first + 1) begin : rows
            for (second = 0; second < 16; second = second + 1) begin : columns
                if (first < second) begin : compare
                    assign wins[16*first+second] = biased[32*first +: 32] >= biased[32*second +: 32];
                end else if (first > second) begin : mirror
                    assign wins[16*first+second] = ~wins[16*second+first];
                end else begin : self
                    assign wins[16*first+second] = enable;
                end
            end

            assign winner[first] = &wins[16*first +: 16];
        end
    endgenerate

    // Select the winner bit by bit
    generate
        for (position = 0; position < 32; position = position + 1) begin : select
            wire [15:0] column;

            for (first = 0; first < 16; first = first + 1) begin : picks
                assign column[first] = winner[first] & words[32*first+position];
            end

            assign maximum[position] = |column;
        end
    endgenerate

endmodule
