// Register file SRAM simulation model

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];
    reg        armed = 1'b0;
    integer    index;

    // Arm the same-edge check at the first idle edge
    // Before the lane's reset arrives, its enables come from flops of any
    // start value, so a collision then is not an issue-rule fault. The first
    // edge with neither port enabled shows that the controls are reset.
    always @(posedge rclk) begin
        if (ren_in === 1'b0 && wen_in === 1'b0)
            armed <= 1'b1;
    end

    // Write under mask
    // An unknown enable or address loses the whole array. It is only a
    // warning, since the enables are unknown until the first reset edge.
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end else if (wen_in !== 1'b0) begin
            $warning("%m: write with unknown enable or address, contents lost");
            for (index = 0; index < 64; index = index + 1) begin
                memory[index] <= {64{1'bx}};
            end
        end
    end

    // Read, holding the last data while disabled
    // The same-edge check compares the write pins, so it relies on rclk and
    // wclk being one net, as the rf_sram wrapper connects them.
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
                if (armed)
                    $error("%m: read of address %0d written at the same edge", raddr_in);
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
