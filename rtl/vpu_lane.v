// Lherzolite-VPU lane partition

module vpu_lane (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   iss_rd_en,
    input  wire [1:0]   iss_thread,
    input  wire [23:0]  iss_rd_reg,
    input  wire         iss_op_valid,
    input  wire [4:0]   iss_op,
    input  wire [7:0]   iss_imm,
    input  wire [5:0]   iss_vd,
    input  wire [8:0]   iss_byp,
    input  wire         iss_st_valid,

    input  wire         ldw_valid,
    input  wire [1:0]   ldw_thread,
    input  wire [5:0]   ldw_reg,

    input  wire         tcm_ld_valid,
    input  wire         tcm_ld_ready,
    input  wire [127:0] tcm_ld_data,
    input  wire         tcm_st_ready,
    output wire [127:0] tcm_st_data,

    output wire [127:0] perm_vs1,
    output wire [47:0]  perm_vs2,
    input  wire [127:0] perm_res,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Register the reset once more
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    // Issue controls
    wire [3:0]   read_enable;
    wire [1:0]   read_thread;
    wire [23:0]  read_register;
    wire [3:0]   slot_read;
    wire [7:0]   slot_bank;
    wire [4:0]   operation;
    wire [6:0]   immediate;
    wire [8:0]   bypass_select;
    wire         alu_execute;
    wire         alu_write;
    wire         alu_aged;
    wire [7:0]   alu_destination;
    wire [3:0]   mac_stage_valid;
    wire         mac_narrow;
    wire         mac_write;
    wire [7:0]   mac_destination;
    wire         permute_execute;
    wire         permute_return;
    wire         permute_write;
    wire [7:0]   permute_destination;
    wire         store_push;
    wire         load_write;
    wire [7:0]   load_destination;

    lane_control u_control (
        .clk                 (clk),
        .reset_n             (reset_n_q),
        .iss_rd_en           (iss_rd_en),
        .iss_thread          (iss_thread),
        .iss_rd_reg          (iss_rd_reg),
        .iss_op_valid        (iss_op_valid),
        .iss_op              (iss_op),
        .iss_imm             (iss_imm),
        .iss_vd              (iss_vd),
        .iss_byp             (iss_byp),
        .iss_st_valid        (iss_st_valid),
        .ldw_valid           (ldw_valid),
        .ldw_thread          (ldw_thread),
        .ldw_reg             (ldw_reg),
        .iss_rd_en_q         (read_enable),
        .iss_thread_q        (read_thread),
        .iss_rd_reg_q        (read_register),
        .slot_read_q         (slot_read),
        .slot_bank_q         (slot_bank),
        .operation_q         (operation),
        .immediate_q         (immediate),
        .bypass_select_q     (bypass_select),
        .alu_execute         (alu_execute),
        .alu_write           (alu_write),
        .alu_aged            (alu_aged),
        .alu_destination     (alu_destination),
        .mac_stage_valid     (mac_stage_valid),
        .mac_narrow_q        (mac_narrow),
        .mac_write           (mac_write),
        .mac_destination     (mac_destination),
        .permute_execute     (permute_execute),
        .permute_return      (permute_return),
        .permute_write       (permute_write),
        .permute_destination (permute_destination),
        .store_push          (store_push),
        .ldw_valid_q         (load_write),
        .load_destination    (load_destination)
    );

    // Register file
    wire [511:0] bank_data;
    wire [127:0] alu_result;
    wire [127:0] mac_result;
    wire [127:0] permute_result;
    wire [127:0] load_data;

    lane_regfile u_regfile (
        .clk                 (clk),
        .reset_n             (reset_n_q),
        .read_enable         (read_enable),
        .read_thread         (read_thread),
        .read_register       (read_register),
        .bank_data           (bank_data),
        .alu_write           (alu_write),
        .alu_destination     (alu_destination),
        .alu_data            (alu_result),
        .mac_write           (mac_write),
        .mac_destination     (mac_destination),
        .mac_data            (mac_result),
        .permute_write       (permute_write),
        .permute_destination (permute_destination),
        .permute_data        (permute_result),
        .load_write          (load_write),
        .load_destination    (load_destination),
        .load_data           (load_data)
    );

    // Operand holds and bypass
    wire [127:0] operand1;
    wire [127:0] operand2;
    wire [127:0] operand3;
    wire [127:0] store_data;

    lane_bypass u_bypass (
        .clk           (clk),
        .scan_en       (scan_en),
        .slot_read     (slot_read),
        .slot_bank     (slot_bank),
        .bank_data     (bank_data),
        .bypass_select (bypass_select),
        .alu_write     (alu_write),
        .alu_aged      (alu_aged),
        .alu_result    (alu_result),
        .mac_result    (mac_result),
        .operand1      (operand1),
        .operand2      (operand2),
        .operand3      (operand3),
        .store_data    (store_data)
    );

    // Execute
    lane_alu u_alu (
        .clk       (clk),
        .scan_en   (scan_en),
        .operation (operation),
        .immediate (immediate),
        .execute   (alu_execute),
        .source1   (operand1),
        .source2   (operand2),
        .source3   (operand3),
        .result_q  (alu_result)
    );

    lane_dot u_dot (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_valid (mac_stage_valid),
        .narrow      (mac_narrow),
        .source1     (operand1),
        .source2     (operand2),
        .source3     (operand3),
        .result_q    (mac_result)
    );

    // Permute port, with the 12 bits of each vs2 word that the permute uses
    wire [47:0] operand2_fields = {operand2[107:96], operand2[75:64], operand2[43:32], operand2[11:0]};

    lane_permute_port u_permute_port (
        .clk             (clk),
        .scan_en         (scan_en),
        .execute         (permute_execute),
        .operand1        (operand1),
        .operand2_fields (operand2_fields),
        .perm_vs1_q      (perm_vs1),
        .perm_vs2_q      (perm_vs2),
        .result_return   (permute_return),
        .perm_res        (perm_res),
        .perm_res_q      (permute_result)
    );

    // Load and store data
    lane_load_buffer u_load_buffer (
        .clk          (clk),
        .reset_n      (reset_n_q),
        .scan_en      (scan_en),
        .tcm_ld_valid (tcm_ld_valid),
        .tcm_ld_ready (tcm_ld_ready),
        .tcm_ld_data  (tcm_ld_data),
        .pop          (load_write),
        .head         (load_data)
    );

    lane_store_fifo u_store_fifo (
        .clk          (clk),
        .reset_n      (reset_n_q),
        .scan_en      (scan_en),
        .push         (store_push),
        .push_data    (store_data),
        .tcm_st_ready (tcm_st_ready),
        .head_q       (tcm_st_data)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'h00;

endmodule
