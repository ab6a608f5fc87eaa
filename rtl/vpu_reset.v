// Core reset stages

module vpu_reset (
    input  wire clk,
    input  wire rst_n,
    output wire core_rst_n,
    output wire port_rst_n,
    output wire released
);

    reg stage_1_q;
    reg stage_2_q;
    reg released_q;

    // two register stages behind the port
    always @(posedge clk) begin
        stage_1_q <= rst_n;
        stage_2_q <= stage_1_q;
    end

    // readies may rise once every partition has left reset
    always @(posedge clk) begin
        if (!port_rst_n)
            released_q <= 1'b0;
        else
            released_q <= 1'b1;
    end

    // the top's logic and the partitions' reset stages
    assign core_rst_n = stage_1_q;

    // handshake registers also see the raw port, so they clear at the first low sample
    assign port_rst_n = rst_n & stage_1_q & stage_2_q;

    assign released = released_q;

endmodule
