// Bundle skid buffer

module vpu_skid #(
    parameter WIDTH = 53
) (
    input  wire             clk,
    input  wire             port_rst_n,
    input  wire             hold,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_bundle,
    input  wire             issue_take,
    output wire             issue_valid,
    output wire [WIDTH-1:0] issue_bundle,
    output wire             occupied
);

    reg             ready_q;
    reg             stage_valid_q;
    reg [WIDTH-1:0] stage_q;
    reg             skid_valid_q;
    reg [WIDTH-1:0] skid_q;

    wire accept = in_valid & ready_q;
    wire stage_free = !stage_valid_q | issue_take;

    wire skid_valid_next = skid_valid_q ? !stage_free : (accept & !stage_free);
    wire stage_valid_next = stage_free ? (skid_valid_q | accept) : 1'b1;

    // issue stage: skid entry first, then the new bundle
    always @(posedge clk) begin
        if (!port_rst_n)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= stage_valid_next;
    end

    always @(posedge clk) begin
        if (stage_free & skid_valid_q)
            stage_q <= skid_q;
        else if (stage_free & accept)
            stage_q <= in_bundle;
    end

    // skid entry while the issue stage holds
    always @(posedge clk) begin
        if (!port_rst_n)
            skid_valid_q <= 1'b0;
        else
            skid_valid_q <= skid_valid_next;
    end

    always @(posedge clk) begin
        if (accept & !stage_free & !skid_valid_q)
            skid_q <= in_bundle;
    end

    // registered ready: one free skid entry covers the bundle that arrives with it
    always @(posedge clk) begin
        if (!port_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= !skid_valid_next & !hold;
    end

    assign in_ready = ready_q;
    assign issue_valid = stage_valid_q;
    assign issue_bundle = stage_q;
    assign occupied = stage_valid_q | skid_valid_q;

endmodule
