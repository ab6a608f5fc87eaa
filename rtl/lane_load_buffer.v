// Lane load buffer

module lane_load_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         tcm_ld_valid,
    input  wire         tcm_ld_ready,
    input  wire [127:0] tcm_ld_data,

    input  wire         pop,
    output wire [127:0] head
);

    // Register the beat
    reg         valid_q;
    reg         ready_q;
    reg [127:0] data_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            valid_q <= tcm_ld_valid;
            ready_q <= tcm_ld_ready;
        end
    end

    always @(posedge clk) begin
        data_q <= tcm_ld_data;
    end

    wire push = valid_q & ready_q;

    // Advance the pointers
    // The top counts free entries, so the buffer never overflows or pops empty.
    reg [1:0] write_pointer_q;
    reg [1:0] read_pointer_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 2'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 2'd1;
            end
        end
    end

    // Store the entries
    wire [511:0] entry_data;

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : entries
            wire         entry_clock;
            reg  [127:0] entry_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      (push & (write_pointer_q == entry)),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q <= data_q;
            end

            assign entry_data[128*entry +: 128] = entry_q;
        end
    endgenerate

    assign head = (read_pointer_q == 2'd0) ? entry_data[127:0] :
                  (read_pointer_q == 2'd1) ? entry_data[255:128] :
                  (read_pointer_q == 2'd2) ? entry_data[383:256] :
                  entry_data[511:384];

endmodule
