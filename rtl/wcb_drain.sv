// ============================================================================
// wcb_drain.sv  Line read, AXI write issue and B tracking
// ============================================================================

module wcb_drain #(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 grant_valid,
  input  logic [SLOTS-1:0]     grant_slot,
  input  logic                 grant_flush,
  output logic                 drain_ready,
  output logic                 writes_idle_next,

  output logic                 rd_en,
  output logic [SLOT_BITS-1:0] rd_slot,
  output logic [SLOTS-1:0]     rd_slot_hot,
  input  logic [511:0]         rd_data,
  input  logic [63:0]          rd_strb,
  input  logic [37:0]          rd_line,

  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,

  input  logic [3:0]           cfg_axi_id,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [3:0]           axi_awid,
  output logic [43:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awlock,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic [3:0]           axi_awqos,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [511:0]         axi_wdata,
  output logic [63:0]          axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]           axi_bresp,

  output logic                 flush_done,
  output logic                 ev_line,
  output logic                 ev_bresp_err,
  output logic                 busy
);

  localparam int COUNT_BITS = 8;

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;

  assign unit_enable = busy | grant_valid | axi_bvalid | ~rst_n;

  wcb_icg u_icg (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (test_en),
    .gclk    (unit_clk)
  );

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  logic                  p1_valid_q;
  logic                  p1_flush_q;
  logic [SLOTS-1:0]      p1_slot_q;
  logic                  p1_move;
  logic                  p1_take;

  logic                  p2_valid_q;
  logic [37:0]           p2_line_q;

  logic [1:0]            entry_valid_q;
  logic [37:0]           entry_line_q [2];
  logic [511:0]          entry_data_q [2];
  logic [63:0]           entry_strb_q [2];
  logic                  write_ptr_q;
  logic                  read_ptr_q;
  logic                  aw_done_q;
  logic                  w_done_q;
  logic                  head_valid;
  logic                  slice_ready;
  logic                  push;
  logic                  retire;

  logic                  b_valid_q;
  logic                  b_error_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_d;
  logic                  count_inc;
  logic                  count_dec;
  logic                  count_zero;
  logic                  count_full;

  logic [3:0]            id_q;
  logic                  id_change;
  logic                  pipe_empty;

  logic                  free_valid_q;
  logic [SLOT_BITS-1:0]  free_slot_q;
  logic                  flush_done_q;
  logic                  ev_line_q;

  // ------------------------------------------------------------------------
  // Grant acceptance
  // ------------------------------------------------------------------------

  // Every term below comes from flops, so the pick sees it early.
  assign p1_move     = ~p2_valid_q | slice_ready;
  assign p1_take     = ~p1_valid_q | p1_move;
  assign id_change   = cfg_axi_id != id_q;
  assign count_zero  = count_q == '0;
  assign count_full  = &count_q;
  assign drain_ready = p1_take & ~id_change & ~count_full;

  // ------------------------------------------------------------------------
  // P1: granted slot, macro read
  // ------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (p1_take) begin
      p1_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (grant_valid & p1_take) begin
      p1_slot_q  <= grant_slot;
      p1_flush_q <= grant_flush;
    end
  end

  // one-hot to index
  always_comb begin
    rd_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (p1_slot_q[s]) begin
        rd_slot = rd_slot | SLOT_BITS'(s);
      end
    end
  end

  assign rd_slot_hot = p1_slot_q;

  // A stalled P2 keeps its line on the macro outputs, so no new read is
  // started until P2 moves.
  assign rd_en = p1_valid_q & ~p1_flush_q & p1_move;

  // ------------------------------------------------------------------------
  // P2: macro data, line address
  // ------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else if (p1_move) begin
      p2_valid_q <= p1_valid_q & ~p1_flush_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rd_en) begin
      p2_line_q <= rd_line;
    end
  end

  // ------------------------------------------------------------------------
  // Slot release and flush completion
  // ------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      free_valid_q <= p1_valid_q & p1_move;
      flush_done_q <= p1_valid_q & p1_flush_q & p1_move;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p1_valid_q & p1_move) begin
      free_slot_q <= rd_slot;
    end
  end

  assign free_valid = free_valid_q;
  assign free_slot  = free_slot_q;
  assign flush_done = flush_done_q;

  // ------------------------------------------------------------------------
  // P3: AW and W slices
  // ------------------------------------------------------------------------

  // Two entries written in turn and read in turn. AXI ready only moves the
  // read side (pointer, valid and done bits), never a data enable. AW and W
  // of a line leave the slice together, so both valids rise in one cycle.
  assign slice_ready = ~(entry_valid_q[0] & entry_valid_q[1]);
  assign push        = p2_valid_q & slice_ready;
  assign head_valid  = entry_valid_q[read_ptr_q];
  assign retire      = head_valid & (aw_done_q | axi_awready) & (w_done_q | axi_wready);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
      write_ptr_q   <= 1'b0;
      read_ptr_q    <= 1'b0;
      aw_done_q     <= 1'b0;
      w_done_q      <= 1'b0;
    end else begin
      if (push) begin
        entry_valid_q[write_ptr_q] <= 1'b1;
        write_ptr_q                <= ~write_ptr_q;
      end
      if (retire) begin
        entry_valid_q[read_ptr_q] <= 1'b0;
        read_ptr_q                <= ~read_ptr_q;
        aw_done_q                 <= 1'b0;
        w_done_q                  <= 1'b0;
      end else if (head_valid) begin
        aw_done_q <= aw_done_q | axi_awready;
        w_done_q  <= w_done_q | axi_wready;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge unit_clk) begin
      if (push & (write_ptr_q == 1'(e))) begin
        entry_line_q[e] <= p2_line_q;
        entry_data_q[e] <= rd_data;
        entry_strb_q[e] <= rd_strb;
      end
    end
  end

  // ------------------------------------------------------------------------
  // AXI write outputs
  // ------------------------------------------------------------------------

  assign axi_awvalid = head_valid & ~aw_done_q;
  assign axi_awid    = id_q;
  assign axi_awaddr  = {entry_line_q[read_ptr_q], 6'b0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;
  assign axi_awqos   = 4'd0;
  assign axi_wvalid  = head_valid & ~w_done_q;
  assign axi_wdata   = entry_data_q[read_ptr_q];
  assign axi_wstrb   = entry_strb_q[read_ptr_q];
  assign axi_wlast   = 1'b1;
  assign axi_bready  = 1'b1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ev_line_q <= 1'b0;
    end else begin
      ev_line_q <= retire;
    end
  end

  assign ev_line = ev_line_q;

  // ------------------------------------------------------------------------
  // B responses and outstanding count
  // ------------------------------------------------------------------------

  // B is taken into flops first, because bready is always 1 and the count
  // only gets later by one cycle.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid;
      b_error_q <= axi_bvalid & (axi_bresp != 2'b00);
    end
  end

  assign ev_bresp_err = b_error_q;

  // A B left over from before a core reset finds the count at 0 and is
  // dropped there.
  assign count_inc = grant_valid & ~grant_flush;
  assign count_dec = b_valid_q & ~count_zero;

  always_comb begin
    count_d = count_q;
    if (count_inc & ~count_dec) begin
      count_d = count_q + 1'b1;
    end else if (~count_inc & count_dec) begin
      count_d = count_q - 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  assign writes_idle_next = count_zero | (count_q == COUNT_BITS'(1) & b_valid_q);

  // ------------------------------------------------------------------------
  // AXI ID in force
  // ------------------------------------------------------------------------

  // A new ID is adopted only with nothing in the pipe and no B awaited, so
  // the NoC never sees two IDs in flight at once.
  assign pipe_empty = ~p1_valid_q & ~p2_valid_q & ~|entry_valid_q & count_zero;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      id_q <= 4'd0;
    end else if (id_change & pipe_empty) begin
      id_q <= cfg_axi_id;
    end
  end

  // ------------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------------

  assign busy = p1_valid_q | p2_valid_q | |entry_valid_q | ~count_zero | id_change |
                b_valid_q | b_error_q | free_valid_q | flush_done_q | ev_line_q;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert (!grant_valid || drain_ready);
      assert (!grant_valid || (grant_slot != 0 && (grant_slot & (grant_slot - 1'b1)) == 0));
      assert (!(grant_valid && grant_flush) || count_zero);
      assert (!(rd_en && p2_valid_q && !slice_ready));
      assert (!(push && entry_valid_q[write_ptr_q]));
    end
  end

endmodule
