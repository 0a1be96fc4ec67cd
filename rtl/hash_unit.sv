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

    localparam int KEY_BITS  = 152;
    localparam int HASH_BITS = 296;

    // Build the XOR masks of both CRCs at elaboration. Row j of a mask holds
    // the message bits whose XOR is output bit j, so each output becomes one
    // balanced XOR tree instead of a serial chain of register updates.
    typedef logic [7:0][KEY_BITS-1:0]   index_mask_t;
    typedef logic [15:0][HASH_BITS-1:0] hash_mask_t;

    function automatic index_mask_t crc8_masks();
        index_mask_t masks;
        logic [7:0]  crc;
        for (int position = 0; position < KEY_BITS; position++) begin
            crc = 8'h07;
            for (int step = 0; step < position; step++) begin
                crc = {crc[6:0], 1'b0} ^ (crc[7] ? 8'h07 : 8'h00);
            end
            for (int j = 0; j < 8; j++) begin
                masks[j][position] = crc[j];
            end
        end
        return masks;
    endfunction

    function automatic hash_mask_t crc16_masks();
        hash_mask_t  masks;
        logic [15:0] crc;
        for (int position = 0; position < HASH_BITS; position++) begin
            crc = 16'h1021;
            for (int step = 0; step < position; step++) begin
                crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
            end
            for (int j = 0; j < 16; j++) begin
                masks[j][position] = crc[j];
            end
        end
        return masks;
    endfunction

    // Register after the initial value 0xFFFF alone is shifted through all bits
    function automatic logic [15:0] crc16_start();
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int step = 0; step < HASH_BITS; step++) begin
            crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    localparam index_mask_t INDEX_MASKS = crc8_masks();
    localparam hash_mask_t  HASH_MASKS  = crc16_masks();
    localparam logic [15:0] HASH_START  = crc16_start();

    logic [KEY_BITS-1:0]  key;
    logic [HASH_BITS-1:0] message;
    logic [7:0]           index;
    logic [15:0]          hash_source;
    logic [15:0]          hash_rest;

    assign key     = {s0_dst_addr, s0_dst_port, s0_protocol};
    assign message = {s0_src_addr, s0_dst_addr, s0_src_port, s0_dst_port, s0_protocol};

    // Split the flow hash in two parts, the source address with the start
    // value and the remaining 21 bytes. Their XOR in S2 is the whole CRC.
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            index[j] = ^(key & INDEX_MASKS[j]);
        end
        for (int j = 0; j < 16; j++) begin
            hash_source[j] = HASH_START[j] ^ (^(message[HASH_BITS-1:168] & HASH_MASKS[j][HASH_BITS-1:168]));
            hash_rest[j]   = ^(message[167:0] & HASH_MASKS[j][167:0]);
        end
    end

    logic [15:0] s1_hash_source;
    logic [15:0] s1_hash_rest;

    // Stage 1
    always_ff @(posedge gclk_s1) begin
        s1_key         <= key;
        s1_index       <= index;
        s1_hash_source <= hash_source;
        s1_hash_rest   <= hash_rest;
    end

    // Stage 2
    always_ff @(posedge gclk_s2) begin
        s2_flow_hash <= s1_hash_source ^ s1_hash_rest;
    end

endmodule
