--- a/tb/brickwork_l1d_tb.sv
+++ b/tb/brickwork_l1d_tb.sv
@@ -247,11 +247,18 @@
     bit          done;
     bit          aborted;
     longint      take_edge;
+    longint      at_edge;
+    bit [31:0]   control_at_take;
+    bit [31:0]   control_after_take;
+    bit          control_unsure;
   endclass
 
   register_access  register_queue[$];
   register_access  register_active;
   bit              register_poke;
+  int              register_early;
+  longint          last_other_response_edge;
+  int              control_full_acquires;
 
   // Figures
   int              hit_latency_max;
@@ -338,6 +345,9 @@
     acceptance_notice_armed     = 0;
     register_active             = null;
     register_poke               = 0;
+    register_early              = 0;
+    last_other_response_edge    = -1;
+    control_full_acquires       = 0;
     hit_latency_max             = 0;
     hit_latency_count           = 0;
     forward_latency_max         = 0;
@@ -532,16 +542,24 @@
   endtask
 
   // One access at a time. A take happens at the first edge that presents
-  // it, and the next access is presented right after the acknowledge.
+  // it, and the next access is presented right after the acknowledge. An
+  // access with a planned edge waits for that edge. With register_early set,
+  // the next access is already presented in the first cycle in which rst_n
+  // is high again (1), or from the reset edge on (2), and is taken at the
+  // second edge that samples rst_n high (interface specification, 9.3).
   task automatic drive_register();
     d_reg_req   = 0;
     d_reg_write = noise.chance(50);
     d_reg_addr  = 16'(noise.next());
     d_reg_wdata = 32'(noise.next());
     if (register_active == null) begin
-      if (register_queue.size() > 0 && !in_reset && rst_value && edge_number > reset_high_edge) begin
+      if (register_queue.size() > 0 && register_queue[0].at_edge <= edge_number
+          && !in_reset && rst_value && edge_number > reset_high_edge) begin
         register_active           = register_queue.pop_front();
         register_active.take_edge = edge_number;
+        if (register_active.at_edge > 0 && register_active.at_edge != edge_number)
+          fail($sformatf("bench: register access planned for edge %0d taken at edge %0d",
+                         register_active.at_edge, edge_number));
       end
     end
     if (register_active != null) begin
@@ -549,6 +567,12 @@
       d_reg_write = register_active.write;
       d_reg_addr  = register_active.address;
       d_reg_wdata = register_active.wdata;
+    end else if (register_early != 0 && register_queue.size() > 0
+                 && (register_early == 2 ? (in_reset || !rst_value) : (in_reset && rst_value))) begin
+      d_reg_req   = 1;
+      d_reg_write = register_queue[0].write;
+      d_reg_addr  = register_queue[0].address;
+      d_reg_wdata = register_queue[0].wdata;
     end else if (register_poke && (in_reset || !rst_value)) begin
       d_reg_req   = 1;
       d_reg_write = 0;
@@ -586,6 +610,7 @@
     while (l2.errors.size() > 0)
       fail(l2.errors.pop_front());
     check_register(e);
+    sample_control(e);
     check_timeouts(e);
     track_reset(e);
   endtask
@@ -691,6 +716,8 @@
       fail($sformatf("response id %h has rsp_op %0d for a %s (5)", r.id, o_rsp_op, op_name(r.op)));
       return;
     end
+    if (r.op != OP_ACQUIRE)
+      last_other_response_edge = e;
     case (r.op)
       OP_LOAD: begin
         if ($isunknown(o_rsp_data))
@@ -728,6 +755,7 @@
                            accepts_after_acquire[i], r.accept_edge, e - accepts_after_acquire[i]));
         accepts_after_acquire.delete();
         acquire_open = null;
+        reference.control_acquire_done(e, last_other_response_edge > r.accept_edge);
       end
     endcase
     pass_check();
@@ -881,9 +909,21 @@
       open_read_valid[d_fill_id] = 0;
   endtask
 
-  // Register port (9.1): the acknowledge comes exactly two edges after the take
+  // Register port (9.1): the acknowledge comes exactly two edges after the take.
+  // A write to CONTROL loads the register at the edge after the take (9.3).
   task automatic check_register(longint e);
     bit expected;
