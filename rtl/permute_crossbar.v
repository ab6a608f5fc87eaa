// Permute word crossbar

module permute_crossbar (
    input  wire [511:0] source,
    input  wire [191:0] control,
    input  wire         enable,
    output wire [511:0] result
);

    genvar word;
    genvar index;
    genvar position;

    generate
        for (word = 0; word < 16; word = word + 1) begin : words
            wire [11:0] word_control = control[12*word +: 12];

            // Decode the source word, or none while disabled
            wire [15:0] word_select;

            for (index = 0; index < 16; index = index + 1) begin : decode
                assign word_select[index] = enable & (word_control[3:0] == index);
            end

            // Merge the selected word
            wire [32*17-1:0] merged;

            assign merged[0 +: 32] = 32'd0;

            for (index = 0; index < 16; index = index + 1) begin : pick
                assign merged[32*(index+1) +: 32] = merged[32*index +: 32]
                                                  | ({32{word_select[index]}} & source[32*index +: 32]);
            end

            wire [31:0] selected = merged[32*16 +: 32];

            // Shuffle its bytes
            for (position = 0; position < 4; position = position + 1) begin : bytes
                wire [1:0] byte_select = word_control[4+2*position +: 2];

                assign result[32*word+8*position +: 8] = ({8{byte_select == 2'd0}} & selected[7:0])
                                                       | ({8{byte_select == 2'd1}} & selected[15:8])
                                                       | ({8{byte_select == 2'd2}} & selected[23:16])
                                                       | ({8{byte_select == 2'd3}} & selected[31:24]);
            end
        end
    endgenerate

endmodule
