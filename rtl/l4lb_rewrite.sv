// VIP-to-DIP rewrite stage

module l4lb_rewrite #(
    parameter int MEMBERS = 16
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          pclk,
    input  logic          presetn,

    input  logic          in_valid,
    output logic          in_ready,
    input  logic [511:0]  in_head,
    input  logic [383:0]  in_desc,

    output logic          out_valid,
    input  logic          out_ready,
    output logic [1023:0] out_data,
    output logic [63:0]   out_desc,

    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,

    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [23:0]   scan_in,
    output logic [23:0]   scan_out
);

    // Resets
    logic core_rst_n;
    logic apb_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n_pin  (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .rst_n_pin  (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // APB registers and the table-write channel
    logic         wr_req;
    logic [2:0]   wr_target;
    logic [9:0]   wr_index;
    logic         wr_way;
    logic         wr_version;
    logic         wr_valid;
    logic [255:0] wr_data;
    logic         core_ack;
    logic         core_busy;

    apb_regs u_apb_regs (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .wr_req      (wr_req),
        .wr_target   (wr_target),
        .wr_index    (wr_index),
        .wr_way      (wr_way),
        .wr_version  (wr_version),
        .wr_valid    (wr_valid),
        .wr_data     (wr_data),
        .core_ack    (core_ack),
        .core_busy   (core_busy)
    );

    logic         write_pending;
    logic         slot_done;
    logic [2:0]   w_target;
    logic [9:0]   w_index;
    logic         w_way;
    logic         w_version;
    logic         w_valid;
    logic [255:0] w_data;

    table_write_sync u_table_write_sync (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .wr_req        (wr_req),
        .wr_target     (wr_target),
        .wr_index      (wr_index),
        .wr_way        (wr_way),
        .wr_version    (wr_version),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .core_ack      (core_ack),
        .core_busy     (core_busy),
        .write_pending (write_pending),
        .slot_done     (slot_done),
        .w_target      (w_target),
        .w_index       (w_index),
        .w_way         (w_way),
        .w_version     (w_version),
        .w_valid       (w_valid),
        .w_data        (w_data)
    );

    // Pipeline control
    logic         stall;
    logic         skid_valid;
    logic         skid_load;
    logic [11:0]  stage_load;
    logic [11:0]  stage_head;
    logic         vip_write;
    logic         flip_write;
    logic         pool_write;
    logic         dip_write;
    logic         egress_load;
    logic [31:0]  cfg_ipv4_src;
    logic [127:0] cfg_ipv6_src;
    logic [15:0]  cfg_udp_port;
    logic [7:0]   cfg_ttl;
    logic [7:0]   cfg_hop_limit;

    pipe_ctrl u_pipe_ctrl (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .stall         (stall),
        .write_pending (write_pending),
        .slot_done     (slot_done),
        .w_target      (w_target),
        .w_data        (w_data[191:0]),
        .skid_valid    (skid_valid),
        .skid_load     (skid_load),
        .stage_load    (stage_load),
        .stage_head    (stage_head),
        .vip_write     (vip_write),
        .flip_write    (flip_write),
        .pool_write    (pool_write),
        .dip_write     (dip_write),
        .egress_load   (egress_load),
        .cfg_ipv4_src  (cfg_ipv4_src),
        .cfg_ipv6_src  (cfg_ipv6_src),
        .cfg_udp_port  (cfg_udp_port),
        .cfg_ttl       (cfg_ttl),
        .cfg_hop_limit (cfg_hop_limit)
    );

    // Stage clock gates
    logic [11:0] gclk;
    logic        gclk_skid;

    for (genvar s = 0; s < 12; s++) begin : g_stage_gate
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (stage_load[s]),
            .test_enable (scan_en),
            .gated_clk   (gclk[s])
        );
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_skid)
    );

    // Stage 0
    logic [511:0] s0_head;
    logic [127:0] s0_src_addr;
    logic [127:0] s0_dst_addr;
    logic [15:0]  s0_src_port;
    logic [15:0]  s0_dst_port;
    logic [7:0]   s0_protocol;
    logic [1:0]   s0_l3_type;
    logic [1:0]   s0_l2_code;
    logic [15:0]  s0_pkt_len;

    ingress_stage u_ingress_stage (
        .gclk_s0     (gclk[0]),
        .gclk_skid   (gclk_skid),
        .in_head     (in_head),
        .in_desc     (in_desc),
        .skid_valid  (skid_valid),
        .s0_head     (s0_head),
        .s0_src_addr (s0_src_addr),
        .s0_dst_addr (s0_dst_addr),
        .s0_src_port (s0_src_port),
        .s0_dst_port (s0_dst_port),
        .s0_protocol (s0_protocol),
        .s0_l3_type  (s0_l3_type),
        .s0_l2_code  (s0_l2_code),
        .s0_pkt_len  (s0_pkt_len)
    );

    // Stages 1 and 2, hashes
    logic [151:0] s1_key;
    logic [7:0]   s1_index;
    logic [15:0]  s2_flow_hash;

    hash_unit u_hash_unit (
        .gclk_s1      (gclk[1]),
        .gclk_s2      (gclk[2]),
        .s0_src_addr  (s0_src_addr),
        .s0_dst_addr  (s0_dst_addr),
        .s0_src_port  (s0_src_port),
        .s0_dst_port  (s0_dst_port),
        .s0_protocol  (s0_protocol),
        .s1_key       (s1_key),
        .s1_index     (s1_index),
        .s2_flow_hash (s2_flow_hash)
    );

    // Head and descriptor fields beside the lookup
    logic         s1_lookup;
    logic         s3_hit;
    logic [5:0]   s3_pool;
    logic         s3_version;
    logic [1:0]   s3_encap;
    logic [15:0]  s5_flow_hash;
    logic         s8_no_backend;
    logic [9:0]   s8_dip_index;
    logic         s8_dip_read;
    logic [511:0] s9_head;
    logic [1:0]   s9_l2_code;
    logic [1:0]   s9_l3_type;
    logic [7:0]   s9_protocol;
    logic [15:0]  s9_pkt_len;
    logic [15:0]  s9_flow_hash;
    logic         s9_hit;
    logic [1:0]   s9_encap;
    logic [2:0]   s9_reason;

    head_pipe u_head_pipe (
        .gclk          (gclk[9:1]),
        .s0_head       (s0_head),
        .s0_l2_code    (s0_l2_code),
        .s0_l3_type    (s0_l3_type),
        .s0_protocol   (s0_protocol),
        .s0_pkt_len    (s0_pkt_len),
        .s2_flow_hash  (s2_flow_hash),
        .s3_hit        (s3_hit),
        .s3_encap      (s3_encap),
        .s8_no_backend (s8_no_backend),
        .s1_lookup     (s1_lookup),
        .s5_flow_hash  (s5_flow_hash),
        .s8_dip_read   (s8_dip_read),
        .s9_head       (s9_head),
        .s9_l2_code    (s9_l2_code),
        .s9_l3_type    (s9_l3_type),
        .s9_protocol   (s9_protocol),
        .s9_pkt_len    (s9_pkt_len),
        .s9_flow_hash  (s9_flow_hash),
        .s9_hit        (s9_hit),
        .s9_encap      (s9_encap),
        .s9_reason     (s9_reason)
    );

    // Stages 2 and 3, VIP lookup
    vip_match u_vip_match (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .gclk_s2    (gclk[2]),
        .gclk_s3    (gclk[3]),
        .stall      (stall),
        .s1_head    (stage_head[1]),
        .s1_lookup  (s1_lookup),
        .s1_key     (s1_key),
        .s1_index   (s1_index),
        .s2_head    (stage_head[2]),
        .vip_write  (vip_write),
        .flip_write (flip_write),
        .w_way      (w_way),
        .w_index    (w_index[7:0]),
        .w_valid    (w_valid),
        .w_version  (w_version),
        .w_data     (w_data[159:0]),
        .s3_hit     (s3_hit),
        .s3_pool    (s3_pool),
        .s3_version (s3_version),
        .s3_encap   (s3_encap)
    );

    // Stage 4, pool read
    logic [255:0] s4_pool_word;

    pool_array u_pool_array (
        .clk          (clk),
        .gclk_s4      (gclk[4]),
        .stall        (stall),
        .s3_head      (stage_head[3]),
        .s3_hit       (s3_hit),
        .s3_pool      (s3_pool),
        .s3_version   (s3_version),
        .s4_head      (stage_head[4]),
        .pool_write   (pool_write),
        .w_version    (w_version),
        .w_index      (w_index[5:0]),
        .w_data       (w_data),
        .s4_pool_word (s4_pool_word)
    );

    // Stages 5 to 8, member select
    member_select #(
        .MEMBERS (MEMBERS)
    ) u_member_select (
        .gclk_s5       (gclk[5]),
        .gclk_s6       (gclk[6]),
        .gclk_s7       (gclk[7]),
        .gclk_s8       (gclk[8]),
        .s4_pool_word  (s4_pool_word),
        .s5_flow_hash  (s5_flow_hash),
        .s8_no_backend (s8_no_backend),
        .s8_dip_index  (s8_dip_index)
    );

    // Stage 9, DIP read
    logic [9:0]        s9_dip_index;
    logic [3:0][127:0] dip_rd;

    dip_table u_dip_table (
        .clk          (clk),
        .gclk_s9      (gclk[9]),
        .stall        (stall),
        .s8_head      (stage_head[8]),
        .s8_dip_read  (s8_dip_read),
        .s8_dip_index (s8_dip_index),
        .s9_head      (stage_head[9]),
        .dip_write    (dip_write),
        .w_index      (w_index),
        .w_data       (w_data[127:0]),
        .s9_dip_index (s9_dip_index),
        .dip_rd       (dip_rd)
    );

    // Stages 10 and 11, header
    logic [511:0]    s11_head;
    logic [383:0]    s11_outer;
    logic [7:0][6:0] s11_select;
    logic [63:0]     s11_desc;

    header_builder u_header_builder (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .gclk_s10      (gclk[10]),
        .gclk_s11      (gclk[11]),
        .head          (s9_head),
        .l2_code       (s9_l2_code),
        .l3_type       (s9_l3_type),
        .protocol      (s9_protocol),
        .pkt_len       (s9_pkt_len),
        .flow_hash     (s9_flow_hash),
        .hit           (s9_hit),
        .encap         (s9_encap),
        .reason        (s9_reason),
        .dip_index     (s9_dip_index),
        .dip_rd        (dip_rd),
        .cfg_ipv4_src  (cfg_ipv4_src),
        .cfg_ipv6_src  (cfg_ipv6_src),
        .cfg_udp_port  (cfg_udp_port),
        .cfg_ttl       (cfg_ttl),
        .cfg_hop_limit (cfg_hop_limit),
        .s11_head      (s11_head),
        .s11_outer     (s11_outer),
        .s11_select    (s11_select),
        .s11_desc      (s11_desc)
    );

    // Stage 12, byte insertion into the egress register
    logic [1023:0] egress_data;
    logic          egress_valid;

    insert_shifter u_insert_shifter (
        .head   (s11_head),
        .outer  (s11_outer),
        .select (s11_select),
        .data   (egress_data)
    );

    egress_stage u_egress_stage (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .load_valid (egress_load),
        .load_data  (egress_data),
        .load_desc  (s11_desc),
        .out_valid  (egress_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_desc   (out_desc),
        .stall      (stall)
    );

    // Hold out_valid low while the core is in reset
    assign out_valid = egress_valid && core_rst_n;

    // The scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
