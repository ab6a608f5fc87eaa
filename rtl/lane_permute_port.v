// Lane permute port

module lane_permute_port (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         execute,
    input  wire [127:0] operand1,
    input  wire [47:0]  operand2_fields,
    output reg  [127:0] perm_vs1_q,
    output reg  [47:0]  perm_vs2_q,

    input  wire         result_return,
    input  wire [127:0] perm_res,
    output reg  [127:0] perm_res_q
);

    // Send the operands at edge 5
    wire send_clock;

    clock_gate u_send_gate (
        .clk     (clk),
        .en      (execute),
        .test_en (scan_en),
        .gclk    (send_clock)
    );

    always @(posedge send_clock) begin
        perm_vs1_q <= operand1;
        perm_vs2_q <= operand2_fields;
    end

    // Take the result at edge 8
    wire return_clock;

    clock_gate u_return_gate (
        .clk     (clk),
        .en      (result_return),
        .test_en (scan_en),
        .gclk    (return_clock)
    );

    always @(posedge return_clock) begin
        perm_res_q <= perm_res;
    end

endmodule
