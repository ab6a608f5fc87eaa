// Load queue and load beat credits

module vpu_load_queue (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        port_rst_n,

    // issue side
    input  wire [39:0] query_tags,
    output wire [4:0]  query_pending,
    output wire        full,
    input  wire        alloc,
    input  wire [7:0]  alloc_tag,
    output wire        head_ready,
    output wire [7:0]  head_tag,
    output wire        head_priority,
    input  wire        grant,

    // TCM load handshake
    input  wire        tcm_ld_valid,
    output wire        tcm_ld_ready,

    // load writes to the lanes
    output reg         ldw_valid,
    output reg  [1:0]  ldw_thread,
    output reg  [5:0]  ldw_reg,

    // status
    output wire [4:0]  depth,
    output wire        busy
);

    localparam ENTRIES = 16;

    reg [7:0] tag_q [0:ENTRIES-1];
    reg [ENTRIES-1:0] valid_q;
    reg [3:0] head_q;
    reg [3:0] tail_q;
    reg [4:0] count_q;
    reg [4:0] with_data_q;
    reg [2:0] buffered_q;
    reg [2:0] wait_q;
    reg       pop_q;
    reg       ready_q;

    wire beat = tcm_ld_valid & ready_q;

    // queue entries in bundle order
    integer entry;

    always @(posedge clk) begin
        if (!core_rst_n)
            valid_q <= {ENTRIES{1'b0}};
        else begin
            if (grant)
                valid_q[head_q] <= 1'b0;
            if (alloc)
                valid_q[tail_q] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (alloc)
            tag_q[tail_q] <= alloc_tag;
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            head_q <= 4'd0;
            tail_q <= 4'd0;
            count_q <= 5'd0;
            with_data_q <= 5'd0;
        end else begin
            if (grant)
                head_q <= head_q + 4'd1;
            if (alloc)
                tail_q <= tail_q + 4'd1;
            count_q <= count_q + {4'd0, alloc} - {4'd0, grant};
            with_data_q <= with_data_q + {4'd0, beat} - {4'd0, grant};
        end
    end

    // pending loads seen by the issue checks
    reg [4:0] pending;
    integer query;

    always @(*) begin
        pending = 5'd0;
        for (query = 0; query < 5; query = query + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                if (valid_q[entry] && tag_q[entry] == query_tags[8*query +: 8])
                    pending[query] = 1'b1;
            end
        end
    end

    assign query_pending = pending;
    assign full = (count_q == ENTRIES);
    assign head_ready = (with_data_q != 5'd0);
    assign head_tag = tag_q[head_q];

    // lane load buffers: beats accepted minus entries popped at the lanes' write edge
    always @(posedge clk) begin
        if (!core_rst_n)
            pop_q <= 1'b0;
        else
            pop_q <= ldw_valid;
    end

    wire [2:0] buffered_next = buffered_q + {2'd0, beat} - {2'd0, pop_q};
    wire [4:0] waiting_next = count_q + {4'd0, alloc} - with_data_q - {4'd0, beat};

    always @(posedge clk) begin
        if (!core_rst_n)
            buffered_q <= 3'd0;
        else
            buffered_q <= buffered_next;
    end

    // registered ready: space in the buffers and a load still without data
    always @(posedge clk) begin
        if (!port_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= (buffered_next < 3'd4) & (waiting_next != 5'd0);
    end

    // cycles the head has waited with its data present
    always @(posedge clk) begin
        if (!core_rst_n)
            wait_q <= 3'd0;
        else if (grant | !head_ready)
            wait_q <= 3'd0;
        else if (wait_q != 3'd4)
            wait_q <= wait_q + 3'd1;
    end

    assign head_priority = (wait_q == 3'd4);

    // load write command
    always @(posedge clk) begin
        if (!core_rst_n)
            ldw_valid <= 1'b0;
        else
            ldw_valid <= grant;
    end

    always @(posedge clk) begin
        if (grant) begin
            ldw_thread <= head_tag[7:6];
            ldw_reg <= head_tag[5:0];
        end
    end

    assign tcm_ld_ready = ready_q;
    assign depth = count_q;
    assign busy = (count_q != 5'd0) | ldw_valid | pop_q;

endmodule
