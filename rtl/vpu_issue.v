// Issue checks and controls

module vpu_issue (
    input  wire        clk,
    input  wire        core_rst_n,

    // bundle in the issue stage
    input  wire        bundle_valid,
    input  wire [1:0]  thread,
    input  wire [4:0]  op,
    input  wire [7:0]  imm,
    input  wire [5:0]  vd,
    input  wire [5:0]  vs1,
    input  wire [5:0]  vs2,
    input  wire [5:0]  vs3,
    input  wire        ld_en,
    input  wire [5:0]  ld_vd,
    input  wire        st_en,
    input  wire [5:0]  st_vs,
    output wire        bundle_take,

    // load queue
    output wire [39:0] query_tags,
    input  wire [4:0]  query_pending,
    input  wire        load_queue_full,
    output wire        load_alloc,
    output wire [7:0]  load_alloc_tag,
    input  wire        head_ready,
    input  wire [7:0]  head_tag,
    input  wire        head_priority,
    output wire        load_grant,

    // store credits
    input  wire        store_credit,
    output wire        store_issue,

    // lane controls
    output reg  [3:0]  iss_rd_en,
    output reg  [1:0]  iss_thread,
    output reg  [23:0] iss_rd_reg,
    output reg         iss_op_valid,
    output reg  [4:0]  iss_op,
    output reg  [7:0]  iss_imm,
    output reg  [5:0]  iss_vd,
    output reg  [8:0]  iss_byp,
    output reg         iss_st_valid,

    // permute controls
    output reg         perm_valid,
    output reg  [1:0]  perm_op,

    // events
    output wire        event_bundle,
    output wire        event_bank,
    output wire        event_write,
    output wire        event_hazard,
    output wire        event_mac,
    output wire        ops_in_flight
);

    `include "vpu_config.vh"

    localparam KIND_NONE = 2'd0;
    localparam KIND_ALU = 2'd1;
    localparam KIND_MAC = 2'd2;
    localparam KIND_PERM = 2'd3;
    localparam DEPTH = 8;
    localparam MAC_BYPASS_AGE = WOFF_MAC - 4;

    // decode
    wire is_alu = (op >= 5'h01) & (op <= 5'h0B);
    wire is_dot = (op == 5'h10);
    wire is_narrow = (op == 5'h11);
    wire is_mac = is_dot | is_narrow;
    wire is_perm = (op >= 5'h18) & (op <= 5'h1A);
    wire has_dest = is_alu | is_mac | is_perm;

    wire uses_vs1 = is_alu | is_dot | is_perm;
    wire uses_vs2 = ((op >= 5'h01) & (op <= 5'h08)) | is_dot | (op == 5'h18);
    wire uses_vs3 = (op == 5'h08) | is_mac;

    wire [1:0] kind = is_alu ? KIND_ALU : is_mac ? KIND_MAC : is_perm ? KIND_PERM : KIND_NONE;
    wire [3:0] write_offset = is_alu ? WOFF_ALU : is_mac ? WOFF_MAC : WOFF_PERM;

    wire [3:0] active = {st_en, uses_vs3, uses_vs2, uses_vs1};
    wire [23:0] regs = {st_vs, vs3, vs2, vs1};
    wire [7:0] vd_tag = {thread, vd};

    // read steps from the pair conflicts
    wire conflict_01;
    wire conflict_02;
    wire conflict_03;
    wire conflict_12;
    wire conflict_13;
    wire conflict_23;
    wire [1:0] step_0;
    wire [1:0] step_1;
    wire [1:0] step_2;
    wire [1:0] step_3;
    wire [1:0] last_step;

    vpu_pair_conflict u_pair_conflict (
        .active      (active),
        .regs        (regs),
        .conflict_01 (conflict_01),
        .conflict_02 (conflict_02),
        .conflict_03 (conflict_03),
        .conflict_12 (conflict_12),
        .conflict_13 (conflict_13),
        .conflict_23 (conflict_23)
    );

    vpu_read_sched u_read_sched (
        .conflict_01 (conflict_01),
        .conflict_02 (conflict_02),
        .conflict_03 (conflict_03),
        .conflict_12 (conflict_12),
        .conflict_13 (conflict_13),
        .conflict_23 (conflict_23),
        .step_0      (step_0),
        .step_1      (step_1),
        .step_2      (step_2),
        .step_3      (step_3),
        .last_step   (last_step)
    );

    reg [1:0] step_q;

    wire first_step = (step_q == 2'd0);
    wire final_step = (step_q == last_step);
    wire single_step = (last_step == 2'd0);
    wire [7:0] step_match = {step_3, step_2, step_1, step_0} ^ {4{step_q}};

    // in-flight writes, entry d issued d cycles ago
    reg [DEPTH:1] flight_valid_q;
    reg [1:0]     flight_kind_q [1:DEPTH];
    reg [7:0]     flight_tag_q [1:DEPTH];

    // write reservation table, slot k is the edge k cycles ahead
    reg [7:1] reserve_q [0:3];

    // entry d not yet readable from the banks by a read issued now
    function late;
        input [1:0] entry_kind;
        input integer age;
        begin
            case (entry_kind)
                KIND_ALU: late = (age <= WOFF_ALU - 2);
                KIND_MAC: late = (age <= WOFF_MAC - 2);
                KIND_PERM: late = (age <= WOFF_PERM - 2);
                default: late = 1'b0;
            endcase
        end
    endfunction

    // write offset of an entry's kind
    function [3:0] offset_of;
        input [1:0] entry_kind;
        begin
            case (entry_kind)
                KIND_ALU: offset_of = WOFF_ALU;
                KIND_MAC: offset_of = WOFF_MAC;
                KIND_PERM: offset_of = WOFF_PERM;
                default: offset_of = 4'd0;
            endcase
        end
    endfunction

    // read after write and bypass per slot
    reg [3:0] strict_hold;
    reg [2:0] raw_hold;
    reg [8:0] bypass_select;
    reg [6:0] seen;
    integer slot;
    integer raw_age;

    always @(*) begin
        strict_hold = 4'b0000;
        raw_hold = 3'b000;
        bypass_select = 9'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            seen = 7'd0;
            for (raw_age = 1; raw_age <= 6; raw_age = raw_age + 1) begin
                if (flight_valid_q[raw_age] && flight_tag_q[raw_age] == {thread, regs[6*slot +: 6]}) begin
                    if (late(flight_kind_q[raw_age], raw_age))
                        strict_hold[slot] = 1'b1;
                    if (slot < 3 && seen == 7'd0) begin
                        seen[raw_age] = 1'b1;
                        if (flight_kind_q[raw_age] == KIND_ALU && raw_age <= 3)
                            bypass_select[3*slot +: 3] = raw_age[2:0];
                        else if (flight_kind_q[raw_age] == KIND_MAC && raw_age == MAC_BYPASS_AGE)
                            bypass_select[3*slot +: 3] = 3'd4;
                        else if (late(flight_kind_q[raw_age], raw_age))
                            raw_hold[slot] = 1'b1;
                    end
                end
            end
        end
    end

    // write after write against in-flight operations
    reg waw_flight;
    integer waw_age;

    always @(*) begin
        waw_flight = 1'b0;
        for (waw_age = 1; waw_age <= 6; waw_age = waw_age + 1) begin
            if (flight_valid_q[waw_age] && flight_tag_q[waw_age] == vd_tag && offset_of(flight_kind_q[waw_age]) >= write_offset + waw_age)
                waw_flight = 1'b1;
        end
    end

    // hazards, checked in the first read cycle
    wire [3:0] slot_pending = active & query_pending[3:0];
    wire [3:0] slot_raw = single_step ? {strict_hold[3], raw_hold} : strict_hold;
    wire raw = |(active & slot_raw) | |slot_pending;
    wire waw = has_dest & (waw_flight | query_pending[4]);
    wire hazard = raw | waw;

    // write port, load priority and resources, checked in the last read cycle
    wire [1:0] vd_bank = vd[1:0];
    wire [1:0] head_bank = head_tag[1:0];
    wire [8:1] vd_reserved = {1'b0, reserve_q[vd_bank]};
    wire write_port = has_dest & vd_reserved[write_offset];
    wire load_first = has_dest & head_priority & (vd_bank == head_bank);

    reg mac_busy_q;
    wire second_pass = (MULTS_PER_LANE == 8) & is_mac & mac_busy_q;
    wire resource = second_pass | (ld_en & load_queue_full) | (st_en & !store_credit);

    wire held_hazard = bundle_valid & first_step & hazard;
    wire held_write = bundle_valid & !held_hazard & final_step & (write_port | load_first);
    wire held_resource = bundle_valid & final_step & resource;
    wire go = bundle_valid & !held_hazard & !held_write & !held_resource;
    wire take = go & final_step;

    // slots read in this cycle; a bypassed slot skips its bank
    wire [3:0] slot_bypassed;
    wire [3:0] read_now;

    assign slot_bypassed[0] = single_step & (bypass_select[2:0] != 3'd0);
    assign slot_bypassed[1] = single_step & (bypass_select[5:3] != 3'd0);
    assign slot_bypassed[2] = single_step & (bypass_select[8:6] != 3'd0);
    assign slot_bypassed[3] = 1'b0;

    assign read_now[0] = active[0] & (step_match[1:0] == 2'd0) & !slot_bypassed[0];
    assign read_now[1] = active[1] & (step_match[3:2] == 2'd0) & !slot_bypassed[1];
    assign read_now[2] = active[2] & (step_match[5:4] == 2'd0) & !slot_bypassed[2];
    assign read_now[3] = active[3] & (step_match[7:6] == 2'd0);

    // load write grant: bank free two edges ahead, no later write to the register in flight
    reg head_late;
    integer head_age;

    always @(*) begin
        head_late = 1'b0;
        for (head_age = 1; head_age <= 6; head_age = head_age + 1) begin
            if (flight_valid_q[head_age] && flight_tag_q[head_age] == head_tag && offset_of(flight_kind_q[head_age]) >= head_age + 2)
                head_late = 1'b1;
        end
    end

    // Read the whole word first. Yosys 0.69 takes a bit select on a variable-indexed
    // word of an array converted to registers as 0-based, so [2] became [3].
    wire [7:1] head_reserved = reserve_q[head_bank];

    assign load_grant = head_ready & !head_reserved[2] & !head_late;

    // step counter
    always @(posedge clk) begin
        if (!core_rst_n)
            step_q <= 2'd0;
        else if (take)
            step_q <= 2'd0;
        else if (go)
            step_q <= step_q + 2'd1;
    end

    // in-flight pipeline
    integer entry;

    always @(posedge clk) begin
        if (!core_rst_n)
            flight_valid_q <= {DEPTH{1'b0}};
        else
            flight_valid_q <= {flight_valid_q[DEPTH-1:1], take & has_dest};
    end

    always @(posedge clk) begin
        flight_kind_q[1] <= kind;
        flight_tag_q[1] <= vd_tag;
        for (entry = 2; entry <= DEPTH; entry = entry + 1) begin
            flight_kind_q[entry] <= flight_kind_q[entry-1];
            flight_tag_q[entry] <= flight_tag_q[entry-1];
        end
    end

    // reservation table shift and set
    integer bank;

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (!core_rst_n)
                reserve_q[bank] <= 7'd0;
            else
                reserve_q[bank] <= ({1'b0, reserve_q[bank][7:2]}) | ((take & has_dest & (vd_bank == bank)) ? (7'd1 << (write_offset - 4'd2)) : 7'd0);
        end
    end

    // second multiplier pass
    always @(posedge clk) begin
        if (!core_rst_n)
            mac_busy_q <= 1'b0;
        else
            mac_busy_q <= take & is_mac;
    end

    // lane controls
    always @(posedge clk) begin
        if (!core_rst_n) begin
            iss_rd_en <= 4'd0;
            iss_op_valid <= 1'b0;
            iss_st_valid <= 1'b0;
            perm_valid <= 1'b0;
        end else begin
            iss_rd_en <= go ? read_now : 4'd0;
            iss_op_valid <= take & has_dest;
            iss_st_valid <= take & st_en;
            perm_valid <= take & is_perm;
        end
    end

    always @(posedge clk) begin
        if (go) begin
            iss_thread <= thread;
            iss_rd_reg <= regs;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            iss_op <= op;
            iss_imm <= imm;
            iss_vd <= vd;
            iss_byp <= single_step ? bypass_select : 9'd0;
            perm_op <= op[1:0];
        end
    end

    // load queue and store credits
    assign query_tags = {vd_tag, {thread, st_vs}, {thread, vs3}, {thread, vs2}, {thread, vs1}};
    assign load_alloc = take & ld_en;
    assign load_alloc_tag = {thread, ld_vd};
    assign store_issue = take & st_en;
    assign bundle_take = take;

    // events
    assign event_bundle = take;
    assign event_bank = go & !final_step;
    assign event_write = held_write;
    assign event_hazard = held_hazard;
    assign event_mac = take & is_dot;
    assign ops_in_flight = |flight_valid_q;

endmodule
