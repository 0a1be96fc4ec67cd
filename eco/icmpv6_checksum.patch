--- a/rtl/header_builder.sv
+++ b/rtl/header_builder.sv
@@ -30,6 +30,7 @@
   localparam logic [2:0] REASON_EXT_HEADERS = 3'd5;
   localparam logic [7:0] PROTOCOL_TCP = 8'd6;
   localparam logic [7:0] PROTOCOL_UDP = 8'd17;
+  localparam logic [7:0] PROTOCOL_ICMPV6 = 8'd58;
 
   // Add three words in carry-save form. The carry out of bit 15 wraps into bit 0, so the pair
   // keeps the ones' complement sum, and it is all zero only when every operand was zero.
@@ -79,6 +80,7 @@
   logic        ipv6;
   logic        tcp;
   logic        udp;
+  logic        icmpv6;
   logic [3:0]  ihl;
   logic [12:0] fragment_offset;
   logic [7:0]  next_header;
@@ -90,6 +92,7 @@
   assign ipv6 = l3_type == 2'd2;
   assign tcp = protocol == PROTOCOL_TCP;
   assign udp = protocol == PROTOCOL_UDP;
+  assign icmpv6 = ipv6 & (protocol == PROTOCOL_ICMPV6);
   assign ihl = l3_byte[0][3:0];
   assign fragment_offset = {l3_byte[6][4:0], l3_byte[7]};
   assign next_header = l3_byte[6];
@@ -119,7 +122,7 @@
   assign encap_ipv4 = done & (encap == 2'd1);
   assign encap_ipv6 = done & (encap == 2'd2);
   assign fragment = ipv4 & (fragment_offset != 13'd0);
-  assign l4_update = dnat & (tcp | udp) & ~fragment;
+  assign l4_update = dnat & (tcp | udp | icmpv6) & ~fragment;
   assign reason_out = ext_headers ? REASON_EXT_HEADERS : reason;
 
   // Locate the L4 checksum
@@ -131,7 +134,7 @@
   logic        keep_zero;
 
   assign l3_length = ipv6 ? 7'd40 : {1'b0, ihl, 2'b00};
-  assign l4_field = tcp ? 7'd16 : 7'd6;
+  assign l4_field = tcp ? 7'd16 : icmpv6 ? 7'd2 : 7'd6;
   assign l4_position = {1'b0, l2_length} + l3_length + l4_field;
   assign l4_in_head = l4_update & (l4_position <= 7'd62);
   assign l4_beyond = l4_update & (l4_position > 7'd62);
