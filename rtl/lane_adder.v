// Parallel-prefix adder

module lane_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH <= 2) ? 1 :
                        (WIDTH <= 4) ? 2 :
                        (WIDTH <= 8) ? 3 :
                        (WIDTH <= 16) ? 4 :
                        (WIDTH <= 32) ? 5 : 6;

    // Generate and propagate of each bit, carry in folded into bit 0
    wire [WIDTH-1:0] propagate = a ^ b;
    wire [WIDTH-1:0] bit_generate = a & b;

    // Combine blocks of 2, 4, 8 and so on (Sklansky)
    // Each level is kept, because a generic area pass ahead of mapping
    // otherwise folds the tree back into a ripple chain.
    (* keep *)
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    (* keep *)
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    assign group_generate[0] = bit_generate[0] | (propagate[0] & carry_in);
    assign group_propagate[0] = propagate[0];

    genvar level;
    genvar position;

    generate
        if (WIDTH > 1) begin : upper
            assign group_generate[WIDTH-1:1] = bit_generate[WIDTH-1:1];
            assign group_propagate[WIDTH-1:1] = propagate[WIDTH-1:1];
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : levels
            for (position = 0; position < WIDTH; position = position + 1) begin : bits
                localparam CURRENT = WIDTH * level + position;
                localparam NEXT = WIDTH * (level + 1) + position;
                if (((position >> level) & 1) == 1) begin : combine
                    localparam LOWER = WIDTH * level + ((position >> level) << level) - 1;
                    assign group_generate[NEXT] = group_generate[CURRENT] | (group_propagate[CURRENT] & group_generate[LOWER]);
                    if ((position >> (level + 1)) != 0) begin : spanning
                        assign group_propagate[NEXT] = group_propagate[CURRENT] & group_propagate[LOWER];
                    end else begin : resolved
                        assign group_propagate[NEXT] = group_propagate[CURRENT];
                    end
                end else begin : pass
                    assign group_generate[NEXT] = group_generate[CURRENT];
                    assign group_propagate[NEXT] = group_propagate[CURRENT];
                end
            end
        end
    endgenerate

    // Add the carry into each bit
    wire [WIDTH-1:0] carry = {group_generate[WIDTH*LEVELS +: WIDTH-1], carry_in};

    assign sum = propagate ^ carry;

endmodule
