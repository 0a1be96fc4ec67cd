// Pipeline control and write slots

module pipe_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic         stall,
    input  logic         write_pending,
    output logic         slot_done,
    input  logic [2:0]   w_target,
    input  logic [191:0] w_data,
    output logic         skid_valid,
    output logic         skid_load,
    output logic [11:0]  stage_load,
    output logic [11:0]  stage_head,
    output logic         vip_write,
    output logic         flip_write,
    output logic         pool_write,
    output logic         dip_write,
    output logic         egress_load,
    output logic [31:0]  cfg_ipv4_src,
    output logic [127:0] cfg_ipv6_src,
    output logic [15:0]  cfg_udp_port,
    output logic [7:0]   cfg_ttl,
    output logic [7:0]   cfg_hop_limit
);

    localparam logic [2:0] TARGET_VIP    = 3'd0;
    localparam logic [2:0] TARGET_POOL   = 3'd1;
    localparam logic [2:0] TARGET_DIP    = 3'd2;
    localparam logic [2:0] TARGET_FLIP   = 3'd3;
    localparam logic [2:0] TARGET_CONFIG = 3'd4;

    logic        ready_q;
    logic        skid_q;
    logic        slot_plan_q;
    logic        slot_busy_q;
    logic        slot_done_q;
    logic [11:0] valid_q;
    logic [11:0] slot_q;

    // Ingress handshake
    logic accept;

    assign in_ready = ready_q && rst_n;
    assign accept   = in_valid && in_ready;

    // Stage 0 takes the skid head first, else the accepted head or a slot
    logic head_in;

    assign head_in    = skid_q || accept;
    assign skid_valid = skid_q;
    assign skid_load  = stall && accept;

    // Plan a write slot only while the pipeline runs. A slot planned just
    // before a stop waits in the plan until the pipeline runs again.
    logic slot_plan_next;

    assign slot_plan_next = stall ? slot_plan_q : (!slot_plan_q && write_pending && !slot_busy_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q     <= 1'b1;
            skid_q      <= 1'b0;
            slot_plan_q <= 1'b0;
            slot_busy_q <= 1'b0;
        end else begin
            ready_q     <= !stall && !slot_plan_next;
            skid_q      <= stall && head_in;
            slot_plan_q <= slot_plan_next;
            slot_busy_q <= (slot_busy_q && write_pending) || (slot_plan_q && !stall);
        end
    end

    // Stage valids and slot markers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
            slot_q  <= '0;
        end else if (!stall) begin
            valid_q <= {valid_q[10:0], head_in || slot_plan_q};
            slot_q  <= {slot_q[10:0], slot_plan_q};
        end
    end

    // Clock-gate enables for the data registers
    assign stage_head = valid_q & ~slot_q;
    assign stage_load = stall ? 12'd0 : {stage_head[10:0], head_in};

    assign egress_load = !stall && stage_head[11];

    // Decode the target one cycle ahead
    // The write register is stable from commit to slot_done, and a slot
    // reaches S1 two cycles after commit at the earliest, so the registered
    // decode is always current where it is used.
    logic [5:0] target_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            target_q <= '0;
        end else begin
            target_q[0] <= (w_target == TARGET_VIP);
            target_q[1] <= (w_target == TARGET_POOL);
            target_q[2] <= (w_target == TARGET_DIP);
            target_q[3] <= (w_target == TARGET_FLIP);
            target_q[4] <= (w_target == TARGET_CONFIG);
            target_q[5] <= (w_target > TARGET_CONFIG);
        end
    end

    // Perform the write at its table's read stage
    logic config_write;
    logic other_write;

    assign vip_write    = !stall && slot_q[1] && target_q[0];
    assign pool_write   = !stall && slot_q[3] && target_q[1];
    assign dip_write    = !stall && slot_q[8] && target_q[2];
    assign flip_write   = !stall && slot_q[1] && target_q[3];
    assign config_write = !stall && slot_q[9] && target_q[4];

    // Retire a slot with a reserved target at stage 1 without a write, so
    // that it can never hold the channel.
    assign other_write = !stall && slot_q[1] && target_q[5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_done_q <= 1'b0;
        end else begin
            slot_done_q <= vip_write || flip_write || pool_write || dip_write || config_write || other_write;
        end
    end

    assign slot_done = slot_done_q;

    // Core configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_ipv6_src  <= '0;
            cfg_ipv4_src  <= '0;
            cfg_udp_port  <= '0;
            cfg_ttl       <= 8'd64;
            cfg_hop_limit <= 8'd64;
        end else if (config_write) begin
            cfg_ipv6_src  <= w_data[127:0];
            cfg_ipv4_src  <= w_data[159:128];
            cfg_udp_port  <= w_data[175:160];
            cfg_ttl       <= w_data[183:176];
            cfg_hop_limit <= w_data[191:184];
        end
    end

endmodule
