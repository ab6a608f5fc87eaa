// Lane register file slice

module lane_regfile (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [3:0]   read_enable,
    input  wire [1:0]   read_thread,
    input  wire [23:0]  read_register,
    output wire [511:0] bank_data,

    input  wire         alu_write,
    input  wire [7:0]   alu_destination,
    input  wire [127:0] alu_data,
    input  wire         mac_write,
    input  wire [7:0]   mac_destination,
    input  wire [127:0] mac_data,
    input  wire         permute_write,
    input  wire [7:0]   permute_destination,
    input  wire [127:0] permute_data,
    input  wire         load_write,
    input  wire [7:0]   load_destination,
    input  wire [127:0] load_data
);

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks

            // Pick the read address of the lowest slot in this bank
            wire [3:0] slot_match;
            wire [3:0] read_index;

            assign slot_match[0] = read_enable[0] & (read_register[1:0] == bank);
            assign slot_match[1] = read_enable[1] & (read_register[7:6] == bank);
            assign slot_match[2] = read_enable[2] & (read_register[13:12] == bank);
            assign slot_match[3] = read_enable[3] & (read_register[19:18] == bank);

            assign read_index = slot_match[0] ? read_register[5:2] :
                                slot_match[1] ? read_register[11:8] :
                                slot_match[2] ? read_register[17:14] :
                                read_register[23:20];

            wire       read_active = |slot_match;
            wire [5:0] read_address = {read_thread, read_index};

            // Select the one writer of this bank
            // Issue never lets two writers meet on one bank at one edge.
            // Nothing is written once the reset stage is low.
            wire alu_hit = reset_n & alu_write & (alu_destination[1:0] == bank);
            wire mac_hit = reset_n & mac_write & (mac_destination[1:0] == bank);
            wire permute_hit = reset_n & permute_write & (permute_destination[1:0] == bank);
            wire load_hit = reset_n & load_write & (load_destination[1:0] == bank);

            wire write_active = alu_hit | mac_hit | permute_hit | load_hit;

            wire [5:0] write_address = ({6{alu_hit}} & {alu_destination[7:6], alu_destination[5:2]})
                                     | ({6{mac_hit}} & {mac_destination[7:6], mac_destination[5:2]})
                                     | ({6{permute_hit}} & {permute_destination[7:6], permute_destination[5:2]})
                                     | ({6{load_hit}} & {load_destination[7:6], load_destination[5:2]});

            wire [127:0] write_data = ({128{alu_hit}} & alu_data)
                                    | ({128{mac_hit}} & mac_data)
                                    | ({128{permute_hit}} & permute_data)
                                    | ({128{load_hit}} & load_data);

            // Low and high halves
            rf_sram u_sram_low (
                .clk           (clk),
                .read_enable   (read_active),
                .read_address  (read_address),
                .read_data     (bank_data[128*bank +: 64]),
                .write_enable  (write_active),
                .write_address (write_address),
                .write_data    (write_data[63:0])
            );

            rf_sram u_sram_high (
                .clk           (clk),
                .read_enable   (read_active),
                .read_address  (read_address),
                .read_data     (bank_data[128*bank+64 +: 64]),
                .write_enable  (write_active),
                .write_address (write_address),
                .write_data    (write_data[127:64])
            );

        end
    endgenerate

endmodule
