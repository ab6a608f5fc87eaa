// Read steps from register numbers

module read_steps_tb;

    reg  [3:0]  active;
    reg  [23:0] regs;
    wire [5:0]  nets;
    wire [1:0]  step_0;
    wire [1:0]  step_1;
    wire [1:0]  step_2;
    wire [1:0]  step_3;
    wire [1:0]  last_step;

    vpu_pair_conflict u_pair_conflict (
        .active      (active),
        .regs        (regs),
        .conflict_01 (nets[0]),
        .conflict_02 (nets[1]),
        .conflict_03 (nets[2]),
        .conflict_12 (nets[3]),
        .conflict_13 (nets[4]),
        .conflict_23 (nets[5])
    );

    vpu_read_sched u_read_sched (
        .conflict_01 (nets[0]),
        .conflict_02 (nets[1]),
        .conflict_03 (nets[2]),
        .conflict_12 (nets[3]),
        .conflict_13 (nets[4]),
        .conflict_23 (nets[5]),
        .step_0      (step_0),
        .step_1      (step_1),
        .step_2      (step_2),
        .step_3      (step_3),
        .last_step   (last_step)
    );

    reg [8*2-1:0] stepping;
    reg           same_register_free;
    reg [63:0]    reached;
    integer       checks;
    integer       failures;
    integer       reached_count;
    integer       wanted_count;

    // the specified conflict of slots a < b: one bank, except two sources naming one register in B0
    function pair_conflict;
        input [23:0] registers;
        input [3:0]  enabled;
        input integer a;
        input integer b;
        reg [5:0] first;
        reg [5:0] second;
        begin
            first = registers[6*a +: 6];
            second = registers[6*b +: 6];
            pair_conflict = enabled[a] & enabled[b] & (first[1:0] == second[1:0]);
            if (same_register_free && b < 3 && first == second)
                pair_conflict = 1'b0;
        end
    endfunction

    // bit of the net vector for slots a < b
    function integer net_index;
        input integer a;
        input integer b;
        begin
            net_index = (a == 0) ? b - 1 : (a == 1) ? b + 1 : 5;
        end
    endfunction

    task check;
        reg [5:0] want_nets;
        reg [1:0] want_step [0:3];
        reg [1:0] want_last;
        reg [3:0] taken;
        integer slot;
        integer other;
        begin
            want_nets[0] = pair_conflict(regs, active, 0, 1);
            want_nets[1] = pair_conflict(regs, active, 0, 2);
            want_nets[2] = pair_conflict(regs, active, 0, 3);
            want_nets[3] = pair_conflict(regs, active, 1, 2);
            want_nets[4] = pair_conflict(regs, active, 1, 3);
            want_nets[5] = pair_conflict(regs, active, 2, 3);

            // each slot takes the lowest step that no earlier slot in conflict with it holds
            want_step[0] = 2'd0;
            want_last = 2'd0;
            for (slot = 1; slot < 4; slot = slot + 1) begin
                taken = 4'b0000;
                for (other = 0; other < slot; other = other + 1)
                    if (want_nets[net_index(other, slot)])
                        taken[want_step[other]] = 1'b1;
                want_step[slot] = !taken[0] ? 2'd0 : !taken[1] ? 2'd1 : !taken[2] ? 2'd2 : 2'd3;
                if (active[slot] && want_step[slot] > want_last)
                    want_last = want_step[slot];
            end

            #1;
            checks = checks + 1;
            if (active == 4'b1111)
                reached[nets] = 1'b1;
            if (nets !== want_nets || step_0 !== want_step[0] || step_1 !== want_step[1] ||
                step_2 !== want_step[2] || step_3 !== want_step[3] || last_step !== want_last) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display({"  FAIL %0s: registers %0d %0d %0d %0d active %b: nets %b steps %0d %0d %0d %0d ",
                              "last %0d, expected %b %0d %0d %0d %0d %0d"},
                             stepping, regs[5:0], regs[11:6], regs[17:12], regs[23:18], active, nets, step_0, step_1,
                             step_2, step_3, last_step, want_nets, want_step[0], want_step[1], want_step[2],
                             want_step[3], want_last);
            end
        end
    endtask

    function [5:0] register_choice;
        input integer choice;
        begin
            register_choice = (choice < 3) ? 4 * choice : choice - 2;
        end
    endfunction

    integer pattern;
    integer pair;
    integer first;
    integer second;
    integer slot;

    initial begin
        if (!$value$plusargs("stepping=%s", stepping))
            stepping = "A0";
        same_register_free = (stepping == "B0");
        wanted_count = same_register_free ? 25 : 15;
        reached = 64'd0;
        checks = 0;
        failures = 0;

        // Four slots over v0, v4 and v8 in bank 0 and v1, v2 and v3 in the others, with
        // every active pattern. These reach every net pattern that either stepping can make.
        $display("read_steps: %0s: four slots over v0, v4, v8, v1, v2 and v3, all 16 active patterns", stepping);
        for (pattern = 0; pattern < 6 * 6 * 6 * 6 * 16; pattern = pattern + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1)
                regs[6*slot +: 6] = register_choice((pattern / (6 ** slot)) % 6);
            active = pattern / 1296;
            check;
        end
        $display("read_steps: %0d patterns, %0d failed so far", checks, failures);

        // every pair of slots over all 64 registers, the other two on v16, v21, v26 or v31
        $display("read_steps: %0s: each pair of slots over v0 to v63", stepping);
        active = 4'b1111;
        for (pair = 0; pair < 6; pair = pair + 1) begin
            first = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
            second = (pair == 0) ? 1 : (pair == 1 || pair == 3) ? 2 : 3;
            for (pattern = 0; pattern < 4096; pattern = pattern + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1)
                    regs[6*slot +: 6] = 5 * slot + 16;
                regs[6*first +: 6] = pattern % 64;
                regs[6*second +: 6] = pattern / 64;
                check;
            end
        end
        $display("read_steps: %0d patterns in all, %0d failed so far", checks, failures);

        reached_count = 0;
        for (pattern = 0; pattern < 64; pattern = pattern + 1)
            reached_count = reached_count + reached[pattern];
        $display("read_steps: %0s reaches %0d of the 64 net patterns with all four slots active, expected %0d",
                 stepping, reached_count, wanted_count);
        if (reached_count != wanted_count)
            failures = failures + 1;
        $display("read_steps: %0d checks, %0d failed", checks, failures);
        if (failures == 0)
            $display("read_steps: PASS");
        else
            $display("read_steps: FAIL");
        $finish;
    end

endmodule
