// Signed 8 by 8 multiplier, carry-save output

module lane_multiplier (
    input  wire [7:0]  a,
    input  wire [7:0]  b,
    output wire [17:0] product_sum,
    output wire [17:0] product_carry
);

    // Form the partial products (Baugh-Wooley)
    // Terms with exactly one sign bit are inverted. The constant row corrects
    // for them modulo 2^18, so that the two output rows add to the product
    // sign-extended to 18 bits and four products can be summed later.
    wire [161:0] rows;

    genvar row;
    genvar column;

    generate
        for (row = 0; row < 8; row = row + 1) begin : partials
            wire [7:0] terms;
            for (column = 0; column < 8; column = column + 1) begin : columns
                if ((row == 7) != (column == 7)) begin : inverted
                    assign terms[column] = ~(a[column] & b[row]);
                end else begin : plain
                    assign terms[column] = a[column] & b[row];
                end
            end
            assign rows[18*row +: 18] = {10'h000, terms} << row;
        end
    endgenerate

    assign rows[161:144] = 18'h38100;

    // Reduce nine rows to two
    wire [17:0] sum1;
    wire [17:0] carry1;
    wire [17:0] sum2;
    wire [17:0] carry2;
    wire [17:0] sum3;
    wire [17:0] carry3;
    wire [17:0] sum4;
    wire [17:0] carry4;
    wire [17:0] sum5;
    wire [17:0] carry5;
    wire [17:0] sum6;
    wire [17:0] carry6;

    lane_carry_save u_level1_low (.x(rows[17:0]), .y(rows[35:18]), .z(rows[53:36]), .sum(sum1), .carry(carry1));
    lane_carry_save u_level1_middle (.x(rows[71:54]), .y(rows[89:72]), .z(rows[107:90]), .sum(sum2), .carry(carry2));
    lane_carry_save u_level1_high (.x(rows[125:108]), .y(rows[143:126]), .z(rows[161:144]), .sum(sum3), .carry(carry3));
    lane_carry_save u_level2_low (.x(sum1), .y(carry1), .z(sum2), .sum(sum4), .carry(carry4));
    lane_carry_save u_level2_high (.x(carry2), .y(sum3), .z(carry3), .sum(sum5), .carry(carry5));
    lane_carry_save u_level3 (.x(sum4), .y(carry4), .z(sum5), .sum(sum6), .carry(carry6));
    lane_carry_save u_level4 (.x(sum6), .y(carry6), .z(carry5), .sum(product_sum), .carry(product_carry));

endmodule
