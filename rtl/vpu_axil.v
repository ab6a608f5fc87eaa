// AXI4-Lite slave and registers

module vpu_axil (
    input  wire        aclk,
    input  wire        aresetn,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,

    // clk-domain state, read at aclk edges
    input  wire        core_released,
    input  wire        idle,
    input  wire [4:0]  load_depth,
    input  wire [3:0]  store_depth,
    input  wire [31:0] bundles,
    input  wire [31:0] bank_stalls,
    input  wire [31:0] write_stalls,
    input  wire [31:0] hazard_stalls,
    input  wire [31:0] mac_ops,

    output wire        hold,
    output wire        clear
);

    localparam RESP_OKAY = 2'd0;
    localparam RESP_SLVERR = 2'd2;
    localparam RESP_DECERR = 2'd3;
    localparam [31:0] BLOCK_ID = 32'h4C56_0100;

    reg        aw_held_q;
    reg [9:0]  aw_word_q;
    reg        w_held_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        awready_q;
    reg        wready_q;
    reg        bvalid_q;
    reg [1:0]  bresp_q;
    reg        ar_held_q;
    reg [9:0]  ar_word_q;
    reg        arready_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;
    reg        hold_q;
    reg        clear_q;
    reg [31:0] scratch_q;

    wire aw_accept = s_axil_awvalid & awready_q;
    wire w_accept = s_axil_wvalid & wready_q;
    wire b_done = bvalid_q & s_axil_bready;
    wire ar_accept = s_axil_arvalid & arready_q;
    wire r_done = rvalid_q & s_axil_rready;

    // a write acts at the edge after both channels were taken
    wire do_write = aw_held_q & w_held_q;
    wire aw_held_next = !do_write & (aw_held_q | aw_accept);
    wire w_held_next = !do_write & (w_held_q | w_accept);
    wire bvalid_next = do_write | (bvalid_q & !b_done);

    // a read acts at the edge after its address was taken
    wire do_read = ar_held_q;
    wire ar_held_next = !do_read & (ar_held_q | ar_accept);
    wire rvalid_next = do_read | (rvalid_q & !r_done);

    // address decode
    wire write_ctrl = (aw_word_q == 10'h001);
    wire write_scratch = (aw_word_q == 10'h00C);
    wire write_mapped = (aw_word_q <= 10'h002) | ((aw_word_q >= 10'h004) & (aw_word_q <= 10'h008)) | write_scratch;
    wire write_core = (aw_word_q == 10'h002) | ((aw_word_q >= 10'h004) & (aw_word_q <= 10'h008));
    wire [1:0] write_resp = !write_mapped ? RESP_DECERR : (write_core & !core_released) ? RESP_SLVERR : RESP_OKAY;

    wire read_mapped = (ar_word_q <= 10'h002) | ((ar_word_q >= 10'h004) & (ar_word_q <= 10'h008)) | (ar_word_q == 10'h00C);
    wire read_core = (ar_word_q == 10'h002) | ((ar_word_q >= 10'h004) & (ar_word_q <= 10'h008));
    wire [1:0] read_resp = !read_mapped ? RESP_DECERR : (read_core & !core_released) ? RESP_SLVERR : RESP_OKAY;

    // read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        case (ar_word_q)
            10'h000: read_value = BLOCK_ID;
            10'h001: read_value = {31'd0, hold_q};
            10'h002: read_value = {12'd0, store_depth, 3'd0, load_depth, 7'd0, idle};
            10'h004: read_value = bundles;
            10'h005: read_value = bank_stalls;
            10'h006: read_value = write_stalls;
            10'h007: read_value = hazard_stalls;
            10'h008: read_value = mac_ops;
            10'h00C: read_value = scratch_q;
            default: read_value = 32'd0;
        endcase
    end

    // write channels
    always @(posedge aclk) begin
        if (!aresetn) begin
            aw_held_q <= 1'b0;
            w_held_q <= 1'b0;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            aw_held_q <= aw_held_next;
            w_held_q <= w_held_next;
            awready_q <= !aw_held_next & !bvalid_next;
            wready_q <= !w_held_next & !bvalid_next;
            bvalid_q <= bvalid_next;
        end
    end

    always @(posedge aclk) begin
        if (aw_accept)
            aw_word_q <= s_axil_awaddr[11:2];
    end

    always @(posedge aclk) begin
        if (w_accept) begin
            w_data_q <= s_axil_wdata;
            w_strb_q <= s_axil_wstrb;
        end
    end

    // Reset the response so that it is never unknown, even with bvalid low
    always @(posedge aclk) begin
        if (!aresetn)
            bresp_q <= RESP_OKAY;
        else if (do_write)
            bresp_q <= write_resp;
    end

    // read channels
    always @(posedge aclk) begin
        if (!aresetn) begin
            ar_held_q <= 1'b0;
            arready_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            ar_held_q <= ar_held_next;
            arready_q <= !ar_held_next & !rvalid_next;
            rvalid_q <= rvalid_next;
        end
    end

    always @(posedge aclk) begin
        if (ar_accept)
            ar_word_q <= s_axil_araddr[11:2];
    end

    always @(posedge aclk) begin
        if (do_read)
            rdata_q <= (read_resp == RESP_OKAY) ? read_value : 32'd0;
    end

    always @(posedge aclk) begin
        if (!aresetn)
            rresp_q <= RESP_OKAY;
        else if (do_read)
            rresp_q <= read_resp;
    end

    // CTRL and SCRATCH
    integer byte_index;

    always @(posedge aclk) begin
        if (!aresetn) begin
            hold_q <= 1'b0;
            clear_q <= 1'b0;
            scratch_q <= 32'd0;
        end else begin
            clear_q <= do_write & write_ctrl & w_strb_q[0] & w_data_q[1];
            if (do_write & write_ctrl & w_strb_q[0])
                hold_q <= w_data_q[0];
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (do_write & write_scratch & w_strb_q[byte_index])
                    scratch_q[8*byte_index +: 8] <= w_data_q[8*byte_index +: 8];
            end
        end
    end

    assign s_axil_awready = awready_q;
    assign s_axil_wready = wready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_q;
    assign s_axil_arready = arready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rdata = rdata_q;
    assign s_axil_rresp = rresp_q;
    assign hold = hold_q;
    assign clear = clear_q;

endmodule
