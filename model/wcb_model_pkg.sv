// ============================================================================
// wcb_model_pkg.sv  Reference model and AXI trace ordering checks
// ============================================================================

package wcb_model_pkg;

  typedef bit [37:0]  line_t;
  typedef bit [511:0] data_t;
  typedef bit [63:0]  mask_t;

  localparam mask_t FULL_LINE = '1;

  localparam int KIND_WRITE = 0;
  localparam int KIND_FLUSH = 1;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Configuration fields are meaningful only while known is set, that is when
  // no register write or reset was in progress at acceptance.
  typedef struct {
    int     kind;
    bit     strict;
    line_t  line;
    data_t  data;
    mask_t  be;
    longint cycle;
    int     fence;
    int     pair;
    longint done_cycle;
    bit     done;
    bit     discarded;
    bit     timed;
    bit     known;
    int     config_seq;
    int     timeout;
    bit     combine;
    int     axi_id;
  } entry_t;

  typedef struct {
    line_t  line;
    int     id;
    longint aw_cycle;
    longint cycle;
    int     first;
    int     size;
  } pair_t;

  class line_state;
    int    pending[$];
    data_t seen_data   = '0;
    mask_t seen_valid  = '0;
    data_t model_data  = '0;
    mask_t model_valid = '0;
  endclass

  // --------------------------------------------------------------------------
  // Byte helpers
  // --------------------------------------------------------------------------

  function automatic data_t byte_mask(mask_t strobes);
    data_t result = '0;
    for (int k = 0; k < 64; k++)
      if (strobes[k])
        result[8*k +: 8] = 8'hff;
    return result;
  endfunction

  function automatic bit [7:0] line_pad(line_t line, int k);
    bit [31:0] h;
    h = line[31:0] * 32'h9e3779b1;
    h = h ^ ({26'b0, line[37:32]} * 32'h85ebca6b);
    h = h ^ (k * 32'hc2b2ae35);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // Byte k of the n-th beat written to a line is pad(line, k) xor n. Any two of
  // the last 256 beats to a line then differ in every byte they both enable,
  // so each AXI write can be traced back to exactly one run of beats.
  function automatic data_t beat_pattern(line_t line, int count, mask_t be);
    data_t result;
    for (int k = 0; k < 64; k++) begin
      if (be[k])
        result[8*k +: 8] = line_pad(line, k) ^ count[7:0];
      else
        result[8*k +: 8] = 8'($urandom);
    end
    return result;
  endfunction

  function automatic string hex_line(line_t line);
    return $sformatf("0x%011h", {line, 6'b0});
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class wcb_model;

    entry_t    entries[$];
    pair_t     pairs[$];
    line_state lines[line_t];
    int        generated[line_t];
    int        flushes[$];

    int last_fence = -1;
    int first_open = 0;
    int scan_index = 0;
    int scan_pair  = -1;
    int b_count    = 0;
    int waiting    = 0;

    // configuration in force, as far as the bench knows it
    int config_seq   = 0;
    bit config_known = 0;
    int timeout      = 32;
    bit combine      = 1;
    int axi_id       = 0;

    // exact combining checks, set by the bench only while no stall can occur
    bit timing_checks = 0;
    int span_slack    = 0;
    int merge_slack   = 0;

    int errors           = 0;
    int max_errors       = 1;
    int writes_accepted  = 0;
    int flushes_accepted = 0;
    int flushes_done     = 0;
    int merged_groups    = 0;
    int discarded_beats  = 0;
    int resets           = 0;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string name, string message);
      errors++;
      $display("[%0t] ERROR %s: %s", $realtime, name, message);
    endfunction

    function string entry_text(int index);
      entry_t e = entries[index];
      if (e.kind == KIND_FLUSH)
        return $sformatf("flush #%0d accepted cycle %0d", index, e.cycle);
      return $sformatf("%s write #%0d line %s be %016h accepted cycle %0d",
                       e.strict ? "strict" : "relaxed", index, hex_line(e.line), e.be, e.cycle);
    endfunction

    function line_state line_of(line_t line);
      if (!lines.exists(line)) begin
        line_state state = new();
        lines[line] = state;
      end
      return lines[line];
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus data
    // ------------------------------------------------------------------------

    function data_t next_data(line_t line, mask_t be);
      int count = generated.exists(line) ? generated[line] : 0;
      generated[line] = count + 1;
      return beat_pattern(line, count, be);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration tracking
    // ------------------------------------------------------------------------

    function int config_change();
      config_seq++;
      config_known = 0;
      return config_seq;
    endfunction

    function void config_settle(int seq, int new_timeout, bit new_combine, int new_id);
      if (seq != config_seq)
        return;
      config_known = 1;
      timeout      = new_timeout;
      combine      = new_combine;
      axi_id       = new_id;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void fill_config(ref entry_t e);
      e.known      = config_known;
      e.config_seq = config_seq;
      e.timeout    = (timeout == 0) ? 1 : timeout;
      e.combine    = combine;
      e.axi_id     = axi_id;
      e.timed      = timing_checks;
    endfunction

    function void accept_write(line_t line, data_t data, mask_t be, bit strict, longint cycle);
      entry_t    e;
      int        index = entries.size();
      line_state state = line_of(line);
      e.kind      = KIND_WRITE;
      e.strict    = strict;
      e.line      = line;
      e.data      = data;
      e.be        = be;
      e.cycle     = cycle;
      e.fence     = last_fence;
      e.pair      = -1;
      e.done      = 0;
      e.discarded = 0;
      fill_config(e);
      entries.push_back(e);
      state.pending.push_back(index);
      waiting++;
      if (strict)
        last_fence = index;
      writes_accepted++;
    endfunction

    function void accept_flush(longint cycle);
      entry_t e;
      int     index = entries.size();
      e.kind      = KIND_FLUSH;
      e.strict    = 1;
      e.cycle     = cycle;
      e.fence     = last_fence;
      e.pair      = -1;
      e.done      = 0;
      e.discarded = 0;
      fill_config(e);
      entries.push_back(e);
      flushes.push_back(index);
      last_fence = index;
      flushes_accepted++;
    endfunction

    function void advance_open();
      while (first_open < entries.size() && entries[first_open].done)
        first_open++;
    endfunction

    // ------------------------------------------------------------------------
    // AXI write: trace it back to the run of beats it carries
    // ------------------------------------------------------------------------

    function void axi_write(line_t line, data_t data, mask_t strobes, int id,
                            longint aw_cycle, longint cycle);
      pair_t     p;
      line_state state       = line_of(line);
      data_t     merged_data = '0;
      mask_t     merged_mask = '0;
      data_t     select      = byte_mask(strobes);
      int        match       = -1;
      int        k           = pairs.size();
      int        first;
      int        last;
      entry_t    head;
      entry_t    tail;

      p.line     = line;
      p.id       = id;
      p.aw_cycle = aw_cycle;
      p.cycle    = cycle;
      p.first    = -1;
      p.size     = 0;

      // observed memory
      state.seen_data  = (state.seen_data & ~select) | (data & select);
      state.seen_valid = state.seen_valid | strobes;

      if (state.pending.size() == 0) begin
        fail("axi_unexpected_write", $sformatf("AXI write %0d to line %s strobes %016h with no accepted beat awaiting it",
             k, hex_line(line), strobes));
        pairs.push_back(p);
        return;
      end

      for (int i = 0; i < state.pending.size(); i++) begin
        entry_t e      = entries[state.pending[i]];
        data_t  enable = byte_mask(e.be);
        merged_data = (merged_data & ~enable) | (e.data & enable);
        merged_mask = merged_mask | e.be;
        if (merged_mask == strobes && (merged_data & select) == (data & select)) begin
          match = i;
          break;
        end
      end

      if (match < 0) begin
        entry_t e      = entries[state.pending[0]];
        data_t  enable = byte_mask(e.be);
        fail("axi_data_strobes", $sformatf("AXI write %0d line %s strobes %016h fits no run of beats from %s (%0d awaiting)",
             k, hex_line(line), strobes, entry_text(state.pending[0]), state.pending.size()));
        if (e.be != strobes)
          $display("  oldest beat be %016h, AXI strobes %016h", e.be, strobes);
        for (int b = 0; b < 64; b++)
          if (strobes[b] && e.be[b] && data[8*b +: 8] != e.data[8*b +: 8]) begin
            $display("  byte %0d: AXI %02h, oldest beat %02h", b, data[8*b +: 8], e.data[8*b +: 8]);
            break;
          end
        pairs.push_back(p);
        return;
      end

      first = state.pending[0];
      last  = state.pending[match];
      head  = entries[first];
      tail  = entries[last];
      p.first = first;
      p.size  = match + 1;

      // combining limits of one slot
      for (int i = 0; i <= match; i++) begin
        entry_t e = entries[state.pending[i]];
        if (e.fence != head.fence)
          fail("rule_fence_splits_slot", $sformatf("AXI write %0d merges %s and %s across a fence",
               k, entry_text(first), entry_text(state.pending[i])));
        if (match > 0 && e.strict)
          fail("rule_strict_own_slot", $sformatf("AXI write %0d merges the strict %s with other beats",
               k, entry_text(state.pending[i])));
        if (i < match && e.be == FULL_LINE)
          fail("rule_full_line_closes", $sformatf("AXI write %0d merges beats after the full-line %s",
               k, entry_text(state.pending[i])));
      end

      if (match > 0) begin
        bit same_config = 1;
        merged_groups++;
        for (int i = 0; i <= match; i++) begin
          entry_t e = entries[state.pending[i]];
          if (!e.known || e.config_seq != head.config_seq)
            same_config = 0;
        end
        if (same_config && !head.combine)
          fail("rule_combine_off", $sformatf("AXI write %0d merges %0d beats while COMBINE is 0, first %s",
               k, match + 1, entry_text(first)));
        if (same_config && head.timed && tail.timed &&
            tail.cycle - head.cycle > head.timeout + span_slack)
          fail("rule_timeout_from_allocation", $sformatf("AXI write %0d merges beats %0d cycles apart with TIMEOUT %0d (first %s, last %s)",
               k, tail.cycle - head.cycle, head.timeout, entry_text(first), entry_text(last)));
      end

      // a beat that reached an open slot well inside its timeout must merge
      if (match + 1 < state.pending.size()) begin
        entry_t next = entries[state.pending[match + 1]];
        if (head.timed && next.timed && head.known && next.known &&
            next.config_seq == head.config_seq && tail.config_seq == head.config_seq &&
            head.combine && !next.strict && !tail.strict && tail.be != FULL_LINE &&
            next.fence == head.fence &&
            next.cycle - head.cycle <= head.timeout - merge_slack)
          fail("rule_merge_into_open_slot", $sformatf("AXI write %0d lacks %s, accepted %0d cycles after the slot opened, TIMEOUT %0d",
               k, entry_text(state.pending[match + 1]), next.cycle - head.cycle, head.timeout));
      end

      // rule 3: a beat is issued after the fence before it
      for (int i = 0; i <= match; i++) begin
        entry_t e = entries[state.pending[i]];
        if (e.fence >= 0) begin
          entry_t f = entries[e.fence];
          if (!f.done)
            fail("rule3_after_fence", $sformatf("AXI write %0d carries %s before the fence %s completed",
                 k, entry_text(state.pending[i]), entry_text(e.fence)));
          else if (f.kind == KIND_FLUSH && f.done_cycle > aw_cycle)
            fail("rule3_after_flush", $sformatf("AXI write %0d (AW cycle %0d) carries %s before tl_flush_done of %s at cycle %0d",
                 k, aw_cycle, entry_text(state.pending[i]), entry_text(e.fence), f.done_cycle));
        end
      end

      // AXI ID in force
      if (tail.known && tail.config_seq == config_seq && id != tail.axi_id)
        fail("axi_id_in_force", $sformatf("AXI write %0d line %s has ID %0h, CTRL.AXI_ID in force is %0h (%s)",
             k, hex_line(line), id, tail.axi_id, entry_text(last)));

      for (int i = 0; i <= match; i++) begin
        int index = state.pending.pop_front();
        waiting--;
        entries[index].done       = 1;
        entries[index].pair       = k;
        entries[index].done_cycle = cycle;
      end
      pairs.push_back(p);

      // rule 2: everything before a strict write has gone out ahead of it
      if (head.strict) begin
        advance_open();
        if (first_open < first)
          fail("rule2_strict_after_older", $sformatf("AXI write %0d issues %s while %s is still waiting",
               k, entry_text(first), entry_text(first_open)));
      end
    endfunction

    function void b_response(longint cycle);
      b_count++;
      if (b_count > pairs.size())
        fail("axi_b_without_write", $sformatf("B response %0d with %0d writes issued", b_count, pairs.size()));
    endfunction

    // ------------------------------------------------------------------------
    // Flush completion
    // ------------------------------------------------------------------------

    function void flush_done(longint cycle);
      int index;
      if (flushes.size() == 0) begin
        fail("flush_done_unexpected", $sformatf("tl_flush_done at cycle %0d with no flush outstanding", cycle));
        return;
      end
      index = flushes.pop_front();
      advance_open();
      if (first_open < index)
        fail("rule2_flush_after_writes", $sformatf("tl_flush_done at cycle %0d for %s while %s is not issued",
             cycle, entry_text(index), entry_text(first_open)));
      for (; scan_index < index; scan_index++)
        if (entries[scan_index].kind == KIND_WRITE && !entries[scan_index].discarded &&
            entries[scan_index].pair > scan_pair)
          scan_pair = entries[scan_index].pair;
      if (scan_pair >= b_count)
        fail("rule2_flush_after_b", $sformatf("tl_flush_done at cycle %0d for %s before the B of AXI write %0d (%0d B received)",
             cycle, entry_text(index), scan_pair, b_count));
      entries[index].done       = 1;
      entries[index].done_cycle = cycle;
      flushes_done++;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: whatever had not reached AXI is lost with the NoC port
    // ------------------------------------------------------------------------

    function void reset_core();
      foreach (lines[l]) begin
        foreach (lines[l].pending[i]) begin
          int index = lines[l].pending[i];
          entries[index].done      = 1;
          entries[index].discarded = 1;
          discarded_beats++;
        end
        lines[l].pending.delete();
      end
      waiting = 0;
      foreach (flushes[i]) begin
        entries[flushes[i]].done      = 1;
        entries[flushes[i]].discarded = 1;
      end
      flushes.delete();
      b_count    = pairs.size();
      last_fence = -1;
      resets++;
      void'(config_change());
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int writes_waiting();
      return waiting;
    endfunction

    function bit quiet();
      return writes_waiting() == 0 && flushes.size() == 0 && b_count == pairs.size();
    endfunction

    function string oldest_waiting();
      advance_open();
      if (first_open < entries.size())
        return entry_text(first_open);
      return "none";
    endfunction

    // ------------------------------------------------------------------------
    // End of test: every byte landed, memory equals the model
    // ------------------------------------------------------------------------

    function void final_check();
      int compared = 0;

      advance_open();
      if (first_open < entries.size())
        fail("rule5_every_beat_issued", $sformatf("%s never reached AXI (%0d writes and %0d flushes outstanding)",
             entry_text(first_open), writes_waiting(), flushes.size()));
      if (b_count != pairs.size())
        fail("axi_b_count", $sformatf("%0d AXI writes but %0d B responses", pairs.size(), b_count));

      foreach (lines[l]) begin
        lines[l].model_data  = '0;
        lines[l].model_valid = '0;
      end
      foreach (entries[i]) begin
        if (entries[i].kind == KIND_WRITE && !entries[i].discarded) begin
          line_state state  = lines[entries[i].line];
          data_t     enable = byte_mask(entries[i].be);
          state.model_data  = (state.model_data & ~enable) | (entries[i].data & enable);
          state.model_valid = state.model_valid | entries[i].be;
        end
      end

      foreach (lines[l]) begin
        line_state state  = lines[l];
        data_t     select = byte_mask(state.model_valid);
        compared++;
        if (state.model_valid != state.seen_valid) begin
          fail("rule5_memory_bytes", $sformatf("line %s: bytes written by AXI %016h, by the model %016h",
               hex_line(l), state.seen_valid, state.model_valid));
          if (errors >= max_errors)
            return;
        end
        else if ((state.model_data & select) != (state.seen_data & select)) begin
          for (int b = 0; b < 64; b++)
            if (state.model_valid[b] && state.model_data[8*b +: 8] != state.seen_data[8*b +: 8]) begin
              fail("rule5_memory_data", $sformatf("line %s byte %0d: memory %02h, model %02h",
                   hex_line(l), b, state.seen_data[8*b +: 8], state.model_data[8*b +: 8]));
              break;
            end
          if (errors >= max_errors)
            return;
        end
      end
      $display("[%0t] model: %0d writes and %0d flushes accepted, %0d AXI writes (%0d merged), %0d beats lost to %0d core resets, %0d lines compared",
               $realtime, writes_accepted, flushes_accepted, pairs.size(), merged_groups,
               discarded_beats, resets, compared);
    endfunction

  endclass

  wcb_model model;

endpackage