+    if (register_active != null && e == register_active.take_edge) begin
+      register_active.control_at_take = reference.control_value();
+      register_active.control_unsure  = !reference.control_force_known || acquire_open != null;
+    end
+    if (register_active != null && e == register_active.take_edge + 1) begin
+      register_active.control_after_take = reference.control_value();
+      if (!reference.control_force_known || acquire_open != null)
+        register_active.control_unsure = 1;
+      if (register_active.write && register_active.address == REG_CONTROL)
+        reference.control_write(register_active.wdata, e, acquire_open != null);
+    end
     expected = register_active != null && e == register_active.take_edge + 2;
     if (o_reg_ack === 1'b1 && !expected)
       fail("reg_ack high with no access taken two edges before (9.1)");
@@ -892,12 +932,47 @@
         fail($sformatf("register access to %h taken at edge %0d got no acknowledge at edge %0d (9.1)",
                        register_active.address, register_active.take_edge, e));
       register_active.rdata = o_reg_rdata;
+      if (o_reg_ack === 1'b1 && !register_active.write && register_active.address == REG_CONTROL)
+        check_control_read(register_active);
       register_active.done  = 1;
       register_active       = null;
       pass_check();
     end
   endtask
 
+  // The acquire accepted at edge e reads CONTROL as it stands after e, so
+  // this runs after a write loaded at e has reached the model (9.3).
+  task automatic sample_control(longint e);
+    request_record r;
+    r = acquire_open;
+    if (r == null || r.accept_edge != e)
+      return;
+    r.control_full  = reference.control_full();
+    r.control_known = reference.control_full_known();
+    if (r.control_full && r.control_known)
+      control_full_acquires++;
+    reference.control_acquire_accepted();
+  endtask
+
+  // Every read of CONTROL: bits [31:2] zero, bit 1 as last written since
+  // reset, and bit 0 as the model holds it at the take or the edge after,
+  // where no acquire is open (9.2, 9.3).
+  task automatic check_control_read(register_access access);
+    bit [31:0] value;
+    value = o_reg_rdata;
+    if (value[31:2] !== 30'd0)
+      fail($sformatf("CONTROL reads %h, bits [31:2] are not zero (9.3)", value));
+    else if (value[1] !== access.control_at_take[1])
+      fail($sformatf("CONTROL bit 1 reads %b in the read taken at edge %0d, %b expected from the writes and resets before it (9.3)",
+                     value[1], access.take_edge, access.control_at_take[1]));
+    else if (!access.control_unsure && value[0] !== access.control_at_take[0]
+             && value[0] !== access.control_after_take[0])
+      fail($sformatf("CONTROL bit 0 reads %b in the read taken at edge %0d, %b expected (9.2, 9.3)",
+                     value[0], access.take_edge, access.control_at_take[0]));
+    else
+      pass_check();
+  endtask
+
   task automatic check_timeouts(longint e);
     if (e % 512 != 0)
       return;
@@ -1116,6 +1191,23 @@
         cycles(1);
     endtask
 
+    // A register access taken at a planned edge; the caller does not wait
+    function automatic register_access register_at(bit write, bit [15:0] address, bit [31:0] data, longint take_at);
+      register_access access;
+      access         = new();
+      access.write   = write;
+      access.address = address;
+      access.wdata   = data;
+      access.at_edge = take_at;
+      register_queue.push_back(access);
+      return access;
+    endfunction
+
+    task automatic wait_register(register_access access);
+      while (!access.done)
+        cycles(1);
+    endtask
+
     task automatic read_register(bit [15:0] address, output bit [31:0] data);
       bit aborted;
       register_read(address, data, aborted);
@@ -1384,6 +1476,7 @@
       "reset":     run.test_reset();
       "registers": run.test_registers();
       "random":    run.test_random();
+      "filter_off": run.test_filter_off();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     run.settle();
--- a/tb/brickwork_l1d_tests.svh
+++ b/tb/brickwork_l1d_tests.svh
@@ -1754,6 +1754,13 @@
       read_register(REG_CONTROL, value);
       if (value[0] !== 1'b0)
         fail("CONTROL bit 0 set by a write of zero to bit 0 (9.2)");
+      if (value !== 32'h2)
+        fail($sformatf("CONTROL reads %h after a write of FFFFFFFE, 2 expected: bit 1 set, bits [31:2] zero (9.2, 9.3)",
+                       value));
+      // Bit 1 turns the filter off until it is written with 0 (9.3), and the
+      // counters below expect filtered acquires.
+      register_write(REG_CONTROL, 32'h0);
+      expect_register(REG_CONTROL, 32'h0, "CONTROL written with 0 after FFFFFFFE");
 
       phase("Unlisted addresses read zero and ignore writes");
       unlisted = '{16'h0014, 16'h0018, 16'h001C, 16'h0048, 16'h004C, 16'h0100, 16'h8000, 16'hFFFC};
@@ -1949,3 +1956,533 @@
                        value, acquires_completed - acquires_since_clear));
       expect_register(REG_EPOCH, 32'(epoch_count), "random traffic");
     endtask
+
+    // ==========================================================================
+    // CONTROL bit 1, filter off (interface specification, 8.2, 9.2 and 9.3)
+    // ==========================================================================
+
+    // Lines of regions that no notice names, one line a set in sets that no
+    // other line of this run uses, so that only an invalidate removes them.
+    line_t   kept_lines[$];
+    int      filtered_latency;
+    int      full_latency;
+
+    task automatic make_kept_lines();
+      kept_lines.delete();
+      for (int j = 0; j < 4; j++)
+        add_region_lines(next_region(j[0]), 4 * j, 4, kept_lines);
+      fill_lines(kept_lines);
+    endtask
+
+    // A fresh region noticed in the current epoch, with two lines present
+    // and written by another agent, so that each acquire has lines to walk.
+    // Its lines lie in sets 20 to 63 of either half, away from the kept lines.
+    task automatic prepare_named(ref line_t named[$]);
+      region_t region;
+      region = next_region(region_serial[0]);
+      named.delete();
+      add_region_lines(region, 20 + (region_serial * 7) % 40, 2, named);
+      fill_lines(named);
+      foreach (named[i])
+        remote_write(named[i]);
+      void'(notice_at(region, now() + 2));
+      wait_notices();
+      cycles(8);
+    endtask
+
+    // After an acquire the named lines miss. The kept lines miss after a full
+    // invalidate and are known hits (latency 8, no L2 read) after a filtered
+    // acquire. Every line is present again afterwards.
+    task automatic expect_lines_after(ref line_t named[$], input bit full, input string context_text);
+      int reads_before;
+      int kept;
+      kept = kept_lines.size();
+      clear_counters();
+      reads_before = l2.reads;
+      foreach (kept_lines[i])
+        load_only(kept_lines[i], !full);
+      foreach (named[i])
+        load_only(named[i]);
+      settle(16);
+      expect_counters(context_text, full ? 0 : kept, full ? kept + named.size() : named.size(),
+                      0, 0, 0, 0, 0, 0, 0, 0);
+      if (l2.reads - reads_before != (full ? kept : 0) + named.size())
+        fail($sformatf("%s: %0d L2 reads for %0d kept lines and %0d noticed lines, %0d expected (8.2, 9.3)",
+                       context_text, l2.reads - reads_before, kept, named.size(),
+                       (full ? kept : 0) + named.size()));
+      else
+        pass_check();
+    endtask
+
+    // One acquire on a quiet block with its lines checked: FULL_INVALIDATES
+    // and ACQUIRES count it once, CONTROL reads `control` after it.
+    task automatic acquire_checked(bit full, bit [31:0] control, string context_text, output request_record r);
+      line_t named[$];
+      prepare_named(named);
+      clear_counters();
+      run_acquire(r);
+      settle(16);
+      expect_counters({context_text, ", acquire"}, -1, -1, -1, 1, full ? 1 : 0, 0, -1, -1, 0,
+                      full ? 0 : named.size());
+      expect_register(REG_CONTROL, control, {context_text, ", after the acquire"});
+      expect_lines_after(named, full, {context_text, ", lines after the acquire"});
+    endtask
+
+    // A write of `data` to CONTROL whose load edge lies `offset` edges from
+    // the acceptance edge k of an acquire A1, or from its clearing edge when
+    // at_clearing is set. CONTROL holds `held` when A1 is accepted.
+    // first_full and second_full say whether A1 and the next acquire A2 are
+    // full invalidates, and between and after what CONTROL reads after each.
+    task automatic control_case(string name, bit [31:0] held, bit [31:0] data, bit at_clearing, int offset,
+                                bit first_full, bit [31:0] between, bit second_full, bit [31:0] after);
+      request_record  first;
+      request_record  second;
+      register_access access;
+      line_t          named[$];
+      longint         k;
+      longint         load_edge;
+      int             latency;
+      bit [31:0]      value;
+      bit [31:0]      full_count;
+      string          place;
+
+      place = $sformatf("%s edge %s%0d", at_clearing ? "clearing" : "acceptance", offset < 0 ? "-" : "+",
+                        offset < 0 ? -offset : offset);
+      phase($sformatf("%s: CONTROL %0h, %0h loaded at the %s", name, held, data, place));
+      register_write(REG_CONTROL, held);
+      prepare_named(named);
+      clear_counters();
+      k         = now() + 10;
+      latency   = held[1:0] != 2'b00 ? full_latency : filtered_latency;
+      load_edge = at_clearing ? k + latency - 1 + offset : k + offset;
+      if (at_clearing && offset < 0 && load_edge <= k) begin
+        fail($sformatf("bench: %s: the clearing edge %0d cycles after acceptance leaves no walk edge before it",
+                       name, latency - 1));
+        register_write(REG_CONTROL, 32'h0);
+        return;
+      end
+      access = register_at(1, REG_CONTROL, data, load_edge - 1);
+      acquire(first, k);
+      wait_answered(first);
+      wait_register(access);
+      if (first.accept_edge != k)
+        fail($sformatf("bench: %s: acquire planned for edge %0d accepted at edge %0d", name, k, first.accept_edge));
+      if (at_clearing && first.latency != latency && held[1:0] != 2'b00)
+        fail($sformatf("%s: the full invalidate accepted at edge %0d on a quiet block completed at edge %0d, clearing edge %0d, not %0d (9.3)",
+                       name, k, first.response_edge, first.response_edge - 1, k + full_latency - 1));
+      else if (at_clearing && first.latency != latency)
+        fail($sformatf("bench: %s: completion sampled %0d cycles after acceptance, %0d on a quiet block, so the write was not placed on the clearing edge",
+                       name, first.latency, latency));
+      settle(16);
+
+      read_register(REG_FULL, full_count);
+      expect_register(REG_ACQUIRES, 1, {name, ", first acquire"});
+      if (full_count !== 32'(first_full))
+        fail($sformatf("%s: the acquire accepted at edge %0d with CONTROL %0h and %0h loaded at edge %0d gave FULL_INVALIDATES %0d, %0d expected (9.3)",
+                       name, k, held, data, load_edge, full_count, first_full));
+      else
+        pass_check();
+      expect_register(REG_INVALIDATED, first_full ? 0 : named.size(), {name, ", first acquire"});
+      read_register(REG_CONTROL, value);
+      if (value !== between)
+        fail($sformatf("%s: CONTROL reads %h after the acquire accepted at edge %0d, %h expected (9.3)",
+                       name, value, k, between));
+      else
+        pass_check();
+      expect_lines_after(named, first_full, {name, ", lines after the first acquire"});
+
+      prepare_named(named);
+      clear_counters();
+      run_acquire(second);
+      settle(16);
+      read_register(REG_FULL, full_count);
+      expect_register(REG_ACQUIRES, 1, {name, ", next acquire"});
+      if (full_count !== 32'(second_full))
+        fail($sformatf("%s: the next acquire, accepted at edge %0d, gave FULL_INVALIDATES %0d, %0d expected (9.3)",
+                       name, second.accept_edge, full_count, second_full));
+      else
+        pass_check();
+      expect_register(REG_INVALIDATED, second_full ? 0 : named.size(), {name, ", next acquire"});
+      expect_register(REG_CONTROL, after, {name, ", after the next acquire"});
+      expect_lines_after(named, second_full, {name, ", lines after the next acquire"});
+      register_write(REG_CONTROL, 32'h0);
+    endtask
+
+    task automatic test_filter_off();
+      request_record  r;
+      register_access write_access;
+      register_access read_access;
+      line_t          named[$];
+      line_t          lines[$];
+      region_t        regions[$];
+      region_t        a_region;
+      region_t        b_region;
+      bit [31:0]      values[$];
+      bit [31:0]      value;
+      bit [31:0]      acquires_count;
+      bit [31:0]      full_count;
+      longint         load_edge;
+      int             acquires_before;
+      int             forced_before;
+      int             total;
+      int             after_write;
+
+      make_kept_lines();
+
+      phase("CONTROL after reset and read back");
+      expect_register(REG_CONTROL, 32'h0, "CONTROL after the power-up reset");
+      values = '{32'h2, 32'hFFFF_FFFE, 32'h0, 32'hFFFF_FFFD, 32'hFFFF_FFFF, 32'h3, 32'h5555_5556,
+                 32'hAAAA_AAA9, 32'h0000_0004, 32'h1, 32'h0};
+      foreach (values[i]) begin
+        register_write(REG_CONTROL, values[i]);
+        expect_register(REG_CONTROL, values[i] & 32'h3,
+                        $sformatf("CONTROL written with %h: bits [1:0] as written, bits [31:2] zero (9.3)", values[i]));
+      end
+
+      phase("Quiet acquires with bit 1 clear and set");
+      acquire_checked(0, 32'h0, "bit 1 clear, the filter on", r);
+      filtered_latency = r.latency;
+      register_write(REG_CONTROL, 32'h2);
+      acquire_checked(1, 32'h2, "bit 1 set, the filter off", r);
+      $display("note: quiet acquires complete after %0d cycles filtered and %0d as a full invalidate",
+               filtered_latency, r.latency);
+
+      // Writes around the clearing edge of a full invalidate are placed from
+      // the specified edge k + 3, not from the measured completion.
+      full_latency = 4;
+
+      phase("Bit 1 never cleared by the block: five acquires, each one full invalidate");
+      for (int i = 0; i < 5; i++)
+        acquire_checked(1, 32'h2, $sformatf("bit 1 kept, acquire %0d", i + 1), r);
+      register_write(REG_CONTROL, 32'h0);
+      acquire_checked(0, 32'h0, "bit 1 written with 0, the filter on again", r);
+
+      // Bit 1 written with 1 around the acquire A1: it acts on A1 only when
+      // loaded at edge k or earlier (9.3). The edges k and k + 1 are taken
+      // with the other bits at the end of the run.
+      for (int offset = -3; offset <= -1; offset++)
+        control_case("bit 1 set", 32'h0, 32'h2, 0, offset, 1, 32'h2, 1, 32'h2);
+      control_case("bit 1 set", 32'h0, 32'h2, 0, 3, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 set during the walk", 32'h0, 32'h2, 0, 8, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 set during the walk", 32'h0, 32'h2, 0, 70, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 set during the walk", 32'h0, 32'h2, 1, -1, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 set at the clearing edge", 32'h0, 32'h2, 1, 0, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 set after the clearing edge", 32'h0, 32'h2, 1, 1, 0, 32'h2, 1, 32'h2);
+
+      // Bit 1 written with 0 around a full invalidate
+      control_case("bit 1 cleared", 32'h2, 32'h0, 0, -1, 0, 32'h0, 0, 32'h0);
+      control_case("bit 1 cleared at the clearing edge", 32'h2, 32'h0, 1, 0, 1, 32'h0, 0, 32'h0);
+
+      // Bit 0: read for the acquire at k, cleared at the clearing edge, a write
+      // at that edge wins, a 1 written during the walk is lost (9.3)
+      control_case("bit 0 set", 32'h0, 32'h1, 0, -2, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set", 32'h0, 32'h1, 0, -1, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set during the walk", 32'h0, 32'h1, 0, 70, 0, 32'h0, 0, 32'h0);
+      control_case("bit 0 set during the walk", 32'h0, 32'h1, 1, -1, 0, 32'h0, 0, 32'h0);
+      control_case("bit 0 set at the clearing edge", 32'h0, 32'h1, 1, 0, 0, 32'h1, 1, 32'h0);
+      control_case("bit 0 set after the clearing edge", 32'h0, 32'h1, 1, 1, 0, 32'h1, 1, 32'h0);
+      control_case("bit 0 set again during a forced walk", 32'h1, 32'h1, 0, 1, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set again during a forced walk", 32'h1, 32'h1, 1, -1, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set again at the clearing edge of a forced acquire", 32'h1, 32'h1, 1, 0, 1, 32'h1, 1, 32'h0);
+      control_case("bit 0 set again after the clearing edge of a forced acquire", 32'h1, 32'h1, 1, 1, 1, 32'h1, 1, 32'h0);
+      control_case("bit 0 cleared", 32'h1, 32'h0, 0, -1, 0, 32'h0, 0, 32'h0);
+
+      // Both bits: one full invalidate, bit 0 clears at its end, bit 1 stays
+      control_case("both bits set", 32'h0, 32'h3, 0, -1, 1, 32'h2, 1, 32'h2);
+      control_case("both bits set at the clearing edge", 32'h0, 32'h3, 1, 0, 0, 32'h3, 1, 32'h2);
+      control_case("both bits held", 32'h3, 32'h3, 1, 0, 1, 32'h3, 1, 32'h2);
+      control_case("both bits, bit 1 kept by a write", 32'h3, 32'h2, 0, 40, 1, 32'h2, 1, 32'h2);
+
+      phase("Both bits and a table conflict: one full invalidate");
+      register_write(REG_CONTROL, 32'h3);
+      prepare_named(named);
+      a_region = next_region(0);
+      b_region = region_in_half(region_index(a_region), ~a_region[35:8], 1);
+      clear_counters();
+      void'(notice_at(a_region, now() + 2));
+      void'(notice_at(b_region, now() + 6));
+      wait_notices();
+      cycles(8);
+      run_acquire(r);
+      settle(16);
+      if (r.latency != 4)
+        fail($sformatf("full invalidate with both bits and a table conflict accepted at edge %0d completed at edge %0d, clearing edge %0d, not %0d (9.3)",
+                       r.accept_edge, r.response_edge, r.response_edge - 1, r.accept_edge + 3));
+      else
+        pass_check();
+      expect_counters("both bits and a table conflict", -1, -1, -1, 1, 1, 1, -1, -1, 0, -1);
+      expect_register(REG_CONTROL, 32'h2, "both bits and a table conflict, after the acquire");
+      expect_lines_after(named, 1, "both bits and a table conflict, lines after the acquire");
+      register_write(REG_CONTROL, 32'h0);
+      acquire_checked(0, 32'h0, "after the conflict's acquire", r);
+
+      phase("Bit 1 set in traffic: loads, stores, misses, notices and acquires");
+      for (int j = 0; j < 8; j++) begin
+        regions.push_back(next_region(j[0]));
+        add_region_lines(regions[j], 20 + 5 * j, 5, lines);
+      end
+      for (int i = 0; i < 24; i++)
+        lines.push_back(family_line(90, 24 + i % 36, i / 36 + 4 * (i % 3)));
+      traffic_defaults();
+      traffic_lines             = lines;
+      traffic_hot.delete();
+      traffic_acquire_permille  = 6;
+      traffic_remote_permille   = 20;
+      traffic_register_permille = 6;
+      settle();
+      clear_counters();
+      acquires_before = acquires_completed;
+      load_edge       = -1;
+      fork
+        traffic(3000);
+        begin
+          cycles(1400);
+          write_access = register_at(1, REG_CONTROL, 32'h2, 0);
+          wait_register(write_access);
+          load_edge = write_access.take_edge + 1;
+        end
+      join
+      settle();
+      total       = acquires_completed - acquires_before;
+      after_write = 0;
+      foreach (request_log[i])
+        if (request_log[i].op == OP_ACQUIRE && request_log[i].accepted && request_log[i].accept_edge >= load_edge)
+          after_write++;
+      $display("note: %0d acquires in traffic, %0d accepted at or after edge %0d, which loaded bit 1", total, after_write, load_edge);
+      if (after_write == 0 || after_write == total)
+        fail("bench: the traffic had no acquire on one side of the write of bit 1");
+      expect_register(REG_ACQUIRES, 32'(total), "traffic with bit 1 set in it");
+      read_register(REG_FULL, full_count);
+      if (full_count < after_write || full_count > total)
+        fail($sformatf("FULL_INVALIDATES %0d after %0d acquires, %0d of them accepted with bit 1 set (9.3)",
+                       full_count, total, after_write));
+      else
+        pass_check();
+      expect_register(REG_CONTROL, 32'h2, "after traffic");
+
+      phase("Traffic with bit 1 set: every acquire a full invalidate");
+      clear_counters();
+      acquires_before = acquires_completed;
+      forced_before   = control_full_acquires;
+      traffic(2500);
+      settle();
+      total = acquires_completed - acquires_before;
+      $display("note: %0d acquires in traffic with bit 1 set", total);
+      if (total < 3)
+        fail($sformatf("bench: only %0d acquires in traffic with bit 1 set", total));
+      if (control_full_acquires - forced_before != total)
+        fail($sformatf("bench: %0d of %0d acquires accepted with bit 1 known set", control_full_acquires - forced_before, total));
+      expect_counters("traffic with bit 1 set", -1, -1, -1, total, total, -1, -1, -1, -1, 0);
+      expect_register(REG_CONTROL, 32'h2, "after traffic with bit 1 set");
+      fill_lines(kept_lines);
+      acquire_checked(1, 32'h2, "bit 1 after traffic", r);
+
+      phase("Reset of the block with both bits set, in traffic");
+      register_write(REG_CONTROL, 32'h3);
+      fork
+        traffic(1200);
+        begin
+          cycles(500);
+          reset_cycles_left = random.range(1, 6);
+        end
+      join
+      settle();
+      wait_link();
+      expect_register(REG_CONTROL, 32'h0, "after a reset in traffic with both bits set");
+      // The first acquire closes the epoch of the traffic's notices
+      clear_counters();
+      acquire_and_wait();
+      settle(16);
+      expect_counters("first acquire after a reset in traffic with both bits set", -1, -1, -1, 1, 0, 0, -1, -1, 0, -1);
+      fill_lines(kept_lines);
+      acquire_checked(0, 32'h0, "after a reset with both bits set", r);
+
+      // A write of bit 1 presented in the first cycle in which rst_n is high
+      // again is taken at the second edge that samples it high, and acts on
+      // the first acquire that the block accepts after the reset (9.3).
+      phase("Write of bit 1 and a read presented in the first cycle after a reset");
+      settle();
+      register_early    = 1;
+      reset_cycles_left = 4;
+      cycles(1);
+      write_access = register_at(1, REG_CONTROL, 32'h2, 0);
+      read_access  = register_at(0, REG_CONTROL, 32'h0, 0);
+      acquire(r);
+      wait_register(write_access);
+      wait_register(read_access);
+      register_early = 0;
+      if (write_access.aborted || write_access.take_edge != reset_high_edge + 1)
+        fail($sformatf("bench: write presented after the reset ended at edge %0d taken at edge %0d",
+                       reset_high_edge, write_access.take_edge));
+      if (read_access.aborted || read_access.rdata !== 32'h2)
+        fail($sformatf("CONTROL reads %h right after bit 1 was written in the first access after reset, 2 expected (9.3)",
+                       read_access.rdata));
+      else
+        pass_check();
+      wait_answered(r);
+      if (r.dropped || r.accept_edge < write_access.take_edge + 1)
+        fail($sformatf("bench: the first acquire after the reset accepted at edge %0d, bit 1 loaded at edge %0d",
+                       r.accept_edge, write_access.take_edge + 1));
+      settle(16);
+      expect_counters("first acquire after a reset with bit 1 written in the first access", -1, -1, -1, 1, 1, 0, -1, -1, 0, -1);
+      fill_lines(kept_lines);
+      acquire_checked(1, 32'h2, "bit 1 written in the first access after reset", r);
+
+      // A read presented while rst_n is low, with bit 1 set before the reset
+      phase("Read presented while rst_n is low, bit 1 set before the reset");
+      settle();
+      register_early    = 2;
+      reset_cycles_left = 5;
+      cycles(1);
+      read_access = register_at(0, REG_CONTROL, 32'h0, 0);
+      acquire(r);
+      wait_register(read_access);
+      register_early = 0;
+      if (read_access.aborted || read_access.take_edge != reset_high_edge + 1)
+        fail($sformatf("bench: read presented in reset taken at edge %0d, reset ended at edge %0d",
+                       read_access.take_edge, reset_high_edge));
+      if (read_access.rdata !== 32'h0)
+        fail($sformatf("CONTROL reads %h in the first access after a reset, 0 expected (2.2, 9.3)", read_access.rdata));
+      else
+        pass_check();
+      wait_answered(r);
+      settle(16);
+      expect_counters("first acquire after a reset with bit 1 set before it", -1, -1, -1, 1, 0, 0, -1, -1, 0, -1);
+      fill_lines(kept_lines);
+      acquire_checked(0, 32'h0, "after a reset with bit 1 set before it", r);
+
+      // A read taken at edge t returns the bits as they stand after edge t,
+      // so bit 0 reads 1 in a read taken at c - 1 and 0 in one taken at c.
+      for (int at = -1; at <= 0; at++) begin
+        longint k;
+        phase($sformatf("Read of CONTROL taken at the clearing edge %s of a forced acquire", at < 0 ? "-1" : "+0"));
+        register_write(REG_CONTROL, 32'h3);
+        prepare_named(named);
+        k = now() + 10;
+        read_access = register_at(0, REG_CONTROL, 32'h0, k + full_latency - 1 + at);
+        acquire(r, k);
+        wait_answered(r);
+        wait_register(read_access);
+        if (r.accept_edge != k || r.latency != full_latency)
+          fail($sformatf("bench: forced acquire planned for edge %0d accepted at edge %0d and completed after %0d cycles, %0d expected",
+                         k, r.accept_edge, r.latency, full_latency));
+        if (read_access.rdata !== (at < 0 ? 32'h3 : 32'h2))
+          fail($sformatf("CONTROL reads %h in a read taken at edge %0d, clearing edge %0d, %h expected (9.3)",
+                         read_access.rdata, read_access.take_edge, k + full_latency - 1, at < 0 ? 32'h3 : 32'h2));
+        else
+          pass_check();
+        settle(16);
+        register_write(REG_CONTROL, 32'h0);
+      end
+
+      // With bit 1 set, notices are filtered, recorded and counted as with
+      // both bits clear (9.3), and a full invalidate adds nothing to
+      // LINES_INVALIDATED.
+      phase("Notices with bit 1 set: recent-region filter and counters");
+      regions.delete();
+      for (int j = 0; j < 5; j++)
+        regions.push_back(next_region(j[0]));
+      register_write(REG_CONTROL, 32'h2);
+      settle(16);
+      clear_counters();
+      void'(notice_at(regions[0], now() + 2));
+      void'(notice_at(regions[0], now() + 12));
+      for (int j = 1; j < 5; j++)
+        void'(notice_at(regions[j], now() + 12 + 10 * j));
+      void'(notice_at(regions[0], now() + 70));
+      void'(notice_at(regions[0], now() + 80));
+      wait_notices();
+      cycles(16);
+      expect_counters("notices with bit 1 set", -1, -1, -1, 0, 0, 0, 6, 2, 0, 0);
+      acquire_and_wait();
+      settle(16);
+      expect_counters("acquire after notices with bit 1 set", -1, -1, -1, 1, 1, 0, 6, 2, 0, 0);
+      register_write(REG_CONTROL, 32'h0);
+
+      // A write of bit 1 in progress when a reset begins gets no
+      // acknowledge; the requester holds it, and it is taken again at the
+      // second edge that samples rst_n high (9.3, 11).
+      phase("Write of bit 1 in progress at a reset, held through it");
+      settle();
+      begin
+        longint start;
+        register_access again;
+        start        = now() + 6;
+        write_access = register_at(1, REG_CONTROL, 32'h2, start);
+        while (now() < start)
+          cycles(1);
+        reset_cycles_left = 3;
+        while (!write_access.done)
+          cycles(1);
+        if (!write_access.aborted)
+          fail($sformatf("bench: write taken at edge %0d completed across the reset of edge %0d",
+                         write_access.take_edge, reset_low_edge));
+        again          = register_at(1, REG_CONTROL, 32'h2, 0);
+        register_early = 2;
+        acquire(r);
+        wait_register(again);
+        register_early = 0;
+        if (again.aborted || again.take_edge != reset_high_edge + 1)
+          fail($sformatf("bench: held write taken at edge %0d, reset ended at edge %0d", again.take_edge, reset_high_edge));
+        wait_answered(r);
+        settle(16);
+        expect_register(REG_CONTROL, 32'h2, "write of bit 1 held through a reset");
+        expect_counters("first acquire after a write of bit 1 held through a reset", -1, -1, -1, 1, 1, 0, -1, -1, 0, 0);
+        register_write(REG_CONTROL, 32'h0);
+        fill_lines(kept_lines);
+      end
+
+      // A write loaded at the acceptance edge k acts on the acquire accepted
+      // there. One loaded at k + 1 does not: bit 1 acts on the next acquire,
+      // and a 1 written to bit 0 is lost at the clearing edge (9.3).
+      phase("Writes loaded at the acceptance edge and the edge after it");
+      control_case("bit 1 set at the acceptance edge", 32'h0, 32'h2, 0, 0, 1, 32'h2, 1, 32'h2);
+      control_case("bit 1 set after the acceptance edge", 32'h0, 32'h2, 0, 1, 0, 32'h2, 1, 32'h2);
+      control_case("bit 1 cleared at the acceptance edge", 32'h2, 32'h0, 0, 0, 0, 32'h0, 0, 32'h0);
+      control_case("bit 1 cleared after the acceptance edge", 32'h2, 32'h0, 0, 1, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set at the acceptance edge", 32'h0, 32'h1, 0, 0, 1, 32'h0, 0, 32'h0);
+      control_case("bit 0 set after the acceptance edge", 32'h0, 32'h1, 0, 1, 0, 32'h0, 0, 32'h0);
+      control_case("bit 0 cleared at the acceptance edge", 32'h1, 32'h0, 0, 0, 0, 32'h0, 0, 32'h0);
+      control_case("bit 0 cleared after the acceptance edge", 32'h1, 32'h0, 0, 1, 1, 32'h0, 0, 32'h0);
+      control_case("both bits set at the acceptance edge", 32'h0, 32'h3, 0, 0, 1, 32'h2, 1, 32'h2);
+      control_case("both bits set after the acceptance edge", 32'h0, 32'h3, 0, 1, 0, 32'h2, 1, 32'h2);
+
+      // A full invalidate with no notice of the closing epoch buffered has
+      // its clearing edge at k + 3, so its completion is sampled at k + 4.
+      phase("Clearing edge of a full invalidate on a quiet block");
+      register_write(REG_CONTROL, 32'h2);
+      for (int i = 0; i < 2; i++) begin
+        acquire_checked(1, 32'h2, "bit 1 set, quiet block", r);
+        if (r.latency != 4)
+          fail($sformatf("full invalidate accepted at edge %0d on a quiet block completed at edge %0d, clearing edge %0d, not %0d (9.3)",
+                         r.accept_edge, r.response_edge, r.response_edge - 1, r.accept_edge + 3));
+        else
+          pass_check();
+        register_write(REG_CONTROL, 32'h3);
+      end
+
+      // Two acquires presented back to back: the second is accepted at c + 1
+      // of the first or later, and both clear at k + 3.
+      phase("Full invalidates presented back to back");
+      register_write(REG_CONTROL, 32'h2);
+      settle(16);
+      begin
+        request_record second;
+        acquire(r);
+        acquire(second);
+        wait_answered(second);
+        if (second.accept_edge < r.response_edge)
+          fail($sformatf("acquire accepted at edge %0d, before the edge after the clearing edge %0d of the acquire accepted at edge %0d (4.4, 9.3)",
+                         second.accept_edge, r.response_edge - 1, r.accept_edge));
+        else
+          pass_check();
+        if (r.latency != 4 || second.latency != 4)
+          fail($sformatf("back-to-back full invalidates accepted at edges %0d and %0d completed after %0d and %0d cycles, clearing edges k + 3 expected (9.3)",
+                         r.accept_edge, second.accept_edge, r.latency, second.latency));
+        else
+          pass_check();
+        $display("note: back-to-back full invalidates accepted at edges %0d and %0d, completions sampled at %0d and %0d",
+                 r.accept_edge, second.accept_edge, r.response_edge, second.response_edge);
+      end
+      register_write(REG_CONTROL, 32'h0);
+    endtask
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -186,6 +186,8 @@
     int          last_store[64];
     longint      floor_seq;
     bit [511:0]  response_data;
+    bit          control_full;
+    bit          control_known;
   endclass
 
   class store_record;
@@ -220,9 +222,26 @@
     region_t       pending_region[$];
     longint        pending_seq[$];
 
+    // CONTROL (interface specification, sections 9.2 and 9.3). Bit 0 forces
+    // a full invalidate at the next acquire and is cleared at the clearing
+    // edge of that acquire. Bit 1 turns the filter off until it is written
+    // with 0 or the block is reset. control_force_known is 0 while the bench
+    // cannot tell bit 0, after a 1 written during a walk whose completion other
+    // responses may have delayed past the clearing edge.
+    bit            control_force;
+    bit            control_filter_off;
+    bit            control_force_known;
+    longint        control_write_edge;
+    bit            control_force_in_walk;
+
     function new();
-      seq        = 1;
-      generation = 0;
+      seq                   = 1;
+      generation            = 0;
+      control_force         = 0;
+      control_filter_off    = 0;
+      control_force_known   = 1;
+      control_write_edge    = -1;
+      control_force_in_walk = 0;
     endfunction
 
     function line_record entry(line_t line);
@@ -326,10 +345,58 @@
       end
     endfunction
 
+    // A write to CONTROL loaded at an edge sets both bits from data[1:0]
+    function void control_write(bit [31:0] data, longint edge_number, bit acquire_open);
+      control_force         = data[0];
+      control_filter_off    = data[1];
+      control_force_known   = 1;
+      control_write_edge    = edge_number;
+      control_force_in_walk = acquire_open && data[0];
+    endfunction
+
+    // CONTROL as the block must read it back
+    function bit [31:0] control_value();
+      return {30'd0, control_filter_off, control_force};
+    endfunction
+
+    // An acquire accepted at edge k is a full invalidate through CONTROL
+    // when either bit holds 1 in the cycle after edge k, so a write loaded
+    // at k counts and one loaded at k + 1 does not.
+    function bit control_full();
+      return control_force | control_filter_off;
+    endfunction
+
+    function bit control_full_known();
+      return control_filter_off || control_force_known;
+    endfunction
+
+    function void control_acquire_accepted();
+      control_force_in_walk = 0;
+    endfunction
+
+    // Completion sampled at response_edge. The clearing edge is taken as
+    // the edge before, where the completion is loaded unless another
+    // response held the output slot. A write loaded at the clearing edge
+    // wins over the clear, and bit 1 is never cleared by the block.
+    function void control_acquire_done(longint response_edge, bit slot_contended);
+      if (control_write_edge == response_edge - 1) begin
+        control_force_in_walk = 0;
+        return;
+      end
+      if (control_force_in_walk && slot_contended)
+        control_force_known = 0;
+      control_force         = 0;
+      control_force_in_walk = 0;
+    endfunction
+
     // Reset of the block and teardown of the link by the L2
     function void note_reset();
       generation++;
       reset_seq[generation] = seq;
+      control_force         = 0;
+      control_filter_off    = 0;
+      control_force_known   = 1;
+      control_force_in_walk = 0;
     endfunction
 
     function void note_teardown();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=registers
 +test=random +seed=1
 +test=random +seed=2 +sram_random
++test=filter_off
