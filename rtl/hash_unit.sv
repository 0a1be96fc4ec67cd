// VIP index and flow hash

module hash_unit (
    input  logic         gclk_s1,
    input  logic         gclk_s2,
    input  logic [127:0] s0_src_addr,
    input  logic [127:0] s0_dst_addr,
    input  logic [15:0]  s0_src_port,
    input  logic [15:0]  s0_dst_port,
    input  logic [7:0]   s0_protocol,
    output logic [151:0] s1_key,
    output logic [7:0]   s1_index,
    output logic [15:0]  s2_flow_hash
);

    localparam int HASH_BITS = 296;

    // CRC-8/SMBUS, most significant bit first
    function automatic logic [7:0] crc8(input logic [151:0] data);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int i = 151; i >= 0; i--) begin
            feedback = crc[7] ^ data[i];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // CRC-16/IBM-3740 register after all bits, most significant first
    function automatic logic [15:0] crc16(input logic [15:0] start, input logic [HASH_BITS-1:0] data);
        logic [15:0] crc;
        logic        feedback;
        crc = start;
        for (int i = HASH_BITS - 1; i >= 0; i--) begin
            feedback = crc[15] ^ data[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    logic [151:0] key;
    logic [15:0]  hash_source;
    logic [15:0]  hash_rest;

    assign key = {s0_dst_addr, s0_dst_port, s0_protocol};

    // Split the flow hash in two linear parts, the source address with the
    // initial value and the remaining 21 bytes with a zero start. Their XOR in
    // S2 equals the CRC over all 37 bytes.
    assign hash_source = crc16(16'hFFFF, {s0_src_addr, 168'd0});
    assign hash_rest   = crc16(16'h0000, {128'd0, s0_dst_addr, s0_src_port, s0_dst_port, s0_protocol});

    logic [15:0] s1_hash_source;
    logic [15:0] s1_hash_rest;

    // Stage 1
    always_ff @(posedge gclk_s1) begin
        s1_key         <= key;
        s1_index       <= crc8(key);
        s1_hash_source <= hash_source;
        s1_hash_rest   <= hash_rest;
    end

    // Stage 2
    always_ff @(posedge gclk_s2) begin
        s2_flow_hash <= s1_hash_source ^ s1_hash_rest;
    end

endmodule
