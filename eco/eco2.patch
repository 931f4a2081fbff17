diff --git a/design.json b/design.json
index 05ec17f..72b9a95 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=random +seed=8",
       "+test=soak +seed=9 +cfg_period_ns=10.06",
       "+test=resets +seed=10",
-      "+test=early +seed=11"
+      "+test=early +seed=11",
+      "+test=noway +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/wcb_model_pkg.sv b/model/wcb_model_pkg.sv
index 640356f..af7f730 100644
--- a/model/wcb_model_pkg.sv
+++ b/model/wcb_model_pkg.sv
@@ -13,6 +13,10 @@ package wcb_model_pkg;
   localparam int KIND_WRITE = 0;
   localparam int KIND_FLUSH = 1;
 
+  localparam int NO_WAY_CLEAR = 0;
+  localparam int NO_WAY_MAYBE = 1;
+  localparam int NO_WAY_SET   = 2;
+
   // --------------------------------------------------------------------------
   // Records
   // --------------------------------------------------------------------------
@@ -32,6 +36,7 @@ package wcb_model_pkg;
     bit     done;
     bit     discarded;
     bit     timed;
+    bit     way_risk;
     bit     known;
     int     config_seq;
     int     timeout;
@@ -97,6 +102,19 @@ package wcb_model_pkg;
     return $sformatf("0x%011h", {line, 6'b0});
   endfunction
 
+  // Tag entry of a line in one bank: eight 5-bit chunks of the line, chunk k
+  // rotated left by (bank * k) mod 5, all XORed.
+  function automatic bit [4:0] tag_index(line_t line, int bank);
+    bit [39:0] padded = {2'b00, line};
+    bit [4:0]  index  = '0;
+    for (int k = 0; k < 8; k++) begin
+      bit [4:0] chunk = padded[5*k +: 5];
+      int       shift = (bank * k) % 5;
+      index = index ^ ((chunk << shift) | (chunk >> (5 - shift)));
+    end
+    return index;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Model
   // --------------------------------------------------------------------------
@@ -136,6 +154,16 @@ package wcb_model_pkg;
     longint full_cycle   = -1;
     int     early_closes = 0;
 
+    // STATUS bit 2. A write can find no free way only while each of its four
+    // entries may be held by another line with beats not yet issued. The flag
+    // is known clear after a cfg reset that no such write came near, known
+    // set once seen or caused on purpose, and unknown otherwise.
+    int     entry_users[4][32];
+    int     no_way_state  = NO_WAY_CLEAR;
+    int     no_way_open   = 0;
+    longint no_way_last   = -1;
+    int     no_way_checks = 0;
+
     int errors           = 0;
     int max_errors       = 1;
     int writes_accepted  = 0;
@@ -210,6 +238,7 @@ package wcb_model_pkg;
       e.combine    = combine;
       e.axi_id     = axi_id;
       e.timed      = timing_checks;
+      e.way_risk   = 0;
     endfunction
 
     function void accept_write(line_t line, data_t data, mask_t be, bit strict, longint cycle);
@@ -227,6 +256,14 @@ package wcb_model_pkg;
       e.done      = 0;
       e.discarded = 0;
       fill_config(e);
+      e.way_risk = way_risk(line, state.pending.size() != 0);
+      if (e.way_risk) begin
+        no_way_open++;
+        if (no_way_state == NO_WAY_CLEAR)
+          no_way_state = NO_WAY_MAYBE;
+      end
+      if (state.pending.size() == 0)
+        count_users(line, 1);
       entries.push_back(e);
       state.pending.push_back(index);
       waiting++;
@@ -264,6 +301,54 @@ package wcb_model_pkg;
       return full_cycle >= head.cycle;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // No-free-way flag
+    // ------------------------------------------------------------------------
+
+    function void count_users(line_t line, int step);
+      for (int b = 0; b < 4; b++) begin
+        int index = tag_index(line, b);
+        entry_users[b][index] += step;
+      end
+    endfunction
+
+    function bit way_risk(line_t line, bit own_pending);
+      for (int b = 0; b < 4; b++)
+        if (entry_users[b][tag_index(line, b)] - (own_pending ? 1 : 0) <= 0)
+          return 0;
+      return 1;
+    endfunction
+
+    function void way_done(int index, longint cycle);
+      if (entries[index].way_risk) begin
+        no_way_open--;
+        no_way_last = cycle;
+      end
+    endfunction
+
+    // An event reaches the cfg side up to one status transfer after it, so
+    // a cfg reset clears the flag for good only well after the last one.
+    function void cfg_reset(longint cycle);
+      if (no_way_open == 0 && (no_way_last < 0 || cycle - no_way_last > 400))
+        no_way_state = NO_WAY_CLEAR;
+      else
+        no_way_state = NO_WAY_MAYBE;
+    endfunction
+
+    function void no_way_caused();
+      no_way_state = NO_WAY_SET;
+    endfunction
+
+    function void no_way_read(bit value, string where);
+      no_way_checks++;
+      if (no_way_state == NO_WAY_CLEAR && value)
+        fail("status_no_way_cause", $sformatf("%s: STATUS bit 2 set with no write that could find every way taken", where));
+      else if (no_way_state == NO_WAY_SET && !value)
+        fail("status_no_way_sticky", $sformatf("%s: STATUS bit 2 clear after a no-free-way stall and no cfg reset", where));
+      else if (value)
+        no_way_state = NO_WAY_SET;
+    endfunction
+
     function void advance_open();
       while (first_open < entries.size() && entries[first_open].done)
         first_open++;
@@ -420,10 +505,13 @@ package wcb_model_pkg;
       for (int i = 0; i <= match; i++) begin
         int index = state.pending.pop_front();
         waiting--;
+        way_done(index, cycle);
         entries[index].done       = 1;
         entries[index].pair       = k;
         entries[index].done_cycle = cycle;
       end
+      if (state.pending.size() == 0)
+        count_users(line, -1);
       pairs.push_back(p);
 
       // rule 2: everything before a strict write has gone out ahead of it
@@ -483,6 +571,12 @@ package wcb_model_pkg;
         lines[l].pending.delete();
       end
       waiting = 0;
+
+      // the core drops a stall not yet carried to the cfg side
+      foreach (entry_users[b, i])
+        entry_users[b][i] = 0;
+      no_way_open = 0;
+      no_way_last = -1;
       foreach (flushes[i]) begin
         entries[flushes[i]].done      = 1;
         entries[flushes[i]].discarded = 1;
@@ -561,9 +655,9 @@ package wcb_model_pkg;
             return;
         end
       end
-      $display("[%0t] model: %0d writes and %0d flushes accepted, %0d AXI writes (%0d merged, %0d closed early), %0d beats lost to %0d core resets, %0d lines compared",
+      $display("[%0t] model: %0d writes and %0d flushes accepted, %0d AXI writes (%0d merged, %0d closed early), %0d beats lost to %0d core resets, %0d lines compared, %0d no-free-way reads",
                $realtime, writes_accepted, flushes_accepted, pairs.size(), merged_groups, early_closes,
-               discarded_beats, resets, compared);
+               discarded_beats, resets, compared, no_way_checks);
     endfunction
 
   endclass
diff --git a/rtl/wcb.sv b/rtl/wcb.sv
index c8e323a..f7caa01 100644
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -115,6 +115,7 @@ module wcb #(
   logic                 s2_way_ok;
   logic [1:0]           s2_way_bank;
   logic [4:0]           s2_way_index;
+  logic                 s2_no_way;
   logic [SLOT_BITS-1:0] s2_slot;
   logic                 tag_write;
   logic [1:0]           tag_state;
@@ -218,7 +219,8 @@ module wcb #(
     .s2_match_slot    (s2_match_slot),
     .s2_way_ok        (s2_way_ok),
     .s2_way_bank      (s2_way_bank),
-    .s2_way_index     (s2_way_index)
+    .s2_way_index     (s2_way_index),
+    .s2_no_way        (s2_no_way)
   );
 
   wcb_slot_ctl #(
@@ -363,6 +365,7 @@ module wcb #(
     .core_timeout   (core_timeout),
     .st_idle        (st_idle),
     .st_none_free   (slot_none_free),
+    .st_no_way      (s2_no_way),
     .st_slots_used  (st_slots_used),
     .ev_drop        (ev_drop),
     .ev_bresp_err   (ev_bresp_err),
diff --git a/rtl/wcb_csr.sv b/rtl/wcb_csr.sv
index 210ff24..5fdb23d 100644
--- a/rtl/wcb_csr.sv
+++ b/rtl/wcb_csr.sv
@@ -23,6 +23,7 @@ module wcb_csr (
   output logic [7:0]  core_timeout,
   input  logic        st_idle,
   input  logic        st_none_free,
+  input  logic        st_no_way,
   input  logic [7:0]  st_slots_used,
   input  logic        ev_drop,
   input  logic        ev_bresp_err,
@@ -51,6 +52,7 @@ module wcb_csr (
   typedef struct packed {
     logic        idle;
     logic        none_free;
+    logic        no_way;
     logic [7:0]  slots_used;
     logic [15:0] dropped;
     logic [15:0] bresp_errors;
@@ -104,6 +106,7 @@ module wcb_csr (
   logic        status_ack_sync;
   logic        status_req_core_q;
   logic        status_start;
+  logic        no_way_seen_q;
   status_t     status_bundle_core_q;
 
   // ==========================================================================
@@ -121,7 +124,7 @@ module wcb_csr (
     case (csr_addr)
       ADDR_CTRL:         read_value = {24'd0, regs_q.axi_id, 2'b00, regs_q.combine, regs_q.enable};
       ADDR_TIMEOUT:      read_value = {24'd0, regs_q.timeout};
-      ADDR_STATUS:       read_value = {16'd0, status_q.slots_used, 6'd0, status_q.none_free, status_q.idle};
+      ADDR_STATUS:       read_value = {16'd0, status_q.slots_used, 5'd0, status_q.no_way, status_q.none_free, status_q.idle};
       ADDR_DROPPED:      read_value = {16'd0, status_q.dropped};
       ADDR_BRESP_ERRORS: read_value = {16'd0, status_q.bresp_errors};
       ADDR_LINES:        read_value = status_q.lines;
@@ -254,11 +257,13 @@ module wcb_csr (
     end
   end
 
+  // The no-free-way flag is sticky here, so only a cfg reset clears it.
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       status_q <= '0;
     end else if (status_capture) begin
-      status_q <= status_bundle_core_q;
+      status_q        <= status_bundle_core_q;
+      status_q.no_way <= status_q.no_way | status_bundle_core_q.no_way;
     end
   end
 
@@ -360,11 +365,24 @@ module wcb_csr (
     end
   end
 
+  // A no-free-way stall is held until a bundle carries it, so a stall
+  // shorter than one transfer is still reported.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      no_way_seen_q <= 1'b0;
+    end else if (st_no_way) begin
+      no_way_seen_q <= 1'b1;
+    end else if (status_start) begin
+      no_way_seen_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (status_start) begin
       status_bundle_core_q <= {
         st_idle,
         st_none_free,
+        no_way_seen_q,
         st_slots_used,
         dropped_q,
         bresp_errors_q,
diff --git a/rtl/wcb_lookup.sv b/rtl/wcb_lookup.sv
index 8389978..da20a66 100644
--- a/rtl/wcb_lookup.sv
+++ b/rtl/wcb_lookup.sv
@@ -31,7 +31,8 @@ module wcb_lookup #(
   output logic [SLOT_BITS-1:0] s2_match_slot,
   output logic                 s2_way_ok,
   output logic [1:0]           s2_way_bank,
-  output logic [4:0]           s2_way_index
+  output logic [4:0]           s2_way_index,
+  output logic                 s2_no_way
 );
 
   localparam int BANKS = 4;
@@ -325,6 +326,9 @@ module wcb_lookup #(
   assign s2_way_bank   = s2_way_bank_q;
   assign s2_way_index  = s2_index;
 
+  // A flush takes no tag entry, so only a write waits for a way.
+  assign s2_no_way     = s2_valid & ~s2_flush & ~s2_way_ok_q;
+
   // --------------------------------------------------------------------------
   // Invariants
   // --------------------------------------------------------------------------
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
index f570724..cecf384 100644
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -422,6 +422,7 @@ module wcb_tb;
   end
 
   always @(negedge cfg_rst_n) begin
+    model.cfg_reset(cyc);
     reg_ctrl       = CTRL_DEFAULT;
     reg_timeout    = TIMEOUT_DEFAULT;
     cfg_reset_time = $realtime;
@@ -1160,7 +1161,8 @@ module wcb_tb;
     u_axi.aw_stall = 0;
     check(ok && status[1] && !status[0] && status[15:8] >= 48 && status[15:8] <= 64,
           "status_none_free", $sformatf("STATUS %08h with every slot open", status));
-    check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
+    if (ok)
+      model.no_way_read(status[2], "every slot open");
     if (ok && status[15:8] >= 48 && status[15:8] <= 64)
       slots = int'(status[15:8]);
     model.slot_count = slots;
@@ -1584,7 +1586,8 @@ module wcb_tb;
     end
     wait_quiet();
     reg_read(REG_STATUS, status, ok);
-    check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
+    if (ok)
+      model.no_way_read(status[2], "lines equal in their low bits");
   endtask
 
   // ==========================================================================
@@ -1761,6 +1764,197 @@ module wcb_tb;
     set_config(reg_ctrl, TIMEOUT_DEFAULT);
   endtask
 
+  // ==========================================================================
+  // Run 11: no-free-way status
+  // ==========================================================================
+
+  // Lines that differ by bit j and bit j + 25 (j below 13) fold to the same
+  // entry in every bank, since chunks k and k + 5 turn by the same amount.
+  function automatic line_t same_entries(line_t line, int n);
+    line_t result = line;
+    for (int j = 0; j < 13; j++)
+      if (n[j])
+        result = result ^ (line_t'(1) << j) ^ (line_t'(1) << (j + 25));
+    return result;
+  endfunction
+
+  function automatic bit entries_equal(line_t a, line_t b);
+    for (int bank = 0; bank < 4; bank++)
+      if (tag_index(a, bank) != tag_index(b, bank))
+        return 0;
+    return 1;
+  endfunction
+
+  // a line whose entries are apart from those of every line given
+  function automatic line_t line_apart(line_t others[$]);
+    line_t line;
+    bit    apart;
+    do begin
+      line  = random_line();
+      apart = 1;
+      foreach (others[i])
+        for (int bank = 0; bank < 4; bank++)
+          if (tag_index(line, bank) == tag_index(others[i], bank))
+            apart = 0;
+    end while (!apart);
+    return line;
+  endfunction
+
+  task automatic read_no_way(string where, output bit value);
+    bit [31:0] status;
+    bit        ok;
+    reg_read(REG_STATUS, status, ok);
+    check(ok, "csr_read_ack", $sformatf("%s: STATUS read cut short", where));
+    value = status[2];
+    if (ok)
+      model.no_way_read(status[2], where);
+  endtask
+
+  function automatic void send_dropped_line(line_t line, bit strict);
+    bit [63:0] address = {26'b0, line, 6'b0};
+    address[63:44] = 20'($urandom_range(20'hfffff, 1));
+    u_tl.push(make_header(3'b011, !strict, address, 16), {16{$urandom}}, '1, 1, 1);
+  endfunction
+
+  function automatic void send_flush_line(line_t line);
+    u_tl.push(make_header(3'b001, 0, {26'b0, line, 6'b0}, 1), {16{$urandom}}, '0, 1, 1);
+  endfunction
+
+  // Four lines of one entry set fill all four ways of the next, with TIMEOUT
+  // 255 holding them open.
+  task automatic take_four_ways(line_t line);
+    for (int n = 1; n <= 4; n++)
+      send_line(same_entries(line, n), partial_be(), 0);
+    wait_sent();
+    cycles(10);
+  endtask
+
+  task automatic test_noway();
+    bit    value;
+    line_t line;
+    line_t lines[$];
+
+    axi_mode(100, 100, 2, 2);
+    u_tl.gap_percent = 0;
+    u_tl.quiet = 0;
+    cfg_cycles(20);
+    read_no_way("after power-on", value);
+    check(!value, "noway_clear_after_reset", "STATUS bit 2 set after power-on");
+
+    // entry sets as the bench builds them
+    line = random_line();
+    for (int n = 1; n < 8; n++)
+      check(entries_equal(line, same_entries(line, n)) && same_entries(line, n) != line, "noway_entry_sets",
+            $sformatf("line %s and %s do not share their entries", hex_line(line), hex_line(same_entries(line, n))));
+
+    // Every slot in use, with AW held: full lines to two lines, each beat its
+    // own slot on the same entry, so no way is ever short.
+    begin
+      bit [31:0] status;
+      bit        ok;
+      line_t     first  = random_line();
+      line_t     second;
+      lines.delete();
+      lines.push_back(first);
+      second = line_apart(lines);
+      u_axi.aw_stall = 1;
+      for (int i = 0; i < 72; i++)
+        send_line((i % 2) ? second : first, '1, 0);
+      cycles(100);
+      cfg_cycles(15);
+      reg_read(REG_STATUS, status, ok);
+      check(ok && status[1] && status[15:8] >= 48, "noway_slot_stall",
+            $sformatf("STATUS %08h with every slot taken by two lines", status));
+      check(ok && !status[2], "noway_not_set_by_slot_stall", $sformatf("STATUS %08h after a stall for a free slot", status));
+      if (ok)
+        model.no_way_read(status[2], "stall for a free slot");
+      u_axi.aw_stall = 0;
+      wait_quiet();
+    end
+
+    // A missing line finds all four ways taken: first dropped writes to it,
+    // which never reach the lookup, then the write itself. The beats behind
+    // it hold while the four lines stay open.
+    set_config(reg_ctrl, 255);
+    line = random_line();
+    take_four_ways(line);
+    for (int i = 0; i < 4; i++)
+      send_dropped_line(same_entries(line, 5 + i % 2), i % 2);
+    wait_sent();
+    cycles(20);
+    cfg_cycles(15);
+    read_no_way("dropped writes to a line with every way taken", value);
+    check(!value, "noway_not_set_by_dropped_write", "STATUS bit 2 set by dropped writes");
+    for (int n = 1; n <= 5; n++)
+      lines.push_back(same_entries(line, n));
+    send_line(same_entries(line, 5), partial_be(), 0);
+    for (int i = 0; i < 4; i++)
+      send_line(line_apart(lines), partial_be(), 0);
+    cycles(40);
+    check(!tl_ready && u_tl.waiting() != 0, "noway_stall_seen",
+          "the ingress did not stall behind a line with all four ways taken");
+    model.no_way_caused();
+    cfg_cycles(15);
+    read_no_way("a write with all four ways taken", value);
+    check(value, "noway_flag_set", "STATUS bit 2 clear while a write waits for a way");
+    wait_quiet();
+    read_no_way("the block idle after the stall", value);
+    check(value, "noway_flag_held", "STATUS bit 2 cleared when the stall ended");
+
+    // held through traffic and a core reset, cleared by a cfg reset alone
+    make_pool(16, 0);
+    for (int i = 0; i < 100; i++)
+      send_line(pool[$urandom_range(15)], random_be(), i % 9 == 0);
+    wait_quiet();
+    read_no_way("after more traffic", value);
+    check(value, "noway_flag_held", "STATUS bit 2 cleared by traffic");
+    pulse_resets(1, 0);
+    wait_ready();
+    cfg_cycles(20);
+    read_no_way("after a core reset", value);
+    check(value, "noway_kept_through_core_reset", "STATUS bit 2 cleared by a core reset");
+    pulse_resets(0, 1);
+    cfg_cycles(60);
+    read_no_way("after a cfg reset", value);
+    check(!value, "noway_cleared_by_cfg_reset", "STATUS bit 2 still set after a cfg reset");
+    cfg_cycles(40);
+    read_no_way("well after a cfg reset", value);
+    check(!value, "noway_cleared_by_cfg_reset", "STATUS bit 2 set again after a cfg reset");
+
+    // a flush whose four entries are taken needs no way
+    set_config(reg_ctrl, 255);
+    line = random_line();
+    take_four_ways(line);
+    send_flush_line(same_entries(line, 5));
+    wait_quiet();
+    cfg_cycles(15);
+    read_no_way("a flush to a line with every way taken", value);
+    check(!value, "noway_not_set_by_flush", "STATUS bit 2 set by a flush");
+
+    // A strict write closes the four lines while it waits, so its stall is
+    // short but still sets the flag. A cfg reset inside a core reset then
+    // clears it.
+    take_four_ways(line);
+    send_line(same_entries(line, 6), partial_be(), 1);
+    cycles(40);
+    model.no_way_caused();
+    wait_quiet();
+    cfg_cycles(15);
+    read_no_way("a strict write with all four ways taken", value);
+    check(value, "noway_flag_set", "STATUS bit 2 clear after a strict write waited for a way");
+    core_reset_after(0.0, 0);
+    cfg_cycles(2);
+    cfg_reset_after(0.0, 0);
+    cfg_reset_after(40.0, 1);
+    cfg_cycles(4);
+    read_no_way("a cfg reset inside a core reset", value);
+    check(!value, "noway_cleared_by_cfg_reset", "STATUS bit 2 still set after a cfg reset inside a core reset");
+    core_reset_after(0.0, 1);
+    wait_ready();
+    cfg_cycles(50);
+    set_config(reg_ctrl, TIMEOUT_DEFAULT);
+  endtask
+
   // ==========================================================================
   // Run 6: register port
   // ==========================================================================
@@ -2251,8 +2445,10 @@ module wcb_tb;
         bit [31:0] status;
         bit        ok;
         reg_read(REG_STATUS, status, ok);
-        check(ok && status[15:8] <= 64 && !status[2] && status[31:16] == 0 && status[7:3] == 0,
+        check(ok && status[15:8] <= 64 && status[31:16] == 0 && status[7:3] == 0,
               "status_fields", $sformatf("STATUS %08h", status));
+        if (ok)
+          model.no_way_read(status[2], "random traffic");
       end
       if (phase % 4 == 3) begin
         traffic_on = 0;
@@ -2466,7 +2662,9 @@ module wcb_tb;
     wait_quiet();
     cfg_cycles(40);
     reg_read(REG_STATUS, status, ok);
-    check(ok && status == 32'h0000_0001, "status_idle", $sformatf("STATUS %08h with the block idle", status));
+    check(ok && (status & ~32'h4) == 32'h0000_0001, "status_idle", $sformatf("STATUS %08h with the block idle", status));
+    if (ok)
+      model.no_way_read(status[2], "end of run");
     expect_reg(REG_LINES, 32'(aw_since_reset), '1, "lines_count");
     expect_reg(REG_DROPPED, 32'(dropped_since_reset), 32'h0000_ffff, "dropped_count");
     expect_reg(REG_BRESP_ERRORS, 32'(bresp_errors_since_reset), 32'h0000_ffff, "bresp_error_count");
@@ -2514,6 +2712,7 @@ module wcb_tb;
       "fence":     test_fence();
       "conflict":  test_conflict();
       "early":     test_early();
+      "noway":     test_noway();
       "registers": test_registers();
       "resets":    test_resets();
       "random":    test_random(12);
