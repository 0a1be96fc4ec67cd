// Head and descriptor pipeline

module head_pipe (
    input  logic [9:1]   gclk,
    input  logic [511:0] s0_head,
    input  logic [1:0]   s0_l2_code,
    input  logic [1:0]   s0_l3_type,
    input  logic [7:0]   s0_protocol,
    input  logic [15:0]  s0_pkt_len,
    input  logic [15:0]  s2_flow_hash,
    input  logic         s3_hit,
    input  logic [1:0]   s3_encap,
    input  logic         s8_no_backend,
    output logic         s1_lookup,
    output logic [15:0]  s5_flow_hash,
    output logic         s8_dip_read,
    output logic [511:0] s9_head,
    output logic [1:0]   s9_l2_code,
    output logic [1:0]   s9_l3_type,
    output logic [7:0]   s9_protocol,
    output logic [15:0]  s9_pkt_len,
    output logic [15:0]  s9_flow_hash,
    output logic         s9_hit,
    output logic [1:0]   s9_encap,
    output logic [2:0]   s9_reason
);

    localparam logic [2:0] DONE        = 3'd0;
    localparam logic [2:0] MISS        = 3'd1;
    localparam logic [2:0] NOT_IP      = 3'd2;
    localparam logic [2:0] NO_BACKEND  = 3'd3;
    localparam logic [2:0] UNSUPPORTED = 3'd4;

    // Fields that ride with the head
    typedef struct packed {
        logic [511:0] head;
        logic [1:0]   l2_code;
        logic [1:0]   l3_type;
        logic [7:0]   protocol;
        logic [15:0]  pkt_len;
    } head_fields_t;

    // Lookup outcome so far
    typedef struct packed {
        logic [15:0] flow_hash;
        logic        hit;
        logic [1:0]  encap;
        logic [2:0]  reason;
    } outcome_t;

    // Find the IHL nibble of an IPv4 head behind 14, 18 or 22 bytes of L2
    logic [3:0] ihl;

    always_comb begin
        case (s0_l2_code)
            2'd0:    ihl = s0_head[395:392];
            2'd1:    ihl = s0_head[363:360];
            default: ihl = s0_head[331:328];
        endcase
    end

    // Decide NOT_IP before the lookup
    logic head_not_ip;

    assign head_not_ip = (s0_l3_type == 2'd0)
                      || (s0_l3_type == 2'd3)
                      || (s0_l2_code == 2'd3)
                      || ((s0_l3_type == 2'd1) && (ihl < 4'd5));

    // Stages 1 to 3
    head_fields_t s1_fields;
    head_fields_t s2_fields;
    head_fields_t s3_fields;
    logic         s1_not_ip;
    logic         s2_not_ip;
    logic         s3_not_ip;
    logic [15:0]  s3_flow_hash;

    always_ff @(posedge gclk[1]) begin
        s1_fields <= '{s0_head, s0_l2_code, s0_l3_type, s0_protocol, s0_pkt_len};
        s1_not_ip <= head_not_ip;
    end

    assign s1_lookup = !s1_not_ip;

    always_ff @(posedge gclk[2]) begin
        s2_fields <= s1_fields;
        s2_not_ip <= s1_not_ip;
    end

    always_ff @(posedge gclk[3]) begin
        s3_fields    <= s2_fields;
        s3_not_ip    <= s2_not_ip;
        s3_flow_hash <= s2_flow_hash;
    end

    // Stage 4, with the outcome of the lookup
    head_fields_t s4_fields;
    outcome_t     s4_outcome;

    always_ff @(posedge gclk[4]) begin
        s4_fields            <= s3_fields;
        s4_outcome.flow_hash <= s3_flow_hash;
        s4_outcome.hit       <= s3_hit;
        s4_outcome.encap     <= s3_hit ? s3_encap : 2'd0;
        s4_outcome.reason    <= s3_not_ip ? NOT_IP : (s3_hit ? DONE : MISS);
    end

    // Stages 5 to 8
    head_fields_t s5_fields;
    head_fields_t s6_fields;
    head_fields_t s7_fields;
    head_fields_t s8_fields;
    outcome_t     s5_outcome;
    outcome_t     s6_outcome;
    outcome_t     s7_outcome;
    outcome_t     s8_outcome;

    always_ff @(posedge gclk[5]) begin
        s5_fields  <= s4_fields;
        s5_outcome <= s4_outcome;
    end

    always_ff @(posedge gclk[6]) begin
        s6_fields  <= s5_fields;
        s6_outcome <= s5_outcome;
    end

    always_ff @(posedge gclk[7]) begin
        s7_fields  <= s6_fields;
        s7_outcome <= s6_outcome;
    end

    always_ff @(posedge gclk[8]) begin
        s8_fields  <= s7_fields;
        s8_outcome <= s7_outcome;
    end

    assign s5_flow_hash = s5_outcome.flow_hash;

    // Final outcome at stage 8
    logic [2:0] reason;

    always_comb begin
        if (s8_outcome.reason != DONE) begin
            reason = s8_outcome.reason;
        end else if (s8_no_backend) begin
            reason = NO_BACKEND;
        end else if (s8_outcome.encap == 2'd3) begin
            reason = UNSUPPORTED;
        end else begin
            reason = DONE;
        end
    end

    assign s8_dip_read = (reason == DONE);

    // Stage 9
    head_fields_t s9_fields;
    outcome_t     s9_outcome;

    always_ff @(posedge gclk[9]) begin
        s9_fields  <= s8_fields;
        s9_outcome <= '{s8_outcome.flow_hash, s8_outcome.hit, s8_outcome.encap, reason};
    end

    assign s9_head      = s9_fields.head;
    assign s9_l2_code   = s9_fields.l2_code;
    assign s9_l3_type   = s9_fields.l3_type;
    assign s9_protocol  = s9_fields.protocol;
    assign s9_pkt_len   = s9_fields.pkt_len;
    assign s9_flow_hash = s9_outcome.flow_hash;
    assign s9_hit       = s9_outcome.hit;
    assign s9_encap     = s9_outcome.encap;
    assign s9_reason    = s9_outcome.reason;

endmodule
