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

    // a clear wins over an event at the same edge
    always @(posedge clk) begin
        if (!core_rst_n | clear) begin
            bundles <= 32'd0;
            bank_stalls <= 32'd0;
            write_stalls <= 32'd0;
            hazard_stalls <= 32'd0;
            mac_ops <= 32'd0;
        end else begin
            bundles <= bundles + {31'd0, event_bundle};
            bank_stalls <= bank_stalls + {31'd0, event_bank};
            write_stalls <= write_stalls + {31'd0, event_write};
            hazard_stalls <= hazard_stalls + {31'd0, event_hazard};
            mac_ops <= mac_ops + {31'd0, event_mac};
        end
    end

endmodule
