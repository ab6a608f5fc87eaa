// Event counters

module vpu_counters (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        clear,
    input  wire        event_bundle,
    input  wire        event_bank,
    input  wire        event_write,
    input  wire        event_hazard,
    input  wire        event_mac,
    output reg  [31:0] bundles,
    output reg  [31:0] bank_stalls,
    output reg  [31:0] write_stalls,
    output reg  [31:0] hazard_stalls,
    output reg  [31:0] mac_ops
);

    // CTRL.CLEAR is carried out at an aclk edge X, which is also a clk edge,
    // and the slave's clear register is then 1 through the whole aclk cycle,
    // so clk sees it at edges X+1 and X+2. The first of those edges loads
    // each counter with its own event, as if the counter had been cleared at
    // edge X, whose event is lost (a clear wins over an event at one edge),
    // and the second counts as usual. Two CLEAR writes are at least three
    // aclk cycles apart, since the slave takes no new write until the
    // response of the last one is taken, so a pulse always starts with
    // clear_seen_q at 0.
    reg clear_seen_q;
    wire clear_first = clear & !clear_seen_q;

    always @(posedge clk) begin
        if (!core_rst_n)
            clear_seen_q <= 1'b0;
        else
            clear_seen_q <= clear;
    end

    // The events are late in the cycle (the MAC event comes through issue's
    // pair check), so each counter's increment is made from the counter
    // alone and the event only selects it.
    wire [31:0] bundles_inc = bundles + 32'd1;
    wire [31:0] bank_stalls_inc = bank_stalls + 32'd1;
    wire [31:0] write_stalls_inc = write_stalls + 32'd1;
    wire [31:0] hazard_stalls_inc = hazard_stalls + 32'd1;
    wire [31:0] mac_ops_inc = mac_ops + 32'd1;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            bundles <= 32'd0;
            bank_stalls <= 32'd0;
            write_stalls <= 32'd0;
            hazard_stalls <= 32'd0;
            mac_ops <= 32'd0;
        end else if (clear_first) begin
            bundles <= {31'd0, event_bundle};
            bank_stalls <= {31'd0, event_bank};
            write_stalls <= {31'd0, event_write};
            hazard_stalls <= {31'd0, event_hazard};
            mac_ops <= {31'd0, event_mac};
        end else begin
            if (event_bundle) bundles <= bundles_inc;
            if (event_bank) bank_stalls <= bank_stalls_inc;
            if (event_write) write_stalls <= write_stalls_inc;
            if (event_hazard) hazard_stalls <= hazard_stalls_inc;
            if (event_mac) mac_ops <= mac_ops_inc;
        end
    end

endmodule
