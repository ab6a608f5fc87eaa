// Lherzolite-VPU configuration

// INT8 multipliers in each lane's dot-product unit, 8 or 16
localparam MULTS_PER_LANE = 16;

// write offsets from the issue cycle to the write edge
localparam WOFF_ALU = 5;
localparam WOFF_MAC = (MULTS_PER_LANE == 16) ? 7 : 8;
localparam WOFF_PERM = 8;
