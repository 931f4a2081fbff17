// ============================================================================
// wcb_hazard.sv  Dependency matrix, age order and oldest-ready pick
// ============================================================================

module wcb_hazard #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             alloc_valid,
  input  logic [SLOTS-1:0] alloc_slot,
  input  logic             alloc_fence,
  input  logic             alloc_flush,
  input  logic             after_valid,
  input  logic [SLOTS-1:0] after_slot,
  input  logic [SLOTS-1:0] closed_next,
  input  logic             drain_ready,
  input  logic             writes_idle_next,
  output logic             grant_valid,
  output logic [SLOTS-1:0] grant_slot,
  output logic             grant_flush,
  output logic             busy
);

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic unit_enable;
  logic gclk;

  assign unit_enable = busy | alloc_valid | ~rst_n;

  wcb_icg u_icg (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] pending_q;
  logic [SLOTS-1:0] fence_q;
  logic [SLOTS-1:0] flush_q;
  logic [SLOTS-1:0] ready_q;

  // older_than[s][t]: slot t was allocated before slot s
  logic [SLOTS-1:0][SLOTS-1:0] older_than;

  logic [SLOTS-1:0] alloc_set;
  logic [SLOTS-1:0] after_set;
  logic [SLOTS-1:0] alloc_row;
  logic [SLOTS-1:0] dep_left;
  logic [SLOTS-1:0] dep_load;
  logic [SLOTS-1:0] older_ready;
  logic [SLOTS-1:0] pending_d;
  logic [SLOTS-1:0] flush_next;
  logic [SLOTS-1:0] flush_allowed;
  logic [SLOTS-1:0] ready_next;
  logic             alloc_barrier;
  logic             pending_load;
  logic             flush_may_go;

  assign alloc_set     = alloc_slot & {SLOTS{alloc_valid}};
  assign after_set     = after_slot & {SLOTS{after_valid}};
  assign alloc_barrier = alloc_fence | alloc_flush;

  // --------------------------------------------------------------------------
  // Age triangle
  // --------------------------------------------------------------------------

  // One flop per pair (i < j), set when j is allocated after i and cleared
  // when i is allocated after j. The pick reads it in both directions.
  for (genvar j = 1; j < SLOTS; j++) begin : g_age_col
    for (genvar i = 0; i < j; i++) begin : g_age_row
      logic first_q;

      always_ff @(posedge gclk) begin
        if (alloc_valid) first_q <= alloc_slot[j] | (first_q & ~alloc_slot[i]);
      end

      assign older_than[j][i] = first_q;
      assign older_than[i][j] = ~first_q;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_age_self
    assign older_than[s][s] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Oldest-ready pick
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_pick
    assign older_ready[s] = |(ready_q & older_than[s]);
  end

  assign grant_valid = drain_ready & (|ready_q);
  assign grant_slot  = ready_q & ~older_ready & {SLOTS{drain_ready}};

  // A ready flush has no older pending slot, since its row held them all, so
  // it always wins the pick. Taking grant_flush from the ready vector keeps
  // it out of the pick loop.
  assign grant_flush = drain_ready & (|(ready_q & flush_q));

  // --------------------------------------------------------------------------
  // Pending, fence and flush flags
  // --------------------------------------------------------------------------

  assign pending_load = alloc_valid | grant_valid;
  assign pending_d    = (pending_q | alloc_set) & ~grant_slot;

  always_ff @(posedge gclk) begin
    if (!rst_n) pending_q <= '0;
    else if (pending_load) pending_q <= pending_d;
  end

  always_ff @(posedge gclk) begin
    if (alloc_valid) fence_q <= (fence_q & ~alloc_slot) | (alloc_slot & {SLOTS{alloc_barrier}});
  end

  always_ff @(posedge gclk) begin
    if (alloc_valid) flush_q <= (flush_q & ~alloc_slot) | (alloc_slot & {SLOTS{alloc_flush}});
  end

  assign busy = |pending_q;

  // --------------------------------------------------------------------------
  // Dependency matrix
  // --------------------------------------------------------------------------

  // A new row is written whole, so rows of free slots need no reset. The
  // grant's column is cleared in the same edge and wins over the new row.
  // The clear follows the row select so that the late grant feeds each row's
  // own OR tree directly.
  assign alloc_row = alloc_barrier ? pending_q : ((pending_q & fence_q) | after_set);

  // row_q[t]: this slot drains after slot t
  for (genvar s = 0; s < SLOTS; s++) begin : g_dep_row
    localparam logic [SLOTS-1:0] OTHERS = ~({{(SLOTS-1){1'b0}}, 1'b1} << s);

    logic [SLOTS-1:0] row_q;
    logic [SLOTS-1:0] row_kept;
    logic [SLOTS-1:0] row_d;

    assign row_kept    = (alloc_set[s] ? alloc_row : row_q) & OTHERS;
    assign row_d       = row_kept & ~grant_slot;
    assign dep_load[s] = alloc_set[s] | grant_valid;
    assign dep_left[s] = |row_d;

    always_ff @(posedge gclk) begin
      if (dep_load[s]) row_q <= row_d;
    end

    // A dependency on a slot that is no longer pending means that a column
    // clear lost to a set, which deadlocks once that slot is reused.
    column_clear_wins : assert property (@(posedge clk) disable iff (!rst_n)
      !pending_q[s] || ((row_q & OTHERS & ~pending_q) == '0));
  end

  // --------------------------------------------------------------------------
  // Ready vector
  // --------------------------------------------------------------------------

  // Formed from the state after this cycle's grant, so the granted slot is
  // never offered twice. A flush also waits out a write granted in this
  // cycle, because writes_idle_next does not count it yet.
  assign flush_may_go  = writes_idle_next & ~(grant_valid & ~grant_flush);
  assign flush_next    = (flush_q & ~alloc_set) | (alloc_set & {SLOTS{alloc_flush}});
  assign flush_allowed = ~flush_next | {SLOTS{flush_may_go}};

  assign ready_next = closed_next & ~grant_slot & ~dep_left & flush_allowed;

  always_ff @(posedge gclk) begin
    if (!rst_n) ready_q <= '0;
    else ready_q <= ready_next;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  grant_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    (grant_slot & (grant_slot - 1'b1)) == '0);

  grant_is_ready : assert property (@(posedge clk) disable iff (!rst_n)
    (grant_slot & ~ready_q) == '0);

  grant_valid_match : assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid == (|grant_slot));

  ready_is_pending : assert property (@(posedge clk) disable iff (!rst_n)
    (ready_q & ~pending_q) == '0);

  grant_flush_match : assert property (@(posedge clk) disable iff (!rst_n)
    grant_flush == (|(grant_slot & flush_q)));

  alloc_slot_free : assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_set & pending_q) == '0);

  after_slot_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_valid || ((after_set & ~pending_q) == '0));

endmodule
