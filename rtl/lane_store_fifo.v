// Lane store FIFO

module lane_store_fifo (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [127:0] push_data,
    input  wire         tcm_st_ready,
    output reg  [127:0] head_q
);

    // The oldest entry sits in head_q, which drives tcm_st_data, and the
    // other seven in a ring. A pop at every edge where tcm_st_ready is 1 and
    // the FIFO holds an entry then reaches only the head gate, the read
    // pointer and the count.
    reg [3:0] count_q;
    reg [2:0] write_pointer_q;
    reg [2:0] read_pointer_q;

    wire not_empty = (count_q != 4'd0);
    wire several = (count_q[3:1] != 3'd0);

    // Prepare both outcomes of tcm_st_ready
    // tcm_st_ready arrives late and unregistered, so it only selects between
    // outcomes computed from registers. When the only entry leaves as a new
    // one arrives, the new one goes straight to the head and the ring skips
    // its copy.
    wire ring_push = push & not_empty;
    wire ring_advance = several | ring_push;
    wire head_load_idle = push & ~not_empty;
    wire head_load_ready = push | not_empty;

    wire [2:0] write_pointer_next = (write_pointer_q == 3'd6) ? 3'd0 : write_pointer_q + 3'd1;
    wire [2:0] read_pointer_next = (read_pointer_q == 3'd6) ? 3'd0 : read_pointer_q + 3'd1;

    wire [3:0] count_after_push = count_q + {3'b000, push};
    wire [3:0] count_after_pop = not_empty ? count_after_push - 4'd1 : count_after_push;

    always @(posedge clk) begin
        if (!reset_n) begin
            count_q <= 4'd0;
            write_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
        end else begin
            count_q <= tcm_st_ready ? count_after_pop : count_after_push;
            if (ring_push) begin
                write_pointer_q <= write_pointer_next;
            end
            if (tcm_st_ready & ring_advance) begin
                read_pointer_q <= read_pointer_next;
            end
        end
    end

    // Store the ring
    wire [895:0] ring_data;

    genvar entry;

    generate
        for (entry = 0; entry < 7; entry = entry + 1) begin : ring
            wire         entry_clock;
            reg  [127:0] entry_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      (ring_push & (write_pointer_q == entry)),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_q <= push_data;
            end

            assign ring_data[128*entry +: 128] = entry_q;
        end
    endgenerate

    // Refill the head
    reg [127:0] ring_head;

    always @(*) begin
        case (read_pointer_q)
            3'd0: ring_head = ring_data[127:0];
            3'd1: ring_head = ring_data[255:128];
            3'd2: ring_head = ring_data[383:256];
            3'd3: ring_head = ring_data[511:384];
            3'd4: ring_head = ring_data[639:512];
            3'd5: ring_head = ring_data[767:640];
            default: ring_head = ring_data[895:768];
        endcase
    end

    wire head_clock;

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (tcm_st_ready ? head_load_ready : head_load_idle),
        .test_en (scan_en),
        .gclk    (head_clock)
    );

    always @(posedge head_clock) begin
        head_q <= several ? ring_head : push_data;
    end

endmodule
