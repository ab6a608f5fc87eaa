// Store credits and beat valid

module vpu_store_ctrl (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       port_rst_n,
    input  wire       store_issue,
    output wire       store_credit,
    input  wire       tcm_st_ready,
    output wire       tcm_st_valid,
    output wire [3:0] depth,
    output wire       busy
);

    localparam CREDITS = 8;

    reg [3:0] outstanding_q;
    reg [3:0] push_q;
    reg [3:0] depth_q;
    reg       valid_q;

    wire beat = valid_q & tcm_st_ready;

    // stores issued minus beats sent
    always @(posedge clk) begin
        if (!core_rst_n)
            outstanding_q <= 4'd0;
        else
            outstanding_q <= outstanding_q + {3'd0, store_issue} - {3'd0, beat};
    end

    assign store_credit = (outstanding_q != CREDITS);

    // lanes push store data four edges after issue
    always @(posedge clk) begin
        if (!core_rst_n)
            push_q <= 4'd0;
        else
            push_q <= {push_q[2:0], store_issue};
    end

    // copy of the lanes' FIFO depth
    wire [3:0] depth_next = depth_q + {3'd0, push_q[3]} - {3'd0, beat};

    always @(posedge clk) begin
        if (!core_rst_n)
            depth_q <= 4'd0;
        else
            depth_q <= depth_next;
    end

    always @(posedge clk) begin
        if (!port_rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= (depth_next != 4'd0);
    end

    assign tcm_st_valid = valid_q;
    assign depth = depth_q;
    assign busy = (outstanding_q != 4'd0);

endmodule
