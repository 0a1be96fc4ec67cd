--- a/l4lb_tb.sv
+++ b/l4lb_tb.sv
@@ -33,7 +33,12 @@
   logic [23:0]   scan_in = '0;
   wire [23:0]    scan_out;
 
+  // Set the pool size only where the sources define one, so that netlists, which have no parameter, still build
+`ifdef TB_MEMBERS
+  l4lb_rewrite #(.MEMBERS(MEMBERS)) dut (
+`else
   l4lb_rewrite dut (
+`endif
     .clk         (clk),
     .rst_n       (rst_n),
     .pclk        (pclk),
@@ -241,7 +246,10 @@
   localparam int READY_LOW = 1;
   localparam int READY_SCRIPT = 2;
   localparam int READY_RANDOM = 3;
+  localparam int READY_EVERY = 4;
   int      ready_mode = READY_HIGH;
+  int      ready_every = 1;
+  longint  ready_count = 0;
   int      script_level[$];
   int      script_cycles[$];
   int      burst_left = 0;
@@ -318,6 +326,10 @@
         script_cycles[0]--;
         return script_level[0] != 0;
       end
+      READY_EVERY: begin
+        ready_count++;
+        return (ready_count % ready_every) == 0;
+      end
       default: begin
         if (burst_left > 0) begin
           burst_left--;
@@ -366,6 +378,51 @@
   // Source ports that the source_port run typed in for its heads, by sequence number
   bit [15:0] typed_port [int];
 
+  // Edges of the last GO and of the BUSY = 0 read that closed it, for the table-write runs' messages
+  longint last_go_edge = -1;
+  longint last_idle_edge = -1;
+  bit     write_watch = 1'b0;
+  string  watch_name = "";
+
+  // Fields of an output that a table write can change
+  function automatic string write_fields(input bit [1023:0] data, input bit [63:0] d, input bit [383:0] desc);
+    bit [7:0] b [128];
+    int l2 = l2_length(desc[85:84]);
+    bit [127:0] destination = '0;
+    bit [127:0] source = '0;
+    for (int i = 0; i < 128; i++) b[i] = obyte(data, i);
+    if (d[37:35] != 3'(R_DONE)) return $sformatf("hit %0d, reason %0d", d[40], d[37:35]);
+    if (d[39:38] == 2'd1) begin
+      for (int i = 0; i < 4; i++) begin
+        source[31 - 8*i -: 8] = b[l2 + 12 + i];
+        destination[31 - 8*i -: 8] = b[l2 + 16 + i];
+      end
+      return $sformatf("DIP %03h, outer IPv4 destination %08h, TTL %0d, source %08h, header checksum %02h%02h",
+                       d[9:0], destination[31:0], b[l2 + 8], source[31:0], b[l2 + 10], b[l2 + 11]);
+    end
+    if (d[39:38] == 2'd2) begin
+      for (int i = 0; i < 16; i++) begin
+        source[127 - 8*i -: 8] = b[l2 + 8 + i];
+        destination[127 - 8*i -: 8] = b[l2 + 24 + i];
+      end
+      return $sformatf("DIP %03h, outer IPv6 destination %032h, hop limit %0d, source %032h", d[9:0], destination,
+                       b[l2 + 7], source);
+    end
+    return $sformatf("DIP %03h, DNAT", d[9:0]);
+  endfunction
+
+  // Where a head was accepted against the last write
+  function automatic string watch_place(input longint accepted);
+    if (last_go_edge < 0 || accepted < last_go_edge)
+      return $sformatf("accepted at edge %0d, %0d cycles before the GO of the %s write (edge %0d)", accepted,
+                       last_go_edge - accepted, watch_name, last_go_edge);
+    if (last_idle_edge < last_go_edge || accepted <= last_idle_edge)
+      return $sformatf("accepted at edge %0d, while the %s write was open (GO at edge %0d)", accepted, watch_name,
+                       last_go_edge);
+    return $sformatf("accepted at edge %0d, %0d cycles after BUSY read 0 for the %s write (edge %0d)", accepted,
+                     accepted - last_idle_edge, watch_name, last_idle_edge);
+  endfunction
+
   // Check the head at the front of the egress
   function automatic void check_output(input expect_t x);
     bit ok_a = result_match(out_data, out_desc, x.a);
@@ -389,6 +446,12 @@
         $display("    seen     %s", desc_text(out_desc));
         $display("    expected %s (reasons %b)%s", desc_text(x.a.desc), x.a.reasons, data_diff(out_data, x.a.data));
         if (x.two) $display("    or, with the open write, %s%s", desc_text(x.b.desc), data_diff(out_data, x.b.data));
+        if (write_watch) begin
+          $display("    head %0d %s", x.seq, watch_place(x.accepted));
+          $display("    came out %s", write_fields(out_data, out_desc, x.desc));
+          $display("    expected %s", write_fields(x.a.data, x.a.desc, x.desc));
+          if (x.two) $display("    or       %s", write_fields(x.b.data, x.b.desc, x.desc));
+        end
       end
       return;
     end
@@ -779,6 +842,7 @@
     open_write_start(w);
     go_count++;
     apb_write(A_CONTROL, 32'h1, err);
+    last_go_edge = edge_no;
     if (err) fail($sformatf("GO for target %0d index %0d answered with pslverr", w.target, w.index));
     if (check_busy) begin
       read_busy(busy);
@@ -800,6 +864,7 @@
       stage_write(w);
       issue_go(w);
       wait_idle(cycles);
+      last_idle_edge = edge_no;
       if (open_maybe) open_closed = 1'b1;
       else open_write_commit();
       writes_done++;
@@ -2393,6 +2458,719 @@
     drain(2000);
   endtask
 
+  // Table writes with no heads in flight. The pin of a core reset may fall this close before the pclk edge of the
+  // first BUSY = 0 read and still clear the write: two pclk periods for the acknowledge's synchronizer, three clk
+  // periods for the reset's, and one clk period for each of the two crossing wires.
+  localparam real RESET_WINDOW_PCLK_NS = 10.0;
+  real reset_window_ns;
+
+  localparam int OUTCOME_NEW = 0;
+  localparam int OUTCOME_OLD = 1;
+  localparam int OUTCOME_EITHER = 2;
+  localparam int OUTCOME_MIXED = 3;
+
+  real    reset_fall_ns = -1.0;
+  bit     timed_go_done = 1'b0;
+  real    timed_go_ns = 0.0;
+
+  always @(negedge rst_n) reset_fall_ns = $realtime;
+
+  // A failure shown even past the bench's limit on shown errors; callers keep their own count of these
+  function automatic void shown_fail(input string msg);
+    fail(msg);
+    if (!verbose()) $display("ERROR at %t, edge %0d: %s", $realtime, edge_no, msg);
+  endfunction
+
+  function automatic table_write_t config_write_of(input config_t c);
+    table_write_t w = '0;
+    w.target = T_CONFIG;
+    w.data = config_to_data(c);
+    return w;
+  endfunction
+
+  // Stage and GO, then poll BUSY to 0. With reset_cycles above 0 a core reset starts delay cycles after GO. The
+  // write is left open in the model for the caller to settle.
+  // pclk cycles between a timed GO and the first BUSY read
+  int poll_offset = 0;
+
+  task automatic reset_write(input table_write_t w, input int delay, input int reset_cycles, output real idle_ns);
+    bit err;
+    bit busy = 1'b1;
+    int polls = 0;
+    stage_write(w);
+    open_write_start(w);
+    timed_go_done = 1'b0;
+    reset_fall_ns = -1.0;
+    fork
+      begin
+        apb_write(A_CONTROL, 32'h1, err);
+        timed_go_ns = $realtime;
+        timed_go_done = 1'b1;
+        if (err) fail($sformatf("GO of target %0d answered with pslverr", w.target));
+        repeat (poll_offset) @(posedge pclk);
+        while (busy && polls < 400) begin
+          read_busy(busy);
+          polls++;
+        end
+        if (busy) fail("BUSY never fell");
+        idle_ns = $realtime;
+      end
+      begin
+        if (reset_cycles > 0) begin
+          wait (timed_go_done);
+          wait_cycles(delay);
+          core_reset_pulse(reset_cycles);
+        end
+      end
+    join
+    go_count++;
+    writes_done++;
+  endtask
+
+  // A write with no heads in flight, performed in the model at once. A write still undecided stays open.
+  task automatic quiet_write(input table_write_t w);
+    bit err;
+    int cycles;
+    stage_write(w);
+    apb_write(A_CONTROL, 32'h1, err);
+    if (err) fail($sformatf("GO of target %0d answered with pslverr", w.target));
+    wait_idle(cycles);
+    sb.apply(w);
+    go_count++;
+    writes_done++;
+  endtask
+
+  // Send one head alone and return what came out
+  task automatic probe_head(input packet_t p, output bit [1023:0] data, output bit [63:0] d, output bit seen);
+    seen_data_q.delete();
+    seen_desc_q.delete();
+    seen_edge_q.delete();
+    seen_accept_q.delete();
+    capture_outputs = 1'b1;
+    send_q.push_back(p);
+    drain(300);
+    capture_outputs = 1'b0;
+    seen = (seen_data_q.size() == 1);
+    data = '0;
+    d = '0;
+    if (seen) begin
+      data = seen_data_q[0];
+      d = seen_desc_q[0];
+    end else begin
+      fail($sformatf("head %0d gave %0d outputs", p.seq, seen_data_q.size()));
+    end
+  endtask
+
+  // GO repeated as the first access after BUSY first reads 0, when the acknowledge of the write before it can still
+  // be seen. With reset_cycles above 0 a core reset pin falls delay clk cycles after the idle pclk cycles. It then
+  // falls within the two pclk periods before the GO is sampled, too late for BUSY to show the reset to that GO, so
+  // the GO must be accepted.
+  localparam int REPEAT_BUSY_PCLK = 40;
+
+  function automatic void repeat_fail(input bit show, input string msg);
+    if (show) shown_fail(msg);
+    else fail(msg);
+  endfunction
+
+  task automatic repeat_go(input table_write_t w, input int idle, input int reset_cycles, input int delay,
+                           input bit show, output string when, output real fall_ns, output int busy_pclk);
+    real pclk_ns = pclk_high_ns + pclk_low_ns;
+    real idle_ns;
+    real go_ns = 0.0;
+    bit err = 1'b0;
+    bit busy = 1'b0;
+    int gap;
+    int cycles;
+
+    // first GO to the first BUSY = 0 read. The reads come every second pclk cycle, and a read that lands on the
+    // first edge of BUSY = 0 lets the next GO meet the old acknowledge, so the offset takes both phases.
+    poll_offset = delay % 2;
+    reset_write(w, 0, 0, idle_ns);
+    poll_offset = 0;
+    open_write_commit();
+
+    // the same staged write again, with the core reset beside it
+    reset_fall_ns = -1.0;
+    open_write_start(w);
+    fork
+      begin
+        repeat (idle) @(posedge pclk);
+        apb_write(A_CONTROL, 32'h1, err);
+        go_ns = $realtime;
+        if (!err) read_busy(busy);
+      end
+      begin
+        if (reset_cycles > 0) begin
+          repeat (idle) @(posedge pclk);
+          wait_cycles(delay);
+          core_reset_pulse(reset_cycles);
+        end
+      end
+    join
+    go_count++;
+    writes_done++;
+    fall_ns = reset_fall_ns - idle_ns;
+    when = $sformatf("second GO %0d idle pclk cycles after BUSY first read 0", idle);
+    if (reset_cycles > 0)
+      when = $sformatf("%s, %0d-cycle core reset whose pin fell %0.1f ns after that read (GO sampled at %0.1f ns)",
+                       when, reset_cycles, fall_ns, go_ns - idle_ns);
+    gap = int'((go_ns - idle_ns) / pclk_ns);
+    if (gap != idle + 2)
+      repeat_fail(show, $sformatf("bench: %s completed %0d pclk cycles after the BUSY read, expected %0d", when, gap,
+                                  idle + 2));
+
+    // refused, or BUSY at 1 until the write is done
+    busy_pclk = 0;
+    if (err) begin
+      sb.open_valid = 1'b0;
+      repeat_fail(show, $sformatf("%s: answered with pslverr, expected the GO to wait for the old acknowledge to clear",
+                                  when));
+      return;
+    end
+    if (!busy) repeat_fail(show, $sformatf("%s: BUSY read 0 in the access after the GO, expected 1", when));
+    while (busy && $realtime - go_ns < REPEAT_BUSY_PCLK * pclk_ns) read_busy(busy);
+    busy_pclk = int'(($realtime - go_ns) / pclk_ns);
+    if (busy) begin
+      repeat_fail(show, $sformatf("%s: BUSY still read 1 %0d pclk cycles after the GO, expected 0 within %0d", when,
+                                  busy_pclk, REPEAT_BUSY_PCLK));
+      wait_idle(cycles);
+    end
+    open_write_commit();
+  endtask
+
+  task automatic run_write_reset();
+    int w1 [16] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    string target_name [2] = '{"VIP", "CONFIG"};
+    vip_t vip_test;
+    vip_t outer4;
+    vip_t outer6;
+    config_t configs [2];
+    table_write_t w;
+    real idle_ns;
+    int span [2];
+    int cycles;
+    valid_pct = 100;
+    ready_mode = READY_HIGH;
+    tm.variety = 1'b0;
+    // Take no slot from in_ready, which back-pressure also holds low
+    exact_slots = 1'b0;
+    reset_window_ns = 2.0 * RESET_WINDOW_PCLK_NS + 5.0 * period_ns;
+    note($sformatf("a core reset may leave the write either way within %0.1f ns before BUSY first reads 0", reset_window_ns));
+
+    note("pools 5 and 6 on DIPs 005 and 006, VIP entry 5 of way 0 and the outer-header VIPs");
+    write_config(tm.random_config());
+    write_dip(10'h005, tm.rnd128());
+    write_dip(10'h006, tm.rnd128());
+    write_pool(0, 5, pool_of(1, 10'h005, w1));
+    write_pool(0, 6, pool_of(1, 10'h006, w1));
+    vip_test = tm.vip_new(2'd1, 8'd6, 2'd1, 5, 0, 5);
+    tm.taken[0][5] = 1'b1;
+    outer4 = tm.vip_free(2'd1, 8'd17, 2'd1, 6, 1);
+    outer6 = tm.vip_free(2'd2, 8'd17, 2'd2, 5, 1);
+    for (int i = 0; i < 2; i++) begin
+      configs[i] = tm.random_config();
+      configs[i].ttl = 8'(17 + 40 * i);
+      configs[i].hop_limit = 8'(200 - 50 * i);
+      configs[i].udp_port = 16'(4789 + i);
+    end
+
+    note("GO to the first BUSY = 0 read without a reset");
+    for (int t = 0; t < 2; t++) begin
+      w = (t == 0) ? vip_write_of(vip_test, 1'b1, 1'b0) : config_write_of(configs[1]);
+      reset_write(w, 0, 0, idle_ns);
+      open_write_commit();
+      span[t] = int'((idle_ns - timed_go_ns) / period_ns) + 1;
+      note($sformatf("%s write: BUSY first reads 0 %0.1f ns after GO, so resets start at each of %0d clk cycles",
+                     target_name[t], idle_ns - timed_go_ns, span[t] + 1));
+    end
+
+    for (int t = 0; t < 2; t++)
+      for (int reset_cycles = 2; reset_cycles <= 3; reset_cycles++) begin
+        int in_effect = 0;
+        int lost = 0;
+        int either = 0;
+        int either_new = 0;
+        real window_lost = 0.0;
+        int wiped = 0;
+        int mixed = 0;
+        real lost_from = -1.0;
+        real lost_to = -1.0;
+        note($sformatf("%s write, %0d-cycle core reset starting at each clk cycle from GO to BUSY low", target_name[t],
+                       reset_cycles));
+        for (int delay = 0; delay <= span[t]; delay++) begin
+          vip_t v = vip_test;
+          packet_t probes [2];
+          result_t old_r [2];
+          result_t new_r [2];
+          int outcome [2];
+          int probe_count = (t == 0) ? 1 : 2;
+          int rule;
+          real after_go;
+          real before_idle;
+          string when;
+
+          // the write under test, its content changed from the case before
+          v.pool = 6'(5 + delay % 2);
+          w = (t == 0) ? vip_write_of(v, 1'b1, 1'b0) : config_write_of(configs[delay % 2]);
+          reset_write(w, delay, reset_cycles, idle_ns);
+          after_go = reset_fall_ns - timed_go_ns;
+          before_idle = idle_ns - reset_fall_ns;
+          if (reset_fall_ns >= idle_ns) rule = OUTCOME_OLD;
+          else if (before_idle <= reset_window_ns) rule = OUTCOME_EITHER;
+          else rule = OUTCOME_NEW;
+          when = $sformatf("%s write, %0d-cycle core reset whose pin fell %0.1f ns after GO and %0.1f ns before BUSY first read 0",
+                           target_name[t], reset_cycles, after_go, before_idle);
+
+          // The reset cleared every VIP, so the CONFIG probes need theirs written first, now that BUSY has read 0. BUSY
+          // reads 1 again while the reset crosses into the APB domain, so it is polled to 0 once more before staging.
+          if (t == 1) begin
+            repeat (4) @(posedge pclk);
+            wait_idle(cycles);
+            quiet_write(vip_write_of(outer4, 1'b1, 1'b0));
+            quiet_write(vip_write_of(outer6, 1'b1, 1'b0));
+          end
+          probes[0] = tm.packet_of(tm.flow_for((t == 0) ? v : outer4));
+          probes[1] = tm.packet_of(tm.flow_for(outer6));
+          for (int i = 0; i < probe_count; i++) begin
+            old_r[i] = sb.model_head(probes[i].head, probes[i].desc, 1'b0);
+            new_r[i] = sb.model_head(probes[i].head, probes[i].desc, 1'b1);
+          end
+          if (rule == OUTCOME_NEW) open_write_commit();
+          if (rule == OUTCOME_OLD) sb.open_valid = 1'b0;
+
+          // probe heads: the write in effect, or the tables as the reset left them
+          for (int i = 0; i < probe_count; i++) begin
+            bit [1023:0] data;
+            bit [63:0] d;
+            bit seen;
+            probe_head(probes[i], data, d, seen);
+            outcome[i] = !seen ? OUTCOME_MIXED : result_match(data, d, new_r[i]) ? OUTCOME_NEW :
+                         result_match(data, d, old_r[i]) ? OUTCOME_OLD : OUTCOME_MIXED;
+            if (seen && outcome[i] == OUTCOME_MIXED) begin
+              string what = "the head is neither the old nor the new contents";
+              if (t == 1 && d[37:35] == 3'(R_MISS)) what = "the VIP written after BUSY read 0 is missing";
+              mixed++;
+              if (mixed <= 3) begin
+                shown_fail($sformatf("%s: %s", when, what));
+                $display("    came out %s", write_fields(data, d, probes[i].desc));
+                $display("    old      %s", write_fields(old_r[i].data, old_r[i].desc, probes[i].desc));
+                $display("    new      %s", write_fields(new_r[i].data, new_r[i].desc, probes[i].desc));
+              end else begin
+                fail($sformatf("%s: %s", when, what));
+              end
+            end else if (rule == OUTCOME_NEW && outcome[i] == OUTCOME_OLD) begin
+              if (lost_from < 0.0) lost_from = after_go;
+              lost_to = after_go;
+              if (i == 0) lost++;
+              if (i == 0 && lost <= 2) begin
+                shown_fail($sformatf("%s: the write was lost", when));
+                $display("    came out %s", write_fields(data, d, probes[i].desc));
+                $display("    expected %s", write_fields(new_r[i].data, new_r[i].desc, probes[i].desc));
+              end
+            end else if (rule == OUTCOME_OLD && outcome[i] == OUTCOME_NEW) begin
+              shown_fail($sformatf("%s: the reset came after BUSY read 0, and the write is still in effect", when));
+            end
+          end
+          if (probe_count == 2 && outcome[0] != outcome[1] && outcome[0] != OUTCOME_MIXED && outcome[1] != OUTCOME_MIXED)
+            fail($sformatf("%s: the IPv4 and the IPv6 outer header disagree on whether the write is in effect", when));
+
+          // settle the model where either outcome was allowed
+          if (rule == OUTCOME_EITHER) begin
+            if (outcome[0] == OUTCOME_NEW) either_new++;
+            if (outcome[0] == OUTCOME_OLD && before_idle > window_lost) window_lost = before_idle;
+            if (outcome[0] == OUTCOME_NEW) sb.apply(sb.open_write);
+            sb.open_valid = 1'b0;
+            either++;
+          end
+          if (rule == OUTCOME_OLD) wiped++;
+          if (rule == OUTCOME_NEW && outcome[0] == OUTCOME_NEW) in_effect++;
+          if (t == 0) begin
+            repeat (4) @(posedge pclk);
+            wait_idle(cycles);
+          end
+        end
+        note($sformatf("%s write, %0d-cycle reset: %0d cases, in effect in %0d, lost in %0d, %0d inside the window (%0d in effect), %0d after BUSY read 0, %0d mixed",
+                       target_name[t], reset_cycles, span[t] + 1, in_effect, lost, either, either_new, wiped, mixed));
+        if (either > either_new)
+          note($sformatf("%s write, %0d-cycle reset: inside the window the write was lost to pins falling up to %0.1f ns before BUSY first read 0",
+                         target_name[t], reset_cycles, window_lost));
+        if (mixed > 0)
+          note($sformatf("FAIL: %0d heads after a %s write with a %0d-cycle core reset are neither old nor new", mixed,
+                         target_name[t], reset_cycles));
+        if (lost > 0) begin
+          note($sformatf("FAIL: %s write lost to %0d core resets of %0d cycles whose pins fell %0.1f to %0.1f ns after GO, more than %0.0f ns before BUSY first read 0",
+                         target_name[t], lost, reset_cycles, lost_from, lost_to, reset_window_ns));
+          fail($sformatf("%s write lost to %0d of %0d core resets of %0d cycles", target_name[t], lost, span[t] + 1,
+                         reset_cycles));
+        end
+      end
+
+    // The repeated write is seen only where a core reset has cleared the valid bit between the two GOs, so the
+    // cases with a reset must hit and the ones without it check the handshake alone.
+    note("VIP write repeated by a GO in the first access after BUSY first reads 0");
+    for (int reset_cycles = 0; reset_cycles <= 3; reset_cycles++) begin
+      if (reset_cycles == 1) continue;
+      for (int idle = 0; idle <= 3; idle++) begin
+        int cases = (reset_cycles == 0) ? 8 : int'($floor(2.0 * (pclk_high_ns + pclk_low_ns) / period_ns));
+        int failed = 0;
+        int hits = 0;
+        int busy_min = 1000;
+        int busy_max = 0;
+        real fall_min = 1.0e9;
+        real fall_max = -1.0e9;
+        string setting = (reset_cycles == 0) ? "no core reset" :
+                         $sformatf("%0d-cycle core reset at each clk cycle of the GO access", reset_cycles);
+        for (int delay = 0; delay < cases; delay++) begin
+          vip_t v = vip_test;
+          packet_t probe;
+          result_t expected;
+          bit [1023:0] data;
+          bit [63:0] d;
+          bit seen;
+          string when;
+          real fall_ns;
+          int busy_pclk;
+          int errors_before = errors;
+          bit show = (failed < 3);
+
+          v.pool = 6'(5 + delay % 2);
+          w = vip_write_of(v, 1'b1, 1'b0);
+          repeat_go(w, idle, reset_cycles, delay, show, when, fall_ns, busy_pclk);
+          if (busy_pclk < busy_min) busy_min = busy_pclk;
+          if (busy_pclk > busy_max) busy_max = busy_pclk;
+          if (fall_ns < fall_min) fall_min = fall_ns;
+          if (fall_ns > fall_max) fall_max = fall_ns;
+
+          // probe head on the entry
+          probe = tm.packet_of(tm.flow_for(v));
+          expected = sb.model_head(probe.head, probe.desc, 1'b0);
+          probe_head(probe, data, d, seen);
+          if (seen && result_match(data, d, expected)) begin
+            if (d[37:35] == 3'(R_DONE)) hits++;
+          end else if (seen) begin
+            string what = (d[37:35] == 3'(R_MISS)) ? "the head missed, so the second GO was lost" :
+                          "the head does not show the written entry";
+            repeat_fail(show, $sformatf("%s: %s", when, what));
+            if (show) begin
+              $display("    came out %s", write_fields(data, d, probe.desc));
+              $display("    expected %s", write_fields(expected.data, expected.desc, probe.desc));
+            end
+          end
+          if (reset_cycles > 0) begin
+            repeat (4) @(posedge pclk);
+            wait_idle(cycles);
+          end
+          if (errors > errors_before) failed++;
+        end
+        if (reset_cycles == 0)
+          note($sformatf("second GO after %0d idle pclk cycles, %s: %0d cases, BUSY 0 again %0d to %0d pclk cycles after it, %0d hits",
+                         idle, setting, cases, busy_min, busy_max, hits));
+        else
+          note($sformatf("second GO after %0d idle pclk cycles, %s: %0d cases, pins falling %0.1f to %0.1f ns after BUSY first read 0, BUSY 0 again %0d to %0d pclk cycles after the GO, %0d hits",
+                         idle, setting, cases, fall_min, fall_max, busy_min, busy_max, hits));
+        if (failed > 0)
+          note($sformatf("FAIL: second GO after %0d idle pclk cycles, %s: %0d of %0d cases failed", idle, setting,
+                         failed, cases));
+      end
+    end
+    drain(500);
+  endtask
+
+  // Ordering runs: a VIP of type 1 on a pool of one member, whose version and index pick one of four pool words,
+  // each on a DIP entry of its own among six
+  localparam int ORDER_POOL = 20;
+  localparam int ORDER_DIP = 600;
+  vip_t order_vip;
+
+  function automatic int pool_base(input bit version, input int pool);
+    bit [255:0] word = sb.pool_word[version][pool];
+    return int'(word[254:245]);
+  endfunction
+
+  // The next write to a target, against the tables as they stand, and seen by every head on the VIP
+  function automatic table_write_t order_write_of(input int target);
+    table_write_t w = '0;
+    int one [16] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    int way = int'(order_vip.way);
+    int index = int'(index_of(order_vip));
+    bit version = sb.vip_version[way][index];
+    int pool = int'(sb.vip_pool[way][index]);
+    vip_t v = order_vip;
+    config_t c = sb.cfg;
+    int base = -1;
+    case (target)
+      T_VIP: begin
+        v.pool = 6'((pool == ORDER_POOL) ? ORDER_POOL + 1 : ORDER_POOL);
+        w = vip_write_of(v, 1'b1, version);
+      end
+      T_POOL: begin
+        for (int i = 0; i < 6; i++) begin
+          bit used = 1'b0;
+          for (int s = 0; s < 2; s++)
+            for (int p = 0; p < 2; p++)
+              if (pool_base(s[0], ORDER_POOL + p) == ORDER_DIP + i) used = 1'b1;
+          if (!used && base < 0) base = ORDER_DIP + i;
+        end
+        w.target = T_POOL;
+        w.version = version;
+        w.index = 10'(pool);
+        w.data = pool_of(1, base, one);
+      end
+      T_DIP: begin
+        w.target = T_DIP;
+        w.index = 10'(pool_base(version, pool));
+        w.data[127:0] = {96'h2001_0DB8_0000_0000_0000_0000, tm.rnd32()};
+      end
+      T_FLIP: begin
+        w.target = T_FLIP;
+        w.way = way[0];
+        w.index = 10'(index);
+        w.version = !version;
+      end
+      default: begin
+        c.ttl = c.ttl + 8'd1 + 8'(tm.rnd_below(200));
+        c.ipv4_src = tm.rnd32();
+        w = config_write_of(c);
+      end
+    endcase
+    return w;
+  endfunction
+
+  task automatic run_write_order();
+    int one [16] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    int patterns [4] = '{20, 50, 80, 320};
+    int targets [5] = '{T_VIP, T_POOL, T_DIP, T_FLIP, T_CONFIG};
+    string names [5] = '{"VIP", "pool", "DIP", "FLIP", "CONFIG"};
+    int pairs = 0;
+    int failed_pairs = 0;
+    gen_miss_pct = 0;
+    valid_pct = 100;
+    ready_mode = READY_HIGH;
+    tm.variety = 1'b0;
+    // Take no slot from in_ready, which back-pressure also holds low
+    exact_slots = 1'b0;
+
+    note("pools 20 and 21 in both versions on DIPs 258 to 25B, DIPs 25C and 25D spare");
+    write_config(tm.random_config());
+    for (int i = 0; i < 6; i++) write_dip(ORDER_DIP + i, {96'h2001_0DB8_0000_0000_0000_0000, tm.rnd32()});
+    write_pool(0, ORDER_POOL, pool_of(1, ORDER_DIP, one));
+    write_pool(1, ORDER_POOL, pool_of(1, ORDER_DIP + 1, one));
+    write_pool(0, ORDER_POOL + 1, pool_of(1, ORDER_DIP + 2, one));
+    write_pool(1, ORDER_POOL + 1, pool_of(1, ORDER_DIP + 3, one));
+    order_vip = tm.vip_free(2'd1, 8'd17, 2'd1, ORDER_POOL, 0);
+    write_vip(order_vip, 1'b1, 1'b0);
+    gen_vips.delete();
+    gen_vips.push_back(order_vip);
+    gen_on = 1'b1;
+    write_watch = 1'b1;
+
+    // Every ordered pair of targets under slow egress. The slowest pattern is kept to the pairs whose second
+    // write lands in the pool stage behind a first one at S1, which need it.
+    foreach (patterns[k]) begin
+      int every = patterns[k];
+      ready_every = every;
+      ready_mode = READY_EVERY;
+      note($sformatf("in_valid high, out_ready high at one edge in %0d", every));
+      wait_cycles(14 * every);
+      for (int a = 0; a < 5; a++)
+        for (int b = 0; b < 5; b++) begin
+          table_write_t w;
+          longint first_go;
+          longint first_idle;
+          int errors_before = errors;
+          if (a == b) continue;
+          if (every > 80 && !(targets[b] == T_POOL && (targets[a] == T_VIP || targets[a] == T_FLIP))) continue;
+          watch_name = names[a];
+          w = order_write_of(targets[a]);
+          table_write(w);
+          first_go = last_go_edge;
+          first_idle = last_idle_edge;
+          watch_name = names[b];
+          w = order_write_of(targets[b]);
+          table_write(w);
+          note($sformatf("%s then %s write, one edge in %0d: GO at edges %0d and %0d, BUSY 0 at %0d and %0d",
+                         names[a], names[b], every, first_go, last_go_edge, first_idle, last_idle_edge));
+          wait_cycles(13 * every);
+          pairs++;
+          if (errors > errors_before) begin
+            failed_pairs++;
+            note($sformatf("FAIL: %s then %s write, one edge in %0d: %0d errors", names[a], names[b], every,
+                           errors - errors_before));
+          end
+        end
+    end
+    gen_on = 1'b0;
+    ready_mode = READY_HIGH;
+    drain(3000);
+    write_watch = 1'b0;
+    note($sformatf("%0d of %0d write pairs failed", failed_pairs, pairs));
+  endtask
+
+  // Hitless pool change: the VIP moves between two DIP regions of 12 entries, and every pool word rewritten
+  // while inactive points into a third, which no head may ever use
+  localparam int HITLESS_POOL = 30;
+  localparam int HITLESS_DIP = 640;
+  localparam int HITLESS_REWRITE = 2;
+
+  function automatic bit [255:0] hitless_word(input int region);
+    int weights [16];
+    int count = 2 + int'(tm.rnd_below(11));
+    int total = 0;
+    for (int i = 0; i < 16; i++) begin
+      if (i < count) total += 1 + int'(tm.rnd_below(2000));
+      weights[i] = (i < count) ? total : int'(tm.rnd_below(32768));
+    end
+    return pool_of(count, HITLESS_DIP + 16 * region, weights);
+  endfunction
+
+  function automatic string region_text(input int region);
+    return $sformatf("DIPs %03h to %03h", HITLESS_DIP + 16 * region, HITLESS_DIP + 16 * region + 11);
+  endfunction
+
+  task automatic run_write_hitless();
+    int patterns [5] = '{20, 50, 80, 160, 320};
+    longint flip_go [$];
+    longint flip_idle [$];
+    int old_region [$];
+    int new_region [$];
+    bit old_version [$];
+    bit [255:0] word;
+    vip_t v;
+    int way;
+    int index;
+    bit version = 1'b0;
+    int active = 0;
+    int outside = 0;
+    int between = 0;
+    int bad = 0;
+    int rewritten = 0;
+    gen_miss_pct = 0;
+    valid_pct = 100;
+    ready_mode = READY_HIGH;
+    tm.variety = 1'b0;
+    // Take no slot from in_ready, which back-pressure also holds low
+    exact_slots = 1'b0;
+
+    note("DIP regions 280, 290 and 2A0 of 12 entries, pool 30 version 0 on the first, version 1 on the third");
+    write_config(tm.random_config());
+    for (int r = 0; r < 3; r++)
+      for (int i = 0; i < 12; i++) write_dip(HITLESS_DIP + 16 * r + i, {96'h2001_0DB8_0000_0000_0000_0000, tm.rnd32()});
+    write_pool(0, HITLESS_POOL, hitless_word(0));
+    write_pool(1, HITLESS_POOL, hitless_word(HITLESS_REWRITE));
+    v = tm.vip_free(2'd1, 8'd6, 2'd1, HITLESS_POOL, 0);
+    way = int'(v.way);
+    index = int'(index_of(v));
+    write_vip(v, 1'b1, 1'b0);
+    gen_vips.delete();
+    gen_vips.push_back(v);
+    capture_outputs = 1'b1;
+    seen_data_q.delete();
+    seen_desc_q.delete();
+    seen_edge_q.delete();
+    seen_accept_q.delete();
+    gen_on = 1'b1;
+    write_watch = 1'b1;
+
+    // The VIP entry refreshed unchanged, the inactive pool written, FLIP, the now inactive pool rewritten. The
+    // refresh and the growing pause before the FLIP move the earlier writes' slots to where a fault shows.
+    foreach (patterns[k])
+      for (int round = 0; round < 4; round++) begin
+        int every = patterns[k];
+        int target = 1 - active;
+        ready_every = every;
+        ready_mode = READY_EVERY;
+        if (round == 0) begin
+          note($sformatf("in_valid high, out_ready high at one edge in %0d", every));
+          wait_cycles(14 * every);
+        end
+        watch_name = "VIP";
+        write_vip(v, 1'b1, version);
+        watch_name = "pool";
+        word = hitless_word(target);
+        write_pool(!version, HITLESS_POOL, word);
+        wait_cycles(round * every / 2);
+        watch_name = "FLIP";
+        write_flip(way, index, !version);
+        flip_go.push_back(last_go_edge);
+        flip_idle.push_back(last_idle_edge);
+        old_region.push_back(active);
+        new_region.push_back(target);
+        old_version.push_back(version);
+        // the rewrite differs from the word before the FLIP in its base alone, so that it takes few staging writes
+        watch_name = "pool";
+        word[254:245] = 10'(HITLESS_DIP + 16 * HITLESS_REWRITE);
+        write_pool(version, HITLESS_POOL, word);
+        note($sformatf("version %0d to %0d: FLIP GO at edge %0d, BUSY 0 at %0d, version %0d rewritten by edge %0d",
+                       version, !version, flip_go[$], flip_idle[$], version, last_idle_edge));
+        version = !version;
+        active = target;
+        wait_cycles(13 * every);
+      end
+    gen_on = 1'b0;
+    ready_mode = READY_HIGH;
+    drain(3000);
+    capture_outputs = 1'b0;
+    write_watch = 1'b0;
+
+    // each head against the FLIPs around its acceptance
+    note($sformatf("%0d heads against %0d FLIPs", seen_desc_q.size(), flip_go.size()));
+    foreach (seen_desc_q[i]) begin
+      longint accepted = seen_accept_q[i];
+      int dip = int'(seen_desc_q[i][9:0]);
+      int region = (dip >= HITLESS_DIP && dip < HITLESS_DIP + 48) ? (dip - HITLESS_DIP) / 16 : -1;
+      int next = flip_go.size();
+      int last;
+      int allowed = 0;
+      bit flip_open = 1'b0;
+      string place;
+      string message = "";
+      for (int f = flip_go.size() - 1; f >= 0; f--)
+        if (accepted < flip_go[f]) next = f;
+      last = next - 1;
+      if (last >= 0 && accepted <= flip_idle[last]) begin
+        flip_open = 1'b1;
+        place = $sformatf("accepted at edge %0d, while the FLIP of edge %0d was open", accepted, flip_go[last]);
+      end else if (next < flip_go.size()) begin
+        place = $sformatf("accepted at edge %0d, %0d cycles before the GO of the FLIP to version %0d (edge %0d)",
+                          accepted, flip_go[next] - accepted, !old_version[next], flip_go[next]);
+      end else begin
+        place = $sformatf("accepted at edge %0d, %0d cycles after BUSY read 0 for the last FLIP", accepted,
+                          accepted - flip_idle[last]);
+      end
+      if (last >= 0) allowed = new_region[last];
+      if (flip_open) between++;
+      else outside++;
+
+      if (seen_desc_q[i][37:35] != 3'(R_DONE) || region < 0) begin
+        message = $sformatf("head %0d %s came out %s, expected a hit on the pool (%s)", i, place,
+                            desc_text(seen_desc_q[i]), region_text(allowed));
+      end else if (region == HITLESS_REWRITE) begin
+        rewritten++;
+        message = $sformatf("head %0d %s came out with DIP %03h of the rewritten inactive pool, expected the pool in use (%s)",
+                            i, place, dip, region_text(allowed));
+      end else if (!flip_open && region != allowed) begin
+        message = $sformatf("head %0d %s came out with DIP %03h, expected the pool in use (%s)", i, place, dip,
+                            region_text(allowed));
+      end else if (flip_open && region != old_region[last] && region != new_region[last]) begin
+        message = $sformatf("head %0d %s came out with DIP %03h, expected the old or the new pool", i, place, dip);
+      end
+      if (message != "") begin
+        bad++;
+        if (bad <= 6) shown_fail(message);
+        else fail(message);
+      end
+    end
+    note($sformatf("%0d heads accepted while no FLIP was open, %0d during a FLIP, %0d with a wrong pool", outside,
+                   between, bad));
+    if (rewritten > 0) note($sformatf("FAIL: %0d heads came out with the rewritten inactive pool", rewritten));
+    if (bad > rewritten)
+      note($sformatf("FAIL: %0d heads used a pool other than the one their acceptance allows", bad - rewritten));
+    seen_data_q.delete();
+    seen_desc_q.delete();
+    seen_edge_q.delete();
+    seen_accept_q.delete();
+  endtask
+
   // Run selection
   initial begin
     #(0.1);
@@ -2419,6 +3197,9 @@
         "icmpv6":            run_vectors("icmpv6_vectors");
         "outer_tos":         run_outer_tos();
         "source_port":       run_source_port();
+        "write_reset":       run_write_reset();
+        "write_order":       run_write_order();
+        "write_hitless":     run_write_hitless();
         default:             fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
--- a/l4lb_tb_pkg.sv
+++ b/l4lb_tb_pkg.sv
@@ -7,7 +7,12 @@
 
 package l4lb_tb_pkg;
 
+  // Pool size of the design under test, 16 unless the sources define another
+`ifdef TB_MEMBERS
+  localparam int MEMBERS = `TB_MEMBERS;
+`else
   localparam int MEMBERS = 16;
+`endif
 
   // output reasons
   localparam int R_DONE        = 0;
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -7,34 +7,43 @@
 bench=$(cd "$(dirname "$0")" && pwd)
 cd "$bench/../.."
 
-build=${BENCH_BUILD:-build/tb_3_1/work}
+build=${BENCH_BUILD:-build/$(basename "$bench")/work}
 period_ns=0.909
 which=both
 release=1.0
+members=16
 while [ $# -gt 0 ]; do
     case "$1" in
         --verilator) which=verilator; shift ;;
         --simulator) which=simulator; shift ;;
         --release) release=$2; shift 2 ;;
+        --members) members=$2; shift 2 ;;
         *) break ;;
     esac
 done
 selected="$*"
 mkdir -p "$build/logs"
 
-# Releases 1.1, 2.1 and 3.1 run on their patched copies of the RTL unless BENCH_RTL names another
+# Releases 1.1, 2.1, 3.1 and 3.2 run on their patched copies of the RTL unless BENCH_RTL names another. Release
+# 3.2 has exactly the function of 3.1, so its runs expect 3.1.
 case "$release" in
     1.0) rtl=${BENCH_RTL:-rtl}; release_arg="" ;;
     1.1) rtl=${BENCH_RTL:-build/rtl_1_1/rtl}; release_arg=" +release=1.1" ;;
     2.1) rtl=${BENCH_RTL:-build/rtl_2_1/rtl}; release_arg=" +release=2.1" ;;
     3.1) rtl=${BENCH_RTL:-build/rtl_3_1/rtl}; release_arg=" +release=3.1" ;;
+    3.2) rtl=${BENCH_RTL:-build/rtl_3_2/rtl}; release_arg=" +release=3.1" ;;
     *) echo "bench: unknown release $release"; exit 2 ;;
 esac
-echo "bench: release $release, RTL from $rtl"
+case "$members" in
+    12|13|14|15|16) ;;
+    *) echo "bench: MEMBERS $members is outside 12 to 16"; exit 2 ;;
+esac
+echo "bench: release $release, RTL from $rtl, MEMBERS $members"
 
-# Collect the sources: RTL, own SRAM and clock-gate models, the bench
+# Collect the sources: the pool size, RTL, own SRAM and clock-gate models, the bench
 sources="$build/sources.f"
 {
+    echo "+define+TB_MEMBERS=$members"
     sed "s|^rtl/|$rtl/|" rtl/files.f
     ls sim/macros/*.v sim/cells/*.v
     echo "$bench/l4lb_tb.sv"
--- a/runs
+++ b/runs
@@ -12,3 +12,6 @@
 +test=icmpv6
 +test=outer_tos
 +test=source_port
++test=write_reset
++test=write_order
++test=write_hitless
