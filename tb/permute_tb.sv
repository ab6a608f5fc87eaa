// Permute unit testbench

`timescale 1ns/1ps

module permute_tb;

  localparam int WATCHDOG_EDGES = 100000;
  localparam int RING = 16;
  localparam int SETTLE_EDGES = 6;

  localparam logic [1:0] OP_PERM = 2'd0;
  localparam logic [1:0] OP_REDADD = 2'd1;
  localparam logic [1:0] OP_REDMAX = 2'd2;
  localparam logic [1:0] OP_ZERO = 2'd3;

  // clock
  logic clk = 1'b0;
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;
  bit clock_enable = 1'b0;

  // dut ports
  logic rst_n = 1'b0;
  logic perm_valid = 1'b0;
  logic [1:0] perm_op = '0;
  logic [511:0] perm_vs1 = '0;
  logic [191:0] perm_vs2 = '0;
  wire [511:0] perm_res;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  vpu_permute dut (
    .clk(clk),
    .rst_n(rst_n),
    .perm_valid(perm_valid),
    .perm_op(perm_op),
    .perm_vs1(perm_vs1),
    .perm_vs2(perm_vs2),
    .perm_res(perm_res),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // operations and reset samples by edge, modulo RING
  bit issue_valid [RING];
  logic [1:0] issue_op [RING];
  logic [511:0] issue_vs1 [RING];
  logic [191:0] issue_vs2 [RING];
  bit reset_low [RING];

  // checker state
  string test_name = "traffic";
  int seed = 1;
  int errors = 0;
  int edge_count = 0;
  int unsigned random_state = 32'h1234_5678;
  bit baseline_known = 1'b0;
  logic [511:0] expected = '0;
  int checked_count [4];
  int dropped_count = 0;
  int boundary_count = 0;
  int hold_count = 0;
  int reset_count = 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s edge %0d: %s", test_name, edge_count, message);
    end
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_PERM: return "PERM";
      OP_REDADD: return "REDADD";
      OP_REDMAX: return "REDMAX";
      default: return "op 3";
    endcase
  endfunction

  function automatic string first_difference(logic [511:0] seen, logic [511:0] wanted);
    for (int w = 0; w < 16; w++) begin
      if (seen[32*w +: 32] != wanted[32*w +: 32]) begin
        return $sformatf("word %0d is %08h, expected %08h", w, seen[32*w +: 32], wanted[32*w +: 32]);
      end
    end
    return "no difference";
  endfunction

  // random numbers

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = random_next();
    end
    return value;
  endfunction

  function automatic logic [191:0] random_control();
    logic [191:0] value;
    for (int w = 0; w < 6; w++) begin
      value[32*w +: 32] = random_next();
    end
    return value;
  endfunction

  // reference model

  function automatic logic [511:0] reference(logic [1:0] op, logic [511:0] vs1, logic [191:0] vs2);
    logic [511:0] result;
    logic [31:0] word;
    logic [31:0] total;
    logic [31:0] best;
    logic [11:0] control;
    result = '0;
    case (op)
      OP_PERM: begin
        for (int w = 0; w < 16; w++) begin
          control = vs2[12*w +: 12];
          word = vs1[32*control[3:0] +: 32];
          for (int j = 0; j < 4; j++) begin
            result[32*w + 8*j +: 8] = word[8*control[4+2*j +: 2] +: 8];
          end
        end
      end
      OP_REDADD: begin
        total = '0;
        for (int w = 0; w < 16; w++) begin
          total = total + vs1[32*w +: 32];
        end
        result = {16{total}};
      end
      OP_REDMAX: begin
        best = vs1[31:0];
        for (int w = 1; w < 16; w++) begin
          if ($signed(vs1[32*w +: 32]) > $signed(best)) begin
            best = vs1[32*w +: 32];
          end
        end
        result = {16{best}};
      end
      default: begin
        result = '0;
      end
    endcase
    return result;
  endfunction

  // operand patterns

  function automatic logic [31:0] special_word();
    case (random_below(12))
      0: return 32'h0000_0000;
      1: return 32'h0000_0001;
      2: return 32'hFFFF_FFFF;
      3: return 32'h7FFF_FFFF;
      4: return 32'h8000_0000;
      5: return 32'h8000_0001;
      6: return 32'h7FFF_FFFE;
      7: return 32'h0000_FFFF;
      8: return 32'hFFFF_0000;
      9: return 32'h5555_5555;
      10: return 32'hAAAA_AAAA;
      default: return 32'h0001_0000;
    endcase
  endfunction

  function automatic logic [511:0] pattern_words(int kind);
    logic [511:0] words;
    logic [31:0] base;
    logic [31:0] word;
    logic [31:0] total;
    int shift;
    int choices;
    logic [31:0] values [3];
    words = random_wide();
    base = random_next();
    shift = random_below(32);
    case (kind)
      // walking one and walking zero
      1, 2: begin
        for (int w = 0; w < 16; w++) begin
          word = 32'd1 << ((shift + w) % 32);
          words[32*w +: 32] = kind == 1 ? word : ~word;
        end
      end
      // small and large magnitudes of both signs
      3: begin
        for (int w = 0; w < 16; w++) begin
          word = random_next() & (32'hFFFF_FFFF >> random_below(32));
          words[32*w +: 32] = random_below(2) == 0 ? word : -word;
        end
      end
      // edge values
      4: begin
        for (int w = 0; w < 16; w++) begin
          words[32*w +: 32] = special_word();
        end
      end
      // near-equal words, each one bit away from a common value
      5: begin
        for (int w = 0; w < 16; w++) begin
          words[32*w +: 32] = random_below(4) == 0 ? base : base ^ (32'd1 << random_below(32));
        end
      end
      // carry chains: runs of ones, sums that wrap to zero
      6: begin
        for (int w = 0; w < 16; w++) begin
          words[32*w +: 32] = random_below(2) == 0 ? (32'hFFFF_FFFF >> random_below(32)) : 32'hFFFF_FFFF << random_below(32);
        end
        if (random_below(2) == 0) begin
          total = '0;
          for (int w = 0; w < 15; w++) begin
            total = total + words[32*w +: 32];
          end
          words[32*15 +: 32] = -total;
        end
      end
      // sparse and dense bit columns
      7: begin
        words = random_wide() & random_wide() & random_wide();
      end
      8: begin
        words = random_wide() | random_wide() | random_wide();
      end
      // ties among a few values
      9: begin
        choices = 1 + random_below(3);
        for (int v = 0; v < 3; v++) begin
          values[v] = random_below(3) == 0 ? special_word() : random_next();
        end
        for (int w = 0; w < 16; w++) begin
          words[32*w +: 32] = values[random_below(choices)];
        end
      end
      // every word the same
      10: begin
        for (int w = 0; w < 16; w++) begin
          words[32*w +: 32] = base;
        end
      end
      default: begin
      end
    endcase
    return words;
  endfunction

  function automatic logic [191:0] pattern_control(int kind);
    logic [191:0] control;
    int source;
    control = random_control();
    source = random_below(16);
    for (int w = 0; w < 16; w++) begin
      case (kind)
        // word identity, bytes in place
        1: control[12*w +: 12] = {8'b11_10_01_00, 4'(w)};
        // one source word broadcast, random bytes
        2: control[12*w +: 4] = 4'(source);
        // words and bytes reversed
        3: control[12*w +: 12] = {8'b00_01_10_11, 4'(15 - w)};
        // one byte of each word repeated
        4: control[12*w + 4 +: 8] = {4{control[12*w + 4 +: 2]}};
        default: begin
        end
      endcase
    end
    return control;
  endfunction

  // REDMAX words in the biased order (sign bit inverted), where one word at
  // position `place` exceeds rivals that match it above bit `position`, have
  // that bit clear and larger bits below it. This sets up every comparator
  // pair of the place at that bit in both directions.
  function automatic logic [511:0] rival_words(int place, int position, bit all_rivals);
    logic [31:0] below;
    logic [31:0] above;
    logic [31:0] low_top;
    logic [31:0] low_rival;
    logic [31:0] swap;
    logic [31:0] top;
    logic [31:0] rival;
    logic [511:0] words;
    int anchor;
    below = (32'd1 << position) - 32'd1;
    above = 32'hFFFF_FFFF << (position + 1);
    if (position == 31) begin
      above = '0;
    end
    low_top = random_next() & below;
    low_rival = random_next() & below;
    if (low_top > low_rival) begin
      swap = low_top;
      low_top = low_rival;
      low_rival = swap;
    end
    if (below != 0 && low_top == low_rival) begin
      if (low_rival < below) begin
        low_rival = low_rival + 32'd1;
      end else begin
        low_top = low_top - 32'd1;
      end
    end
    top = (random_next() & above) | (32'd1 << position) | low_top;

    // keep the winner away from zero, the value of a tree with no winner
    if (top == 32'h8000_0000) begin
      low_top = 32'd1;
      low_rival = low_rival > 32'd1 ? low_rival : 32'd2;
      top = top | low_top;
    end
    rival = (top & above) | low_rival;

    anchor = random_below(15);
    if (anchor >= place) begin
      anchor++;
    end
    for (int w = 0; w < 16; w++) begin
      if (w == place) begin
        words[32*w +: 32] = top;
      end else if (all_rivals || w == anchor || random_below(2) == 0) begin
        words[32*w +: 32] = rival;
      end else begin
        words[32*w +: 32] = random_next() % (rival + 32'd1);
      end
    end
    for (int w = 0; w < 16; w++) begin
      words[32*w + 31] = ~words[32*w + 31];
    end
    return words;
  endfunction

  // REDMAX words with the maximum repeated at three or more places
  // With `first` and `last` at or above zero, the maximum sits at both and at
  // one place between them, and its bit 0 is `parity`. A comparator of that
  // pair that misjudges a tie then leaves no winner.
  function automatic logic [511:0] tied_words(int first, int last, bit parity);
    logic [31:0] top;
    logic [511:0] words;
    int count;
    top = random_next();
    if (first >= 0) begin
      top[0] = parity;
    end
    if (top < 32'd2 || top == 32'h8000_0000) begin
      top = 32'h0000_0002 | 32'(parity);
    end
    for (int w = 0; w < 16; w++) begin
      words[32*w +: 32] = random_next() % top;
    end
    if (first >= 0) begin
      words[32*first +: 32] = top;
      words[32*last +: 32] = top;
      words[32*(first + 1 + random_below(last - first - 1)) +: 32] = top;
    end else begin
      count = 3 + random_below(6);
      for (int i = 0; i < count; i++) begin
        words[32*random_below(16) +: 32] = top;
      end
    end
    for (int w = 0; w < 16; w++) begin
      words[32*w + 31] = ~words[32*w + 31];
    end
    return words;
  endfunction

  // generate the clock

  initial begin : clocks
    wait (clock_enable);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_EDGES) begin
      $display("ERROR %s edge %0d: watchdog expired", test_name, edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // check the result after edge k
  // An operation sampled at edge e registers its result at edge e+5. It is
  // kept only if rst_n was sampled high at edges e-1 to e+3, since a low
  // sample at edge R clears the unit at edge R+1.
  task automatic check_edge(int k);
    int e;
    int slot;
    bit kept;
    bit boundary;
    logic [511:0] result;
    e = k - 5;
    slot = e & (RING - 1);

    // take the held value once the first reset has acted
    if (!baseline_known) begin
      if (k >= SETTLE_EDGES) begin
        expected = perm_res;
        baseline_known = 1'b1;
      end
      return;
    end

    kept = issue_valid[slot];
    for (int t = e - 1; t <= e + 3; t++) begin
      if (reset_low[t & (RING - 1)]) begin
        kept = 1'b0;
      end
    end
    boundary = kept && reset_low[(e + 4) & (RING - 1)];

    if (issue_valid[slot] && !kept) begin
      dropped_count++;
    end

    // This result edge is also the clearing edge R+1. Whether the operation
    // completes there is not specified, so the held value and the result are
    // both accepted.
    if (boundary) begin
      result = reference(issue_op[slot], issue_vs1[slot], issue_vs2[slot]);
      boundary_count++;
      if (perm_res === result || perm_res === expected) begin
        expected = perm_res;
      end else begin
        fail($sformatf("%s sampled at edge %0d, result edge on the clearing edge: neither held nor result, %s",
                       op_name(issue_op[slot]), e, first_difference(perm_res, result)));
        expected = perm_res;
      end
      return;
    end

    if (kept) begin
      expected = reference(issue_op[slot], issue_vs1[slot], issue_vs2[slot]);
      checked_count[issue_op[slot]]++;
      if (perm_res !== expected) begin
        fail($sformatf("%s sampled at edge %0d: %s", op_name(issue_op[slot]), e, first_difference(perm_res, expected)));
        expected = perm_res;
      end
    end else begin
      hold_count++;
      if (perm_res !== expected) begin
        fail($sformatf("perm_res changed at an edge without a kept operation: %s", first_difference(perm_res, expected)));
        expected = perm_res;
      end
    end
  endtask

  // one cycle: check the edge just passed, then drive the inputs of the next
  // The operands of the operation sampled at edge e are driven for edge e+4,
  // and random values are driven at every other edge.
  task automatic cycle(bit valid, logic [1:0] op, logic [511:0] vs1, logic [191:0] vs2, bit reset_level);
    int next;
    int slot;
    int operand_slot;
    @(negedge clk);
    check_edge(edge_count);
    next = edge_count + 1;
    slot = next & (RING - 1);
    operand_slot = (next - 4) & (RING - 1);

    issue_valid[slot] = valid;
    issue_op[slot] = op;
    issue_vs1[slot] = vs1;
    issue_vs2[slot] = vs2;
    reset_low[slot] = !reset_level;

    rst_n = reset_level;
    perm_valid = valid;
    perm_op = valid ? op : 2'(random_next());
    if (issue_valid[operand_slot]) begin
      perm_vs1 = issue_vs1[operand_slot];
      perm_vs2 = issue_vs2[operand_slot];
    end else begin
      perm_vs1 = random_wide();
      perm_vs2 = random_control();
    end
  endtask

  // keep the unit idle
  task automatic idle(int count);
    repeat (count) cycle(1'b0, 2'd0, '0, '0, 1'b1);
  endtask

  // keep the unit idle in reset
  task automatic idle_reset(int count);
    repeat (count) cycle(1'b0, 2'd0, '0, '0, 1'b0);
  endtask

  // pick an operation, op 3 least often
  function automatic logic [1:0] random_op();
    int pick;
    pick = random_below(20);
    if (pick < 7) return OP_PERM;
    if (pick < 12) return OP_REDADD;
    if (pick < 18) return OP_REDMAX;
    return OP_ZERO;
  endfunction

  // issue one random operation
  task automatic issue_random(bit reset_level);
    logic [1:0] op;
    op = random_op();
    cycle(1'b1, op, pattern_words(random_below(11)), pattern_control(random_below(5)), reset_level);
  endtask

  // traffic phases

  // sweep the maximum over every place and bit
  task automatic sweep_maximum();
    $display("PHASE %s: REDMAX with the maximum at every place and bit", test_name);
    for (int pass = 0; pass < 2; pass++) begin
      for (int place = 0; place < 16; place++) begin
        for (int position = 0; position < 32; position++) begin
          cycle(1'b1, OP_REDMAX, rival_words(place, position, pass == 0), random_control(), 1'b1);
        end
      end
    end
    $display("PHASE %s: REDMAX with tied maxima", test_name);
    for (int first = 0; first < 14; first++) begin
      for (int last = first + 2; last < 16; last++) begin
        cycle(1'b1, OP_REDMAX, tied_words(first, last, 1'b0), random_control(), 1'b1);
        cycle(1'b1, OP_REDMAX, tied_words(first, last, 1'b1), random_control(), 1'b1);
      end
    end
    for (int i = 0; i < 400; i++) begin
      cycle(1'b1, OP_REDMAX, tied_words(-1, -1, 1'b0), random_control(), 1'b1);
    end
    idle(8);
  endtask

  // issue at every edge
  task automatic back_to_back(int count);
    $display("PHASE %s: %0d operations back to back", test_name, count);
    repeat (count) issue_random(1'b1);
    idle(8);
  endtask

  // leave idle edges between operations
  task automatic spaced(int count);
    $display("PHASE %s: %0d operations spaced out", test_name, count);
    repeat (count) begin
      issue_random(1'b1);
      idle(random_below(9));
    end
    idle(8);
  endtask

  // issue bursts with short and long gaps
  task automatic bursts(int count);
    $display("PHASE %s: %0d bursts", test_name, count);
    repeat (count) begin
      repeat (1 + random_below(8)) issue_random(1'b1);
      idle(random_below(4) == 0 ? 5 + random_below(6) : random_below(3));
    end
    idle(8);
  endtask

  // mix op 3 into other traffic
  task automatic zero_results();
    $display("PHASE %s: op 3 between other operations", test_name);
    repeat (200) begin
      issue_random(1'b1);
      cycle(1'b1, OP_ZERO, random_wide(), random_control(), 1'b1);
      idle(random_below(3));
    end
    idle(8);
  endtask

  // reset phases

  // Reset for `length` edges from edge R, with one operation sampled at
  // R - offset. The style sets the other traffic: 0 operations during reset
  // and at the first edges after it, 1 an operation at every edge, 2 random.
  task automatic reset_episode(int offset, int length, int style);
    int start;
    int release_edge;
    bit valid;
    bit level;
    reset_count++;
    start = 12;
    release_edge = start + length;
    for (int t = 0; t < release_edge + 14; t++) begin
      level = !(t >= start && t < release_edge);
      case (style)
        0: valid = t == start - offset || !level || (t >= release_edge && t < release_edge + 3);
        1: valid = 1'b1;
        default: valid = random_below(2) == 0;
      endcase
      if (t < start - 11) begin
        valid = 1'b0;
      end
      if (valid) begin
        issue_random(level);
      end else begin
        cycle(1'b0, 2'd0, '0, '0, level);
      end
    end
  endtask

  // reset at every offset, length and traffic style
  task automatic reset_sweep();
    int lengths [4] = '{1, 2, 3, 6};
    $display("PHASE %s: resets at every offset from an operation", test_name);
    for (int style = 0; style < 3; style++) begin
      for (int offset = 0; offset < 12; offset++) begin
        for (int l = 0; l < 4; l++) begin
          reset_episode(offset, lengths[l], style);
        end
      end
    end
    idle(8);
  endtask

  // reset at random points of random traffic
  task automatic random_resets(int count);
    int length;
    $display("PHASE %s: %0d resets in random traffic", test_name, count);
    repeat (count) begin
      repeat (4 + random_below(20)) begin
        if (random_below(3) != 0) begin
          issue_random(1'b1);
        end else begin
          idle(1);
        end
      end
      reset_count++;
      length = 1 + random_below(5);
      repeat (length) begin
        if (random_below(2) == 0) begin
          issue_random(1'b0);
        end else begin
          idle_reset(1);
        end
      end
      issue_random(1'b1);
      issue_random(1'b1);
    end
    idle(8);
  endtask

  // main sequence

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $rtoi(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    for (int i = 0; i < RING; i++) begin
      issue_valid[i] = 1'b0;
      reset_low[i] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      checked_count[i] = 0;
    end
    $display("PHASE %s: clk %0.3f ns, seed %0d", test_name, period_ns, seed);
    clock_enable = 1'b1;

    // reset from time 0
    idle_reset(8);
    idle(4);
    $display("PHASE %s: out of reset", test_name);

    case (test_name)
      "traffic": begin
        sweep_maximum();
        back_to_back(3000);
        spaced(1000);
        bursts(400);
        zero_results();
      end
      "reset": begin
        back_to_back(200);
        reset_sweep();
        random_resets(150);
        spaced(200);
      end
      default: fail({"unknown test ", test_name});
    endcase

    idle(20);
    $display("PHASE %s: %0d PERM, %0d REDADD, %0d REDMAX, %0d op 3 checked; %0d dropped by reset, %0d on the clearing edge; %0d held edges, %0d resets, %0d edges",
             test_name, checked_count[0], checked_count[1], checked_count[2], checked_count[3],
             dropped_count, boundary_count, hold_count, reset_count, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
