// Signed 8 by 8 multiplier

module lane_multiplier (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [15:0] product
);

    // Form the partial products (Baugh-Wooley)
    // Terms with exactly one sign bit are inverted, and the constant row
    // adds 2^8 and 2^15 to correct for them.
    wire [143:0] rows;

    genvar row;
    genvar column;

    generate
        for (row = 0; row < 8; row = row + 1) begin : partials
            wire [7:0] terms;
            for (column = 0; column < 8; column = column + 1) begin : terms_by_column
                if ((row == 7) != (column == 7)) begin : inverted
                    assign terms[column] = ~(a[column] & b[row]);
                end else begin : plain
                    assign terms[column] = a[column] & b[row];
                end
            end
            assign rows[16*row +: 16] = {8'h00, terms} << row;
        end
    endgenerate

    assign rows[143:128] = 16'h8100;

    // Reduce nine rows to two
    wire [15:0] sum1;
    wire [15:0] carry1;
    wire [15:0] sum2;
    wire [15:0] carry2;
    wire [15:0] sum3;
    wire [15:0] carry3;
    wire [15:0] sum4;
    wire [15:0] carry4;
    wire [15:0] sum5;
    wire [15:0] carry5;
    wire [15:0] sum6;
    wire [15:0] carry6;
    wire [15:0] sum7;
    wire [15:0] carry7;

    lane_carry_save u_level1_low (.x(rows[15:0]), .y(rows[31:16]), .z(rows[47:32]), .sum(sum1), .carry(carry1));
    lane_carry_save u_level1_middle (.x(rows[63:48]), .y(rows[79:64]), .z(rows[95:80]), .sum(sum2), .carry(carry2));
    lane_carry_save u_level1_high (.x(rows[111:96]), .y(rows[127:112]), .z(rows[143:128]), .sum(sum3), .carry(carry3));
    lane_carry_save u_level2_low (.x(sum1), .y(carry1), .z(sum2), .sum(sum4), .carry(carry4));
    lane_carry_save u_level2_high (.x(carry2), .y(sum3), .z(carry3), .sum(sum5), .carry(carry5));
    lane_carry_save u_level3 (.x(sum4), .y(carry4), .z(sum5), .sum(sum6), .carry(carry6));
    lane_carry_save u_level4 (.x(sum6), .y(carry6), .z(carry5), .sum(sum7), .carry(carry7));

    // Add the last two rows
    lane_adder #(
        .WIDTH (16)
    ) u_adder (
        .a        (sum7),
        .b        (carry7),
        .carry_in (1'b0),
        .sum      (product)
    );

endmodule
