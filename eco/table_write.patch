--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -58,9 +58,15 @@
         .q     (core_busy_synced)
     );
 
+    // BUSY falls as soon as the acknowledge of the open request is seen.
+    // A core reset before that finds the request still high, and the core
+    // performs the write again. A GO that comes while the acknowledge is
+    // still shown waits in go_waiting, so that a request only ever ends on
+    // an acknowledge given to it.
     logic busy;
+    logic go_waiting;
 
-    assign busy = wr_req || ack_synced || core_busy_synced;
+    assign busy = wr_req ? !ack_synced : (go_waiting || core_busy_synced);
 
     // Decode the word address
     logic [9:0] word;
@@ -163,14 +169,19 @@
         end
     end
 
-    // Raise the request on GO and drop it on the acknowledge
+    // Raise the request on GO once no acknowledge is shown, drop it on the acknowledge
     always_ff @(posedge pclk) begin
         if (!rst_n) begin
-            wr_req <= 1'b0;
+            wr_req     <= 1'b0;
+            go_waiting <= 1'b0;
         end else if (write_done && go) begin
-            wr_req <= 1'b1;
+            wr_req     <= !ack_synced;
+            go_waiting <= ack_synced;
+        end else if (go_waiting) begin
+            wr_req     <= !ack_synced;
+            go_waiting <= ack_synced;
         end else if (ack_synced) begin
-            wr_req <= 1'b0;
+            wr_req     <= 1'b0;
         end
     end
 
--- a/rtl/pipe_ctrl.sv
+++ b/rtl/pipe_ctrl.sv
@@ -39,6 +39,7 @@
     logic        slot_done_q;
     logic [11:0] valid_q;
     logic [11:0] slot_q;
+    logic [9:0]  live_q;
 
     // Ingress handshake
     logic accept;
@@ -91,9 +92,11 @@
     assign egress_load = !stall && stage_head[11];
 
     // Decode the target one cycle ahead
-    // The write register is stable from commit to slot_done, and a slot
-    // reaches S1 two cycles after commit at the earliest, so the registered
-    // decode is always current where it is used.
+    // Only the live slot performs a write, and it is planned for the open
+    // write after that write's commit. The write register is stable from
+    // commit to slot_done, and a slot reaches S1 two cycles after commit at
+    // the earliest, so the registered decode is always current where the
+    // live slot uses it.
     logic [5:0] target_q;
 
     always_ff @(posedge clk) begin
@@ -113,15 +116,32 @@
     logic config_write;
     logic other_write;
 
-    assign vip_write    = !stall && slot_q[1] && target_q[0];
-    assign pool_write   = !stall && slot_q[3] && target_q[1];
-    assign dip_write    = !stall && slot_q[8] && target_q[2];
-    assign flip_write   = !stall && slot_q[1] && target_q[3];
-    assign config_write = !stall && slot_q[9] && target_q[4];
+    assign vip_write    = !stall && live_q[1] && target_q[0];
+    assign pool_write   = !stall && live_q[3] && target_q[1];
+    assign dip_write    = !stall && live_q[8] && target_q[2];
+    assign flip_write   = !stall && live_q[1] && target_q[3];
+    assign config_write = !stall && live_q[9] && target_q[4];
 
     // Retire a slot with a reserved target at stage 1 without a write, so
     // that it can never hold the channel.
-    assign other_write = !stall && slot_q[1] && target_q[5];
+    assign other_write = !stall && live_q[1] && target_q[5];
+
+    // Mark the slot planned for the open write live until it has performed it
+    // A slot stays in the pipeline after its write, and the next write may be
+    // committed while it is still ahead of that write's stage. Only the live
+    // marker may perform a write, so an earlier slot never performs a later
+    // write ahead of the heads accepted before it.
+    logic [8:0] performed;
+
+    assign performed = {dip_write, 4'd0, pool_write, 1'b0, vip_write || flip_write || other_write, 1'b0};
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            live_q <= '0;
+        end else if (!stall) begin
+            live_q <= {live_q[8:0] & ~performed, slot_plan_q};
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
--- a/rtl/table_write_sync.sv
+++ b/rtl/table_write_sync.sv
@@ -67,9 +67,14 @@
     // output by then, so a capture of half-cleared staging is dropped.
     //
     // PENDING acknowledges only a request that stayed high since its capture.
-    // A request that fell was cleared by an APB reset, or acknowledged before
-    // a core reset, so whatever is open afterwards is captured afresh from
-    // SETTLE once the slot is done.
+    // A request that fell was cleared by an APB reset, or ended by an
+    // acknowledge that the APB side had already sampled before a core reset.
+    // The write is performed all the same once its slot comes, and whatever
+    // is open afterwards is captured afresh from SETTLE.
+    //
+    // ACK holds no write, so core_busy is low there. BUSY can then fall as
+    // soon as the APB side has seen the acknowledge, and a core reset up to
+    // then still finds the request high and performs the write again.
     always_comb begin
         state_next = state_q;
         count_next = count_q;
@@ -139,7 +144,7 @@
             count_q       <= count_next;
             held_q        <= held_next;
             core_ack      <= (state_next == ACK);
-            core_busy     <= (state_next != IDLE);
+            core_busy     <= (state_next != IDLE) && (state_next != ACK);
             write_pending <= (state_next == PENDING);
         end
     end
