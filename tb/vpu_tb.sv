// Lherzolite-VPU top-level testbench

`timescale 1ns/1ps

module vpu_tb;

  // MULTS_PER_LANE from the RTL configuration
  `include "vpu_config.vh"

  // cycles from issue to the write edge of a DOT
  localparam int DOT_OFFSET = MULTS_PER_LANE == 8 ? 8 : 7;

  localparam int INIT_COUNT = 256;
  localparam int BUNDLE_DEPTH = 4096;
  localparam int LOAD_DEPTH = 1280;
  localparam int STORE_DEPTH = 1024;
  localparam int SEGMENT_DEPTH = 32;
  localparam int LOG_DEPTH = 8192;
  localparam int WATCHDOG_EDGES = 60000;
  localparam int NEVER = 32'h7fffffff;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BUNDLES = 12'h010;
  localparam logic [11:0] SCRATCH = 12'h030;

  localparam logic [4:0] OP_DOT = 5'h10;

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

  // test files
  logic [63:0] bundle_memory [0:BUNDLE_DEPTH-1];
  logic [511:0] load_memory [0:LOAD_DEPTH-1];
  logic [511:0] store_memory [0:STORE_DEPTH-1];
  logic [351:0] segment_memory [0:SEGMENT_DEPTH-1];

  string test_name = "workload";
  string stepping = "A0";
  int seed = 1;
  int errors = 0;
  int edge_count = 0;
  int unsigned random_state = 32'h1234_5678;

  // segment being run
  bit segment_active = 1'b0;
  int segment_number = 0;
  int bundle_first = 0;
  int bundle_next = 0;
  int bundle_end = 0;
  int load_first = 0;
  int load_count = 0;
  int store_first = 0;
  int store_count = 0;
  logic [63:0] store_undefined = '0;
  int front_mode = 0;
  int load_mode = 0;
  int store_mode = 0;
  int mode_parameter = 0;

  // handshake bookkeeping of the segment
  int loads_accepted = 0;
  int beats_taken = 0;
  int stores_accepted = 0;
  int store_beats = 0;
  int accept_edge [0:BUNDLE_DEPTH-1];
  int load_accept_edge [0:BUNDLE_DEPTH-1];
  int store_bundle [0:STORE_DEPTH-1];
  int store_beat_edge [0:STORE_DEPTH-1];
  bit ready_log [0:LOG_DEPTH-1];
  int repeats_done = 0;
  bit load_hold = 1'b0;
  bit store_stalled = 1'b0;
  logic [511:0] store_stalled_data = '0;

  // clk-domain reset bookkeeping
  bit reset_request = 1'b1;
  int reset_edge = 1;
  int release_edge = NEVER;
  bit valid_at_reset = 1'b0;
  bit load_valid_at_reset = 1'b0;
  bit aresetn_sampled = 1'b0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d: %s", test_name, edge_count, message);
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

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // clocks: aclk rises with every second rising edge of clk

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

  always @(posedge aclk) begin
    aresetn_sampled <= aresetn;
  end

  // watchdog
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_EDGES) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // clk-domain traffic: bundles, load beats and store beats, driven and checked at the falling edge

  always @(negedge clk) begin : traffic
    int k;
    bit quiet;
    bit due;
    bit bundle_handshake;
    bit load_handshake;
    bit store_handshake;
    logic [63:0] word;
    k = edge_count;

    // apply a reset request to the next rising edge
    if (reset_request && rst_n) begin
      rst_n = 1'b0;
      reset_edge = k + 1;
      release_edge = NEVER;
    end else if (!reset_request && !rst_n) begin
      rst_n = 1'b1;
      release_edge = k + 1;
    end

    // outputs stay low from the cycle after edge R to the cycle after edge E+1
    quiet = (k >= reset_edge) && (k <= release_edge + 1);
    if (quiet && k >= 1) begin
      if (bnd_ready !== 1'b0) fail("bnd_ready is 1 during reset");
      if (tcm_ld_ready !== 1'b0) fail("tcm_ld_ready is 1 during reset");
      if (tcm_st_valid !== 1'b0) fail("tcm_st_valid is 1 during reset");
    end
    ready_log[k % LOG_DEPTH] = bnd_ready;

    // store beats
    case (store_mode)
      0: tcm_st_ready = 1'b1;
      1: tcm_st_ready = chance(mode_parameter);
      2: tcm_st_ready = 1'b0;
      default: tcm_st_ready = k[0];
    endcase
    if (!quiet) begin
      if (tcm_st_valid === 1'b1 && store_beats >= stores_accepted) begin
        fail("tcm_st_valid is 1 with no store outstanding");
      end
      if (store_stalled) begin
        if (tcm_st_valid !== 1'b1) fail("tcm_st_valid fell before the beat was taken");
        if (tcm_st_data !== store_stalled_data) fail("tcm_st_data changed while tcm_st_ready was 0");
      end
    end
    store_handshake = tcm_st_valid === 1'b1 && tcm_st_ready && rst_n && !quiet;
    if (store_handshake) begin
      if (store_beats >= store_count) begin
        fail($sformatf("store beat %0d of segment %0d was not expected", store_beats, segment_number));
      end else begin
        if (tcm_st_data !== store_memory[store_first + store_beats] &&
            !(store_beats < 64 && store_undefined[store_beats % 64])) begin
          fail($sformatf("segment %0d store %0d (bundle %0d) data %0128h, expected %0128h", segment_number,
                         store_beats, store_bundle[store_beats] - bundle_first, tcm_st_data,
                         store_memory[store_first + store_beats]));
        end
        store_beat_edge[store_beats] = k + 1;
      end
      store_beats++;
    end
    store_stalled = tcm_st_valid === 1'b1 && !tcm_st_ready && rst_n && !quiet;
    store_stalled_data = tcm_st_data;

    // load beats in bundle order
    if (!quiet && tcm_ld_ready === 1'b1 && beats_taken >= loads_accepted) begin
      fail("tcm_ld_ready is 1 with no load waiting for data");
    end
    due = beats_taken < loads_accepted;
    tcm_ld_valid = 1'b0;
    if (segment_active) begin
      case (load_mode)
        0: tcm_ld_valid = due;
        1: tcm_ld_valid = load_hold || (due && chance(mode_parameter));
        2: tcm_ld_valid = 1'b0;
        3: tcm_ld_valid = due && (k + 1 - load_accept_edge[beats_taken] >= mode_parameter);
        default: tcm_ld_valid = beats_taken < load_count;
      endcase
    end
    tcm_ld_data = tcm_ld_valid ? load_memory[load_first + beats_taken] : random_wide();
    load_handshake = tcm_ld_valid && tcm_ld_ready === 1'b1 && rst_n;
    if (load_handshake) begin
      beats_taken++;
    end
    load_hold = tcm_ld_valid && !load_handshake;

    // bundles in order
    bnd_valid = 1'b0;
    if (segment_active && bundle_next < bundle_end) begin
      bnd_valid = front_mode == 0 ? 1'b1 : chance(mode_parameter);
    end
    word = bnd_valid ? bundle_memory[bundle_next] : {random_next(), random_next()};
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
    bundle_handshake = bnd_valid && bnd_ready === 1'b1 && rst_n;
    if (bundle_handshake) begin
      accept_edge[bundle_next] = k + 1;
      if (bnd_ld_en) begin
        load_accept_edge[loads_accepted] = k + 1;
        loads_accepted++;
      end
      if (bnd_st_en) begin
        store_bundle[stores_accepted] = bundle_next;
        stores_accepted++;
      end

      // bits 63:56 repeat a bundle that has no effect
      if (repeats_done < int'(word[63:56])) begin
        repeats_done++;
      end else begin
        repeats_done = 0;
        bundle_next++;
      end
    end

    // the edge that samples rst_n low discards its handshakes and drops the segment
    if (!rst_n && reset_edge == k + 1) begin
      valid_at_reset = bnd_valid;
      load_valid_at_reset = tcm_ld_valid;
      segment_active = 1'b0;
    end
  end

  // AXI4-Lite readies and responses while aresetn is sampled low
  always @(negedge clk) begin
    if (aclk && !aresetn_sampled && edge_count >= 1) begin
      if (s_axil_awready !== 1'b0) fail("s_axil_awready is 1 during aresetn");
      if (s_axil_wready !== 1'b0) fail("s_axil_wready is 1 during aresetn");
      if (s_axil_arready !== 1'b0) fail("s_axil_arready is 1 during aresetn");
      if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid is 1 during aresetn");
      if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid is 1 during aresetn");
    end
  end

  // timing tasks

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // the AXI4-Lite side is driven at the falling clk edge inside the first half of each aclk cycle
  task automatic axi_sample();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic axi_idle_drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = random_next();
    s_axil_wdata = random_next();
    s_axil_wstrb = random_next();
    s_axil_araddr = random_next();
    s_axil_awprot = random_next();
    s_axil_arprot = random_next();
  endtask

  // one write and one read, either of which may be skipped, each checked against the
  // interface timing: bvalid and rvalid rise in the cycle after the edge that acts
  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input int address_delay, input int data_delay,
                            input int response_delay, input bit do_read, input logic [11:0] read_address,
                            input int read_delay, output logic [1:0] write_response, output int write_edge,
                            output logic [31:0] read_data, output logic [1:0] read_response,
                            output int read_edge);
    int write_phase;
    int read_phase;
    int step;
    int address_edge;
    int data_edge;
    int write_wait;
    int read_wait;
    bit address_done;
    bit data_done;
    logic [1:0] held_response;
    write_phase = do_write ? 0 : 3;
    read_phase = do_read ? 0 : 3;
    address_done = 1'b0;
    data_done = 1'b0;
    address_edge = 0;
    data_edge = 0;
    write_edge = NEVER;
    read_edge = NEVER;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    held_response = '0;
    write_wait = 0;
    read_wait = 0;
    step = 0;
    axi_sample();
    while (write_phase != 3 || read_phase != 3) begin
      if (step > 400) begin
        fail($sformatf("AXI4-Lite access to 0x%03h/0x%03h did not complete", write_address, read_address));
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        axi_idle_drive();
        return;
      end

      // write address and data
      if (write_phase == 0) begin
        s_axil_awvalid = !address_done && step >= address_delay;
        s_axil_awaddr = s_axil_awvalid ? write_address : 12'(random_next());
        s_axil_wvalid = !data_done && step >= data_delay;
        s_axil_wdata = s_axil_wvalid ? write_data : random_next();
        s_axil_wstrb = s_axil_wvalid ? strobe : 4'(random_next());
        if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid is 1 before the write");
        if (s_axil_awvalid && s_axil_awready === 1'b1 && aresetn) begin
          address_done = 1'b1;
          address_edge = edge_count + 2;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1 && aresetn) begin
          data_done = 1'b1;
          data_edge = edge_count + 2;
        end
        if (address_done && data_done) begin
          write_edge = (address_edge > data_edge ? address_edge : data_edge) + 2;
          write_phase = 1;
        end
      end else if (write_phase == 1) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (edge_count < write_edge) begin
          if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid rose before the write was carried out");
        end else begin
          if (s_axil_bvalid !== 1'b1) begin
            fail($sformatf("s_axil_bvalid is not 1 in the cycle after the write to 0x%03h", write_address));
          end
          if (s_axil_bvalid === 1'b1) begin
            write_response = s_axil_bresp;
            held_response = s_axil_bresp;
            write_phase = 2;
          end
        end
      end
      if (write_phase == 2) begin
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_response) begin
          fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
        end
        s_axil_bready = write_wait >= response_delay;
        write_wait++;
        if (s_axil_bready) write_phase = 4;
      end else if (write_phase == 4) begin
        s_axil_bready = 1'b0;
        if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid stayed 1 after the response was taken");
        write_phase = 3;
      end

      // read address and data
      if (read_phase == 0) begin
        s_axil_arvalid = step >= read_delay;
        s_axil_araddr = s_axil_arvalid ? read_address : 12'(random_next());
        if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid is 1 before the read");
        if (s_axil_arvalid && s_axil_arready === 1'b1 && aresetn) begin
          read_edge = edge_count + 4;
          read_phase = 1;
        end
      end else if (read_phase == 1) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'(random_next());
        if (edge_count < read_edge) begin
          if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid rose before the register was read");
        end else begin
          if (s_axil_rvalid !== 1'b1) begin
            fail($sformatf("s_axil_rvalid is not 1 in the cycle after the read of 0x%03h", read_address));
          end
          if (s_axil_rvalid === 1'b1) begin
            read_response = s_axil_rresp;
            read_data = s_axil_rdata;
            held_response = s_axil_rresp;
            read_phase = 2;
          end
        end
      end
      if (read_phase == 2) begin
        if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== read_response || s_axil_rdata !== read_data) begin
          fail("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before s_axil_rready");
        end
        s_axil_rready = read_wait >= read_delay;
        read_wait++;
        if (s_axil_rready) read_phase = 4;
      end else if (read_phase == 4) begin
        s_axil_rready = 1'b0;
        if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid stayed 1 after the data was taken");
        read_phase = 3;
      end

      if (write_phase != 3 || read_phase != 3) begin
        axi_sample();
      end
      step++;
    end
    axi_idle_drive();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int act);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    int unused_edge;
    axi_access(1'b1, address, data, strobe, random_next() % 2, random_next() % 2, random_next() % 2, 1'b0, 12'h0, 0,
               response, act, unused_data, unused_response, unused_edge);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int act);
    logic [1:0] unused_response;
    int unused_edge;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, random_next() % 2, unused_response, unused_edge,
               data, response, act);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected);
    logic [1:0] response;
    int act;
    axi_write(address, data, strobe, response, act);
    if (response !== expected) begin
      fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  // a read presented at the next aclk cycle without delay
  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output int act);
    logic [1:0] unused_response;
    int unused_edge;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, 0, unused_response, unused_edge, data, response, act);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0] response;
    int act;
    axi_read(address, data, response, act);
    if (response !== response_expected) begin
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, response_expected));
    end
    if (data !== expected) begin
      fail($sformatf("read of 0x%03h returned %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int act;
    axi_read(address, data, response, act);
    if (response !== OKAY) fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    for (int i = 0; i < 5; i++) begin
      read_value(BUNDLES + 12'(4 * i), values[i]);
    end
  endtask

  // segments

  function automatic logic [31:0] segment_counter(input int number, input int index);
    return segment_memory[number][128 + 32 * index +: 32];
  endfunction

  task automatic start_segment(input int number);
    logic [351:0] word;
    word = segment_memory[number];
    segment_number = number;
    bundle_first = word[15:0];
    bundle_next = word[15:0];
    bundle_end = word[15:0] + word[31:16];
    load_first = word[47:32];
    load_count = word[63:48];
    store_first = word[79:64];
    store_count = word[95:80];
    front_mode = word[105:104];
    load_mode = word[108:106];
    store_mode = word[111:109];
    mode_parameter = word[119:112];
    store_undefined = word[351:288];
    loads_accepted = 0;
    beats_taken = 0;
    stores_accepted = 0;
    store_beats = 0;
    load_hold = 1'b0;
    repeats_done = 0;
    segment_active = 1'b1;
  endtask

  task automatic wait_segment(input int limit);
    int waited;
    waited = 0;
    while (bundle_next < bundle_end || beats_taken < load_count || store_beats < store_count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("segment %0d stalled: bundles %0d of %0d, load beats %0d of %0d, store beats %0d of %0d",
                       segment_number, bundle_next - bundle_first, bundle_end - bundle_first, beats_taken,
                       load_count, store_beats, store_count));
        break;
      end
    end
    segment_active = 1'b0;
    store_mode = 0;
  endtask

  // IDLE with both depths zero reads exactly 1
  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_value(STATUS, status);
      if (status[0]) break;
    end
    if (status !== 32'h0000_0001) fail($sformatf("STATUS reads %08h when idle, expected 00000001", status));
    cycles(2);
    if (tcm_st_valid !== 1'b0) fail("tcm_st_valid is 1 when idle");
    if (tcm_ld_ready !== 1'b0) fail("tcm_ld_ready is 1 when idle");
  endtask

  task automatic check_counters(input int number, input logic [31:0] opening [5], input logic [31:0] closing [5]);
    string names [5];
    logic [7:0] mask;
    names = '{"BUNDLES", "BANK_STALLS", "WRITE_STALLS", "HAZARD_STALLS", "MAC_OPS"};
    mask = segment_memory[number][103:96];
    for (int i = 0; i < 5; i++) begin
      if (mask[i] && closing[i] - opening[i] !== segment_counter(number, i)) begin
        fail($sformatf("segment %0d %s counted %0d, expected %0d", number, names[i], closing[i] - opening[i],
                       segment_counter(number, i)));
      end
    end
    $display("  segment %0d counters %0d/%0d/%0d/%0d/%0d", number, closing[0] - opening[0], closing[1] - opening[1],
             closing[2] - opening[2], closing[3] - opening[3], closing[4] - opening[4]);
  endtask

  task automatic check_start();
    if (bnd_ready !== 1'b1) fail("bnd_ready is not 1 while the VPU is idle");
    if (tcm_ld_ready !== 1'b0) fail("tcm_ld_ready is 1 while the VPU is idle");
    if (tcm_st_valid !== 1'b0) fail("tcm_st_valid is 1 while the VPU is idle");
  endtask

  task automatic run_segment(input int number);
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    $display("PHASE %s: segment %0d, %0d bundles", test_name, number, segment_counter(number, 0));
    read_counters(opening);
    cycles(1);
    check_start();
    start_segment(number);
    wait_segment(20000);
    wait_idle();
    read_counters(closing);
    check_counters(number, opening, closing);
  endtask

  task automatic run_all_segments();
    int count;
    count = 0;
    while (count < SEGMENT_DEPTH && segment_memory[count][31:16] != 0) count++;
    for (int number = 0; number < count; number++) begin
      run_segment(number);
    end
  endtask

  // The cases hold bundles only for bank conflicts, and the front end offers a bundle at
  // every edge, so each cycle held in issue shows as an edge without an acceptance.
  task automatic run_bank_segments();
    int count;
    int held;
    count = 0;
    while (count < SEGMENT_DEPTH && segment_memory[count][31:16] != 0) count++;
    run_segment(0);
    for (int number = 1; number < count; number++) begin
      run_segment(number);
      held = accept_edge[bundle_end - 1] - accept_edge[bundle_first] - int'(segment_counter(number, 0)) + 1;
      if (held != int'(segment_counter(number, 1))) begin
        fail($sformatf("segment %0d held %0d cycles in issue, expected %0d", number, held, segment_counter(number, 1)));
      end
      $display("  segment %0d held %0d cycles in issue", number, held);
    end
  endtask

  task automatic load_case(input string name);
    string path;
    string expected;
    for (int i = 0; i < SEGMENT_DEPTH; i++) segment_memory[i] = '0;
    $readmemh("tests/cases/init_bundles.hex", bundle_memory, 0);
    $readmemh("tests/cases/init_loads.hex", load_memory, 0);
    path = {"tests/cases/", name, "_bundles.hex"};
    $readmemh(path, bundle_memory, INIT_COUNT);
    path = {"tests/cases/", name, "_loads.hex"};
    $readmemh(path, load_memory, INIT_COUNT);

    // both steppings run the same bundles and loads, and B0's stores and counters carry a prefix
    expected = stepping == "B0" ? {"tests/cases/b0_", name} : {"tests/cases/", name};
    path = {expected, "_stores.hex"};
    $readmemh(path, store_memory, 0);
    path = {expected, "_segments.hex"};
    $readmemh(path, segment_memory, 0);
    if (int'(segment_memory[0][127:120]) != MULTS_PER_LANE) begin
      fail($sformatf("%s cases were generated for %0d multipliers a lane, the RTL has %0d", name,
                     segment_memory[0][127:120], MULTS_PER_LANE));
    end

    // the initial registers' segment carries the stepping, 0 for A0 and 1 for B0
    if (stepping != "A0" && stepping != "B0") fail({"unknown stepping ", stepping});
    if (segment_memory[0][119:112] != (stepping == "B0" ? 8'd1 : 8'd0)) begin
      fail($sformatf("%s cases expect stepping %0d, the bench was given %s", name, segment_memory[0][119:112],
                     stepping));
    end
  endtask

  // resets

  task automatic clk_reset(input int length);
    @(posedge clk);
    #(period_ns / 4.0);
    reset_request = 1'b1;
    cycles(length);
    reset_request = 1'b0;
  endtask

  task automatic axi_reset(input int length);
    axi_sample();
    aresetn = 1'b0;
    repeat (length) axi_sample();
    aresetn = 1'b1;
  endtask

  // tests

  task automatic test_workload();
    int first;
    int last;
    int dots;
    int span;
    int write_edge;
    real macs;
    real utilization;
    run_segment(0);
    run_segment(1);

    // The front end offers a kernel bundle at every edge, so a bundle held in issue shows as a
    // missing acceptance. The kernel ends with stores, which would show a held last DOT.
    for (int i = bundle_first + 1; i < bundle_end; i++) begin
      if (accept_edge[i] != accept_edge[i - 1] + 1) begin
        fail($sformatf("kernel bundle %0d accepted at edge %0d, %0d edges after the one before", i - bundle_first,
                       accept_edge[i], accept_edge[i] - accept_edge[i - 1]));
      end
    end

    first = accept_edge[bundle_first];
    last = first;
    dots = 0;
    for (int i = bundle_first; i < bundle_end; i++) begin
      if (bundle_memory[i][6:2] == OP_DOT) begin
        dots++;
        last = accept_edge[i];
      end
    end

    // The window runs from the edge that accepts the first kernel bundle to the write edge of
    // the last DOT, which is DOT_OFFSET + 1 edges after its acceptance when it is not held.
    // Each DOT bundle is 64 INT8 MACs, and the peak is 4 lanes of MULTS_PER_LANE.
    write_edge = last + DOT_OFFSET + 1;
    span = write_edge - first;
    macs = 64.0 * dots / span;
    utilization = 100.0 * macs / (4.0 * MULTS_PER_LANE);
    $display("  %0d DOT bundles from edge %0d to the last write at edge %0d, %0d multipliers a lane", dots, first,
             write_edge, MULTS_PER_LANE);
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE mac_utilization_pct %0.2f", utilization);
    $display("FIGURE kernel_start_ns %0.3f", (first - 1) * period_ns + low_ns);
    $display("FIGURE kernel_end_ns %0.3f", (write_edge - 1) * period_ns + low_ns);
  endtask

  // every bundle loads and stores: eight stores use every credit while both channels are held
  task automatic credits_phase(input int number, input bit stores_first);
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [31:0] value;
    $display("PHASE %s: credits with both TCM channels held, %s released first", test_name,
             stores_first ? "tcm_st_ready" : "tcm_ld_valid");
    read_counters(opening);
    check_start();
    start_segment(number);
    cycles(60);
    read_value(STATUS, value);
    if (value !== 32'h0008_0800) fail($sformatf("STATUS reads %08h with both channels held, expected 00080800", value));
    read_value(BUNDLES, value);
    if (value - opening[0] !== 8) begin
      fail($sformatf("%0d bundles issued with the store credits used up, expected 8", value - opening[0]));
    end
    if (stores_first) begin
      store_mode = 0;
      cycles(60);
      read_value(STATUS, value);
      if (value !== 32'h0000_1000) begin
        fail($sformatf("STATUS reads %08h with the load queue full, expected 00001000", value));
      end
      read_value(BUNDLES, value);
      if (value - opening[0] !== 16) begin
        fail($sformatf("%0d bundles issued with the load queue full, expected 16", value - opening[0]));
      end
      load_mode = 0;
    end else begin
      load_mode = 0;
      cycles(60);
      read_value(STATUS, value);
      if (value !== 32'h0008_0000) begin
        fail($sformatf("STATUS reads %08h with the loads answered, expected 00080000", value));
      end
      read_value(BUNDLES, value);
      if (value - opening[0] !== 8) begin
        fail($sformatf("%0d bundles issued with the store credits still used up, expected 8", value - opening[0]));
      end
      store_mode = 0;
    end
    wait_segment(5000);
    wait_idle();
    read_counters(closing);
    check_counters(number, opening, closing);
  endtask

  task automatic test_loadstore();
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [31:0] value;
    run_segment(0);
    credits_phase(1, 1'b1);
    credits_phase(2, 1'b0);

    // one store a cycle: every beat leaves six edges after its bundle was accepted
    run_segment(3);
    for (int i = 0; i < store_count; i++) begin
      if (store_beat_edge[i] - accept_edge[store_bundle[i]] != 6) begin
        fail($sformatf("store %0d left %0d edges after acceptance, expected 6", i,
                       store_beat_edge[i] - accept_edge[store_bundle[i]]));
      end
    end
    for (int number = 4; number < 11; number++) run_segment(number);

    // the load queue holds 16 loads
    $display("PHASE %s: load queue full with tcm_ld_valid held off", test_name);
    read_counters(opening);
    check_start();
    start_segment(11);
    cycles(60);
    read_value(STATUS, value);
    if (value !== 32'h0000_1000) fail($sformatf("STATUS reads %08h with 16 loads queued, expected 00001000", value));
    read_value(BUNDLES, value);
    if (value - opening[0] !== 16) begin
      fail($sformatf("%0d bundles issued with the load queue full, expected 16", value - opening[0]));
    end
    load_mode = 0;
    wait_segment(5000);
    wait_idle();
    read_counters(closing);
    check_counters(11, opening, closing);

    // load priority under a write to the load's bank at every edge
    for (int number = 12; number < SEGMENT_DEPTH && segment_memory[number][31:16] != 0; number++) begin
      run_segment(number);
    end
  endtask

  task automatic test_axil();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] merged;
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int hold_edge;
    int release_edge_axi;
    int accepted;
    logic [11:0] unmapped [10];

    $display("PHASE %s: reset values and identifier", test_name);
    read_check(ID, 32'h4C56_0100, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    read_check(SCRATCH, 32'h0, OKAY);
    read_check(STATUS, 32'h1, OKAY);
    for (int i = 0; i < 5; i++) read_check(BUNDLES + 12'(4 * i), 32'h0, OKAY);
    run_segment(0);
    read_check(BUNDLES, 32'd256, OKAY);

    $display("PHASE %s: SCRATCH with byte strobes", test_name);
    write_check(SCRATCH, 32'hA5A5_5A5A, 4'hF, OKAY);
    read_check(SCRATCH, 32'hA5A5_5A5A, OKAY);
    scratch = 32'hA5A5_5A5A;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = random_next();
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) scratch[8*b +: 8] = value[8*b +: 8];
      end
      write_check(SCRATCH, value, 4'(strobe), OKAY);
      read_check(SCRATCH, scratch, OKAY);
    end
    read_check(SCRATCH | 12'h1, scratch, OKAY);
    read_check(SCRATCH | 12'h2, scratch, OKAY);
    write_check(SCRATCH | 12'h3, 32'h0102_0304, 4'hF, OKAY);
    read_check(SCRATCH, 32'h0102_0304, OKAY);
    read_check(ID | 12'h3, 32'h4C56_0100, OKAY);

    $display("PHASE %s: read-only registers and unmapped offsets", test_name);
    write_check(ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(ID, 32'h4C56_0100, OKAY);
    write_check(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(STATUS, 32'h1, OKAY);
    for (int i = 0; i < 5; i++) begin
      read_counters(opening);
      write_check(BUNDLES + 12'(4 * i), 32'h1234_5678, 4'hF, OKAY);
      read_counters(closing);
      if (closing[i] !== opening[i]) fail($sformatf("a write changed the counter at 0x%03h", BUNDLES + 12'(4 * i)));
    end
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h804, 12'hFFC};
    for (int i = 0; i < 10; i++) begin
      read_check(unmapped[i], 32'h0, DECERR);
      write_check(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    read_check(SCRATCH, 32'h0102_0304, OKAY);
    read_check(CTRL, 32'h0, OKAY);

    $display("PHASE %s: CTRL bits and CLEAR", test_name);
    write_check(CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    write_check(CTRL, 32'h1, 4'h0, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    write_check(CTRL, 32'h1, 4'h1, OKAY);
    read_check(CTRL, 32'h1, OKAY);
    write_check(CTRL, 32'h0, 4'hF, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    run_segment(1);
    write_check(CTRL, 32'h2, 4'hF, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    for (int i = 0; i < 5; i++) read_check(BUNDLES + 12'(4 * i), 32'h0, OKAY);
    run_segment(1);
    for (int i = 0; i < 5; i++) read_check(BUNDLES + 12'(4 * i), segment_counter(1, i), OKAY);

    $display("PHASE %s: address and data channels in either order, slow responses", test_name);
    for (int order = 0; order < 6; order++) begin
      value = random_next();
      axi_access(1'b1, SCRATCH, value, 4'hF, order % 3, (order + 1) % 3, order, 1'b0, 12'h0, 0,
                 write_response, write_edge, merged, read_response, read_edge);
      if (write_response !== OKAY) fail("SCRATCH write answered an error");
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 0, 1'b1, SCRATCH, order, write_response, write_edge, merged,
                 read_response, read_edge);
      if (merged !== value || read_response !== OKAY) fail("SCRATCH read back wrong");
    end

    $display("PHASE %s: a write and a read of one register at one edge", test_name);
    scratch = merged;
    for (int offset = 0; offset < 4; offset++) begin
      value = random_next();
      axi_access(1'b1, SCRATCH, value, 4'hF, offset == 2, offset == 3, 0, 1'b1, SCRATCH, offset == 1 || offset == 3,
                 write_response, write_edge, merged, read_response, read_edge);
      if (read_edge <= write_edge) begin
        if (merged !== scratch) fail($sformatf("read acting at edge %0d with the write at %0d returned %08h, expected %08h",
                                                read_edge, write_edge, merged, scratch));
      end else if (merged !== value) begin
        fail($sformatf("read acting at edge %0d after the write at %0d returned %08h, expected %08h", read_edge,
                       write_edge, merged, value));
      end
      if (offset == 0 && read_edge != write_edge) begin
        $display("  note: write and read acted at edges %0d and %0d", write_edge, read_edge);
      end
      scratch = value;
    end

    $display("PHASE %s: one write and one read at a time", test_name);
    axi_overlap_check();
    read_check(SCRATCH, 32'h3333_4444, OKAY);

    $display("PHASE %s: CTRL.HOLD stops acceptance", test_name);
    read_counters(opening);
    check_start();
    start_segment(2);
    while (bundle_next < bundle_first + 20) cycles(1);
    axi_write(CTRL, 32'h1, 4'hF, write_response, hold_edge);
    cycles(40);
    accepted = bundle_next;
    for (int i = bundle_first; i < bundle_next; i++) begin
      if (accept_edge[i] >= hold_edge + 2) fail($sformatf("bundle accepted at edge %0d with HOLD written at %0d",
                                                          accept_edge[i], hold_edge));
    end
    for (int k = hold_edge + 1; k < edge_count; k++) begin
      if (ready_log[k % LOG_DEPTH]) fail($sformatf("bnd_ready is 1 in the cycle after edge %0d under HOLD", k));
    end
    read_check(STATUS, 32'h1, OKAY);
    read_value(BUNDLES, value);
    if (value - opening[0] != accepted - bundle_first) begin
      fail($sformatf("%0d bundles issued under HOLD, %0d accepted", value - opening[0], accepted - bundle_first));
    end
    axi_write(CTRL, 32'h0, 4'hF, write_response, release_edge_axi);
    cycles(4);
    if (!ready_log[(release_edge_axi + 1) % LOG_DEPTH]) begin
      fail($sformatf("bnd_ready is 0 in the cycle after edge %0d with HOLD cleared at %0d", release_edge_axi + 1,
                     release_edge_axi));
    end
    wait_segment(5000);
    wait_idle();
    read_counters(closing);
    check_counters(2, opening, closing);

    $display("PHASE %s: IDLE and depths in STATUS", test_name);
    check_start();
    start_segment(3);
    cycles(40);
    read_check(STATUS, 32'h0003_0600, OKAY);

    // the held store counts HAZARD_STALLS at every edge, so a CLEAR acting at
    // edge X leaves a read acting at edge Y the events of edges X+1 to Y-1
    $display("PHASE %s: CLEAR loses only the event at its own edge", test_name);
    for (int gap = 0; gap < 3; gap++) begin
      axi_write(CTRL, 32'h2, 4'hF, write_response, write_edge);
      repeat (gap) axi_sample();
      axi_read_now(BUNDLES + 12'h00C, value, read_response, read_edge);
      if (read_response !== OKAY || value !== 32'(read_edge - write_edge - 1)) begin
        fail($sformatf("HAZARD_STALLS read at edge %0d after CLEAR at edge %0d gave %0d, expected %0d", read_edge,
                       write_edge, value, read_edge - write_edge - 1));
      end
    end
    store_mode = 0;
    cycles(20);
    read_check(STATUS, 32'h0000_0600, OKAY);
    load_mode = 0;
    wait_segment(2000);
    wait_idle();
  endtask

  // a second write or read waits until the first response has been taken
  task automatic axi_overlap_check();
    int address_count;
    int data_count;
    int read_count;
    int response_count;
    int data_returned;
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    bit response_handshake;
    bit data_return;
    address_count = 0;
    data_count = 0;
    read_count = 0;
    response_count = 0;
    data_returned = 0;
    axi_sample();
    for (int step = 0; step < 60 && (response_count < 2 || data_returned < 2); step++) begin
      s_axil_awvalid = address_count < 2;
      s_axil_awaddr = SCRATCH;
      s_axil_wvalid = data_count < 2;
      s_axil_wdata = data_count == 0 ? 32'h1111_2222 : 32'h3333_4444;
      s_axil_wstrb = 4'hF;
      s_axil_arvalid = read_count < 2;
      s_axil_araddr = read_count == 0 ? ID : SCRATCH;
      s_axil_bready = step >= 10;
      s_axil_rready = step >= 10;
      if (step == 9) begin
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== OKAY) fail("no OKAY write response while s_axil_bready is 0");
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h4C56_0100 || s_axil_rresp !== OKAY) begin
          fail("ID read not answered while s_axil_rready is 0");
        end
      end
      address_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
      data_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
      read_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
      response_handshake = s_axil_bvalid === 1'b1 && s_axil_bready;
      data_return = s_axil_rvalid === 1'b1 && s_axil_rready;
      if (response_handshake) response_count++;
      if (data_return) data_returned++;
      if (address_handshake) begin
        address_count++;
        if (address_count == 2 && response_count == 0) fail("second write address accepted before the response was taken");
      end
      if (data_handshake) begin
        data_count++;
        if (data_count == 2 && response_count == 0) fail("second write data accepted before the response was taken");
      end
      if (read_handshake) begin
        read_count++;
        if (read_count == 2 && data_returned == 0) fail("second read address accepted before the data was taken");
      end
      axi_sample();
    end
    if (response_count != 2 || data_returned != 2) fail("overlapping accesses did not complete");
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axi_idle_drive();
  endtask

  // one read of a clk-domain register checked against the reset window [R+1, E+2]
  task automatic reset_window_read(input logic [11:0] address, input int window_first, input int window_last,
                                   input int zero_until);
    logic [31:0] data;
    logic [1:0] response;
    int act;
    axi_read_now(address, data, response, act);
    if (act >= window_first && act <= window_last) begin
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of 0x%03h acting at edge %0d, inside reset (%0d to %0d), answered %0d with %08h",
                       address, act, window_first, window_last, response, data));
      end
    end else begin
      if (response !== OKAY) begin
        fail($sformatf("read of 0x%03h acting at edge %0d, outside reset (%0d to %0d), answered %0d", address, act,
                       window_first, window_last, response));
      end
      if (act > window_last && act <= zero_until && data !== 32'h0) begin
        fail($sformatf("read of 0x%03h acting at edge %0d after reset returned %08h", address, act, data));
      end
    end
    if (window_last == NEVER) begin
      $display("  read of 0x%03h acted at edge %0d, R = %0d: response %0d", address, act, window_first - 1, response);
    end else begin
      $display("  read of 0x%03h acted at edge %0d, R = %0d, E = %0d: response %0d", address, act, window_first - 1,
               window_last - 2, response);
    end
  endtask

  task automatic reset_episode(input int traffic, input int resumed, input int reset_parity, input int release_parity);
    logic [31:0] zero [5];
    logic [31:0] closing [5];
    int reset_at;
    int release_at;
    int first_accept;
    logic [1:0] response;
    int act;

    $display("PHASE %s: rst_n low in mid-traffic (segment %0d)", test_name, traffic);
    check_start();
    start_segment(traffic);
    while (bundle_next < bundle_first + 24 || store_beats < 4 || beats_taken < 4) cycles(1);

    // the read below acts at edge k+6: R+1 for an even R, R for an odd R
    axi_sample();
    while (s_axil_arready !== 1'b1) axi_sample();
    reset_at = edge_count + 5 + reset_parity;
    fork
      begin
        axi_read_now(BUNDLES, zero[0], response, act);
        if (act == reset_at + 1 && (response !== SLVERR || zero[0] !== 0)) begin
          fail($sformatf("read acting at edge R+1 = %0d answered %0d with %08h", act, response, zero[0]));
        end
        if (act <= reset_at && response !== OKAY) begin
          fail($sformatf("read acting at edge %0d, before R = %0d, answered %0d", act, reset_at, response));
        end
        $display("  read of BUNDLES acted at edge %0d, R = %0d: response %0d", act, reset_at, response);
      end
      begin
        while (edge_count + 1 < reset_at) begin
          @(posedge clk);
          #(period_ns / 4.0);
        end
        reset_request = 1'b1;
      end
    join
    if (reset_edge != reset_at) fail($sformatf("reset reached edge %0d, planned %0d", reset_edge, reset_at));
    if (!valid_at_reset || !load_valid_at_reset) fail("bnd_valid or tcm_ld_valid was 0 at the reset edge");
    $display("  edge R = %0d, %0d bundles, %0d load beats and %0d store beats before it", reset_edge,
             bundle_next - bundle_first, beats_taken, store_beats);

    // accesses during reset
    reset_window_read(STATUS, reset_edge + 1, NEVER, 0);
    reset_window_read(BUNDLES + 12'h10, reset_edge + 1, NEVER, 0);
    write_check(BUNDLES, 32'h5555_5555, 4'hF, SLVERR);
    write_check(STATUS, 32'h5555_5555, 4'hF, SLVERR);
    read_check(SCRATCH, 32'h1234_5678, OKAY);
    read_check(ID, 32'h4C56_0100, OKAY);

    // the read below acts at edge k+6: E+2 for an odd E, E+3 for an even E
    axi_sample();
    while (s_axil_arready !== 1'b1) axi_sample();
    release_at = edge_count + 3 + release_parity;
    fork
      begin
        reset_window_read(BUNDLES, reset_edge + 1, release_at + 2, release_at + 4);
      end
      begin
        while (edge_count + 1 < release_at) begin
          @(posedge clk);
          #(period_ns / 4.0);
        end
        reset_request = 1'b0;
        start_segment(resumed);
      end
    join
    if (release_edge != release_at) fail($sformatf("reset released at edge %0d, planned %0d", release_edge, release_at));
    wait_segment(5000);
    first_accept = accept_edge[bundle_first];
    $display("  edge E = %0d, first bundle accepted at edge E+%0d", release_edge, first_accept - release_edge);
    if (first_accept < release_edge + 3) fail("bundle accepted before the cycle after edge E+2");
    if (first_accept > release_edge + 12) fail("first bundle after reset waited more than 12 cycles");
    wait_idle();
    for (int i = 0; i < 5; i++) zero[i] = 0;
    read_counters(closing);
    check_counters(resumed, zero, closing);
  endtask

  // reset at an edge where a bundle, a load beat and a store beat would all be taken
  task automatic reset_on_handshakes(input int traffic, input int resumed);
    int waited;
    $display("PHASE %s: rst_n low at an edge with all three handshakes (segment %0d)", test_name, traffic);
    check_start();
    start_segment(traffic);
    while (bundle_next < bundle_first + 8 || store_beats < 1) cycles(1);
    waited = 0;
    while (!(bnd_ready === 1'b1 && tcm_ld_ready === 1'b1 && tcm_st_valid === 1'b1) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) $display("  note: no cycle offered all three handshakes");
    reset_request = 1'b1;
    cycles(2);
    if (!valid_at_reset || !load_valid_at_reset) fail("bnd_valid or tcm_ld_valid was 0 at the reset edge");
    $display("  edge R = %0d, %0d bundles, %0d load beats and %0d store beats before it", reset_edge,
             bundle_next - bundle_first, beats_taken, store_beats);
    cycles(8);
    reset_request = 1'b0;
    cycles(6);
    run_segment(resumed);
  endtask

  // rst_n first sampled low a fixed number of edges after the first bundle is accepted, with a
  // bundle offered at every edge, so that the cases know which writes are due after edge R
  task automatic reset_in_flight(input int traffic, input int resumed, input int length);
    logic [31:0] zero [5];
    logic [31:0] closing [5];
    int first_accept;
    int reset_at;

    $display("PHASE %s: rst_n low %0d edges after the first bundle of segment %0d", test_name,
             segment_memory[traffic][119:112], traffic);
    check_start();
    start_segment(traffic);
    while (bundle_next == bundle_first) cycles(1);
    first_accept = accept_edge[bundle_first];
    reset_at = first_accept + mode_parameter;
    while (edge_count + 1 < reset_at) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    reset_request = 1'b1;
    cycles(length);
    reset_request = 1'b0;

    // check the acceptances that the cases assume
    if (reset_edge != reset_at) fail($sformatf("reset reached edge %0d, planned %0d", reset_edge, reset_at));
    if (!valid_at_reset) fail("bnd_valid was 0 at the reset edge");
    if (bundle_next - bundle_first != mode_parameter) begin
      fail($sformatf("%0d bundles accepted before edge R, expected %0d", bundle_next - bundle_first, mode_parameter));
    end
    for (int i = bundle_first + 1; i < bundle_next; i++) begin
      if (accept_edge[i] != accept_edge[i - 1] + 1) fail($sformatf("bundle %0d held before the reset", i - bundle_first));
    end

    // stores of every register named, from the first cycle after the reset
    start_segment(resumed);
    wait_segment(5000);
    $display("  first bundle accepted at edge %0d, edge R = %0d, edge E = %0d, first bundle after it at E+%0d",
             first_accept, reset_edge, release_edge, accept_edge[bundle_first] - release_edge);
    if (accept_edge[bundle_first] < release_edge + 3) fail("bundle accepted before the cycle after edge E+2");
    if (accept_edge[bundle_first] > release_edge + 12) fail("first bundle after reset waited more than 12 cycles");
    wait_idle();
    for (int i = 0; i < 5; i++) zero[i] = 0;
    read_counters(closing);
    check_counters(resumed, zero, closing);
  endtask

  task automatic test_reset_clk();
    run_segment(0);
    write_check(SCRATCH, 32'h1234_5678, 4'hF, OKAY);
    reset_episode(1, 2, 1, 1);
    reset_episode(3, 4, 0, 0);
    reset_on_handshakes(5, 6);
    reset_in_flight(7, 8, 1);
    reset_in_flight(9, 10, 4);
    read_check(SCRATCH, 32'h1234_5678, OKAY);
  endtask

  task automatic test_reset_aclk();
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [31:0] value;
    logic [1:0] response;
    int act;
    int reset_at;
    int release_at;
    bit address_taken;
    bit read_taken;

    run_segment(0);
    write_check(SCRATCH, 32'hCAFE_F00D, 4'hF, OKAY);
    write_check(CTRL, 32'h0, 4'hF, OKAY);

    $display("PHASE %s: aresetn low with a write and a read in progress", test_name);
    read_counters(opening);
    check_start();
    start_segment(1);
    while (bundle_next < bundle_first + 30) cycles(1);

    // write address taken with its data not yet sent, read answered and not yet taken
    axi_sample();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = SCRATCH;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = SCRATCH;
    for (int step = 0; step < 20 && (s_axil_awvalid || s_axil_arvalid || s_axil_rvalid !== 1'b1); step++) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      axi_sample();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (read_taken) s_axil_arvalid = 1'b0;
    end
    if (s_axil_awvalid || s_axil_arvalid || s_axil_rvalid !== 1'b1) fail("AXI4-Lite transfer not under way at aresetn");
    reset_at = edge_count + 2;
    aresetn = 1'b0;
    repeat (6) axi_sample();
    release_at = edge_count + 2;
    aresetn = 1'b1;
    $display("  aresetn sampled low from edge %0d to edge %0d", reset_at, release_at - 2);

    // an access in the first aclk cycle after the reset ends
    axi_sample();
    read_check(SCRATCH, 32'h0, OKAY);
    read_check(CTRL, 32'h0, OKAY);
    write_check(SCRATCH, 32'h600D_F00D, 4'hF, OKAY);
    read_check(SCRATCH, 32'h600D_F00D, OKAY);
    wait_segment(5000);
    wait_idle();
    read_counters(closing);
    check_counters(1, opening, closing);

    $display("PHASE %s: aresetn clears CTRL.HOLD", test_name);
    write_check(CTRL, 32'h1, 4'hF, OKAY);
    cycles(4);
    read_counters(opening);
    start_segment(2);
    cycles(30);
    if (bundle_next != bundle_first) fail("bundles accepted under HOLD");
    axi_reset(3);
    wait_segment(5000);
    wait_idle();
    read_counters(closing);
    check_counters(2, opening, closing);
    read_check(CTRL, 32'h0, OKAY);
    read_check(SCRATCH, 32'h0, OKAY);
  endtask

  task automatic test_random();
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [31:0] value;
    run_segment(0);

    // random backpressure on all three handshakes, AXI4-Lite traffic alongside
    $display("PHASE %s: random program with backpressure", test_name);
    read_counters(opening);
    check_start();
    start_segment(1);
    while (bundle_next < bundle_end) begin
      read_check(SCRATCH, 32'h0, OKAY);
      read_value(STATUS, value);
      if (value[12:8] > 16 || value[19:16] > 8 || value[31:20] != 0 || value[15:13] != 0 || value[7:1] != 0) begin
        fail($sformatf("STATUS reads %08h", value));
      end
    end
    wait_segment(20000);
    wait_idle();
    read_counters(closing);
    check_counters(1, opening, closing);
    run_segment(2);
  endtask

  // main sequence

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stepping=%s", stepping)) stepping = "A0";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $rtoi(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    if (test_name == "random") begin
      load_case($sformatf("random%0d", seed));
    end else begin
      load_case(test_name);
    end
    $display("PHASE %s: clk %0.3f ns, aclk %0.3f ns, seed %0d, stepping %s", test_name, period_ns, 2.0 * period_ns,
             seed, stepping);
    axi_idle_drive();
    clock_enable = 1'b1;

    // both resets from time 0
    repeat (4) axi_sample();
    aresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    reset_request = 1'b0;
    cycles(6);
    $display("PHASE %s: out of reset", test_name);

    case (test_name)
      "workload": test_workload();
      "loadstore": test_loadstore();
      "axil": test_axil();
      "reset_clk": test_reset_clk();
      "reset_aclk": test_reset_aclk();
      "random": test_random();
      "bank": begin
        run_all_segments();
        load_case("pairs");
        run_bank_segments();
      end
      "mac": begin
        run_all_segments();
        load_case("halves");
        run_all_segments();
      end
      "hazard", "alu", "permute": run_all_segments();
      default: fail({"unknown test ", test_name});
    endcase

    cycles(10);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
