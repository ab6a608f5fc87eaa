// Permute and reduction partition

module vpu_permute (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         perm_valid,
    input  wire [1:0]   perm_op,
    input  wire [511:0] perm_vs1,
    input  wire [191:0] perm_vs2,
    output wire [511:0] perm_res,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam OP_PERM = 2'd0;
    localparam OP_REDADD = 2'd1;
    localparam OP_REDMAX = 2'd2;

    // Register the reset stage
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    // Delay the controls from edge 2 to edge 6
    // Bit k of valid_q and bits 2k+1:2k of operation_q are registered at edge 2+k.
    reg [4:0] valid_q;
    reg [7:0] operation_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            valid_q <= 5'b00000;
        end else begin
            valid_q <= {valid_q[3:0], perm_valid};
        end
    end

    always @(posedge clk) begin
        operation_q <= {operation_q[5:0], perm_op};
    end

    // Register the operands at edge 6
    wire operand_clock;

    clock_gate u_operand_gate (
        .clk     (clk),
        .en      (valid_q[3]),
        .test_en (scan_en),
        .gclk    (operand_clock)
    );

    reg [511:0] source_q;
    reg [191:0] control_q;
    reg         select_permute_q;
    reg         select_total_q;
    reg         select_maximum_q;

    always @(posedge operand_clock) begin
        source_q <= perm_vs1;
        control_q <= perm_vs2;
        select_permute_q <= (operation_q[7:6] == OP_PERM);
        select_total_q <= (operation_q[7:6] == OP_REDADD);
        select_maximum_q <= (operation_q[7:6] == OP_REDMAX);
    end

    // Register a copy of the words for the max tree at edge 6
    // The copy takes the comparators' fanout off the operands of the
    // crossbar and the add tree. It has a clock gate of its own, because
    // synthesis merges registers that share their clock and data.
    wire maximum_clock;

    clock_gate u_maximum_gate (
        .clk     (clk),
        .en      (valid_q[3]),
        .test_en (scan_en),
        .gclk    (maximum_clock)
    );

    reg [511:0] maximum_source_q;

    always @(posedge maximum_clock) begin
        maximum_source_q <= perm_vs1;
    end

    // Compute the three results in cycle 7
    wire [511:0] permuted;
    wire [31:0]  total;
    wire [31:0]  maximum;

    permute_crossbar u_crossbar (
        .source  (source_q),
        .control (control_q),
        .enable  (select_permute_q),
        .result  (permuted)
    );

    permute_add_tree u_add_tree (
        .words (source_q),
        .total (total)
    );

    permute_max_tree u_max_tree (
        .words   (maximum_source_q),
        .enable  (select_maximum_q),
        .maximum (maximum)
    );

    // Merge the results
    // The crossbar and the max tree give zero unless selected, so only the
    // total needs a gate here.
    wire [31:0]  reduction = ({32{select_total_q}} & total) | maximum;
    wire [511:0] result = permuted | {16{reduction}};

    // Register the result at edge 7
    wire result_clock;

    clock_gate u_result_gate (
        .clk     (clk),
        .en      (valid_q[4]),
        .test_en (scan_en),
        .gclk    (result_clock)
    );

    reg [511:0] result_q;

    always @(posedge result_clock) begin
        result_q <= result;
    end

    assign perm_res = result_q;

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 4'b0000;

endmodule
