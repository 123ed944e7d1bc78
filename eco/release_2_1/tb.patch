--- a/tb/brickwork_l1d_tb.sv
+++ b/tb/brickwork_l1d_tb.sv
@@ -237,6 +237,8 @@
   int              notices_recordable;
   bit              acceptance_notice_armed;
   region_t         acceptance_notice_region;
+  int              notice_verdict[longint];
+  bit              notice_repeat[longint];
 
   // Register port
   class register_access;
@@ -613,6 +615,7 @@
     sample_control(e);
     check_timeouts(e);
     track_reset(e);
+    judge_notice(e);
   endtask
 
   // Reset (2.2): every port is quiet from just after the edge that samples
@@ -684,6 +687,19 @@
     end
   endtask
 
+  // Recent-region filter (7.2, 9.4). This runs after a CONTROL write
+  // loaded at e has reached the model and after the reset state of e is
+  // known, so a notice outside the recording window is never judged. Every
+  // acceptance empties the filter, with or without a notice on its edge.
+  task automatic judge_notice(longint e);
+    if (d_ntc_valid && !(e >= reset_low_edge && (in_reset || e <= reset_high_edge + 1))) begin
+      notice_repeat[e]  = reference.recently_noticed(d_ntc_region);
+      notice_verdict[e] = reference.judge_notice(d_ntc_region, last_acquire_edge == e);
+    end
+    if (last_acquire_edge == e)
+      reference.empty_filter();
+  endtask
+
   task automatic sample_notice(longint e);
     if (!d_ntc_valid)
       return;
@@ -923,6 +939,8 @@
         register_active.control_unsure = 1;
       if (register_active.write && register_active.address == REG_CONTROL)
         reference.control_write(register_active.wdata, e, acquire_open != null);
