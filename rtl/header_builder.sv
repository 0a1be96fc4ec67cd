// Header builder

module header_builder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gclk_s10,
  input  logic                gclk_s11,
  input  logic [511:0]        head,
  input  logic [1:0]          l2_code,
  input  logic [1:0]          l3_type,
  input  logic [7:0]          protocol,
  input  logic [15:0]         pkt_len,
  input  logic [15:0]         flow_hash,
  input  logic                hit,
  input  logic [1:0]          encap,
  input  logic [2:0]          reason,
  input  logic [9:0]          dip_index,
  input  logic [3:0][127:0]   dip_rd,
  input  logic [31:0]         cfg_ipv4_src,
  input  logic [127:0]        cfg_ipv6_src,
  input  logic [15:0]         cfg_udp_port,
  input  logic [7:0]          cfg_ttl,
  input  logic [7:0]          cfg_hop_limit,
  output logic [511:0]        s11_head,
  output logic [383:0]        s11_outer,
  output logic [7:0][6:0]     s11_select,
  output logic [63:0]         s11_desc
);

  localparam logic [2:0] REASON_EXT_HEADERS = 3'd5;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  // Add three words in carry-save form. The carry out of bit 15 wraps into bit 0, so the pair
  // keeps the ones' complement sum, and it is all zero only when every operand was zero.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // Add two words with end-around carry
  function automatic logic [15:0] fold(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  // Stage S10

  logic [7:0] head_byte [64];

  for (genvar b = 0; b < 64; b++) begin : g_head_byte
    assign head_byte[b] = head[511 - 8*b -: 8];
  end

  // Decode the L2 length
  logic [2:0] l2_hot;
  logic [5:0] l2_length;

  assign l2_hot[0] = l2_code == 2'd0;
  assign l2_hot[1] = l2_code == 2'd1;
  assign l2_hot[2] = l2_code == 2'd2;
  assign l2_length = 6'd14 + {2'b00, l2_code, 2'b00};

  // Align the L3 header
  logic [7:0] l3_byte [40];

  for (genvar k = 0; k < 40; k++) begin : g_l3_byte
    assign l3_byte[k] = ({8{l2_hot[0]}} & head_byte[14 + k])
                      | ({8{l2_hot[1]}} & head_byte[18 + k])
                      | ({8{l2_hot[2]}} & head_byte[22 + k]);
  end

  // Read the L3 fields
  logic        ipv4;
  logic        ipv6;
  logic        tcp;
  logic        udp;
  logic [3:0]  ihl;
  logic [12:0] fragment_offset;
  logic [7:0]  next_header;
  logic [15:0] ip_csum_old;
  logic [15:0] ipv4_dst_old [2];
  logic [15:0] ipv6_dst_old [8];

  assign ipv4 = l3_type == 2'd1;
  assign ipv6 = l3_type == 2'd2;
  assign tcp = protocol == PROTOCOL_TCP;
  assign udp = protocol == PROTOCOL_UDP;
  assign ihl = l3_byte[0][3:0];
  assign fragment_offset = {l3_byte[6][4:0], l3_byte[7]};
  assign next_header = l3_byte[6];
  assign ip_csum_old = {l3_byte[10], l3_byte[11]};
  assign ipv4_dst_old[0] = {l3_byte[16], l3_byte[17]};
  assign ipv4_dst_old[1] = {l3_byte[18], l3_byte[19]};

  for (genvar w = 0; w < 8; w++) begin : g_ipv6_dst_old
    assign ipv6_dst_old[w] = {l3_byte[24 + 2*w], l3_byte[25 + 2*w]};
  end

  // Classify the head
  logic ext_headers;
  logic done;
  logic dnat;
  logic encap_ipv4;
  logic encap_ipv6;
  logic fragment;
  logic l4_update;
  logic l4_in_head;
  logic l4_beyond;
  logic [2:0] reason_out;

  assign ext_headers = (reason == 3'd0) & (encap == 2'd0) & ipv6 & (next_header != protocol);
  assign done = (reason == 3'd0) & ~ext_headers;
  assign dnat = done & (encap == 2'd0);
  assign encap_ipv4 = done & (encap == 2'd1);
  assign encap_ipv6 = done & (encap == 2'd2);
  assign fragment = ipv4 & (fragment_offset != 13'd0);
  assign l4_update = dnat & (tcp | udp) & ~fragment;
  assign reason_out = ext_headers ? REASON_EXT_HEADERS : reason;

  // Locate the L4 checksum
  logic [6:0]  l3_length;
  logic [6:0]  l4_field;
  logic [6:0]  l4_position;
  logic [11:0] l4_at;
  logic [15:0] l4_csum_old;
  logic        keep_zero;

  assign l3_length = ipv6 ? 7'd40 : {1'b0, ihl, 2'b00};
  assign l4_field = tcp ? 7'd16 : 7'd6;
  assign l4_position = {1'b0, l2_length} + l3_length + l4_field;
  assign l4_in_head = l4_update & (l4_position <= 7'd62);
  assign l4_beyond = l4_update & (l4_position > 7'd62);

  always_comb begin
    l4_csum_old = 16'd0;
    for (int i = 0; i < 12; i++) begin
      l4_at[i] = l4_in_head & (l4_position == 7'(40 + 2*i));
      l4_csum_old |= {16{l4_at[i]}} & {head_byte[40 + 2*i], head_byte[41 + 2*i]};
    end
  end

  // A UDP checksum of zero over IPv4 means none was sent
  assign keep_zero = udp & ipv4 & (l4_csum_old == 16'd0);

  // Form the outer lengths
  logic [15:0] payload_length;
  logic [15:0] ipv4_length;
  logic [15:0] udp_length;

  assign payload_length = pkt_len - {10'd0, l2_length};
  assign ipv4_length = payload_length + 16'd28;
  assign udp_length = payload_length + 16'd8;

  // Reduce the old address words while the DIP is read
  logic [15:0] l4_early [8];
  logic [15:0] l4_early_a [6];
  logic [15:0] l4_early_b [4];
  logic [15:0] l4_early_c [3];
  logic [15:0] l4_early_d [2];

  for (genvar w = 0; w < 6; w++) begin : g_l4_early
    assign l4_early[w] = ipv6 ? ~ipv6_dst_old[w] : 16'd0;
  end

  assign l4_early[6] = ipv6 ? ~ipv6_dst_old[6] : ~ipv4_dst_old[0];
  assign l4_early[7] = ipv6 ? ~ipv6_dst_old[7] : ~ipv4_dst_old[1];

  assign {l4_early_a[1], l4_early_a[0]} = compress(l4_early[0], l4_early[1], l4_early[2]);
  assign {l4_early_a[3], l4_early_a[2]} = compress(l4_early[3], l4_early[4], l4_early[5]);
  assign l4_early_a[4] = l4_early[6];
  assign l4_early_a[5] = l4_early[7];
  assign {l4_early_b[1], l4_early_b[0]} = compress(l4_early_a[0], l4_early_a[1], l4_early_a[2]);
  assign {l4_early_b[3], l4_early_b[2]} = compress(l4_early_a[3], l4_early_a[4], l4_early_a[5]);
  assign {l4_early_c[1], l4_early_c[0]} = compress(l4_early_b[0], l4_early_b[1], l4_early_b[2]);
  assign l4_early_c[2] = l4_early_b[3];
  assign {l4_early_d[1], l4_early_d[0]} = compress(l4_early_c[0], l4_early_c[1], l4_early_c[2]);

  // The outer IPv4 header takes 0x4500 and 0x4000 as one word
  logic        ip_outer;
  logic [15:0] ip_early [5];
  logic [15:0] ip_early_a [4];
  logic [15:0] ip_early_b [3];
  logic [15:0] ip_early_c [2];

  assign ip_outer = encap == 2'd1;
  assign ip_early[0] = ip_outer ? 16'h8500 : ~ip_csum_old;
  assign ip_early[1] = ip_outer ? {cfg_ttl, PROTOCOL_UDP} : ~ipv4_dst_old[0];
  assign ip_early[2] = ip_outer ? cfg_ipv4_src[31:16] : ~ipv4_dst_old[1];
  assign ip_early[3] = ip_outer ? cfg_ipv4_src[15:0] : 16'd0;
  assign ip_early[4] = ip_outer ? ipv4_length : 16'd0;

  assign {ip_early_a[1], ip_early_a[0]} = compress(ip_early[0], ip_early[1], ip_early[2]);
  assign ip_early_a[2] = ip_early[3];
  assign ip_early_a[3] = ip_early[4];
  assign {ip_early_b[1], ip_early_b[0]} = compress(ip_early_a[0], ip_early_a[1], ip_early_a[2]);
  assign ip_early_b[2] = ip_early_a[3];
  assign {ip_early_c[1], ip_early_c[0]} = compress(ip_early_b[0], ip_early_b[1], ip_early_b[2]);

  // Select the DIP bank
  logic [127:0] dip;
  logic [15:0]  dip_word [8];
  logic [15:0]  l4_late [8];

  assign dip = dip_rd[dip_index[9:8]];

  for (genvar w = 0; w < 8; w++) begin : g_dip_word
    assign dip_word[w] = dip[127 - 16*w -: 16];
  end

  for (genvar w = 0; w < 6; w++) begin : g_l4_late
    assign l4_late[w] = ipv6 ? dip_word[w] : 16'd0;
  end

  assign l4_late[6] = dip_word[6];
  assign l4_late[7] = dip_word[7];

  // Add the DIP words, five levels after the bank select. The head's pair joins after two
  // levels, where it arrives about as late as the DIP's partial sums.
  logic [15:0] l4_late_a [6];
  logic [15:0] l4_late_b [6];
  logic [15:0] l4_late_c [4];
  logic [15:0] l4_late_d [3];
  logic [15:0] l4_late_e [2];

  assign {l4_late_a[1], l4_late_a[0]} = compress(l4_late[0], l4_late[1], l4_late[2]);
  assign {l4_late_a[3], l4_late_a[2]} = compress(l4_late[3], l4_late[4], l4_late[5]);
  assign l4_late_a[4] = l4_late[6];
  assign l4_late_a[5] = l4_late[7];
  assign {l4_late_b[1], l4_late_b[0]} = compress(l4_late_a[0], l4_late_a[1], l4_late_a[2]);
  assign {l4_late_b[3], l4_late_b[2]} = compress(l4_late_a[3], l4_late_a[4], l4_late_a[5]);
  assign l4_late_b[4] = l4_early_d[0];
  assign l4_late_b[5] = l4_early_d[1];
  assign {l4_late_c[1], l4_late_c[0]} = compress(l4_late_b[0], l4_late_b[1], l4_late_b[2]);
  assign {l4_late_c[3], l4_late_c[2]} = compress(l4_late_b[3], l4_late_b[4], l4_late_b[5]);
  assign {l4_late_d[1], l4_late_d[0]} = compress(l4_late_c[0], l4_late_c[1], l4_late_c[2]);
  assign l4_late_d[2] = l4_late_c[3];
  assign {l4_late_e[1], l4_late_e[0]} = compress(l4_late_d[0], l4_late_d[1], l4_late_d[2]);

  logic [15:0] ip_late_a [3];
  logic [15:0] ip_late_b [2];

  assign {ip_late_a[1], ip_late_a[0]} = compress(dip_word[6], dip_word[7], ip_early_c[0]);
  assign ip_late_a[2] = ip_early_c[1];
  assign {ip_late_b[1], ip_late_b[0]} = compress(ip_late_a[0], ip_late_a[1], ip_late_a[2]);

  // Decode the insertion case
  logic [6:0] insert_select;
  logic [6:0] insert_length;

  assign insert_select[0] = ~encap_ipv4 & ~encap_ipv6;
  assign insert_select[3:1] = {3{encap_ipv4}} & l2_hot;
  assign insert_select[6:4] = {3{encap_ipv6}} & l2_hot;
  assign insert_length = encap_ipv4 ? 7'd28 : encap_ipv6 ? 7'd48 : 7'd0;

  // Size the output
  logic [6:0]  head_bytes;
  logic [15:0] out_len;
  logic [6:0]  valid_bytes;

  assign head_bytes = (pkt_len >= 16'd64) ? 7'd64 : pkt_len[6:0];
  assign out_len = pkt_len + {9'd0, insert_length};
  assign valid_bytes = head_bytes + insert_length;

  // Register S10
  logic [511:0] s10_head;
  logic [127:0] s10_dip;
  logic [2:0]   s10_l2_hot;
  logic         s10_ipv4_dnat;
  logic         s10_ipv6_dnat;
  logic         s10_encap_ipv4;
  logic         s10_encap_ipv6;
  logic         s10_ip_outer;
  logic [11:0]  s10_l4_at;
  logic         s10_udp;
  logic         s10_keep_zero;
  logic [15:0]  s10_l4_csum_old;
  logic         s10_csum_flag;
  logic [15:0]  s10_ip_sum;
  logic [15:0]  s10_ip_carry;
  logic [15:0]  s10_l4_sum;
  logic [15:0]  s10_l4_carry;
  logic [31:0]  s10_ipv4_src;
  logic [127:0] s10_ipv6_src;
  logic [15:0]  s10_udp_port;
  logic [7:0]   s10_ttl;
  logic [7:0]   s10_hop_limit;
  logic [15:0]  s10_flow_hash;
  logic [15:0]  s10_ipv4_length;
  logic [15:0]  s10_udp_length;
  logic [6:0]   s10_select;
  logic [15:0]  s10_out_len;
  logic [6:0]   s10_valid_bytes;
  logic         s10_hit;
  logic [1:0]   s10_encap;
  logic [2:0]   s10_reason;
  logic [6:0]   s10_csum_offset;
  logic         s10_csum_udp;
  logic [9:0]   s10_dip_index;

  always_ff @(posedge gclk_s10) begin
    s10_head <= head;
    s10_dip <= dip;
    s10_l2_hot <= l2_hot;
    s10_ipv4_dnat <= dnat & ipv4;
    s10_ipv6_dnat <= dnat & ipv6;
    s10_encap_ipv4 <= encap_ipv4;
    s10_encap_ipv6 <= encap_ipv6;
    s10_ip_outer <= ip_outer;
    s10_l4_at <= l4_at;
    s10_udp <= udp;
    s10_keep_zero <= keep_zero;
    s10_l4_csum_old <= l4_in_head ? l4_csum_old : 16'hFFFF;
    s10_csum_flag <= l4_beyond;
    s10_ip_sum <= ip_late_b[0];
    s10_ip_carry <= ip_late_b[1];
    s10_l4_sum <= l4_late_e[0];
    s10_l4_carry <= l4_late_e[1];
    s10_ipv4_src <= cfg_ipv4_src;
    s10_ipv6_src <= cfg_ipv6_src;
    s10_udp_port <= cfg_udp_port;
    s10_ttl <= cfg_ttl;
    s10_hop_limit <= cfg_hop_limit;
    s10_flow_hash <= flow_hash;
    s10_ipv4_length <= ipv4_length;
    s10_udp_length <= udp_length;
    s10_select <= insert_select;
    s10_out_len <= out_len;
    s10_valid_bytes <= valid_bytes;
    s10_hit <= hit;
    s10_encap <= hit ? encap : 2'd0;
    s10_reason <= reason_out;
    s10_csum_offset <= l4_beyond ? l4_position : 7'd0;
    s10_csum_udp <= l4_beyond & udp;
    s10_dip_index <= done ? dip_index : 10'd0;
  end

  // Stage S11

  // Finish both checksums
  logic [15:0] ip_total;
  logic [15:0] ip_csum_new;
  logic [15:0] l4_total;
  logic [15:0] l4_complement;
  logic [15:0] l4_csum_new;
  logic [15:0] csum_adjust;

  assign ip_total = fold(s10_ip_sum, s10_ip_carry);
  assign ip_csum_new = ~ip_total;

  // Add the old L4 checksum here, since its position decode is too slow for the S10 tree. It is
  // 0xFFFF where none is read, so that its complement adds nothing.
  logic [15:0] l4_pair [2];

  assign {l4_pair[1], l4_pair[0]} = compress(s10_l4_sum, s10_l4_carry, ~s10_l4_csum_old);
  assign l4_total = fold(l4_pair[0], l4_pair[1]);
  assign l4_complement = ~l4_total;

  // Send a computed UDP checksum of zero as 0xFFFF
  always_comb begin
    if (s10_keep_zero) begin
      l4_csum_new = 16'h0000;
    end else if (s10_udp & (l4_complement == 16'h0000)) begin
      l4_csum_new = 16'hFFFF;
    end else begin
      l4_csum_new = l4_complement;
    end
  end

  assign csum_adjust = s10_csum_flag ? l4_total : 16'd0;

  // Collect the edits of the head
  logic [7:0] dip_byte [16];
  logic [7:0] head_old [64];
  logic [7:0] edit_value [64];
  logic       edit_enable [64];
  logic [7:0] head_new [64];

  for (genvar k = 0; k < 16; k++) begin : g_dip_byte
    assign dip_byte[k] = s10_dip[127 - 8*k -: 8];
  end

  for (genvar b = 0; b < 64; b++) begin : g_head_old
    assign head_old[b] = s10_head[511 - 8*b -: 8];
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      edit_enable[b] = 1'b0;
      edit_value[b] = 8'd0;
    end

    for (int l = 0; l < 3; l++) begin
      // Set the EtherType to the outer family
      edit_enable[12 + 4*l] |= s10_l2_hot[l] & (s10_encap_ipv4 | s10_encap_ipv6);
      edit_enable[13 + 4*l] |= s10_l2_hot[l] & (s10_encap_ipv4 | s10_encap_ipv6);
      edit_value[12 + 4*l] |= {8{s10_l2_hot[l] & s10_encap_ipv4}} & 8'h08;
      edit_value[12 + 4*l] |= {8{s10_l2_hot[l] & s10_encap_ipv6}} & 8'h86;
      edit_value[13 + 4*l] |= {8{s10_l2_hot[l] & s10_encap_ipv6}} & 8'hDD;

      // Write the IPv4 header checksum and destination
      edit_enable[24 + 4*l] |= s10_l2_hot[l] & s10_ipv4_dnat;
      edit_enable[25 + 4*l] |= s10_l2_hot[l] & s10_ipv4_dnat;
      edit_value[24 + 4*l] |= {8{s10_l2_hot[l] & s10_ipv4_dnat}} & ip_csum_new[15:8];
      edit_value[25 + 4*l] |= {8{s10_l2_hot[l] & s10_ipv4_dnat}} & ip_csum_new[7:0];
      for (int k = 0; k < 4; k++) begin
        edit_enable[30 + 4*l + k] |= s10_l2_hot[l] & s10_ipv4_dnat;
        edit_value[30 + 4*l + k] |= {8{s10_l2_hot[l] & s10_ipv4_dnat}} & dip_byte[12 + k];
      end

      // Write the IPv6 destination
      for (int k = 0; k < 16; k++) begin
        edit_enable[38 + 4*l + k] |= s10_l2_hot[l] & s10_ipv6_dnat;
        edit_value[38 + 4*l + k] |= {8{s10_l2_hot[l] & s10_ipv6_dnat}} & dip_byte[k];
      end
    end

    // Write the L4 checksum where it lies in the head
    for (int i = 0; i < 12; i++) begin
      edit_enable[40 + 2*i] |= s10_l4_at[i];
      edit_enable[41 + 2*i] |= s10_l4_at[i];
      edit_value[40 + 2*i] |= {8{s10_l4_at[i]}} & l4_csum_new[15:8];
      edit_value[41 + 2*i] |= {8{s10_l4_at[i]}} & l4_csum_new[7:0];
    end

    for (int b = 0; b < 64; b++) begin
      head_new[b] = edit_enable[b] ? edit_value[b] : head_old[b];
    end
  end

  // Lay out the outer headers
  logic [7:0] outer_ipv4 [28];
  logic [7:0] outer_ipv6 [48];
  logic [7:0] outer_new [48];

  assign outer_ipv4[0] = 8'h45;
  assign outer_ipv4[1] = 8'h00;
  assign outer_ipv4[2] = s10_ipv4_length[15:8];
  assign outer_ipv4[3] = s10_ipv4_length[7:0];
  assign outer_ipv4[4] = 8'h00;
  assign outer_ipv4[5] = 8'h00;
  assign outer_ipv4[6] = 8'h40;
  assign outer_ipv4[7] = 8'h00;
  assign outer_ipv4[8] = s10_ttl;
  assign outer_ipv4[9] = PROTOCOL_UDP;
  assign outer_ipv4[10] = ip_csum_new[15:8];
  assign outer_ipv4[11] = ip_csum_new[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_outer_ipv4_address
    assign outer_ipv4[12 + k] = s10_ipv4_src[31 - 8*k -: 8];
    assign outer_ipv4[16 + k] = dip_byte[12 + k];
  end

  assign outer_ipv4[20] = s10_flow_hash[15:8];
  assign outer_ipv4[21] = s10_flow_hash[7:0];
  assign outer_ipv4[22] = s10_udp_port[15:8];
  assign outer_ipv4[23] = s10_udp_port[7:0];
  assign outer_ipv4[24] = s10_udp_length[15:8];
  assign outer_ipv4[25] = s10_udp_length[7:0];
  assign outer_ipv4[26] = 8'h00;
  assign outer_ipv4[27] = 8'h00;

  assign outer_ipv6[0] = 8'h60;
  assign outer_ipv6[1] = 8'h00;
  assign outer_ipv6[2] = s10_flow_hash[15:8];
  assign outer_ipv6[3] = s10_flow_hash[7:0];
  assign outer_ipv6[4] = s10_udp_length[15:8];
  assign outer_ipv6[5] = s10_udp_length[7:0];
  assign outer_ipv6[6] = PROTOCOL_UDP;
  assign outer_ipv6[7] = s10_hop_limit;

  for (genvar k = 0; k < 16; k++) begin : g_outer_ipv6_address
    assign outer_ipv6[8 + k] = s10_ipv6_src[127 - 8*k -: 8];
    assign outer_ipv6[24 + k] = dip_byte[k];
  end

  assign outer_ipv6[40] = s10_flow_hash[15:8];
  assign outer_ipv6[41] = s10_flow_hash[7:0];
  assign outer_ipv6[42] = s10_udp_port[15:8];
  assign outer_ipv6[43] = s10_udp_port[7:0];
  assign outer_ipv6[44] = s10_udp_length[15:8];
  assign outer_ipv6[45] = s10_udp_length[7:0];
  assign outer_ipv6[46] = 8'h00;
  assign outer_ipv6[47] = 8'h00;

  // Bytes 28 to 47 are read only for IPv6, so they need no family select
  for (genvar k = 0; k < 28; k++) begin : g_outer_short
    assign outer_new[k] = s10_ip_outer ? outer_ipv4[k] : outer_ipv6[k];
  end

  for (genvar k = 28; k < 48; k++) begin : g_outer_long
    assign outer_new[k] = outer_ipv6[k];
  end

  // Register S11, one copy of the insertion select per output slice
  always_ff @(posedge gclk_s11) begin
    for (int b = 0; b < 64; b++) begin
      s11_head[511 - 8*b -: 8] <= head_new[b];
    end
    for (int k = 0; k < 48; k++) begin
      s11_outer[383 - 8*k -: 8] <= outer_new[k];
    end
    for (int s = 0; s < 8; s++) begin
      s11_select[s] <= s10_select;
    end
    s11_desc <= {s10_out_len, s10_valid_bytes, s10_hit, s10_encap, s10_reason, csum_adjust,
                 s10_csum_offset, s10_csum_flag, s10_csum_udp, s10_dip_index};
  end

endmodule
