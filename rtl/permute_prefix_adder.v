// Kogge-Stone adder

module permute_prefix_adder (
    input  wire [31:0] first,
    input  wire [31:0] second,
    output wire [31:0] sum
);

    // Form the carry terms of bits 0 to 30
    // Level n covers spans of 2^n bits. Propagate is an OR, which is enough
    // for the carries, and the last level needs only generate.
    wire [31*6-1:0] carry_generate;
    wire [31*5-1:0] carry_propagate;

    assign carry_generate[0 +: 31] = first[30:0] & second[30:0];
    assign carry_propagate[0 +: 31] = first[30:0] | second[30:0];

    genvar level;
    genvar position;

    generate
        for (level = 1; level < 6; level = level + 1) begin : levels
            localparam DISTANCE = 1 << (level - 1);

            for (position = 0; position < 31; position = position + 1) begin : positions
                if (position < DISTANCE) begin : pass
                    assign carry_generate[31*level+position] = carry_generate[31*(level-1)+position];
                end else begin : merge
                    assign carry_generate[31*level+position] = carry_generate[31*(level-1)+position]
                        | (carry_propagate[31*(level-1)+position] & carry_generate[31*(level-1)+position-DISTANCE]);
                end

                if (level < 5 && position < DISTANCE) begin : pass_propagate
                    assign carry_propagate[31*level+position] = carry_propagate[31*(level-1)+position];
                end else if (level < 5) begin : merge_propagate
                    assign carry_propagate[31*level+position] = carry_propagate[31*(level-1)+position]
                        & carry_propagate[31*(level-1)+position-DISTANCE];
                end
            end
        end
    endgenerate

    // Add with the carries into bits 1 to 31
    assign sum = first ^ second ^ {carry_generate[31*5 +: 31], 1'b0};

endmodule
