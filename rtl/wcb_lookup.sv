// ============================================================================
// wcb_lookup.sv  Tag banks, live bits, way compare and way choice
// ============================================================================

module wcb_lookup #(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 s0_valid,
  input  logic [37:0]          s0_line,
  input  logic                 s1_load,
  input  logic                 s1_hold,
  input  logic                 s1_valid,
  input  logic                 s2_load,
  input  logic                 s2_valid,
  input  logic                 s2_flush,

  input  logic [SLOT_BITS-1:0] s2_slot,
  input  logic                 tag_write,
  input  logic [1:0]           tag_state,
  input  logic                 live_clear,
  input  logic [1:0]           live_clear_bank,
  input  logic [4:0]           live_clear_index,

  output logic [37:0]          s2_line,
  output logic                 s2_match,
  output logic [SLOT_BITS-1:0] s2_match_slot,
  output logic                 s2_way_ok,
  output logic [1:0]           s2_way_bank,
  output logic [4:0]           s2_way_index
);

  localparam int BANKS = 4;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic unit_enable;
  logic last_valid_q;

  assign unit_enable = ~rst_n | s0_valid | s1_valid | s2_valid | last_valid_q | live_clear;

  wcb_icg u_icg (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Skewed hashes
  // --------------------------------------------------------------------------

  // Each bank folds the line into eight 5-bit chunks and rotates chunk k by
  // bank * k before the XOR, so lines that collide in one bank spread in
  // the others.
  function automatic logic [4:0] bank_hash(input logic [37:0] line, input int bank);
    logic [39:0] padded;
    logic [4:0]  chunk;
    logic [9:0]  doubled;
    logic [4:0]  hash;
    int          shift;
    padded = {2'b00, line};
    hash   = 5'd0;
    for (int k = 0; k < 8; k++) begin
      chunk   = padded[5*k +: 5];
      shift   = (bank * k) % 5;
      doubled = {chunk, chunk};
      hash    = hash ^ doubled[9 - shift -: 5];
    end
    return hash;
  endfunction

  logic [4:0] s0_hash [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_s0_hash
    assign s0_hash[b] = bank_hash(s0_line, b);
  end

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------

  logic [37:0] s1_line_q;
  logic [4:0]  s1_hash_q [BANKS];

  always_ff @(posedge gclk) begin
    if (s1_load) begin
      s1_line_q <= s0_line;
      for (int b = 0; b < BANKS; b++) begin
        s1_hash_q[b] <= s0_hash[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag banks
  // --------------------------------------------------------------------------

  // A held S1 beat reads its own entries again every cycle, so that its
  // tags are never older than the write of the previous edge.
  logic        tag_read;
  logic [4:0]  tag_read_index [BANKS];
  logic [45:0] tag_data       [BANKS];
  logic [3:0]  tag_bank_write;
  logic [4:0]  tag_write_index;
  logic [45:0] tag_entry;
  logic [5:0]  entry_slot_field;
  logic [1:0]  s2_way_bank_q;
  logic [4:0]  s2_index;
  logic [37:0] s2_line_q;
  logic [4:0]  s2_hash_q [BANKS];

  assign tag_read = s1_load | s1_hold;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_index
    assign tag_read_index[b] = s1_hold ? s1_hash_q[b] : s0_hash[b];
    assign tag_bank_write[b] = tag_write & (s2_way_bank_q == 2'(b));
  end

  assign entry_slot_field = 6'(s2_slot);
  assign s2_index         = s2_hash_q[s2_way_bank_q];
  assign tag_write_index  = s2_index;
  assign tag_entry        = {tag_state, entry_slot_field, s2_line_q};

  wcb_ram_tag u_tag_bank_0 (
    .clk     (gclk),
    .rd_en   (tag_read),
    .rd_addr (tag_read_index[0]),
    .rd_data (tag_data[0]),
    .wr_en   (tag_bank_write[0]),
    .wr_addr (tag_write_index),
    .wr_data (tag_entry)
  );

  wcb_ram_tag u_tag_bank_1 (
    .clk     (gclk),
    .rd_en   (tag_read),
    .rd_addr (tag_read_index[1]),
    .rd_data (tag_data[1]),
    .wr_en   (tag_bank_write[1]),
    .wr_addr (tag_write_index),
    .wr_data (tag_entry)
  );

  wcb_ram_tag u_tag_bank_2 (
    .clk     (gclk),
    .rd_en   (tag_read),
    .rd_addr (tag_read_index[2]),
    .rd_data (tag_data[2]),
    .wr_en   (tag_bank_write[2]),
    .wr_addr (tag_write_index),
    .wr_data (tag_entry)
  );

  wcb_ram_tag u_tag_bank_3 (
    .clk     (gclk),
    .rd_en   (tag_read),
    .rd_addr (tag_read_index[3]),
    .rd_data (tag_data[3]),
    .wr_en   (tag_bank_write[3]),
    .wr_addr (tag_write_index),
    .wr_data (tag_entry)
  );

  // --------------------------------------------------------------------------
  // Last tag write
  // --------------------------------------------------------------------------

  // The macro read of the edge that also writes returns the old word, so the
  // write is kept one cycle and replaces that word in S1.
  logic [1:0]  last_bank_q;
  logic [4:0]  last_index_q;
  logic [5:0]  last_slot_q;
  logic [37:0] last_line_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) last_valid_q <= 1'b0;
    else last_valid_q <= tag_write;
  end

  always_ff @(posedge gclk) begin
    if (tag_write) begin
      last_bank_q  <= s2_way_bank_q;
      last_index_q <= s2_index;
      last_slot_q  <= entry_slot_field;
      last_line_q  <= s2_line_q;
    end
  end

  // --------------------------------------------------------------------------
  // Live bits
  // --------------------------------------------------------------------------

  // Set by the allocation in S2, cleared when the owning slot is freed. A
  // set wins, because the freed slot may have lost the entry to S2.
  logic [31:0] live_q [BANKS];
  logic        live_update;

  assign live_update = tag_write | live_clear;

  for (genvar b = 0; b < BANKS; b++) begin : g_live
    logic [31:0] live_set;
    logic [31:0] live_drop;

    assign live_set  = (tag_write & (s2_way_bank_q == 2'(b))) ? (32'd1 << s2_index) : 32'd0;
    assign live_drop = (live_clear & (live_clear_bank == 2'(b))) ? (32'd1 << live_clear_index) : 32'd0;

    always_ff @(posedge gclk) begin
      if (!rst_n) live_q[b] <= 32'd0;
      else if (live_update) live_q[b] <= (live_q[b] & ~live_drop) | live_set;
    end
  end

  // --------------------------------------------------------------------------
  // Way compare (S1)
  // --------------------------------------------------------------------------

  // The beat now in S2 is not in the banks yet. It owns its line from the
  // next edge, and its way is not free for this beat either.
  logic [SLOT_BITS-1:0] hit_slot;
  logic [SLOT_BITS-1:0] match_slot;
  logic [3:0]           hit;
  logic [3:0]           way_free;
  logic [1:0]           hit_bank;
  logic [1:0]           free_bank;
  logic [1:0]           match_bank;
  logic [1:0]           way_bank;
  logic                 now_valid;
  logic                 now_hit;
  logic                 match;
  logic                 way_ok;
  logic [5:0]           entry_slot [BANKS];

  assign now_valid = s2_valid & ~s2_flush;
  assign now_hit   = now_valid & (s2_line_q == s1_line_q);

  for (genvar b = 0; b < BANKS; b++) begin : g_compare
    logic [4:0]  index;
    logic        last_here;
    logic        now_here;
    logic        live_bit;
    logic [37:0] entry_line;

    assign index         = s1_hash_q[b];
    assign last_here     = last_valid_q & (last_bank_q == 2'(b)) & (last_index_q == index);
    assign now_here      = now_valid & (s2_way_bank_q == 2'(b)) & (s2_hash_q[b] == index);
    assign live_bit      = live_q[b][index];
    assign entry_line    = last_here ? last_line_q : tag_data[b][37:0];
    assign entry_slot[b] = last_here ? last_slot_q : tag_data[b][43:38];
    assign hit[b]        = live_bit & (entry_line == s1_line_q);
    assign way_free[b]   = ~live_bit & ~now_here;
  end

  always_comb begin
    hit_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (hit[b]) hit_slot = hit_slot | entry_slot[b][SLOT_BITS-1:0];
    end
  end

  assign hit_bank   = {hit[3] | hit[2], hit[3] | hit[1]};
  assign free_bank  = way_free[0] ? 2'd0 : (way_free[1] ? 2'd1 : (way_free[2] ? 2'd2 : 2'd3));
  assign match      = now_hit | (|hit);
  assign match_slot = now_hit ? s2_slot : hit_slot;
  assign match_bank = now_hit ? s2_way_bank_q : hit_bank;
  assign way_bank   = match ? match_bank : free_bank;
  assign way_ok     = match | (|way_free);

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------

  // A beat with no free way waits in S2 and looks at its live bits again.
  // Only S2 allocates, so a way found free stays free until it is used.
  logic                 s2_match_q;
  logic [SLOT_BITS-1:0] s2_match_slot_q;
  logic                 s2_way_ok_q;
  logic                 s2_retry;
  logic                 way_load;
  logic [3:0]           retry_free;
  logic [1:0]           retry_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_retry
    assign retry_free[b] = ~live_q[b][s2_hash_q[b]];
  end

  assign retry_bank = retry_free[0] ? 2'd0 : (retry_free[1] ? 2'd1 : (retry_free[2] ? 2'd2 : 2'd3));
  assign s2_retry   = s2_valid & ~s2_way_ok_q & ~s2_load;
  assign way_load   = s2_load | s2_retry;

  always_ff @(posedge gclk) begin
    if (s2_load) begin
      s2_line_q       <= s1_line_q;
      s2_match_q      <= match;
      s2_match_slot_q <= match_slot;
      for (int b = 0; b < BANKS; b++) begin
        s2_hash_q[b] <= s1_hash_q[b];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_way_ok_q <= 1'b1;
    end else if (way_load) begin
      s2_way_ok_q <= s2_load ? way_ok : (|retry_free);
    end
  end

  always_ff @(posedge gclk) begin
    if (way_load) s2_way_bank_q <= s2_load ? way_bank : retry_bank;
  end

  assign s2_line       = s2_line_q;
  assign s2_match      = s2_match_q;
  assign s2_match_slot = s2_match_slot_q;
  assign s2_way_ok     = s2_way_ok_q;
  assign s2_way_bank   = s2_way_bank_q;
  assign s2_way_index  = s2_index;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Every allocation of a line takes over the line's entry, so a line is
  // live in one bank at most.
  one_live_entry : assert property (@(posedge clk) disable iff (!rst_n)
    !s1_valid || ((hit & (hit - 4'd1)) == 4'd0));

  write_needs_way : assert property (@(posedge clk) disable iff (!rst_n)
    !tag_write || (s2_valid && s2_way_ok_q));

endmodule
