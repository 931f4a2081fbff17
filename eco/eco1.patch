diff --git a/design.json b/design.json
index f00b24a..05ec17f 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=resets +seed=7 +cfg_period_ns=9.93",
       "+test=random +seed=8",
       "+test=soak +seed=9 +cfg_period_ns=10.06",
-      "+test=resets +seed=10"
+      "+test=resets +seed=10",
+      "+test=early +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/wcb_model_pkg.sv b/model/wcb_model_pkg.sv
index be03241..640356f 100644
--- a/model/wcb_model_pkg.sv
+++ b/model/wcb_model_pkg.sv
@@ -128,6 +128,14 @@ package wcb_model_pkg;
     int span_slack    = 0;
     int merge_slack   = 0;
 
+    // Early close: while no slot is free an open slot may be picked before
+    // its timer. Beats and flushes not yet issued bound the slots in use from
+    // above, so the block can only have been full at an acceptance that
+    // brought that bound to the slot count (48 until the bench has read it).
+    int     slot_count   = 48;
+    longint full_cycle   = -1;
+    int     early_closes = 0;
+
     int errors           = 0;
     int max_errors       = 1;
     int writes_accepted  = 0;
@@ -225,6 +233,7 @@ package wcb_model_pkg;
       if (strict)
         last_fence = index;
       writes_accepted++;
+      note_occupancy(cycle);
     endfunction
 
     function void accept_flush(longint cycle);
@@ -242,6 +251,17 @@ package wcb_model_pkg;
       flushes.push_back(index);
       last_fence = index;
       flushes_accepted++;
+      note_occupancy(cycle);
+    endfunction
+
+    function void note_occupancy(longint cycle);
+      if (waiting + flushes.size() >= slot_count)
+        full_cycle = cycle;
+    endfunction
+
+    // the block may have had no free slot since this beat was accepted
+    function bit may_have_filled(entry_t head);
+      return full_cycle >= head.cycle;
     endfunction
 
     function void advance_open();
@@ -350,18 +370,34 @@ package wcb_model_pkg;
                k, tail.cycle - head.cycle, head.timeout, entry_text(first), entry_text(last)));
       end
 
-      // a beat that reached an open slot well inside its timeout must merge
+      // a beat that reached an open slot well inside its timeout must merge,
+      // unless early close may have picked the slot
       if (match + 1 < state.pending.size()) begin
         entry_t next = entries[state.pending[match + 1]];
         if (head.timed && next.timed && head.known && next.known &&
             next.config_seq == head.config_seq && tail.config_seq == head.config_seq &&
             head.combine && !next.strict && !tail.strict && tail.be != FULL_LINE &&
             next.fence == head.fence &&
-            next.cycle - head.cycle <= head.timeout - merge_slack)
+            next.cycle - head.cycle <= head.timeout - merge_slack &&
+            !may_have_filled(head))
           fail("rule_merge_into_open_slot", $sformatf("AXI write %0d lacks %s, accepted %0d cycles after the slot opened, TIMEOUT %0d",
                k, entry_text(state.pending[match + 1]), next.cycle - head.cycle, head.timeout));
       end
 
+      // An open slot leaves before its timer only on a full line, a fence
+      // accepted after it, COMBINE 0 or early close. Its AW handshake is no
+      // earlier than its valid, so a handshake before TIMEOUT + 6 cycles
+      // proves an early pick.
+      if (!head.strict && head.known && head.combine && config_known &&
+          head.config_seq == config_seq && tail.be != FULL_LINE &&
+          (last_fence < first) && aw_cycle - 1 - head.cycle < head.timeout + 6) begin
+        if (may_have_filled(head))
+          early_closes++;
+        else
+          fail("rule_open_slot_early", $sformatf("AXI write %0d (AW cycle %0d) drains %s before its TIMEOUT of %0d with a slot free",
+               k, aw_cycle, entry_text(first), head.timeout));
+      end
+
       // rule 3: a beat is issued after the fence before it
       for (int i = 0; i <= match; i++) begin
         entry_t e = entries[state.pending[i]];
@@ -525,8 +561,8 @@ package wcb_model_pkg;
             return;
         end
       end
