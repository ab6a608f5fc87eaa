// Lane issue controls and pipeline

module lane_control (
    input  wire        clk,
    input  wire        reset_n,

    input  wire [3:0]  iss_rd_en,
    input  wire [1:0]  iss_thread,
    input  wire [23:0] iss_rd_reg,
    input  wire        iss_op_valid,
    input  wire [4:0]  iss_op,
    input  wire [7:0]  iss_imm,
    input  wire [5:0]  iss_vd,
    input  wire [8:0]  iss_byp,
    input  wire        iss_st_valid,
    input  wire        ldw_valid,
    input  wire [1:0]  ldw_thread,
    input  wire [5:0]  ldw_reg,

    output reg  [3:0]  iss_rd_en_q,
    output reg  [1:0]  iss_thread_q,
    output reg  [23:0] iss_rd_reg_q,

    output reg  [3:0]  slot_read_q,
    output reg  [7:0]  slot_bank_q,
    output reg  [4:0]  operation_q,
    output reg  [6:0]  immediate_q,
    output reg  [8:0]  bypass_select_q,

    output wire        alu_execute,
    output wire        alu_write,
    output wire        alu_aged,
    output wire [7:0]  alu_destination,

    output wire [3:0]  mac_stage_valid,
    output reg         mac_narrow_q,
    output wire        mac_write,
    output wire [7:0]  mac_destination,

    output wire        permute_execute,
    output wire        permute_return,
    output wire        permute_write,
    output wire [7:0]  permute_destination,

    output wire        store_push,

    output reg         ldw_valid_q,
    output wire [7:0]  load_destination
);

`include "vpu_config.vh"

    localparam ALU_WRITE = WOFF_ALU + 1;
    localparam MAC_WRITE = WOFF_MAC + 1;
    localparam PERMUTE_WRITE = WOFF_PERM + 1;
    localparam LAST_CYCLE = (PERMUTE_WRITE > MAC_WRITE) ? PERMUTE_WRITE : MAC_WRITE;

    reg        iss_op_valid_q;
    reg [4:0]  iss_op_q;
    reg [6:0]  iss_imm_q;
    reg [5:0]  iss_vd_q;
    reg [8:0]  iss_byp_q;
    reg        iss_st_valid_q;
    reg [1:0]  ldw_thread_q;
    reg [5:0]  ldw_reg_q;

    // Register the issue controls at edge 2
    always @(posedge clk) begin
        if (!reset_n) begin
            iss_rd_en_q <= 4'b0000;
            iss_op_valid_q <= 1'b0;
            iss_st_valid_q <= 1'b0;
            ldw_valid_q <= 1'b0;
        end else begin
            iss_rd_en_q <= iss_rd_en;
            iss_op_valid_q <= iss_op_valid;
            iss_st_valid_q <= iss_st_valid;
            ldw_valid_q <= ldw_valid;
        end
    end

    always @(posedge clk) begin
        iss_thread_q <= iss_thread;
        iss_rd_reg_q <= iss_rd_reg;
        iss_op_q <= iss_op;
        iss_imm_q <= iss_imm[6:0];
        iss_vd_q <= iss_vd;
        iss_byp_q <= iss_byp;
        ldw_thread_q <= ldw_thread;
        ldw_reg_q <= ldw_reg;
    end

    assign load_destination = {ldw_thread_q, ldw_reg_q};

    // Decode the operation class
    wire alu_issue = iss_op_valid_q & (iss_op_q >= 5'h01) & (iss_op_q <= 5'h0b);
    wire mac_issue = iss_op_valid_q & (iss_op_q[4:1] == 4'b1000);
    wire permute_issue = iss_op_valid_q & (iss_op_q >= 5'h18) & (iss_op_q <= 5'h1a);

    // Carry the read slots and operation fields into cycle 4
    always @(posedge clk) begin
        if (!reset_n) begin
            slot_read_q <= 4'b0000;
        end else begin
            slot_read_q <= iss_rd_en_q;
        end
    end

    always @(posedge clk) begin
        slot_bank_q[1:0] <= iss_rd_reg_q[1:0];
        slot_bank_q[3:2] <= iss_rd_reg_q[7:6];
        slot_bank_q[5:4] <= iss_rd_reg_q[13:12];
        slot_bank_q[7:6] <= iss_rd_reg_q[19:18];
        operation_q <= iss_op_q;
        immediate_q <= iss_imm_q;
        bypass_select_q <= iss_byp_q;
        mac_narrow_q <= (operation_q == 5'h11);
    end

    // Shift the class valids and destinations down the pipeline
    // Bit k of each chain, and byte k of the destination chain, hold cycle 4+k.
    reg [ALU_WRITE-3:0]        alu_valid_q;
    reg [MAC_WRITE-4:0]        mac_valid_q;
    reg [PERMUTE_WRITE-4:0]    permute_valid_q;
    reg [1:0]                  store_valid_q;
    reg [8*(LAST_CYCLE-3)-1:0] destination_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            alu_valid_q <= {(ALU_WRITE-2){1'b0}};
            mac_valid_q <= {(MAC_WRITE-3){1'b0}};
            permute_valid_q <= {(PERMUTE_WRITE-3){1'b0}};
            store_valid_q <= 2'b00;
        end else begin
            alu_valid_q <= {alu_valid_q[ALU_WRITE-4:0], alu_issue};
            mac_valid_q <= {mac_valid_q[MAC_WRITE-5:0], mac_issue};
            permute_valid_q <= {permute_valid_q[PERMUTE_WRITE-5:0], permute_issue};
            store_valid_q <= {store_valid_q[0], iss_st_valid_q};
        end
    end

    always @(posedge clk) begin
        destination_q <= {destination_q[8*(LAST_CYCLE-4)-1:0], iss_thread_q, iss_vd_q};
    end

    // Tap the chains
    assign alu_execute = alu_valid_q[1];
    assign alu_write = alu_valid_q[ALU_WRITE-4];
    assign alu_aged = alu_valid_q[ALU_WRITE-3];
    assign alu_destination = destination_q[8*(ALU_WRITE-4) +: 8];

    assign mac_stage_valid = mac_valid_q[4:1];
    assign mac_write = mac_valid_q[MAC_WRITE-4];
    assign mac_destination = destination_q[8*(MAC_WRITE-4) +: 8];

    assign permute_execute = permute_valid_q[1];
    assign permute_return = permute_valid_q[PERMUTE_WRITE-5];
    assign permute_write = permute_valid_q[PERMUTE_WRITE-4];
    assign permute_destination = destination_q[8*(PERMUTE_WRITE-4) +: 8];

    assign store_push = store_valid_q[1];

endmodule