+      if (register_active.write && register_active.address == REG_CLEAR)
+        reference.notice_counts_clear();
     end
     expected = register_active != null && e == register_active.take_edge + 2;
     if (o_reg_ack === 1'b1 && !expected)
@@ -954,14 +972,17 @@
     reference.control_acquire_accepted();
   endtask
 
-  // Every read of CONTROL: bits [31:2] zero, bit 1 as last written since
-  // reset, and bit 0 as the model holds it at the take or the edge after,
-  // where no acquire is open (9.2, 9.3).
+  // Every read of CONTROL: bits [31:3] zero, bits 2 and 1 as last written
+  // since reset, and bit 0 as the model holds it at the take or the edge
+  // after, where no acquire is open (9.2 to 9.4).
   task automatic check_control_read(register_access access);
     bit [31:0] value;
     value = o_reg_rdata;
-    if (value[31:2] !== 30'd0)
-      fail($sformatf("CONTROL reads %h, bits [31:2] are not zero (9.3)", value));
+    if (value[31:3] !== 29'd0)
+      fail($sformatf("CONTROL reads %h, bits [31:3] are not zero (9.3)", value));
+    else if (value[2] !== access.control_at_take[2])
+      fail($sformatf("CONTROL bit 2 reads %b in the read taken at edge %0d, %b expected from the writes and resets before it (9.3, 9.4)",
+                     value[2], access.take_edge, access.control_at_take[2]));
     else if (value[1] !== access.control_at_take[1])
       fail($sformatf("CONTROL bit 1 reads %b in the read taken at edge %0d, %b expected from the writes and resets before it (9.3)",
                      value[1], access.take_edge, access.control_at_take[1]));
@@ -1265,6 +1286,46 @@
       if (invalidated >= 0)    expect_register(REG_INVALIDATED, 32'(invalidated),    context_text);
     endtask
 
+    // Notice counters against the filter model since the last clear, read
+    // with no notice in flight. The model is exact while no notice has
+    // overflowed the buffer. Whether the filter remembers a notice that
+    // found the buffer full is not specified, so after an overflow only
+    // the notices judged with bit 2 clear bound NOTICES_FILTERED. With
+    // flush_free set, no wait after an acquire can have dropped buffered
+    // notices, and every judged notice is filtered, recorded or overflowed.
+    task automatic expect_notice_counts(string context_text, bit flush_free);
+      bit [31:0] filtered;
+      bit [31:0] recorded;
+      bit [31:0] overflows;
+      int        judged;
+      int        low;
+      int        high;
+
+      judged = reference.notices_passed + reference.notices_dropped + reference.notices_open;
+      low    = reference.notices_dropped;
+      high   = reference.notices_dropped + reference.notices_open;
+      read_register(REG_FILTERED, filtered);
+      read_register(REG_RECORDED, recorded);
+      read_register(REG_OVERFLOWS, overflows);
+      if (overflows != 0) begin
+        low  = 0;
+        high = reference.notices_judged_on;
+      end
+      $display("note: %s: %0d notices judged, %0d with bit 2 clear, model %0d dropped and %0d open; block %0d filtered, %0d recorded, %0d overflowed",
+               context_text, judged, reference.notices_judged_on, reference.notices_dropped, reference.notices_open,
+               filtered, recorded, overflows);
+      if (int'(filtered) < low || int'(filtered) > high)
+        fail($sformatf("%s: NOTICES_FILTERED reads %0d, the recent-region filter drops %0d%s (7.2, 9.4)",
+                       context_text, filtered, low, high > low ? $sformatf(" to %0d", high) : ""));
+      else
+        pass_check();
+      if (flush_free ? int'(filtered + recorded + overflows) != judged : int'(filtered + recorded + overflows) > judged)
+        fail($sformatf("%s: %0d notices judged by the filter, %0d filtered, %0d recorded and %0d overflowed (7.2, 9.2)",
+                       context_text, judged, filtered, recorded, overflows));
+      else
+        pass_check();
+    endtask
+
     // STATUS when nothing is in flight
     task automatic expect_quiet_status(string context_text);
       bit [31:0] status;
@@ -1477,6 +1538,7 @@
       "registers": run.test_registers();
       "random":    run.test_random();
       "filter_off": run.test_filter_off();
+      "notice_filter_off": run.test_notice_filter_off();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     run.settle();
--- a/tb/brickwork_l1d_tests.svh
+++ b/tb/brickwork_l1d_tests.svh
@@ -64,6 +64,100 @@
         cycles(1);
     endtask
 
+    // Known hits back to back over present lines, one accepted a cycle
+    task automatic measure_hit_bandwidth(ref line_t working[$], input int count);
+      request_record  first;
+      request_record  last;
+      request_record  r;
+      real            elapsed;
+
+      for (int i = 0; i < count; i++) begin
+        while (request_queue.size() >= 4)
+          cycles(1);
+        load(working[random.below(working.size())], r, 1);
+        if (i == 0)
+          first = r;
+        last = r;
+      end
+      wait_answered(last);
+      elapsed       = last.accept_time - first.accept_time + period_ns;
+      $display("load hits from edge %0d at %0.3f ns to edge %0d at %0.3f ns", first.accept_edge, first.accept_time,
+               last.accept_edge, last.accept_time);
+      load_hit_gbps = 64.0 * count / elapsed;
+      load_hit_measured = 1;
+      if (last.accept_edge - first.accept_edge + 1 != count)
+        fail($sformatf("%0d load hits took %0d cycles, one a cycle expected with no fill or acquire (4.1, 9.4)",
+                       count, last.accept_edge - first.accept_edge + 1));
+    endtask
+
+    // Gap from a notice to the acquire after it, 0 to 8 cycles, two trials
+    // each. The second trial puts other notices just ahead of the measured
+    // one: two fresh regions, or with lead_count set that many repeats of
+    // lead_region, which is noticed once more well before them.
+    task automatic measure_notice_gaps(region_t lead_region, int lead_count);
+      bit             visible_at[int];
+      bit             tried_at[int];
+      line_t          pair[$];
+
+      for (int gap = 0; gap <= 8; gap++) begin
+        for (int trial = 0; trial < 2; trial++) begin
+          region_t        region;
+          line_t          a;
+          line_t          b;
+          request_record  load_a;
+          request_record  load_b;
+          request_record  acquire_request;
+          longint         sampled;
+          int             seen_gap;
+          bit             visible;
+
+          region = next_region(trial[0]);
+          a      = region_line(region, 16 + 2 * gap);
+          b      = region_line(region, 17 + 2 * gap);
+          two_lines(a, b, pair);
+          fill_lines(pair);
+          remote_write(a);
+          remote_write(b);
+          sampled = now() + 6;
+          if (trial == 1 && lead_count > 0) begin
+            sampled = now() + 16 + lead_count;
+            void'(notice_at(lead_region, sampled - lead_count - 12));
+            for (int j = lead_count; j >= 1; j--)
+              void'(notice_at(lead_region, sampled - j));
+          end else if (trial == 1) begin
+            void'(notice_at(next_region(0), sampled - 2));
+            void'(notice_at(next_region(1), sampled - 1));
+          end
+          sampled = notice_at(region, sampled);
+          acquire(acquire_request, sampled + gap);
+          wait_answered(acquire_request);
+          seen_gap = int'(acquire_request.accept_edge - sampled);
+          load(a, load_a);
+          load(b, load_b);
+          wait_answered(load_a);
+          wait_answered(load_b);
+          visible = reference.is_newest(load_a, load_a.response_data) && reference.is_newest(load_b, load_b.response_data);
+          if (!tried_at.exists(seen_gap)) begin
+            tried_at[seen_gap]   = 1;
+            visible_at[seen_gap] = 1;
+          end
+          if (!visible)
+            visible_at[seen_gap] = 0;
+          settle(8);
+        end
+      end
+      notice_visible = 0;
+      for (int gap = 0; gap <= 8; gap++) begin
+        if (tried_at.exists(gap) && !visible_at[gap])
+          notice_visible = gap + 1;
+        if (tried_at.exists(gap))
+          $display("note: notice %0d cycles before the acquire %s", gap, visible_at[gap] ? "invalidated its lines" : "was missed");
+      end
+      notice_visible_measured = 1;
+      if (!tried_at.exists(0))
+        fail("the gap sweep never accepted an acquire on its notice's edge");
+    endtask
+
     // ==========================================================================
     // Workload: sustained hits, then mixed traffic
     // ==========================================================================
@@ -71,11 +165,7 @@
     task automatic test_workload();
       line_t          working[$];
       line_t          cold[$];
-      request_record  first;
-      request_record  last;
-      request_record  r;
       int             count;
-      real            elapsed;
 
       for (int set = 0; set < 128; set++) begin
         working.push_back(family_line(1, set, 0));
@@ -91,23 +181,7 @@
 
       phase("Sustained hits, 64 bytes for each accepted load");
       count = 4000;
-      for (int i = 0; i < count; i++) begin
-        while (request_queue.size() >= 4)
-          cycles(1);
-        load(working[random.below(working.size())], r, 1);
-        if (i == 0)
-          first = r;
-        last = r;
-      end
-      wait_answered(last);
-      elapsed       = last.accept_time - first.accept_time + period_ns;
-      $display("load hits from edge %0d at %0.3f ns to edge %0d at %0.3f ns", first.accept_edge, first.accept_time,
-               last.accept_edge, last.accept_time);
-      load_hit_gbps = 64.0 * count / elapsed;
-      load_hit_measured = 1;
-      if (last.accept_edge - first.accept_edge + 1 != count)
-        fail($sformatf("%0d load hits took %0d cycles, one a cycle expected with no fill or notice (4.1)",
-                       count, last.accept_edge - first.accept_edge + 1));
+      measure_hit_bandwidth(working, count);
       settle(16);
       expect_counters("hit window", count, 0, 0, 0, -1, -1, -1, -1, -1, -1);
 
@@ -136,9 +210,6 @@
       request_record  r;
       int             known;
       int             stores_count;
-      bit             visible_at[int];
-      bit             tried_at[int];
-      line_t          pair[$];
 
       for (int s = 0; s < 16; s++)
         for (int member = 0; member < 4; member++)
@@ -186,58 +257,7 @@
       expect_counters("latency hits", known, 0, stores_count, 0, -1, -1, -1, -1, -1, -1);
 
       phase("Notice to acquire gap sweep (8.2)");
-      for (int gap = 0; gap <= 8; gap++) begin
-        for (int trial = 0; trial < 2; trial++) begin
-          region_t        region;
-          line_t          a;
-          line_t          b;
-          request_record  load_a;
-          request_record  load_b;
-          request_record  acquire_request;
-          longint         sampled;
-          int             seen_gap;
-          bit             visible;
-
-          region = next_region(trial[0]);
-          a      = region_line(region, 16 + 2 * gap);
-          b      = region_line(region, 17 + 2 * gap);
-          two_lines(a, b, pair);
-          fill_lines(pair);
-          remote_write(a);
-          remote_write(b);
-          sampled = now() + 6;
-          if (trial == 1) begin
-            void'(notice_at(next_region(0), sampled - 2));
-            void'(notice_at(next_region(1), sampled - 1));
-          end
-          sampled = notice_at(region, sampled);
-          acquire(acquire_request, sampled + gap);
-          wait_answered(acquire_request);
-          seen_gap = int'(acquire_request.accept_edge - sampled);
-          load(a, load_a);
-          load(b, load_b);
-          wait_answered(load_a);
-          wait_answered(load_b);
-          visible = reference.is_newest(load_a, load_a.response_data) && reference.is_newest(load_b, load_b.response_data);
-          if (!tried_at.exists(seen_gap)) begin
-            tried_at[seen_gap]   = 1;
-            visible_at[seen_gap] = 1;
-          end
-          if (!visible)
-            visible_at[seen_gap] = 0;
-          settle(8);
-        end
-      end
-      notice_visible = 0;
-      for (int gap = 0; gap <= 8; gap++) begin
-        if (tried_at.exists(gap) && !visible_at[gap])
-          notice_visible = gap + 1;
-        if (tried_at.exists(gap))
-          $display("note: notice %0d cycles before the acquire %s", gap, visible_at[gap] ? "invalidated its lines" : "was missed");
-      end
-      notice_visible_measured = 1;
-      if (!tried_at.exists(0))
-        fail("the gap sweep never accepted an acquire on its notice's edge");
+      measure_notice_gaps('0, 0);
 
       phase("Notices every cycle for the forward path");
       notice_storm_percent = 100;
@@ -1586,7 +1606,8 @@
         warm.push_back(lines[i]);
       fill_lines(warm);
 
-      phase("One-cycle reset while a register access waits for its acknowledge");
+      phase("One-cycle reset while a register access waits for its acknowledge, bit 2 set");
+      register_write(REG_CONTROL, 32'h4);
       notice_storm_pool           = '{line_region(lines[0]), line_region(lines[7])};
       notice_storm_percent        = 100;
       traffic_register_permille   = 0;
@@ -1609,6 +1630,7 @@
       notice_storm_percent = 0;
       settle();
       expect_quiet_status("after a one-cycle reset");
+      expect_register(REG_CONTROL, 32'h0, "after a one-cycle reset with bit 2 set");
 
       phase("Ten-cycle reset under one notice a cycle, register requests in it, an access right after it");
       notice_storm_percent = 100;
@@ -1723,6 +1745,38 @@
       l2.ack_raise_delay = 2;
       wait_link();
 
+      // Every notice from h + 2 on is judged with bit 2 set, so none is
+      // dropped, and at one a cycle outside a walk none overflows (7.3).
+      phase("Bit 2 written in the first access after a reset under one notice a cycle of two regions");
+      register_write(REG_CONTROL, 32'h4);
+      notice_storm_random_percent = 0;
+      notice_storm_percent        = 100;
+      cycles(20);
+      register_early    = 1;
+      reset_cycles_left = 10;
+      cycles(1);
+      access = register_at(1, REG_CONTROL, 32'h4, 0);
+      wait_register(access);
+      register_early = 0;
+      if (access.aborted || access.take_edge != reset_high_edge + 1)
+        fail($sformatf("bench: write presented after the reset ended at edge %0d taken at edge %0d",
+                       reset_high_edge, access.take_edge));
+      cycles(200);
+      notice_storm_percent        = 0;
+      notice_storm_random_percent = 50;
+      settle();
+      expect_register(REG_CONTROL, 32'h4, "bit 2 written in the first access after a ten-cycle reset");
+      expect_counters("one notice a cycle of two regions, bit 2 written in the first access after reset",
+                      -1, -1, -1, 0, 0, 0, -1, 0, 0, 0);
+      expect_notice_counts("one notice a cycle of two regions after reset", 1);
+      register_write(REG_CONTROL, 32'h0);
+      clear_counters();
+      void'(notice_at(line_region(lines[0]), now() + 2));
+      void'(notice_at(line_region(lines[0]), now() + 8));
+      wait_notices();
+      cycles(8);
+      expect_counters("a repeat after bit 2 is written with 0", -1, -1, -1, 0, 0, 0, 1, 1, 0, 0);
+
       phase("Resets at random in traffic");
       traffic_reset_permille    = 3;
       traffic_storm_permille    = 3;
@@ -1739,6 +1793,8 @@
       line_t          lines[$];
       line_t          missing[$];
       region_t        regions[$];
+      region_t        region;
+      register_access access;
       request_record  first;
       bit [31:0]      value;
       bit [31:0]      stores_before;
@@ -1750,15 +1806,19 @@
       expect_register(REG_CONTROL, 32'h1, "CONTROL written with 1");
       register_write(REG_CONTROL, 32'h0);
       expect_register(REG_CONTROL, 32'h0, "CONTROL written with 0");
+      register_write(REG_CONTROL, 32'h4);
+      expect_register(REG_CONTROL, 32'h4, "CONTROL written with 4");
+      register_write(REG_CONTROL, 32'h7);
+      expect_register(REG_CONTROL, 32'h7, "CONTROL written with 7");
       register_write(REG_CONTROL, 32'hFFFF_FFFE);
       read_register(REG_CONTROL, value);
       if (value[0] !== 1'b0)
         fail("CONTROL bit 0 set by a write of zero to bit 0 (9.2)");
-      if (value !== 32'h2)
-        fail($sformatf("CONTROL reads %h after a write of FFFFFFFE, 2 expected: bit 1 set, bits [31:2] zero (9.2, 9.3)",
+      if (value !== 32'h6)
+        fail($sformatf("CONTROL reads %h after a write of FFFFFFFE, 6 expected: bits 2 and 1 set, bits [31:3] zero (9.2, 9.3)",
                        value));
-      // Bit 1 turns the filter off until it is written with 0 (9.3), and the
-      // counters below expect filtered acquires.
+      // Bits 1 and 2 turn the two filters off until they are written with 0
+      // (9.3, 9.4), and the counters below expect both filters on.
       register_write(REG_CONTROL, 32'h0);
       expect_register(REG_CONTROL, 32'h0, "CONTROL written with 0 after FFFFFFFE");
 
@@ -1853,6 +1913,8 @@
       expect_register(REG_FULL, 32'h1, "forced acquire");
 
       phase("Register requests in reset get no acknowledge");
+      register_write(REG_CONTROL, 32'h4);
+      expect_register(REG_CONTROL, 32'h4, "bit 2 set before a reset");
       register_poke = 1;
       reset_block(6);
       register_poke = 0;
@@ -1876,6 +1938,54 @@
       settle(16);
       expect_register(REG_RECORDED, 32'h1, "notices from the reset edge to two edges after it");
 
+      // The write is taken at h + 1 and loads bit 2 at h + 2, the first edge
+      // whose notice is recorded, so no repeat after the reset is dropped.
+      phase("Write of bit 2 presented in the first cycle after a reset, notices from h + 1");
+      settle();
+      register_early    = 1;
+      reset_cycles_left = 4;
+      cycles(1);
+      start  = reset_low_edge;
+      region = next_region(1);
+      for (int offset = 5; offset <= 8; offset++)
+        void'(notice_at(region, start + offset));
+      access = register_at(1, REG_CONTROL, 32'h4, 0);
+      wait_register(access);
+      register_early = 0;
+      if (access.aborted || access.take_edge != reset_high_edge + 1)
+        fail($sformatf("bench: write presented after the reset ended at edge %0d taken at edge %0d",
+                       reset_high_edge, access.take_edge));
+      wait_notices();
+      wait_link();
+      settle(16);
+      expect_register(REG_CONTROL, 32'h4, "bit 2 written in the first access after reset");
+      expect_counters("repeats from h + 1 with bit 2 written in the first access after reset",
+                      -1, -1, -1, 0, 0, 0, 3, 0, 0, 0);
+
+      phase("Bit 2 cleared by a reset: repeats from h + 1 filtered again");
+      register_early    = 2;
+      reset_cycles_left = 4;
+      cycles(1);
+      start = reset_low_edge;
+      for (int offset = 5; offset <= 8; offset++)
+        void'(notice_at(region, start + offset));
+      access = register_at(0, REG_CONTROL, 32'h0, 0);
+      wait_register(access);
+      register_early = 0;
+      if (access.aborted || access.take_edge != reset_high_edge + 1)
+        fail($sformatf("bench: read presented in reset taken at edge %0d, reset ended at edge %0d",
+                       access.take_edge, reset_high_edge));
+      if (access.rdata !== 32'h0)
+        fail($sformatf("CONTROL reads %h in the first access after a reset with bit 2 set, 0 expected (2.2, 9.4)",
+                       access.rdata));
+      else
+        pass_check();
+      wait_notices();
+      wait_link();
+      settle(16);
+      expect_counters("repeats from h + 1 after a reset with bit 2 set before it",
+                      -1, -1, -1, 0, 0, 0, 1, 2, 0, 0);
+
       phase("Register reads in traffic");
       traffic_defaults();
       traffic_lines             = lines;
@@ -2135,8 +2245,8 @@
                  32'hAAAA_AAA9, 32'h0000_0004, 32'h1, 32'h0};
       foreach (values[i]) begin
         register_write(REG_CONTROL, values[i]);
-        expect_register(REG_CONTROL, values[i] & 32'h3,
-                        $sformatf("CONTROL written with %h: bits [1:0] as written, bits [31:2] zero (9.3)", values[i]));
+        expect_register(REG_CONTROL, values[i] & 32'h7,
+                        $sformatf("CONTROL written with %h: bits [2:0] as written, bits [31:3] zero (9.3)", values[i]));
       end
 
       phase("Quiet acquires with bit 1 clear and set");
@@ -2486,3 +2596,467 @@
       end
       register_write(REG_CONTROL, 32'h0);
     endtask
+
+    // ==========================================================================
+    // CONTROL bit 2, notice filter off (interface specification, 7.2, 9.2 and 9.4)
+    // ==========================================================================
+
+    function automatic void notice_exactly(region_t region, longint at_edge);
+      if (notice_at(region, at_edge) != at_edge)
+        fail($sformatf("bench: notice planned for edge %0d could not be placed there", at_edge));
+    endfunction
+
+    function automatic void expect_verdict(longint at_edge, int verdict, string context_text);
+      if (!notice_verdict.exists(at_edge) || notice_verdict[at_edge] != verdict)
+        fail($sformatf("bench: %s: the filter model judged the notice of edge %0d as %0d, %0d planned",
+                       context_text, at_edge, notice_verdict.exists(at_edge) ? notice_verdict[at_edge] : -1, verdict));
+    endfunction
+
+    // Region X is remembered by the filter at w - 10. CONTROL holds `held`
+    // and a write of `data` loads at edge w. Notices of X at w + offset and
+    // at w + 6 are judged with bit 2 as it stands after their own edges.
+    task automatic notice_edge_case(bit [31:0] held, bit [31:0] data, int offset);
+      register_access access;
+      region_t        region;
+      longint         w;
+      bit             off_at_notice;
+      int             filtered;
+      string          name;
+
+      name = $sformatf("bit 2 written with %0d at w, %0d before, repeat at w %s %0d", data[2], held[2],
+                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+      phase(name);
+      register_write(REG_CONTROL, held);
+      settle(8);
+      clear_counters();
+      region = next_region(region_serial[0]);
+      w      = now() + 16;
+      notice_exactly(region, w - 10);
+      notice_exactly(region, w + offset);
+      notice_exactly(region, w + 6);
+      access = register_at(1, REG_CONTROL, data, w - 1);
+      wait_register(access);
+      wait_notices();
+      cycles(8);
+      if (access.take_edge + 1 != w)
+        fail($sformatf("bench: %s: write planned to load at edge %0d loaded at edge %0d", name, w, access.take_edge + 1));
+      off_at_notice = offset < 0 ? held[2] : data[2];
+      filtered      = (off_at_notice ? 0 : 1) + (data[2] ? 0 : 1);
+      expect_verdict(w + offset, off_at_notice ? NOTICE_PASSED : NOTICE_DROPPED, name);
+      expect_counters(name, -1, -1, -1, -1, -1, 0, 3 - filtered, filtered, 0, -1);
+      expect_notice_counts(name, 1);
+      expect_register(REG_CONTROL, data & 32'h7, name);
+      register_write(REG_CONTROL, 32'h0);
+    endtask
+
+    // Region B is noticed and closed by an acquire, so its entry is flagged
+    // in the closing epoch only. The first notice of region A, of the same
+    // entry, then waits at the head of the buffer until the walk ends, and
+    // every later notice stays behind it (7.2). Twenty notices of A arrive
+    // in the walk. With bit 2 set sixteen fill the buffer and four find it
+    // full, and with it clear the filter drops all but the first.
+    task automatic blocked_head_case(bit notice_off);
+      register_access status_read;
+      request_record  first;
+      region_t        a_region;
+      region_t        b_region;
+      int             buffered;
+      int             overflowed;
+      int             filtered;
+      string          name;
+
+      name = $sformatf("twenty notices of one region behind a waiting head, bit 2 %s", notice_off ? "set" : "clear");
+      phase(name);
+      register_write(REG_CONTROL, notice_off ? 32'h4 : 32'h0);
+      b_region = next_region(0);
+      a_region = region_in_half(region_index(b_region), b_region[35:8] ^ 28'h0_0C30, 1);
+      settle(8);
+      clear_counters();
+      void'(notice_at(b_region, now() + 2));
+      wait_notices();
+      cycles(8);
+      acquire(first);
+      wait_accepted(first);
+      for (int j = 0; j < 20; j++)
+        notice_exactly(a_region, first.accept_edge + 10 + 2 * j);
+      status_read = register_at(0, REG_STATUS, 32'h0, first.accept_edge + 60);
+      wait_register(status_read);
+      wait_answered(first);
+      settle(16);
+
+      buffered   = notice_off ? NOTICE_BUFFER : 1;
+      overflowed = notice_off ? 20 - NOTICE_BUFFER : 0;
+      filtered   = notice_off ? 0 : 19;
+      if (first.response_edge <= status_read.take_edge)
+        fail($sformatf("bench: %s: the acquire completed at edge %0d, before the STATUS read", name, first.response_edge));
+      if (status_read.rdata[1] !== 1'b1)
+        fail($sformatf("%s: STATUS walk active bit is 0 sixty cycles after the acquire (8.2, 9.2)", name));
+      if (status_read.rdata[6:2] !== 5'(buffered))
+        fail($sformatf("%s: STATUS notice buffer level %0d in the walk, %0d expected (7.2, 9.4)",
+                       name, status_read.rdata[6:2], buffered));
+      else
+        pass_check();
+      expect_counters(name, -1, -1, -1, 1, 0, overflowed, 1 + buffered, filtered, overflowed, -1);
+      expect_notice_counts(name, 1);
+
+      clear_counters();
+      acquire_and_wait();
+      settle(16);
+      expect_counters({name, ", next acquire"}, -1, -1, -1, 1, overflowed > 0 ? 1 : 0, 0, 0, 0, 0, -1);
+      register_write(REG_CONTROL, 32'h0);
+    endtask
+
+    // Bit 2 written with 1 and then 0 in the walk of a filtered acquire, each
+    // write on the edge of a repeat. The acquire stays a filtered walk (9.4).
+    task automatic walk_write_case();
+      register_access set_access;
+      register_access clear_access;
+      request_record  first;
+      line_t          named[$];
+      region_t        region;
+      longint         k;
+      string          name;
+
+      name = "bit 2 set and cleared in a walk, on the edges of repeats";
+      phase(name);
+      fill_lines(kept_lines);
+      prepare_named(named);
+      clear_counters();
+      region = next_region(region_serial[0]);
+      k      = now() + 10;
+      acquire(first, k);
+      notice_exactly(region, k + 10);
+      notice_exactly(region, k + 20);
+      notice_exactly(region, k + 30);
+      notice_exactly(region, k + 40);
+      notice_exactly(region, k + 50);
+      notice_exactly(region, k + 60);
+      set_access   = register_at(1, REG_CONTROL, 32'h4, k + 29);
+      clear_access = register_at(1, REG_CONTROL, 32'h0, k + 49);
+      wait_answered(first);
+      wait_register(clear_access);
+      wait_notices();
+      settle(16);
+      if (first.accept_edge != k || set_access.take_edge != k + 29 || clear_access.take_edge != k + 49)
+        fail($sformatf("bench: %s: acquire at edge %0d and writes taken at %0d and %0d, planned %0d, %0d and %0d",
+                       name, first.accept_edge, set_access.take_edge, clear_access.take_edge, k, k + 29, k + 49));
+      if (first.response_edge <= k + 50)
+        fail($sformatf("bench: %s: the walk ended at edge %0d, before the second write", name, first.response_edge));
+      expect_verdict(k + 20, NOTICE_DROPPED, name);
+      expect_verdict(k + 30, NOTICE_PASSED, name);
+      expect_verdict(k + 50, NOTICE_DROPPED, name);
+      expect_counters(name, -1, -1, -1, 1, 0, 0, 3, 3, 0, named.size());
+      expect_notice_counts(name, 1);
+      expect_lines_after(named, 0, {name, ", lines after the acquire"});
+    endtask
+
+    task automatic test_notice_filter_off();
+      request_record  r;
+      register_access write_access;
+      register_access read_access;
+      line_t          lines[$];
+      line_t          working[$];
+      region_t        regions[$];
+      region_t        lead_region;
+      bit [31:0]      values[$];
+      bit [31:0]      filtered_before;
+      bit [31:0]      filtered_after;
+      bit [31:0]      recorded;
+      longint         start;
+      longint         stop;
+      int             judged_before;
+      int             repeats;
+      int             writes;
+      int             writes_on_repeats;
+      int             acquires_before;
+
+      make_kept_lines();
+
+      phase("CONTROL bit 2 after reset and read back");
+      expect_register(REG_CONTROL, 32'h0, "CONTROL after the power-up reset");
+      values = '{32'h4, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'h0000_0005, 32'h6, 32'hAAAA_AAAC, 32'h5555_5553, 32'h0};
+      foreach (values[i]) begin
+        register_write(REG_CONTROL, values[i]);
+        expect_register(REG_CONTROL, values[i] & 32'h7,
+                        $sformatf("CONTROL written with %h: bits [2:0] as written, bits [31:3] zero (9.3)", values[i]));
+      end
+
+      phase("Quiet acquires with bit 2 set are filtered walks");
+      acquire_checked(0, 32'h0, "bit 2 clear", r);
+      filtered_latency = r.latency;
+      full_latency     = 4;
+      register_write(REG_CONTROL, 32'h4);
+      for (int i = 0; i < 3; i++)
+        acquire_checked(0, 32'h4, $sformatf("bit 2 kept, acquire %0d", i + 1), r);
+      register_write(REG_CONTROL, 32'h0);
+
+      // Five regions as in the filter test of the notices run: A, A, B, C,
+      // D, E, A, A drops two with the filter on and none with bit 2 set.
+      phase("Recent-region filter with bit 2 clear and set");
+      for (int pass = 0; pass < 2; pass++) begin
+        regions.delete();
+        for (int j = 0; j < 5; j++)
+          regions.push_back(next_region(j[0]));
+        register_write(REG_CONTROL, pass == 1 ? 32'h4 : 32'h0);
+        settle(8);
+        clear_counters();
+        void'(notice_at(regions[0], now() + 2));
+        void'(notice_at(regions[0], now() + 12));
+        for (int j = 1; j < 5; j++)
+          void'(notice_at(regions[j], now() + 12 + 10 * j));
+        void'(notice_at(regions[0], now() + 70));
+        void'(notice_at(regions[0], now() + 80));
+        wait_notices();
+        cycles(16);
+        expect_counters(pass == 1 ? "filter with bit 2 set" : "filter with bit 2 clear",
+                        -1, -1, -1, 0, 0, 0, pass == 1 ? 8 : 6, pass == 1 ? 0 : 2, 0, 0);
+        expect_notice_counts(pass == 1 ? "filter with bit 2 set" : "filter with bit 2 clear", 1);
+      end
+
+      // With bit 2 set, B, C, D, E and then A three times leave A, A, A, E
+      // as the last four remembered. After the bit is cleared a repeat of E
+      // is dropped and one of D, pushed out by the repeats of A, is not.
+      phase("The filter remembers every notice that passes while bit 2 is set");
+      regions.delete();
+      for (int j = 0; j < 5; j++)
+        regions.push_back(next_region(j[0]));
+      register_write(REG_CONTROL, 32'h4);
+      settle(8);
+      clear_counters();
+      for (int j = 1; j < 5; j++)
+        void'(notice_at(regions[j], now() + 2 + 4 * j));
+      for (int j = 0; j < 3; j++)
+        void'(notice_at(regions[0], now() + 24 + 4 * j));
+      wait_notices();
+      cycles(8);
+      register_write(REG_CONTROL, 32'h0);
+      void'(notice_at(regions[4], now() + 2));
+      void'(notice_at(regions[3], now() + 8));
+      wait_notices();
+      cycles(8);
+      expect_counters("repeats of E and D after the bit is cleared", -1, -1, -1, 0, 0, 0, 8, 1, 0, 0);
+      expect_notice_counts("repeats of E and D after the bit is cleared", 1);
+
+      phase("Writes of bit 2 loaded at and around the edge of a repeat");
+      for (int offset = -1; offset <= 1; offset++) begin
+        notice_edge_case(32'h0, 32'h4, offset);
+        notice_edge_case(32'h4, 32'h0, offset);
+      end
+      notice_edge_case(32'h2, 32'h6, 0);
+      notice_edge_case(32'h5, 32'h1, 0);
+
+      phase("Notices behind a waiting head");
+      blocked_head_case(0);
+      blocked_head_case(1);
+
+      // A write that changes only bit 2 changes no acquire, wherever it
+      // loads, and the block never clears bit 2 (9.4).
+      phase("Writes of bit 2 around and in an acquire walk");
+      walk_write_case();
+      control_case("bit 2 set at the acceptance edge", 32'h0, 32'h4, 0, 0, 0, 32'h4, 0, 32'h4);
+      control_case("bit 2 set in the walk", 32'h0, 32'h4, 0, 8, 0, 32'h4, 0, 32'h4);
+      control_case("bit 2 set at the clearing edge", 32'h0, 32'h4, 1, 0, 0, 32'h4, 0, 32'h4);
+      control_case("bit 2 cleared in the walk", 32'h4, 32'h0, 0, 30, 0, 32'h0, 0, 32'h0);
+      control_case("bits 0 and 2 set", 32'h0, 32'h5, 0, -1, 1, 32'h4, 0, 32'h4);
+      control_case("bits 0 and 2 set at the clearing edge", 32'h4, 32'h5, 1, 0, 0, 32'h5, 1, 32'h4);
+      control_case("bits 1 and 2 set in the walk", 32'h0, 32'h6, 0, 8, 0, 32'h6, 1, 32'h6);
+      control_case("a write of 1 clears bit 2", 32'h4, 32'h1, 0, -1, 1, 32'h0, 0, 32'h0);
+
+      phase("Notice visibility with bit 2 set and repeats ahead of the notice (2.3, 9.4)");
+      register_write(REG_CONTROL, 32'h4);
+      lead_region = next_region(0);
+      measure_notice_gaps(lead_region, 5);
+      if (notice_visible > 6)
+        fail($sformatf("notices missed by an acquire up to %0d cycles after them with bit 2 set, at most 6 allowed (2.3, 9.4)",
+                       notice_visible - 1));
+      else
+        pass_check();
+
+      phase("Load hits at one a cycle with bit 2 set under one notice a cycle of four regions");
+      for (int set = 0; set < 128; set++)
+        working.push_back(family_line(80, set, 0));
+      fill_lines(working);
+      regions.delete();
+      for (int j = 0; j < 4; j++)
+        regions.push_back(next_region(j[0]));
+      notice_storm_pool           = regions;
+      notice_storm_random_percent = 0;
+      clear_counters();
+      notice_storm_percent = 100;
+      cycles(8);
+      measure_hit_bandwidth(working, 3000);
+      notice_storm_percent = 0;
+      settle(16);
+      if (load_hit_gbps < 70.0)
+        fail($sformatf("load hits served %0.2f GB/s with bit 2 set under notices, 70 GB/s required (2.3, 9.4)", load_hit_gbps));
+      else
+        pass_check();
+      expect_counters("hits under notices with bit 2 set", 3000, 0, 0, 0, 0, 0, -1, 0, 0, 0);
+      expect_notice_counts("hits under notices with bit 2 set", 1);
+
+      phase("Back-to-back acquires under one notice a cycle of two regions, bit 2 set");
+      lines.delete();
+      for (int j = 0; j < 2; j++)
+        add_region_lines(regions[j], 8 * j, 8, lines);
+      fill_lines(lines);
+      notice_storm_pool    = '{regions[0], regions[1]};
+      notice_storm_percent = 100;
+      for (int k = 0; k < 16; k++) begin
+        for (int i = 0; i < 3; i++)
+          remote_write(lines[random.below(lines.size())]);
+        acquire(r);
+        for (int i = 0; i < 4; i++)
+          load_only(lines[random.below(lines.size())]);
+        wait_answered(r);
+      end
+      notice_storm_percent = 0;
+      settle();
+      expect_register(REG_CONTROL, 32'h4, "after acquires under notices");
+      expect_notice_counts("acquires under one notice a cycle, bit 2 set", 0);
+
+      phase("Notice-heavy traffic, bit 2 set for long stretches and toggled at notice edges");
+      regions.delete();
+      lines.delete();
+      for (int j = 0; j < 6; j++) begin
+        regions.push_back(next_region(j[0]));
+        add_region_lines(regions[j], 20 + 6 * j, 6, lines);
+      end
+      traffic_defaults();
+      traffic_lines               = lines;
+      traffic_hot.delete();
+      traffic_acquire_permille    = 3;
+      traffic_remote_permille     = 60;
+      traffic_register_permille   = 4;
+      traffic_storm_permille      = 6;
+      notice_storm_pool           = regions;
+      notice_storm_random_percent = 10;
+      settle();
+      clear_counters();
+      writes            = 0;
+      writes_on_repeats = 0;
+      stop              = now() + 6000;
+      fork
+        traffic(6000);
+        begin
+          bit notice_off;
+          notice_off = 1;
+          while (now() < stop - 700) begin
+            notice_storm_percent = 100;
+            cycles(8);
+            write_access = register_at(1, REG_CONTROL, notice_off ? 32'h4 : 32'h0, 0);
+            wait_register(write_access);
+            notice_storm_percent = random.range(0, 60);
+            writes++;
+            if (notice_repeat.exists(write_access.take_edge + 1) && notice_repeat[write_access.take_edge + 1])
+              writes_on_repeats++;
+            cycles(notice_off ? random.range(600, 1400) : random.range(100, 400));
+            notice_off = !notice_off;
+          end
+        end
+      join
+      settle();
+      $display("note: %0d writes of bit 2 in traffic, %0d loaded on the edge of a repeated notice", writes, writes_on_repeats);
+      if (writes < 4)
+        fail($sformatf("bench: only %0d writes of bit 2 in the traffic", writes));
+      expect_notice_counts("traffic with bit 2 toggled", 0);
+
+      phase("Traffic with bit 2 set throughout: NOTICES_FILTERED holds");
+      register_write(REG_CONTROL, 32'h4);
+      settle();
+      read_register(REG_FILTERED, filtered_before);
+      judged_before = reference.notices_passed + reference.notices_dropped + reference.notices_open;
+      start         = now();
+      acquires_before = acquires_completed;
+      traffic(5000);
+      settle();
+      read_register(REG_FILTERED, filtered_after);
+      repeats = 0;
+      foreach (notice_repeat[e])
+        if (e > start && notice_repeat[e])
+          repeats++;
+      $display("note: %0d notices judged with bit 2 set, %0d of them repeats, %0d acquires",
+               reference.notices_passed + reference.notices_dropped + reference.notices_open - judged_before, repeats,
+               acquires_completed - acquires_before);
+      if (repeats < 100 || acquires_completed - acquires_before < 5)
+        fail($sformatf("bench: %0d repeated notices and %0d acquires in traffic with bit 2 set", repeats,
+                       acquires_completed - acquires_before));
+      if (filtered_after != filtered_before)
+        fail($sformatf("NOTICES_FILTERED went from %0d to %0d in traffic with bit 2 set (9.2, 9.4)",
+                       filtered_before, filtered_after));
+      else
+        pass_check();
+      expect_notice_counts("traffic with bit 2 set", 0);
+
+      phase("Reset in traffic with bit 2 set");
+      register_write(REG_CONTROL, 32'h4);
+      fork
+        traffic(1500);
+        begin
+          cycles(700);
+          notice_storm_percent = 100;
+          reset_cycles_left    = random.range(1, 6);
+        end
+      join
+      settle();
+      wait_link();
+      expect_register(REG_CONTROL, 32'h0, "after a reset in traffic with bit 2 set");
+      clear_counters();
+      acquire_and_wait();
+      settle(16);
+      clear_counters();
+      void'(notice_at(regions[0], now() + 2));
+      void'(notice_at(regions[0], now() + 8));
+      wait_notices();
+      cycles(8);
+      expect_counters("a repeat after a reset with bit 2 set", -1, -1, -1, 0, 0, 0, 1, 1, 0, 0);
+
+      // The write is taken at h + 1 and loads at h + 2, the first edge whose
+      // notice is recorded (2.2, 9.4).
+      // Register reads of the traffic stay off, so that the write is the
+      // access presented after the reset.
+      phase("Write of bit 2 presented in the first cycle after a reset in traffic");
+      register_write(REG_CONTROL, 32'h4);
+      traffic_register_permille = 0;
+      fork
+        traffic(1200);
+        begin
+          cycles(400);
+          notice_storm_pool           = '{regions[1]};
+          notice_storm_random_percent = 0;
+          notice_storm_percent        = 100;
+          register_early              = 1;
+          reset_cycles_left           = 3;
+          cycles(1);
+          write_access = register_at(1, REG_CONTROL, 32'h4, 0);
+          read_access  = register_at(0, REG_CONTROL, 32'h0, 0);
+          wait_register(write_access);
+          wait_register(read_access);
+          register_early = 0;
+          if (write_access.aborted || write_access.take_edge != reset_high_edge + 1)
+            fail($sformatf("bench: write presented after the reset ended at edge %0d taken at edge %0d",
+                           reset_high_edge, write_access.take_edge));
+          if (read_access.aborted || read_access.rdata !== 32'h4)
+            fail($sformatf("CONTROL reads %h right after bit 2 was written in the first access after reset, 4 expected (9.4)",
+                           read_access.rdata));
+          else
+            pass_check();
+          while (now() < reset_high_edge + 40)
+            cycles(1);
+          notice_storm_percent = 0;
+          read_register(REG_FILTERED, filtered_after);
+          if (filtered_after != 0)
+            fail($sformatf("NOTICES_FILTERED reads %0d after a reset, with bit 2 written in the first access and repeats from h + 2 (9.4)",
+                           filtered_after));
+          else
+            pass_check();
+        end
+      join
+      settle();
+      expect_register(REG_CONTROL, 32'h4, "after traffic with bit 2 written in the first access after reset");
+      notice_storm_random_percent = 50;
+      register_write(REG_CONTROL, 32'h0);
+      // The first acquire closes the epoch of the traffic's notices
+      acquire_and_wait();
+      fill_lines(kept_lines);
+      acquire_checked(0, 32'h0, "after bit 2 is written with 0", r);
+    endtask
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -12,6 +12,10 @@
   localparam int OP_ACQUIRE  = 2;
   localparam int OP_RESERVED = 3;
 
+  localparam int NOTICE_PASSED  = 0;
+  localparam int NOTICE_DROPPED = 1;
+  localparam int NOTICE_OPEN    = 2;
+
   // --------------------------------------------------------------------------
   // Address helpers
   // --------------------------------------------------------------------------
@@ -222,26 +226,38 @@
     region_t       pending_region[$];
     longint        pending_seq[$];
 
-    // CONTROL (interface specification, sections 9.2 and 9.3). Bit 0 forces
+    // CONTROL (interface specification, sections 9.2 to 9.4). Bit 0 forces
     // a full invalidate at the next acquire and is cleared at the clearing
     // edge of that acquire. Bit 1 turns the filter off until it is written
-    // with 0 or the block is reset. control_force_known is 0 while the bench
-    // cannot tell bit 0, after a 1 written during a walk whose completion other
-    // responses may have delayed past the clearing edge.
+    // with 0 or the block is reset, and bit 2 does the same for the
+    // recent-region filter of notices. control_force_known is 0 while the
+    // bench cannot tell bit 0, after a 1 written during a walk whose
+    // completion other responses may have delayed past the clearing edge.
     bit            control_force;
     bit            control_filter_off;
+    bit            control_notice_off;
     bit            control_force_known;
     longint        control_write_edge;
     bit            control_force_in_walk;
 
+    // Recent-region filter of notices (7.2, 9.4), newest region first, and
+    // its verdicts since the last reset or COUNTER_CLEAR
+    region_t       recent_regions[$];
+    int            notices_passed;
+    int            notices_dropped;
+    int            notices_open;
+    int            notices_judged_on;
+
     function new();
       seq                   = 1;
       generation            = 0;
       control_force         = 0;
       control_filter_off    = 0;
+      control_notice_off    = 0;
       control_force_known   = 1;
       control_write_edge    = -1;
       control_force_in_walk = 0;
+      notice_counts_clear();
     endfunction
 
     function line_record entry(line_t line);
@@ -345,10 +361,11 @@
       end
     endfunction
 
-    // A write to CONTROL loaded at an edge sets both bits from data[1:0]
+    // A write to CONTROL loaded at an edge sets all three bits from data[2:0]
     function void control_write(bit [31:0] data, longint edge_number, bit acquire_open);
       control_force         = data[0];
       control_filter_off    = data[1];
+      control_notice_off    = data[2];
       control_force_known   = 1;
       control_write_edge    = edge_number;
       control_force_in_walk = acquire_open && data[0];
@@ -356,7 +373,7 @@
 
     // CONTROL as the block must read it back
     function bit [31:0] control_value();
-      return {30'd0, control_filter_off, control_force};
+      return {29'd0, control_notice_off, control_filter_off, control_force};
     endfunction
 
     // An acquire accepted at edge k is a full invalidate through CONTROL
@@ -389,14 +406,69 @@
       control_force_in_walk = 0;
     endfunction
 
+    // Recent-region filter
+    function void notice_counts_clear();
+      notices_passed    = 0;
+      notices_dropped   = 0;
+      notices_open      = 0;
+      notices_judged_on = 0;
+    endfunction
+
+    function bit recently_noticed(region_t region);
+      foreach (recent_regions[i])
+        if (recent_regions[i] == region)
+          return 1;
+      return 0;
+    endfunction
+
+    // A recorded notice sampled at an edge, judged with bit 2 as it stands
+    // after that edge. A notice that passes is remembered, with bit 2 set
+    // too, so the filter always holds the last four notices that passed.
+    // The bench empties the filter at every acceptance edge, so the notice
+    // of that edge is not remembered for the new epoch. Section 7.2 does not
+    // say whether that notice is checked against the closing epoch's
+    // regions, so with bit 2 clear a repeat there may go either way.
+    function int judge_notice(region_t region, bit at_acceptance);
+      bit repeat_seen;
+      repeat_seen = recently_noticed(region);
+      if (!control_notice_off)
+        notices_judged_on++;
+      if (at_acceptance) begin
+        if (repeat_seen && !control_notice_off) begin
+          notices_open++;
+          return NOTICE_OPEN;
+        end
+        notices_passed++;
+        return NOTICE_PASSED;
+      end
+      if (repeat_seen && !control_notice_off) begin
+        notices_dropped++;
+        return NOTICE_DROPPED;
+      end
+      recent_regions.push_front(region);
+      if (recent_regions.size() > 4)
+        void'(recent_regions.pop_back());
+      notices_passed++;
+      return NOTICE_PASSED;
+    endfunction
+
+    function void empty_filter();
+      recent_regions.delete();
+    endfunction
+
     // Reset of the block and teardown of the link by the L2
     function void note_reset();
       generation++;
       reset_seq[generation] = seq;
       control_force         = 0;
       control_filter_off    = 0;
+      control_notice_off    = 0;
       control_force_known   = 1;
       control_force_in_walk = 0;
+      // Section 2.2 does not list the filter, but its regions belong to an
+      // epoch and a table that reset clears.
+      empty_filter();
+      notice_counts_clear();
     endfunction
 
     function void note_teardown();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=random +seed=1
 +test=random +seed=2 +sram_random
 +test=filter_off
++test=notice_filter_off
