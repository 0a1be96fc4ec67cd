// Ingress register slice

module ingress_stage (
    input  logic         gclk_s0,
    input  logic         gclk_skid,
    input  logic [511:0] in_head,
    input  logic [383:0] in_desc,
    input  logic         skid_valid,
    output logic [511:0] s0_head,
    output logic [127:0] s0_src_addr,
    output logic [127:0] s0_dst_addr,
    output logic [15:0]  s0_src_port,
    output logic [15:0]  s0_dst_port,
    output logic [7:0]   s0_protocol,
    output logic [1:0]   s0_l3_type,
    output logic [1:0]   s0_l2_code,
    output logic [15:0]  s0_pkt_len
);

    // Descriptor bits 67:0 are reserved and are not stored
    localparam int DESC_LOW = 68;

    logic [511:0]          skid_head;
    logic [383:DESC_LOW]   skid_desc;
    logic [383:DESC_LOW]   s0_desc;

    // Skid entry
    always_ff @(posedge gclk_skid) begin
        skid_head <= in_head;
        skid_desc <= in_desc[383:DESC_LOW];
    end

    // Stage 0, from the skid while it holds a head
    always_ff @(posedge gclk_s0) begin
        s0_head <= skid_valid ? skid_head : in_head;
        s0_desc <= skid_valid ? skid_desc : in_desc[383:DESC_LOW];
    end

    assign s0_src_addr = s0_desc[383:256];
    assign s0_dst_addr = s0_desc[255:128];
    assign s0_src_port = s0_desc[127:112];
    assign s0_dst_port = s0_desc[111:96];
    assign s0_protocol = s0_desc[95:88];
    assign s0_l3_type  = s0_desc[87:86];
    assign s0_l2_code  = s0_desc[85:84];
    assign s0_pkt_len  = s0_desc[83:68];

endmodule