-      $display("[%0t] model: %0d writes and %0d flushes accepted, %0d AXI writes (%0d merged), %0d beats lost to %0d core resets, %0d lines compared",
-               $realtime, writes_accepted, flushes_accepted, pairs.size(), merged_groups,
+      $display("[%0t] model: %0d writes and %0d flushes accepted, %0d AXI writes (%0d merged, %0d closed early), %0d beats lost to %0d core resets, %0d lines compared",
+               $realtime, writes_accepted, flushes_accepted, pairs.size(), merged_groups, early_closes,
                discarded_beats, resets, compared);
     endfunction
 
diff --git a/rtl/wcb_slot_ctl.sv b/rtl/wcb_slot_ctl.sv
index 60ede0f..c7bdd9e 100644
--- a/rtl/wcb_slot_ctl.sv
+++ b/rtl/wcb_slot_ctl.sv
@@ -202,7 +202,9 @@ module wcb_slot_ctl #(
       if (alloc_hot[s]) deadline_q <= deadline;
     end
 
-    assign closed_next[s] = is_closed[s] | close[s] | (alloc_hot[s] & alloc_closed);
+    // Early close: while no slot is free, an open slot is offered to the
+    // pick as if it were closed.
+    assign closed_next[s] = is_closed[s] | close[s] | (alloc_hot[s] & alloc_closed) | (none_free_q & (is_open[s] | alloc_hot[s]));
   end
 
   // --------------------------------------------------------------------------
@@ -221,7 +223,7 @@ module wcb_slot_ctl #(
     next = state;
     case (state)
       FREE:     if (take) next = take_closed ? CLOSED : OPEN;
-      OPEN:     if (shut) next = CLOSED;
+      OPEN:     if (shut | grant) next = grant ? DRAINING : CLOSED;
       CLOSED:   if (grant) next = DRAINING;
       default:  if (release_slot) next = FREE;
     endcase
@@ -496,7 +498,8 @@ module wcb_slot_ctl #(
 
     assign step_legal = (state_d[s] == state_q[s])
                       | (state_d[s] == state_q[s] + 2'd1)
-                      | ((state_q[s] == FREE) & (state_d[s] == CLOSED));
+                      | ((state_q[s] == FREE) & (state_d[s] == CLOSED))
+                      | ((state_q[s] == OPEN) & (state_d[s] == DRAINING));
 
     state_step_legal : assert property (@(posedge clk) disable iff (!rst_n)
       step_legal);
@@ -511,8 +514,10 @@ module wcb_slot_ctl #(
   alloc_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
     (alloc_hot & (alloc_hot - one)) == '0);
 
+  // An open slot is granted only by early close, from a ready vector formed
+  // while no slot was free.
   grant_only_closed : assert property (@(posedge clk) disable iff (!rst_n)
-    (grant_hot & ~is_closed) == '0);
+    (grant_hot & ~is_closed & ~(is_open & {SLOTS{$past(none_free_q)}})) == '0);
 
   used_count_matches : assert property (@(posedge clk) disable iff (!rst_n)
     32'(slots_used_q) == $countones(~is_free));
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
index ecb25b5..f570724 100644
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -1140,7 +1140,9 @@ module wcb_tb;
 
   // The slot count is a parameter (48 to 64), so tests that fill every slot
   // learn it from STATUS first. Status is sampled by a continuous handshake
-  // and is read 15 cfg cycles after the slots have filled.
+  // and is read 15 cfg cycles after the slots have filled. AW is held
+  // meanwhile, because early close would otherwise drain the oldest open
+  // slots as soon as the last one is taken.
   int slots = 64;
 
   task automatic measure_slots();
@@ -1149,16 +1151,19 @@ module wcb_tb;
     bit [31:0] timeout = reg_timeout;
     line_t     base    = random_line() & ~line_t'(127);
     set_config(reg_ctrl, 255);
+    u_axi.aw_stall = 1;
     for (int i = 0; i < 72; i++)
       send_line(base + line_t'(i), partial_be(), 0);
     cycles(80);
     cfg_cycles(15);
     reg_read(REG_STATUS, status, ok);
+    u_axi.aw_stall = 0;
     check(ok && status[1] && !status[0] && status[15:8] >= 48 && status[15:8] <= 64,
           "status_none_free", $sformatf("STATUS %08h with every slot open", status));
     check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
     if (ok && status[15:8] >= 48 && status[15:8] <= 64)
       slots = int'(status[15:8]);
+    model.slot_count = slots;
     $display("slots: %0d", slots);
     wait_quiet();
     set_config(reg_ctrl, timeout);
@@ -1240,17 +1245,24 @@ module wcb_tb;
     // cycles after that, so AW and W rise exactly TIMEOUT + 6 cycles after the
     // accepting edge. A burst takes the free slots lowest first, which times
     // every slot. Random gaps in the burst spread the deadlines of each slot
-    // over all values of the cycle counter.
+    // over all values of the cycle counter. When the first line is still open
+    // as the last one takes the last free slot, early close drains a few of
+    // the oldest lines ahead of their timers.
     measure_slots();
     begin
       int values[] = '{0, 1, 2, 5, 8, 11, 13, 16, 19, 24, 31, 32, 40, 47, 56, 63, 64, 70, 77, 90, 100, 111, 127, 128,
                        140, 160, 181, 200, 229, 254, 255};
       foreach (values[r]) begin
         line_t base     = random_line() & ~line_t'(63);
-        int    expected = ((values[r] == 0) ? 1 : values[r]) + 6;
+        int    timeout  = (values[r] == 0) ? 1 : values[r];
+        int    expected = timeout + 6;
         int    from;
+        int    first_entry;
+        int    early;
+        int    span;
         set_config(reg_ctrl, values[r]);
-        from = pairs_total;
+        from        = pairs_total;
+        first_entry = model.entries.size();
         for (int i = 0; i < slots; i++) begin
           send_line(base + line_t'(i), partial_be(), 0);
           cycles(($urandom_range(3) == 0) ? $urandom_range(4, 2) : 1);
@@ -1258,13 +1270,31 @@ module wcb_tb;
         wait_quiet();
         check(pairs_total - from == slots, "case3_timer_close_exact",
               $sformatf("%0d lone lines drained as %0d writes with TIMEOUT %0d", slots, pairs_total - from, values[r]));
+        span  = int'(model.entries[first_entry + slots - 1].cycle - model.entries[first_entry].cycle);
+        early = 0;
         for (int k = from; k < pairs_total; k++) begin
           entry_t head    = model.entries[model.pairs[k].first];
           int     latency = int'(pair_valid_cycles[k] - 1 - head.cycle);
+          check(model.pairs[k].first == first_entry + (k - from), "early_close_oldest_first",
+                $sformatf("lone line %s drained out of allocation order with TIMEOUT %0d", hex_line(head.line), values[r]));
+          if (latency < expected && model.pairs[k].size == 1) begin
+            check(early == 0 || int'(pair_valid_cycles[k] - pair_valid_cycles[k - 1]) <= 2, "early_close_one_run",
+                  $sformatf("lone line %s closed early apart from the other early lines", hex_line(head.line)));
+            early++;
+            continue;
+          end
           check(model.pairs[k].size == 1 && latency == expected, "case3_timer_close_exact",
                 $sformatf("lone line %s reached AXI %0d cycles after its accepting edge, expected %0d with TIMEOUT %0d",
                 hex_line(head.line), latency, expected, values[r]));
         end
+        if (timeout > span + 4)
+          check(early >= 1 && early <= 6, "early_close_full_burst",
+                $sformatf("%0d of the oldest lines closed early when the burst filled every slot, TIMEOUT %0d", early, timeout));
+        else if (timeout + 10 < span)
+          check(early == 0, "early_close_only_when_full",
+                $sformatf("%0d lines closed early in a burst whose slots were reused, TIMEOUT %0d", early, timeout));
+        else
+          check(early <= 6, "early_close_full_burst", $sformatf("%0d lines closed early, TIMEOUT %0d", early, timeout));
       end
     end
     set_config(reg_ctrl, TIMEOUT_DEFAULT);
@@ -1557,6 +1587,180 @@ module wcb_tb;
     check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
   endtask
 
+  // ==========================================================================
+  // Run 10: early close
+  // ==========================================================================
+
+  // The beat that takes the last free slot is allocated at its S2 edge (3),
+  // the no-free flag is registered there, the ready vector at edge 4, so the
+  // oldest open slot is picked in cycle 4 and reaches AXI at 7.
+  localparam int EARLY_PICK_CYCLE   = 4;
+  localparam int EARLY_CLOSE_CYCLES = 7;
+
+  task automatic test_early();
+    int worst_fill = 0;
+
+    axi_mode(100, 100, 2, 2);
+    u_tl.gap_percent = 0;
+    u_tl.quiet = 0;
+    measure_slots();
+    set_config(reg_ctrl, 255);
+
+    // a burst that takes every slot: the oldest lines leave first
+    for (int round = 0; round < 4; round++) begin
+      line_t  base        = random_line() & ~line_t'(127);
+      int     from        = pairs_total;
+      int     first_entry = model.entries.size();
+      int     early       = 0;
+      longint fill;
+      for (int i = 0; i < slots; i++)
+        send_line(base + line_t'(i), partial_be(), 0);
+      wait_quiet();
+      fill = model.entries[first_entry + slots - 1].cycle;
+      for (int k = from; k < pairs_total; k++) begin
+        entry_t head    = model.entries[model.pairs[k].first];
+        int     latency = int'(pair_valid_cycles[k] - 1 - head.cycle);
+        if (latency < 255 + 6) begin
+          check(k - from == early && model.pairs[k].first == first_entry + early, "early_close_oldest_first",
+                $sformatf("line %s closed early out of allocation order", hex_line(head.line)));
+          if (early == 0) begin
+            int after_fill = int'(pair_valid_cycles[k] - 1 - fill);
+            if (after_fill > worst_fill)
+              worst_fill = after_fill;
+            check(after_fill == EARLY_CLOSE_CYCLES, "early_close_latency",
+                  $sformatf("oldest open line reached AXI %0d cycles after the beat that took the last slot", after_fill));
+          end
+          early++;
+        end
+        else
+          check(latency == 255 + 6, "early_close_rest_on_timer",
+                $sformatf("line %s reached AXI %0d cycles after its accepting edge with TIMEOUT 255", hex_line(head.line), latency));
+      end
+      $display("burst of %0d lines: %0d closed early", slots, early);
+      check(early >= 1 && early <= 6, "early_close_full_burst",
+            $sformatf("%0d open lines closed early after the burst took every slot", early));
+    end
+    $display("FIGURE early_close_cycles %0d", worst_fill);
+
+    // A merge meets the early pick of its slot. The oldest line is picked in
+    // cycle 4 after the filling beat, so a beat to it accepted up to 2 cycles
+    // after that beat merges, and later ones take a new slot behind it.
+    for (int offset = 0; offset < 4; offset++) begin
+      line_t  base        = random_line() & ~line_t'(127);
+      line_t  oldest      = base;
+      int     from        = model.pairs.size();
+      int     first_entry;
+      int     merged      = 0;
+      int     first;
+      int     second;
+      longint fill;
+      send_line(oldest, partial_be(), 0);
+      for (int i = 1; i < slots - 1; i++)
+        send_line(base + line_t'(i), partial_be(), 0);
+      wait_sent();
+      cycles(4);
+      first_entry = model.entries.size();
+      send_line(base + line_t'(slots - 1), partial_be(), 0);
+      for (int i = 0; i < offset; i++)
+        send_line(base + line_t'(slots - 2 - i), partial_be(), 0);
+      for (int i = 0; i < 6; i++)
+        send_line(oldest, partial_be(), 0);
+      wait_quiet();
+      fill = model.entries[first_entry].cycle;
+      for (int i = first_entry + 1 + offset; i < first_entry + 7 + offset; i++)
+        if (model.entries[i].cycle + 2 <= fill + EARLY_PICK_CYCLE)
+          merged++;
+      first  = first_pair_to(oldest, from);
+      second = (first >= 0) ? first_pair_to(oldest, first + 1) : -1;
+      check(first >= 0 && model.pairs[first].size == 1 + merged, "early_merge_meets_pick",
+            $sformatf("offset %0d: the early-picked slot carries %0d beats, expected %0d", offset,
+            (first >= 0) ? model.pairs[first].size : 0, 1 + merged));
+      check(second >= 0 && model.pairs[second].size == 6 - merged, "early_merge_new_slot",
+            $sformatf("offset %0d: the beats after the pick drained as %0d beats, expected %0d", offset,
+            (second >= 0) ? model.pairs[second].size : 0, 6 - merged));
+    end
+
+    // Fences and flushes right behind the beat that takes the last slot,
+    // then writes to lines already picked and to lines still open. A flush
+    // at the end closes the slots opened after the fence.
+    for (int round = 0; round < 6; round++) begin
+      line_t  base = random_line() & ~line_t'(127);
+      longint start;
+      for (int i = 0; i < slots; i++)
+        send_line(base + line_t'(i), partial_be(), 0);
+      if (round % 2)
+        send_flush();
+      else
+        send_line(random_line(), partial_be(), 1);
+      send_line(base, partial_be(), 0);
+      send_line(base + 1, partial_be(), 0);
+      send_line(base + line_t'(slots - 1), partial_be(), 0);
+      send_flush();
+      wait_sent();
+      start = cyc;
+      while (!model.quiet() || u_tl.busy()) begin
+        @(negedge core_clk);
+        if (cyc - start > 200)
+          break;
+      end
+      check(cyc - start <= 200, "early_fence_behind_early_closed",
+            $sformatf("fence behind %0d slots not complete %0d cycles after the last beat, TIMEOUT 255", slots, cyc - start));
+      wait_quiet();
+    end
+
+    // A line closed by a full beat and its next slot, still open, wait behind
+    // AW held low while the rest of the slots fill. Once AW is released the
+    // open slot still drains after the closed one.
+    for (int round = 0; round < 4; round++) begin
+      line_t line = random_line();
+      int    from = model.pairs.size();
+      int    first;
+      int    second;
+      u_axi.aw_stall = 1;
+      for (int i = 0; i < 4; i++)
+        send_line(random_line(), '1, 0);
+      wait_sent();
+      cycles(10);
+      send_line(line, '1, 0);
+      send_line(line, partial_be(), 0);
+      for (int i = 0; i < slots; i++)
+        send_line(random_line(), partial_be(), round == 3 && i == slots / 2);
+      cycles(100);
+      u_axi.aw_stall = 0;
+      wait_quiet();
+      first  = first_pair_to(line, from);
+      second = (first >= 0) ? first_pair_to(line, first + 1) : -1;
+      check(first >= 0 && second > first && model.pairs[first].size == 1 && model.pairs[second].size == 1,
+            "early_close_keeps_dependency", "the open slot of a line did not drain after its closed slot");
+    end
+
+    // random traffic over more lines than slots
+    begin
+      int early_before = model.early_closes;
+      fork
+        traffic_feeder();
+      join_none
+      noisy_header  = 1;
+      traffic_depth = 8;
+      for (int phase = 0; phase < 4; phase++) begin
+        make_pool(160, phase % 2);
+        flush_percent    = 2;
+        strict_percent   = (phase == 3) ? 10 : 2;
+        long_percent     = 6;
+        u_tl.gap_percent = 5;
+        random_axi();
+        set_config(reg_ctrl, 32'($urandom_range(255, 120)));
+        traffic_on = 1;
+        cycles(1500);
+        traffic_on = 0;
+        wait_quiet();
+      end
+      $display("random traffic: %0d open slots closed early", model.early_closes - early_before);
+      check(model.early_closes > early_before, "early_close_random", "random traffic over 160 lines never closed a slot early");
+    end
+    set_config(reg_ctrl, TIMEOUT_DEFAULT);
+  endtask
+
   // ==========================================================================
   // Run 6: register port
   // ==========================================================================
@@ -2309,6 +2513,7 @@ module wcb_tb;
       "combine":   test_combine();
       "fence":     test_fence();
       "conflict":  test_conflict();
+      "early":     test_early();
       "registers": test_registers();
       "resets":    test_resets();
       "random":    test_random(12);
