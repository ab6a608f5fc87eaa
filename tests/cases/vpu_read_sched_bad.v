// Read step scheduler, deliberately wrong

// deliberate test bug: the read cycle count ignores slot 2, as a scheduler
// built only for the first stepping's transitive conflicts could

module vpu_read_sched (
    input  wire       conflict_01,
    input  wire       conflict_02,
    input  wire       conflict_03,
    input  wire       conflict_12,
    input  wire       conflict_13,
    input  wire       conflict_23,
    output wire [1:0] step_0,
    output wire [1:0] step_1,
    output wire [1:0] step_2,
    output wire [1:0] step_3,
    output wire [1:0] last_step
);

    // steps taken by earlier slots in conflict
    wire [3:0] taken_1;
    wire [3:0] taken_2;
    wire [3:0] taken_3;

    assign step_0 = 2'd0;

    assign taken_1 = conflict_01 ? 4'b0001 : 4'b0000;
    assign step_1 = lowest_free(taken_1);

    assign taken_2 = (conflict_02 ? one_hot(step_0) : 4'b0000) | (conflict_12 ? one_hot(step_1) : 4'b0000);
    assign step_2 = lowest_free(taken_2);

    assign taken_3 = (conflict_03 ? one_hot(step_0) : 4'b0000) | (conflict_13 ? one_hot(step_1) : 4'b0000) | (conflict_23 ? one_hot(step_2) : 4'b0000);
    assign step_3 = lowest_free(taken_3);

    // an inactive slot has no conflict and step 0, so it never raises the count
    assign last_step = max2(max2(step_0, step_1), step_3);

    function [3:0] one_hot;
        input [1:0] step;
        begin
            one_hot = 4'b0001 << step;
        end
    endfunction

    function [1:0] lowest_free;
        input [3:0] taken;
        begin
            if (!taken[0])
                lowest_free = 2'd0;
            else if (!taken[1])
                lowest_free = 2'd1;
            else if (!taken[2])
                lowest_free = 2'd2;
            else
                lowest_free = 2'd3;
        end
    endfunction

    function [1:0] max2;
        input [1:0] a;
        input [1:0] b;
        begin
            max2 = (a > b) ? a : b;
        end
    endfunction

endmodule
