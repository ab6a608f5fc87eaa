// Lherzolite-VPU top level

module vpu_top (
    input  wire          clk,
    input  wire          aclk,
    input  wire          rst_n,
    input  wire          aresetn,

    // bundle from the front end
    input  wire          bnd_valid,
    output wire          bnd_ready,
    input  wire [1:0]    bnd_thread,
    input  wire [4:0]    bnd_op,
    input  wire [7:0]    bnd_imm,
    input  wire [5:0]    bnd_vd,
    input  wire [5:0]    bnd_vs1,
    input  wire [5:0]    bnd_vs2,
    input  wire [5:0]    bnd_vs3,
    input  wire          bnd_ld_en,
    input  wire [5:0]    bnd_ld_vd,
    input  wire          bnd_st_en,
    input  wire [5:0]    bnd_st_vs,

    // vector TCM
    input  wire          tcm_ld_valid,
    output wire          tcm_ld_ready,
    input  wire [511:0]  tcm_ld_data,
    output wire          tcm_st_valid,
    input  wire          tcm_st_ready,
    output wire [511:0]  tcm_st_data,

    // AXI4-Lite slave
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [11:0]   s_axil_awaddr,
    input  wire [2:0]    s_axil_awprot,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    output wire          s_axil_bvalid,
    input  wire          s_axil_bready,
    output wire [1:0]    s_axil_bresp,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    input  wire [11:0]   s_axil_araddr,
    input  wire [2:0]    s_axil_arprot,
    output wire          s_axil_rvalid,
    input  wire          s_axil_rready,
    output wire [31:0]   s_axil_rdata,
    output wire [1:0]    s_axil_rresp,

    // scan
    input  wire          scan_en,
    input  wire [38:0]   scan_in,
    output wire [38:0]   scan_out
);

    localparam BUNDLE_WIDTH = 53;
    localparam LANE_CHAINS = 8;
    localparam OWN_CHAINS = 3;

    // reset stages
    wire core_rst_n;
    wire port_rst_n;
    wire core_released;

    vpu_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .core_rst_n (core_rst_n),
        .port_rst_n (port_rst_n),
        .released   (core_released)
    );

    // skid buffer and issue stage
    wire                    hold;
    wire                    bundle_take;
    wire                    bundle_valid;
    wire [BUNDLE_WIDTH-1:0] bundle;
    wire                    bundles_held;

    vpu_skid #(
        .WIDTH (BUNDLE_WIDTH)
    ) u_skid (
        .clk          (clk),
        .port_rst_n   (port_rst_n),
        .hold         (hold),
        .in_valid     (bnd_valid),
        .in_ready     (bnd_ready),
        .in_bundle    ({bnd_thread, bnd_op, bnd_imm, bnd_vd, bnd_vs1, bnd_vs2, bnd_vs3, bnd_ld_en, bnd_ld_vd, bnd_st_en, bnd_st_vs}),
        .issue_take   (bundle_take),
        .issue_valid  (bundle_valid),
        .issue_bundle (bundle),
        .occupied     (bundles_held)
    );

    // issue
    wire [39:0] query_tags;
    wire [4:0]  query_pending;
    wire        load_queue_full;
    wire        load_alloc;
    wire [7:0]  load_alloc_tag;
    wire        head_ready;
    wire [7:0]  head_tag;
    wire        head_priority;
    wire        load_grant;
    wire        store_credit;
    wire        store_issue;
    wire [3:0]  iss_rd_en;
    wire [1:0]  iss_thread;
    wire [23:0] iss_rd_reg;
    wire        iss_op_valid;
    wire [4:0]  iss_op;
    wire [7:0]  iss_imm;
    wire [5:0]  iss_vd;
    wire [8:0]  iss_byp;
    wire        iss_st_valid;
    wire        perm_valid;
    wire [1:0]  perm_op;
    wire        event_bundle;
    wire        event_bank;
    wire        event_write;
    wire        event_hazard;
    wire        event_mac;
    wire        ops_in_flight;

    vpu_issue u_issue (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .bundle_valid    (bundle_valid),
        .thread          (bundle[52:51]),
        .op              (bundle[50:46]),
        .imm             (bundle[45:38]),
        .vd              (bundle[37:32]),
        .vs1             (bundle[31:26]),
        .vs2             (bundle[25:20]),
        .vs3             (bundle[19:14]),
        .ld_en           (bundle[13]),
        .ld_vd           (bundle[12:7]),
        .st_en           (bundle[6]),
        .st_vs           (bundle[5:0]),
        .bundle_take     (bundle_take),
        .query_tags      (query_tags),
        .query_pending   (query_pending),
        .load_queue_full (load_queue_full),
        .load_alloc      (load_alloc),
        .load_alloc_tag  (load_alloc_tag),
        .head_ready      (head_ready),
        .head_tag        (head_tag),
        .head_priority   (head_priority),
        .load_grant      (load_grant),
        .store_credit    (store_credit),
        .store_issue     (store_issue),
        .iss_rd_en       (iss_rd_en),
        .iss_thread      (iss_thread),
        .iss_rd_reg      (iss_rd_reg),
        .iss_op_valid    (iss_op_valid),
        .iss_op          (iss_op),
        .iss_imm         (iss_imm),
        .iss_vd          (iss_vd),
        .iss_byp         (iss_byp),
        .iss_st_valid    (iss_st_valid),
        .perm_valid      (perm_valid),
        .perm_op         (perm_op),
        .event_bundle    (event_bundle),
        .event_bank      (event_bank),
        .event_write     (event_write),
        .event_hazard    (event_hazard),
        .event_mac       (event_mac),
        .ops_in_flight   (ops_in_flight)
    );

    // load queue
    wire       ldw_valid;
    wire [1:0] ldw_thread;
    wire [5:0] ldw_reg;
    wire [4:0] load_depth;
    wire       loads_busy;

    vpu_load_queue u_load_queue (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .port_rst_n    (port_rst_n),
        .query_tags    (query_tags),
        .query_pending (query_pending),
        .full          (load_queue_full),
        .alloc         (load_alloc),
        .alloc_tag     (load_alloc_tag),
        .head_ready    (head_ready),
        .head_tag      (head_tag),
        .head_priority (head_priority),
        .grant         (load_grant),
        .tcm_ld_valid  (tcm_ld_valid),
        .tcm_ld_ready  (tcm_ld_ready),
        .ldw_valid     (ldw_valid),
        .ldw_thread    (ldw_thread),
        .ldw_reg       (ldw_reg),
        .depth         (load_depth),
        .busy          (loads_busy)
    );

    // store credits
    wire [3:0] store_depth;
    wire       stores_busy;

    vpu_store_ctrl u_store_ctrl (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .port_rst_n   (port_rst_n),
        .store_issue  (store_issue),
        .store_credit (store_credit),
        .tcm_st_ready (tcm_st_ready),
        .tcm_st_valid (tcm_st_valid),
        .depth        (store_depth),
        .busy         (stores_busy)
    );

    // counters and registers
    wire        clear;
    wire [31:0] bundles;
    wire [31:0] bank_stalls;
    wire [31:0] write_stalls;
    wire [31:0] hazard_stalls;
    wire [31:0] mac_ops;

    vpu_counters u_counters (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .clear         (clear),
        .event_bundle  (event_bundle),
        .event_bank    (event_bank),
        .event_write   (event_write),
        .event_hazard  (event_hazard),
        .event_mac     (event_mac),
        .bundles       (bundles),
        .bank_stalls   (bank_stalls),
        .write_stalls  (write_stalls),
        .hazard_stalls (hazard_stalls),
        .mac_ops       (mac_ops)
    );

    wire idle = !bundles_held & !ops_in_flight & !loads_busy & !stores_busy;

    vpu_axil u_axil (
        .aclk           (aclk),
        .aresetn        (aresetn),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .core_released  (core_released),
        .idle           (idle),
        .load_depth     (load_depth),
        .store_depth    (store_depth),
        .bundles        (bundles),
        .bank_stalls    (bank_stalls),
        .write_stalls   (write_stalls),
        .hazard_stalls  (hazard_stalls),
        .mac_ops        (mac_ops),
        .hold           (hold),
        .clear          (clear)
    );

    // lanes
    wire [511:0] lane_perm_vs1;
    wire [191:0] lane_perm_vs2;
    wire [511:0] lane_perm_res;

    vpu_lane u_lane0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .iss_rd_en    (iss_rd_en),
        .iss_thread   (iss_thread),
        .iss_rd_reg   (iss_rd_reg),
        .iss_op_valid (iss_op_valid),
        .iss_op       (iss_op),
        .iss_imm      (iss_imm),
        .iss_vd       (iss_vd),
        .iss_byp      (iss_byp),
        .iss_st_valid (iss_st_valid),
        .ldw_valid    (ldw_valid),
        .ldw_thread   (ldw_thread),
        .ldw_reg      (ldw_reg),
        .tcm_ld_valid (tcm_ld_valid),
        .tcm_ld_ready (tcm_ld_ready),
        .tcm_ld_data  (tcm_ld_data[127:0]),
        .tcm_st_ready (tcm_st_ready),
        .tcm_st_data  (tcm_st_data[127:0]),
        .perm_vs1     (lane_perm_vs1[127:0]),
        .perm_vs2     (lane_perm_vs2[47:0]),
        .perm_res     (lane_perm_res[127:0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[10:3]),
        .scan_out     (scan_out[10:3])
    );

    vpu_lane u_lane1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .iss_rd_en    (iss_rd_en),
        .iss_thread   (iss_thread),
        .iss_rd_reg   (iss_rd_reg),
        .iss_op_valid (iss_op_valid),
        .iss_op       (iss_op),
        .iss_imm      (iss_imm),
        .iss_vd       (iss_vd),
        .iss_byp      (iss_byp),
        .iss_st_valid (iss_st_valid),
        .ldw_valid    (ldw_valid),
        .ldw_thread   (ldw_thread),
        .ldw_reg      (ldw_reg),
        .tcm_ld_valid (tcm_ld_valid),
        .tcm_ld_ready (tcm_ld_ready),
        .tcm_ld_data  (tcm_ld_data[255:128]),
        .tcm_st_ready (tcm_st_ready),
        .tcm_st_data  (tcm_st_data[255:128]),
        .perm_vs1     (lane_perm_vs1[255:128]),
        .perm_vs2     (lane_perm_vs2[95:48]),
        .perm_res     (lane_perm_res[255:128]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[18:11]),
        .scan_out     (scan_out[18:11])
    );

    vpu_lane u_lane2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .iss_rd_en    (iss_rd_en),
        .iss_thread   (iss_thread),
        .iss_rd_reg   (iss_rd_reg),
        .iss_op_valid (iss_op_valid),
        .iss_op       (iss_op),
        .iss_imm      (iss_imm),
        .iss_vd       (iss_vd),
        .iss_byp      (iss_byp),
        .iss_st_valid (iss_st_valid),
        .ldw_valid    (ldw_valid),
        .ldw_thread   (ldw_thread),
        .ldw_reg      (ldw_reg),
        .tcm_ld_valid (tcm_ld_valid),
        .tcm_ld_ready (tcm_ld_ready),
        .tcm_ld_data  (tcm_ld_data[383:256]),
        .tcm_st_ready (tcm_st_ready),
        .tcm_st_data  (tcm_st_data[383:256]),
        .perm_vs1     (lane_perm_vs1[383:256]),
        .perm_vs2     (lane_perm_vs2[143:96]),
        .perm_res     (lane_perm_res[383:256]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[26:19]),
        .scan_out     (scan_out[26:19])
    );

    vpu_lane u_lane3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .iss_rd_en    (iss_rd_en),
        .iss_thread   (iss_thread),
        .iss_rd_reg   (iss_rd_reg),
        .iss_op_valid (iss_op_valid),
        .iss_op       (iss_op),
        .iss_imm      (iss_imm),
        .iss_vd       (iss_vd),
        .iss_byp      (iss_byp),
        .iss_st_valid (iss_st_valid),
        .ldw_valid    (ldw_valid),
        .ldw_thread   (ldw_thread),
        .ldw_reg      (ldw_reg),
        .tcm_ld_valid (tcm_ld_valid),
        .tcm_ld_ready (tcm_ld_ready),
        .tcm_ld_data  (tcm_ld_data[511:384]),
        .tcm_st_ready (tcm_st_ready),
        .tcm_st_data  (tcm_st_data[511:384]),
        .perm_vs1     (lane_perm_vs1[511:384]),
        .perm_vs2     (lane_perm_vs2[191:144]),
        .perm_res     (lane_perm_res[511:384]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[34:27]),
        .scan_out     (scan_out[34:27])
    );

    // permute and reduce
    vpu_permute u_permute (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .perm_valid (perm_valid),
        .perm_op    (perm_op),
        .perm_vs1   (lane_perm_vs1),
        .perm_vs2   (lane_perm_vs2),
        .perm_res   (lane_perm_res),
        .scan_en    (scan_en),
        .scan_in    (scan_in[38:35]),
        .scan_out   (scan_out[38:35])
    );

    // the top's own chains are stitched in the flow
    assign scan_out[2:0] = 3'b000;

endmodule
