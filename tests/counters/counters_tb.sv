// Long counter testbench

`timescale 1ns/1ps

module counters_tb;

  localparam int WATCHDOG_EDGES = 24000;
  localparam int AXI_STEP_LIMIT = 50;

  localparam logic [1:0] OKAY = 2'd0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BUNDLES = 12'h010;
  localparam logic [11:0] BANK_STALLS = 12'h014;
  localparam logic [11:0] WRITE_STALLS = 12'h018;
  localparam logic [11:0] HAZARD_STALLS = 12'h01C;
  localparam logic [11:0] MAC_OPS = 12'h020;

  localparam logic [4:0] OP_NOP = 5'h00;
  localparam logic [5:0] LOADED_REGISTER = 6'd9;

  // hazard reads after the CLEAR, in clk edges
  localparam int FIRST_READ = 9000;
  localparam int SECOND_READ = 17000;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;
  bit clock_enable = 1'b0;

  // dut ports
  logic bnd_valid = 1'b0;
  wire bnd_ready;
  logic [1:0] bnd_thread = '0;
  logic [4:0] bnd_op = '0;
  logic [7:0] bnd_imm = '0;
  logic [5:0] bnd_vd = '0;
  logic [5:0] bnd_vs1 = '0;
  logic [5:0] bnd_vs2 = '0;
  logic [5:0] bnd_vs3 = '0;
  logic bnd_ld_en = 1'b0;
  logic [5:0] bnd_ld_vd = '0;
  logic bnd_st_en = 1'b0;
  logic [5:0] bnd_st_vs = '0;
  logic tcm_ld_valid = 1'b0;
  wire tcm_ld_ready;
  logic [511:0] tcm_ld_data = '0;
  wire tcm_st_valid;
  logic tcm_st_ready = 1'b1;
  wire [511:0] tcm_st_data;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [38:0] scan_in = '0;
  wire [38:0] scan_out;

  vpu_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .bnd_valid(bnd_valid),
    .bnd_ready(bnd_ready),
    .bnd_thread(bnd_thread),
    .bnd_op(bnd_op),
    .bnd_imm(bnd_imm),
    .bnd_vd(bnd_vd),
    .bnd_vs1(bnd_vs1),
    .bnd_vs2(bnd_vs2),
    .bnd_vs3(bnd_vs3),
    .bnd_ld_en(bnd_ld_en),
    .bnd_ld_vd(bnd_ld_vd),
    .bnd_st_en(bnd_st_en),
    .bnd_st_vs(bnd_st_vs),
    .tcm_ld_valid(tcm_ld_valid),
    .tcm_ld_ready(tcm_ld_ready),
    .tcm_ld_data(tcm_ld_data),
    .tcm_st_valid(tcm_st_valid),
    .tcm_st_ready(tcm_st_ready),
    .tcm_st_data(tcm_st_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int edge_count = 0;
  int unsigned random_state = 32'h2545_F491;

  // held-store bookkeeping
  bit holding = 1'b0;
  bit store_expected = 1'b0;
  logic [511:0] load_data = '0;
  int store_beats = 0;
  int store_beat_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR counters cycle %0d: %s", edge_count, message);
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random_next();
    end
    return value;
  endfunction

  // aclk rises with every second rising edge of clk
  initial begin : clocks
    wait (clock_enable);
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = ~aclk;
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
      $display("ERROR counters cycle %0d: watchdog expired", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive random values on the bundle and beat inputs while their valid is
  // 0, since the interface reads them only at an accepting edge.
  always @(negedge clk) begin : idle_inputs
    logic [63:0] word;
    if (!bnd_valid) begin
      word = {random_next(), random_next()};
      bnd_thread = word[1:0];
      bnd_op = word[6:2];
      bnd_imm = word[14:7];
      bnd_vd = word[20:15];
      bnd_vs1 = word[26:21];
      bnd_vs2 = word[32:27];
      bnd_vs3 = word[38:33];
      bnd_ld_en = word[39];
      bnd_ld_vd = word[45:40];
      bnd_st_en = word[46];
      bnd_st_vs = word[52:47];
    end
    if (!tcm_ld_valid) begin
      tcm_ld_data = random_wide();
    end
  end

  // check the held state at every clk cycle
  always @(negedge clk) begin : held_state
    if (holding) begin
      if (bnd_ready !== 1'b1) fail("bnd_ready is 0 with the skid buffer empty");
      if (tcm_ld_ready !== 1'b1) fail("tcm_ld_ready is 0 with a queued load that has no data");
      if (tcm_st_valid !== 1'b0) fail("tcm_st_valid is 1 while the store is held");
    end
  end

  // check every store beat
  always @(negedge clk) begin : store_beats_check
    if (tcm_st_valid === 1'b1 && tcm_st_ready) begin
      if (!store_expected || store_beats > 0) begin
        fail("store beat with no store released");
      end else if (tcm_st_data !== load_data) begin
        fail($sformatf("store data %0128h, expected the load beat %0128h", tcm_st_data, load_data));
      end
      store_beats++;
      store_beat_edge = edge_count + 1;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_until_edge(input int target);
    while (edge_count < target) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // The AXI4-Lite side is driven at the falling clk edge in the first half
  // of each aclk cycle, so a handshake seen there takes place two edges on.
  task automatic axi_step();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int act);
    bit address_taken;
    bit data_taken;
    int handshake_edge;
    int steps;

    // offer address and data together
    axi_step();
    s_axil_awaddr = address;
    s_axil_awprot = 3'(random_next());
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    handshake_edge = 0;
    steps = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      if (address_taken || data_taken) handshake_edge = edge_count + 2;
      steps++;
      if (steps > AXI_STEP_LIMIT) begin
        fail($sformatf("write to 0x%03h was not accepted", address));
        break;
      end
      axi_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'(random_next());
    s_axil_wdata = random_next();
    act = handshake_edge + 2;

    // take the response in the cycle after the write
    for (steps = 0; s_axil_bvalid !== 1'b1 && steps < AXI_STEP_LIMIT; steps++) axi_step();
    if (edge_count != act) begin
      fail($sformatf("write to 0x%03h answered in the cycle after edge %0d, expected after edge %0d", address,
                     edge_count, act));
    end
    if (s_axil_bresp !== OKAY) fail($sformatf("write to 0x%03h answered %0d", address, s_axil_bresp));
    s_axil_bready = 1'b1;
    axi_step();
    s_axil_bready = 1'b0;
    if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid stayed 1 after the response was taken");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int act);
    int steps;

    // offer the address
    axi_step();
    s_axil_araddr = address;
    s_axil_arprot = 3'(random_next());
    s_axil_arvalid = 1'b1;
    for (steps = 0; s_axil_arready !== 1'b1 && steps < AXI_STEP_LIMIT; steps++) axi_step();
    act = edge_count + 4;
    axi_step();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(random_next());

    // take the data in the cycle after the read
    for (steps = 0; s_axil_rvalid !== 1'b1 && steps < AXI_STEP_LIMIT; steps++) axi_step();
    if (edge_count != act) begin
      fail($sformatf("read of 0x%03h answered in the cycle after edge %0d, expected after edge %0d", address,
                     edge_count, act));
    end
    if (s_axil_rresp !== OKAY) fail($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    axi_step();
    s_axil_rready = 1'b0;
    if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid stayed 1 after the data was taken");
  endtask

  task automatic read_check(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int act;
    axi_read(address, value, act);
    if (value !== expected) begin
      fail($sformatf("%s read at edge %0d gave %0d (%08h), expected %0d", name, act, value, value, expected));
    end
  endtask

  // A read carried out at edge Y returns the events of edges first_event to Y-1.
  task automatic hazard_check(input int first_event, output logic [31:0] value);
    int act;
    axi_read(HAZARD_STALLS, value, act);
    if (value !== 32'(act - first_event)) begin
      fail($sformatf("HAZARD_STALLS read at edge %0d gave %0d, expected %0d (events from edge %0d)", act, value,
                     act - first_event, first_event));
    end
    $display("counters: HAZARD_STALLS read at edge %0d: %0d", act, value);
  endtask

  // BANK_STALLS, WRITE_STALLS and MAC_OPS stay 0 throughout
  task automatic quiet_counters_check(input logic [31:0] bundles_expected);
    read_check("BUNDLES", BUNDLES, bundles_expected);
    read_check("BANK_STALLS", BANK_STALLS, 32'd0);
    read_check("WRITE_STALLS", WRITE_STALLS, 32'd0);
    read_check("MAC_OPS", MAC_OPS, 32'd0);
  endtask

  // offer one bundle of thread 0 until it is accepted
  task automatic send_bundle(input bit load, input bit store, output int accept);
    int steps;
    @(negedge clk);
    bnd_valid = 1'b1;
    bnd_thread = 2'd0;
    bnd_op = OP_NOP;
    bnd_imm = '0;
    bnd_vd = '0;
    bnd_vs1 = '0;
    bnd_vs2 = '0;
    bnd_vs3 = '0;
    bnd_ld_en = load;
    bnd_ld_vd = LOADED_REGISTER;
    bnd_st_en = store;
    bnd_st_vs = LOADED_REGISTER;
    for (steps = 0; bnd_ready !== 1'b1 && steps < 100; steps++) @(negedge clk);
    accept = edge_count + 1;
    @(negedge clk);
    bnd_valid = 1'b0;
  endtask

  initial begin : main
    logic [31:0] value;
    int load_accept;
    int store_accept;
    int clear_edge;
    int beat_edge;
    int act;
    int steps;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $rtoi(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    $display("counters: clk %0.3f ns, aclk %0.3f ns", period_ns, 2.0 * period_ns);
    s_axil_awaddr = 12'(random_next());
    s_axil_araddr = 12'(random_next());
    s_axil_wdata = random_next();
    clock_enable = 1'b1;

    // release both resets
    repeat (4) axi_step();
    aresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(6);
    $display("counters: out of reset at edge %0d", edge_count);

    // check the idle state
    if (bnd_ready !== 1'b1) fail("bnd_ready is 0 after reset");
    if (tcm_ld_ready !== 1'b0) fail("tcm_ld_ready is 1 with no load queued");
    if (tcm_st_valid !== 1'b0) fail("tcm_st_valid is 1 with no store issued");
    read_check("ID", ID, 32'h4C56_0100);
    read_check("STATUS", STATUS, 32'h0000_0001);
    read_check("HAZARD_STALLS", HAZARD_STALLS, 32'd0);
    quiet_counters_check(32'd0);

    // Hold the load's beat back, so the store of the same register is held
    // for read after write in every cycle from its first in issue.
    $display("counters: load and store of v%0d, load beat withheld", LOADED_REGISTER);
    send_bundle(1'b1, 1'b0, load_accept);
    send_bundle(1'b0, 1'b1, store_accept);
    $display("counters: load accepted at edge %0d, store at edge %0d", load_accept, store_accept);
    cycles(4);
    holding = 1'b1;
    cycles(16);

    // check the queue and the counters before the clear
    read_check("STATUS", STATUS, 32'h0000_0100);
    hazard_check(store_accept + 1, value);
    quiet_counters_check(32'd1);

    // clear the counters
    axi_write(CTRL, 32'h2, clear_edge);
    $display("counters: CLEAR carried out at edge %0d", clear_edge);
    read_check("CTRL", CTRL, 32'h0);
    hazard_check(clear_edge + 1, value);
    quiet_counters_check(32'd0);

    // read past bit 13 of the count
    wait_until_edge(clear_edge + FIRST_READ);
    hazard_check(clear_edge + 1, value);
    if (value < 32'h2000) fail("HAZARD_STALLS has not passed bit 13");
    quiet_counters_check(32'd0);

    // read past bit 14 of the count
    wait_until_edge(clear_edge + SECOND_READ);
    hazard_check(clear_edge + 1, value);
    if (value < 32'h4000) fail("HAZARD_STALLS has not passed bit 14");
    quiet_counters_check(32'd0);
    read_check("STATUS", STATUS, 32'h0000_0100);

    // release the load beat
    $display("counters: load beat released");
    holding = 1'b0;
    @(negedge clk);
    load_data = random_wide();
    tcm_ld_data = load_data;
    tcm_ld_valid = 1'b1;
    for (steps = 0; tcm_ld_ready !== 1'b1 && steps < 100; steps++) @(negedge clk);
    beat_edge = edge_count + 1;
    store_expected = 1'b1;
    @(negedge clk);
    tcm_ld_valid = 1'b0;
    $display("counters: load beat accepted at edge %0d", beat_edge);

    // The load is written at beat + 3 and leaves the queue at the end of
    // cycle beat + 1, so the store issues in cycle beat + 2 and its beat
    // leaves five edges later.
    for (steps = 0; store_beats == 0 && steps < 100; steps++) cycles(1);
    if (store_beats != 1) begin
      fail("the store beat did not leave");
    end else begin
      $display("counters: store beat left at edge %0d", store_beat_edge);
      if (store_beat_edge != beat_edge + 7) begin
        fail($sformatf("store beat left at edge %0d, expected %0d", store_beat_edge, beat_edge + 7));
      end
    end

    // check the final counts when idle
    cycles(10);
    read_check("STATUS", STATUS, 32'h0000_0001);
    read_check("HAZARD_STALLS", HAZARD_STALLS, 32'(beat_edge + 1 - clear_edge));
    quiet_counters_check(32'd1);
    if (store_beats != 1) fail($sformatf("%0d store beats, expected 1", store_beats));

    cycles(4);
    $display("counters: done at edge %0d with %0d errors", edge_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
