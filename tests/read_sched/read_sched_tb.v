// Read scheduler exhaustive test

module read_sched_tb;

    reg  [5:0] nets;
    reg  [3:0] active;
    wire [1:0] step_0;
    wire [1:0] step_1;
    wire [1:0] step_2;
    wire [1:0] step_3;
    wire [1:0] last_step;

    // each net is the pair's raw conflict masked by both slots' activity
    wire conflict_01 = nets[0] & active[0] & active[1];
    wire conflict_02 = nets[1] & active[0] & active[2];
    wire conflict_03 = nets[2] & active[0] & active[3];
    wire conflict_12 = nets[3] & active[1] & active[2];
    wire conflict_13 = nets[4] & active[1] & active[3];
    wire conflict_23 = nets[5] & active[2] & active[3];

    vpu_read_sched dut (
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

    integer passed;
    integer failed;
    integer combination;
    integer slot;
    integer other;
    integer cycle;
    integer reads;
    integer highest;
    reg [1:0] steps [0:3];
    reg bad;

    function pair_net;
        input integer a;
        input integer b;
        begin
            case ({a[1:0], b[1:0]})
                4'b0001: pair_net = conflict_01;
                4'b0010: pair_net = conflict_02;
                4'b0011: pair_net = conflict_03;
                4'b0110: pair_net = conflict_12;
                4'b0111: pair_net = conflict_13;
                4'b1011: pair_net = conflict_23;
                default: pair_net = 1'b0;
            endcase
        end
    endfunction

    initial begin
        passed = 0;
        failed = 0;
        $display("read_sched: 64 net patterns x 16 active-slot patterns");
        for (combination = 0; combination < 1024; combination = combination + 1) begin
            nets = combination[5:0];
            active = combination[9:6];
            #1;
            steps[0] = step_0;
            steps[1] = step_1;
            steps[2] = step_2;
            steps[3] = step_3;
            bad = 1'b0;
            highest = 0;

            // slots in conflict never share a read cycle
            for (slot = 0; slot < 4; slot = slot + 1) begin
                for (other = slot + 1; other < 4; other = other + 1) begin
                    if (pair_net(slot, other) && steps[slot] == steps[other]) begin
                        bad = 1'b1;
                        $display("  FAIL nets=%b active=%b: slots %0d and %0d conflict but share step %0d", nets, active, slot, other, steps[slot]);
                    end
                end
                if (active[slot] && steps[slot] > highest)
                    highest = steps[slot];
            end

            // read cycles are the highest active step plus one
            if (last_step != highest) begin
                bad = 1'b1;
                $display("  FAIL nets=%b active=%b: last step %0d, highest active step %0d", nets, active, last_step, highest);
            end

            // every active slot is read exactly once within those cycles
            for (slot = 0; slot < 4; slot = slot + 1) begin
                reads = 0;
                for (cycle = 0; cycle <= last_step; cycle = cycle + 1) begin
                    if (active[slot] && steps[slot] == cycle)
                        reads = reads + 1;
                end
                if (active[slot] && reads != 1) begin
                    bad = 1'b1;
                    $display("  FAIL nets=%b active=%b: slot %0d read %0d times", nets, active, slot, reads);
                end
            end

            if (bad)
                failed = failed + 1;
            else
                passed = passed + 1;
        end
        $display("read_sched: %0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
