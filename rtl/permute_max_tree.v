// Sixteen-word signed maximum

module permute_max_tree (
    input  wire [511:0] words,
    output wire [31:0]  maximum
);

    genvar first;
    genvar second;

    // Invert the sign bits so that an unsigned compare orders signed words
    wire [511:0] biased;

    generate
        for (first = 0; first < 16; first = first + 1) begin : bias
            assign biased[32*first +: 32] = {~words[32*first+31], words[32*first +: 31]};
        end
    endgenerate

    // Compare all 120 pairs at once
    // A word wins against every lower word it exceeds and every higher word
    // it equals or exceeds, so exactly one word wins a tie.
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
                    assign wins[16*first+second] = 1'b1;
                end
            end

            assign winner[first] = &wins[16*first +: 16];
        end
    endgenerate

    // Select the winner
    wire [32*17-1:0] merged;

    assign merged[0 +: 32] = 32'd0;

    generate
        for (first = 0; first < 16; first = first + 1) begin : select
            assign merged[32*(first+1) +: 32] = merged[32*first +: 32] | ({32{winner[first]}} & words[32*first +: 32]);
        end
    endgenerate

    assign maximum = merged[32*16 +: 32];

endmodule
