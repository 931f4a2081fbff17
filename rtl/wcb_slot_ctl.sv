// ============================================================================
// wcb_slot_ctl.sv  Slot state, S2 merge or allocate, line macros
// ============================================================================

module wcb_slot_ctl #(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 cfg_combine,
  input  logic [7:0]           cfg_timeout,

  input  logic                 s2_valid,
  input  logic                 s2_flush,
  input  logic                 s2_strict,
  input  logic                 s2_full,
  input  logic [511:0]         s2_data,
  input  logic [63:0]          s2_be,
  input  logic [37:0]          s2_line,
  input  logic                 s2_match,
  input  logic [SLOT_BITS-1:0] s2_match_slot,
  input  logic                 s2_way_ok,
  input  logic [1:0]           s2_way_bank,
  input  logic [4:0]           s2_way_index,
  output logic                 s2_stall,
  output logic [SLOT_BITS-1:0] s2_slot,
  output logic                 tag_write,
  output logic [1:0]           tag_state,
  output logic                 live_clear,
  output logic [1:0]           live_clear_bank,
  output logic [4:0]           live_clear_index,

  output logic                 alloc_valid,
  output logic [SLOTS-1:0]     alloc_slot,
  output logic                 alloc_fence,
  output logic                 alloc_flush,
  output logic                 after_valid,
  output logic [SLOTS-1:0]     after_slot,
  output logic [SLOTS-1:0]     closed_next,
  input  logic                 grant_valid,
  input  logic [SLOTS-1:0]     grant_slot,

  input  logic                 rd_en,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [SLOTS-1:0]     rd_slot_hot,
  output logic [511:0]         rd_data,
  output logic [63:0]          rd_strb,
  output logic [37:0]          rd_line,
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,

  output logic                 slot_none_free,
  output logic                 st_idle,
  output logic [7:0]           st_slots_used
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] CLOSED   = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [1:0]           state_q [SLOTS];
  logic [1:0]           state_d [SLOTS];
  logic [SLOTS-1:0]     is_free;
  logic [SLOTS-1:0]     is_open;
  logic [SLOTS-1:0]     is_closed;
  logic [SLOTS-1:0]     is_draining;

  logic [SLOT_BITS-1:0] free_slot_q;
  logic                 none_free_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_state_decode
    assign is_free[s]     = state_q[s] == FREE;
    assign is_open[s]     = state_q[s] == OPEN;
    assign is_closed[s]   = state_q[s] == CLOSED;
    assign is_draining[s] = state_q[s] == DRAINING;
  end

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  // Grants and frees only touch slots in use, and the drain reads only
  // draining slots, so the unit can stop with every slot free and no beat
  // in S2.
  logic gclk;
  logic unit_enable;
  logic slots_busy;

  assign slots_busy  = ~&is_free;
  assign unit_enable = ~rst_n | s2_valid | slots_busy;

  wcb_icg u_icg (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Merge or allocate (S2)
  // --------------------------------------------------------------------------

  // The decision is taken from the registered state, so a slot closed or
  // granted after the lookup is seen here. A draining slot is never merged.
  logic [1:0] match_state;
  logic       s2_fence;
  logic       merge_hit;
  logic       need_slot;
  logic       merge;
  logic       alloc;
  logic       alloc_closed;
  logic       write_line;
  logic       takeover;

  assign match_state  = state_q[s2_match_slot];
  assign s2_fence     = s2_strict | s2_flush;
  assign merge_hit    = s2_match & (match_state == OPEN) & ~s2_fence;
  assign need_slot    = s2_valid & ~merge_hit;
  assign s2_stall     = need_slot & (none_free_q | (~s2_flush & ~s2_way_ok));
  assign merge        = s2_valid & merge_hit;
  assign alloc        = need_slot & ~s2_stall;
  assign alloc_closed = s2_fence | s2_full | ~cfg_combine;
  assign write_line   = merge | (alloc & ~s2_flush);
  assign tag_write    = alloc & ~s2_flush;
  assign tag_state    = alloc_closed ? CLOSED : OPEN;
  assign takeover     = tag_write & s2_match;
  assign s2_slot      = merge_hit ? s2_match_slot : free_slot_q;

  // --------------------------------------------------------------------------
  // Slot vectors
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] alloc_hot;
  logic [SLOTS-1:0] match_hot;
  logic [SLOTS-1:0] free_hot;
  logic [SLOTS-1:0] grant_hot;
  logic [SLOTS-1:0] pick_hot;
  logic [SLOTS-1:0] one;

  assign one       = {{(SLOTS-1){1'b0}}, 1'b1};
  assign pick_hot  = one << free_slot_q;
  assign alloc_hot = alloc ? pick_hot : '0;
  assign match_hot = one << s2_match_slot;
  assign free_hot  = free_valid ? (one << free_slot) : '0;
  assign grant_hot = grant_valid ? grant_slot : '0;

  // --------------------------------------------------------------------------
  // Hazard interface
  // --------------------------------------------------------------------------

  assign alloc_valid = alloc;
  assign alloc_slot  = alloc_hot;
  assign alloc_fence = s2_fence;
  assign alloc_flush = s2_flush;
  assign after_valid = alloc & ~s2_fence & s2_match & (match_state == CLOSED);
  assign after_slot  = after_valid ? match_hot : '0;

  // --------------------------------------------------------------------------
  // Close rules
  // --------------------------------------------------------------------------

  // Each slot keeps the cycle count at which it must close, taken from a
  // common counter at allocation. Merges leave it alone, so a line that is
  // written again and again still drains. TIMEOUT is at most 255, so the
  // 8-bit count cannot match early after wrapping.
  logic             close_all;
  logic             close_merge;
  logic [7:0]       timeout_load;
  logic [7:0]       now_q;
  logic [7:0]       deadline;
  logic [SLOTS-1:0] expire;
  logic [SLOTS-1:0] close;

  assign close_all    = (s2_valid & s2_fence) | ~cfg_combine;
  assign close_merge  = merge & s2_full;
  assign timeout_load = (cfg_timeout == 8'd0) ? 8'd1 : cfg_timeout;
  assign deadline     = now_q + timeout_load;

  always_ff @(posedge gclk) begin
    if (!rst_n) now_q <= 8'd0;
    else now_q <= now_q + 8'd1;
  end

  // Each deadline is a register of its own in the loop. As one unpacked array
  // written from every iteration, synthesis merged it into a single vector and
  // the netlist's register names stopped matching the RTL's.
  for (genvar s = 0; s < SLOTS; s++) begin : g_close
    logic [7:0] deadline_q;

    assign expire[s] = deadline_q == now_q;
    assign close[s]  = is_open[s] & (close_all | expire[s] | (close_merge & match_hot[s]));

    always_ff @(posedge gclk) begin
      if (alloc_hot[s]) deadline_q <= deadline;
    end

    assign closed_next[s] = is_closed[s] | close[s] | (alloc_hot[s] & alloc_closed);
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  function automatic logic [1:0] slot_step(
    input logic [1:0] state,
    input logic       take,
    input logic       take_closed,
    input logic       shut,
    input logic       grant,
    input logic       release_slot
  );
    logic [1:0] next;
    next = state;
    case (state)
      FREE:     if (take) next = take_closed ? CLOSED : OPEN;
      OPEN:     if (shut) next = CLOSED;
      CLOSED:   if (grant) next = DRAINING;
      default:  if (release_slot) next = FREE;
    endcase
    return next;
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign state_d[s] = slot_step(state_q[s], alloc_hot[s], alloc_closed, close[s], grant_hot[s], free_hot[s]);

    always_ff @(posedge gclk) begin
      if (!rst_n) state_q[s] <= FREE;
      else state_q[s] <= state_d[s];
    end
  end

  // --------------------------------------------------------------------------
  // Owner and line address
  // --------------------------------------------------------------------------

  // An allocation for a line that is live takes over its entry, and the
  // previous slot then frees without clearing the live bit.
  logic [SLOTS-1:0] owner_valid_q;
  logic [SLOTS-1:0] owner_valid_d;
  logic [1:0]       owner_bank_q  [SLOTS];
  logic [4:0]       owner_index_q [SLOTS];
  logic [37:0]      line_q        [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_owner
    logic        owner_load;
    // Each slot's line address is a register of its own block, so that it
    // keeps its slot's load enable and name through synthesis.
    logic [37:0] line_r;

    assign owner_load       = alloc_hot[s] & tag_write;
    assign owner_valid_d[s] = (owner_valid_q[s] & ~(takeover & match_hot[s]) & ~free_hot[s]) | owner_load;

    always_ff @(posedge gclk) begin
      if (owner_load) begin
        owner_bank_q[s]  <= s2_way_bank;
        owner_index_q[s] <= s2_way_index;
        line_r           <= s2_line;
      end
    end

    assign line_q[s] = line_r;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) owner_valid_q <= '0;
    else owner_valid_q <= owner_valid_d;
  end

  assign live_clear       = free_valid & owner_valid_q[free_slot];
  assign live_clear_bank  = owner_bank_q[free_slot];
  assign live_clear_index = owner_index_q[free_slot];

  // The line address is selected by the one-hot grant with an AND-OR tree,
  // which is shorter than a binary-indexed mux behind the encoder.
  always_comb begin
    rd_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rd_line = rd_line | (line_q[s] & {38{rd_slot_hot[s]}});
    end
  end

  // --------------------------------------------------------------------------
  // Free slot pick
  // --------------------------------------------------------------------------

  function automatic logic [2:0] lowest8(input logic [7:0] vec);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (vec[i]) index = 3'(i);
    end
    return index;
  endfunction

  // Returns {found, index}, from the lowest group with a bit set.
  function automatic logic [6:0] lowest64(input logic [63:0] vec);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vec[8*g +: 8];
      group_low[g] = lowest8(vec[8*g +: 8]);
    end
    group = lowest8(group_any);
    return {|group_any, group, group_low[group]};
  endfunction

  // Both candidates are formed ahead of the allocation, which only selects
  // between them at the end of the cycle.
  logic [SLOTS-1:0] free_base;
  logic [SLOTS-1:0] free_masked;
  logic [63:0]      free_after_alloc;
  logic [63:0]      free_no_alloc;
  logic [6:0]       pick_after_alloc;
  logic [6:0]       pick_no_alloc;
  logic [6:0]       pick;

  assign free_base        = is_free | (is_draining & free_hot);
  assign free_masked      = free_base & ~pick_hot;
  assign free_after_alloc = 64'(free_masked);
  assign free_no_alloc    = 64'(free_base);
  assign pick_after_alloc = lowest64(free_after_alloc);
  assign pick_no_alloc    = lowest64(free_no_alloc);
  assign pick             = alloc ? pick_after_alloc : pick_no_alloc;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      free_slot_q <= '0;
      none_free_q <= 1'b0;
    end else begin
      free_slot_q <= pick[SLOT_BITS-1:0];
      none_free_q <= ~pick[6];
    end
  end

  assign slot_none_free = none_free_q;

  // --------------------------------------------------------------------------
  // Line and bitmap macros
  // --------------------------------------------------------------------------

  // The first write of a slot writes the whole bitmap word, which clears the
  // bits of the previous owner. A merge only sets bits.
  logic [511:0] byte_mask;
  logic [63:0]  strb_data;
  logic [63:0]  strb_mask;
  logic [5:0]   write_addr;
  logic [5:0]   read_addr;

  for (genvar k = 0; k < 64; k++) begin : g_byte_mask
    assign byte_mask[8*k +: 8] = {8{s2_be[k]}};
  end

  assign strb_data  = merge_hit ? 64'hffff_ffff_ffff_ffff : s2_be;
  assign strb_mask  = merge_hit ? s2_be : 64'hffff_ffff_ffff_ffff;
  assign write_addr = 6'(s2_slot);
  assign read_addr  = 6'(rd_slot);

  wcb_ram_line u_line_ram_0 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[63:0]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[63:0]),
    .wr_mask (byte_mask[63:0])
  );

  wcb_ram_line u_line_ram_1 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[127:64]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[127:64]),
    .wr_mask (byte_mask[127:64])
  );

  wcb_ram_line u_line_ram_2 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[191:128]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[191:128]),
    .wr_mask (byte_mask[191:128])
  );

  wcb_ram_line u_line_ram_3 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[255:192]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[255:192]),
    .wr_mask (byte_mask[255:192])
  );

  wcb_ram_line u_line_ram_4 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[319:256]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[319:256]),
    .wr_mask (byte_mask[319:256])
  );

  wcb_ram_line u_line_ram_5 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[383:320]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[383:320]),
    .wr_mask (byte_mask[383:320])
  );

  wcb_ram_line u_line_ram_6 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[447:384]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[447:384]),
    .wr_mask (byte_mask[447:384])
  );

  wcb_ram_line u_line_ram_7 (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_data[511:448]),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (s2_data[511:448]),
    .wr_mask (byte_mask[511:448])
  );

  wcb_ram_line u_valid_ram (
    .clk     (gclk),
    .rd_en   (rd_en),
    .rd_addr (read_addr),
    .rd_data (rd_strb),
    .wr_en   (write_line),
    .wr_addr (write_addr),
    .wr_data (strb_data),
    .wr_mask (strb_mask)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // At most one allocation and one free happen per cycle.
  logic [6:0] slots_used_q;
  logic [6:0] slots_used_d;
  logic       idle_q;

  assign slots_used_d = slots_used_q + {6'd0, alloc} - {6'd0, free_valid};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slots_used_q <= 7'd0;
      idle_q       <= 1'b1;
    end else begin
      slots_used_q <= slots_used_d;
      idle_q       <= slots_used_d == 7'd0;
    end
  end

  assign st_idle       = idle_q;
  assign st_slots_used = {1'b0, slots_used_q};

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    logic step_legal;

    assign step_legal = (state_d[s] == state_q[s])
                      | (state_d[s] == state_q[s] + 2'd1)
                      | ((state_q[s] == FREE) & (state_d[s] == CLOSED));

    state_step_legal : assert property (@(posedge clk) disable iff (!rst_n)
      step_legal);
  end

  merge_into_open : assert property (@(posedge clk) disable iff (!rst_n)
    !merge || (match_state == OPEN));

  alloc_from_free : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc || (!none_free_q && (alloc_hot & ~is_free) == '0));

  alloc_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_hot & (alloc_hot - one)) == '0);

  grant_only_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (grant_hot & ~is_closed) == '0);

  used_count_matches : assert property (@(posedge clk) disable iff (!rst_n)
    32'(slots_used_q) == $countones(~is_free));

  free_only_draining : assert property (@(posedge clk) disable iff (!rst_n)
    (free_hot & ~is_draining) == '0);

endmodule
