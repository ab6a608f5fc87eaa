// Read pair conflicts

(* keep_hierarchy *)
module vpu_pair_conflict (
    input  wire [3:0]  active,
    input  wire [23:0] regs,
    output wire        conflict_01,
    output wire        conflict_02,
    output wire        conflict_03,
    output wire        conflict_12,
    output wire        conflict_13,
    output wire        conflict_23
);

    wire [1:0] bank_0 = regs[1:0];
    wire [1:0] bank_1 = regs[7:6];
    wire [1:0] bank_2 = regs[13:12];
    wire [1:0] bank_3 = regs[19:18];

    // any two reads in one bank conflict
    assign conflict_01 = active[0] & active[1] & (bank_0 == bank_1);
    assign conflict_02 = active[0] & active[2] & (bank_0 == bank_2);
    assign conflict_03 = active[0] & active[3] & (bank_0 == bank_3);
    assign conflict_12 = active[1] & active[2] & (bank_1 == bank_2);
    assign conflict_13 = active[1] & active[3] & (bank_1 == bank_3);
    assign conflict_23 = active[2] & active[3] & (bank_2 == bank_3);

endmodule
