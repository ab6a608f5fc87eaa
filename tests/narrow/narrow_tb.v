// Narrowing exhaustive test

module narrow_tb;

    reg  [127:0] accumulators;
    wire [67:0]  upper_sum;
    wire [63:0]  accumulator_low;
    wire [63:0]  result;

    // NARROW's path through the accumulate adder, as the lane forms it
    genvar element;

    generate
        for (element = 0; element < 4; element = element + 1) begin : adders
            wire [31:0] accumulator = accumulators[32*element +: 32];
            wire [32:0] word_total = {accumulator[31], accumulator} + 33'h0_0000_8000;

            assign upper_sum[17*element +: 17] = word_total[32:16];
            assign accumulator_low[16*element +: 16] = accumulator[15:0];
        end
    endgenerate

    lane_narrow dut (
        .upper_sum       (upper_sum),
        .accumulator_low (accumulator_low),
        .result          (result)
    );

    reg  [8*2-1:0] stepping;
    reg            half_even;
    integer        checks;
    integer        mismatches;
    integer        rounded_down;
    integer        phase_mismatches;

    // the specified result: shift the 33-bit sum, round an exact half to even in B0, clamp
    function [15:0] expected;
        input [31:0] accumulator;
        input        even;
        reg signed [32:0] shifted;
        begin
            shifted = ($signed({accumulator[31], accumulator}) + 33'sd32768) >>> 16;
            if (even && accumulator[15:0] == 16'h8000)
                shifted[0] = 1'b0;
            if (shifted > 33'sd32767)
                expected = 16'h7fff;
            else if (shifted < -33'sd32768)
                expected = 16'h8000;
            else
                expected = shifted[15:0];
        end
    endfunction

    // Check every value of a set once. Values 4k to 4k+3 go to the four
    // elements rotated by k, so that each element sees high halves of every
    // residue modulo 4, odd and even, in each set.
    task check_set;
        input [8*40-1:0] name;
        input integer    set;
        input integer    count;
        integer group;
        integer slot;
        reg [16:0]  position;
        reg [127:0] words;
        reg [31:0]  value;
        reg [15:0]  want;
        begin
            phase_mismatches = 0;
            for (group = 0; group < count / 4; group = group + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    position = 4 * group + slot;
                    case (set)
                        0: value = {position[15:0], 16'h8000};
                        1: value = {position[16:1], position[0] ? 16'h8001 : 16'h7fff};
                        2: value = {16'h7fff, position[15:0]};
                        default: value = {16'h8000, position[15:0]};
                    endcase
                    words[32*((slot + group) % 4) +: 32] = value;
                end
                accumulators = words;
                #1;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    value = accumulators[32*slot +: 32];
                    want = expected(value, half_even);
                    checks = checks + 1;
                    if (half_even && value[15:0] == 16'h8000 && want != expected(value, 1'b0))
                        rounded_down = rounded_down + 1;
                    if (result[16*slot +: 16] !== want) begin
                        phase_mismatches = phase_mismatches + 1;
                        if (mismatches + phase_mismatches <= 10)
                            $display("  FAIL %0s: element %0d accumulator %08h gave %04h, expected %04h",
                                     stepping, slot, value, result[16*slot +: 16], want);
                    end
                end
            end
            mismatches = mismatches + phase_mismatches;
            $display("narrow: %0s: %0d values, %0d mismatches", name, count, phase_mismatches);
        end
    endtask

    initial begin
        if (!$value$plusargs("stepping=%s", stepping))
            stepping = "A0";
        half_even = (stepping == "B0");
        checks = 0;
        mismatches = 0;
        rounded_down = 0;
        $display("narrow: stepping %0s", stepping);

        check_set("exact halves", 0, 65536);
        check_set("one below and one above each half", 1, 131072);
        check_set("positive limit, 0x7fff0000 to 0x7fffffff", 2, 65536);
        check_set("negative limit, 0x80000000 to 0x8000ffff", 3, 65536);

        $display("narrow: %0d halves rounded down to even, against half up", rounded_down);
        $display("narrow: %0s: %0d checks, %0d mismatches", stepping, checks, mismatches);
        if (mismatches == 0)
            $display("narrow: PASS");
        else
            $display("narrow: FAIL");
        $finish;
    end

endmodule
