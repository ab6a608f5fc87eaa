// Sixteen-word add tree

module permute_add_tree (
    input  wire [511:0] words,
    output wire [31:0]  total
);

    // Lay out the rows of all levels
    // Levels 0 to 3 hold 16, 8, 4 and 2 rows, and level n starts at row
    // 32 - (32 >> n).
    wire [32*30-1:0] rows;

    assign rows[0 +: 512] = words;

    genvar level;
    genvar group;

    generate
        for (level = 0; level < 3; level = level + 1) begin : levels
            localparam FIRST = 32 - (32 >> level);
            localparam NEXT = 32 - (16 >> level);

            // Compress each group of four rows to two
            for (group = 0; group < (4 >> level); group = group + 1) begin : groups
                permute_compressor u_compressor (
                    .first  (rows[32*(FIRST+4*group) +: 32]),
                    .second (rows[32*(FIRST+4*group+1) +: 32]),
                    .third  (rows[32*(FIRST+4*group+2) +: 32]),
                    .fourth (rows[32*(FIRST+4*group+3) +: 32]),
                    .sum    (rows[32*(NEXT+2*group) +: 32]),
                    .carry  (rows[32*(NEXT+2*group+1) +: 32])
                );
            end
        end
    endgenerate

    // Add the last two rows
    permute_prefix_adder u_adder (
        .first  (rows[32*28 +: 32]),
        .second (rows[32*29 +: 32]),
        .sum    (total)
    );

endmodule
