// Lherzolite-VPU configuration

// INT8 multipliers in each lane's dot-product unit, 8 or 16
localparam MULTS_PER_LANE = 8;

// write offsets from the issue cycle to the write edge
localparam [3:0] WOFF_ALU = 4'd5;
localparam [3:0] WOFF_MAC = (MULTS_PER_LANE == 16) ? 4'd7 : 4'd8;
localparam [3:0] WOFF_PERM = 4'd8;
