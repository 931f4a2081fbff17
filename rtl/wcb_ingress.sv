// ============================================================================
// wcb_ingress.sv  Skid buffer, beat decode, credits and beat pipeline
// ============================================================================

module wcb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         cfg_valid,
  input  logic         cfg_enable,

  input  logic         tl_valid,
  output logic         tl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] tl_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] tl_data,
  input  logic [63:0]  tl_be,
  input  logic         tl_sop,
  input  logic         tl_eop,
  output logic         tl_ph_credit,
  output logic [8:0]   tl_pd_credit,
  output logic         ev_drop,

  input  logic         s2_stall,
  output logic         s0_valid,
  output logic [37:0]  s0_line,
  output logic         s1_load,
  output logic         s1_hold,
  output logic         s1_valid,
  output logic         s2_load,
  output logic         s2_valid,
  output logic         s2_flush,
  output logic         s2_strict,
  output logic         s2_full,
  output logic [511:0] s2_data,
  output logic [63:0]  s2_be
);

  localparam logic [2:0] FMT_READ = 3'b001;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic unit_enable;
  logic ready_q;
  logic s1_valid_q;
  logic s2_valid_q;
  logic accept_q;
  logic ph_credit_q;
  logic drop_q;
  logic [1:0] count_q;

  assign unit_enable = ~rst_n
                     | tl_valid
                     | (count_q != 2'd0)
                     | s1_valid_q
                     | s2_valid_q
                     | accept_q
                     | ph_credit_q
                     | drop_q
                     | (ready_q ^ (cfg_valid & cfg_enable));

  wcb_icg u_icg (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Beats are stored with their raw header fields, so that no port drives
  // logic ahead of a flop. While tl_ready is high the entry at the write
  // pointer is empty, so it loads every cycle and tl_valid only moves the
  // pointer.
  logic [511:0] skid_data [2];
  logic [63:0]  skid_be   [2];
  logic [57:0]  skid_addr [2];
  logic [2:0]   skid_fmt  [2];
  logic         skid_ro   [2];
  logic         skid_sop  [2];

  logic       accept;
  logic       pop;
  logic       write_ptr_q;
  logic       read_ptr_q;
  logic [1:0] count_d;
  logic       ready_d;

  assign accept = tl_valid & ready_q;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic entry_load;

    assign entry_load = ready_q & (write_ptr_q == 1'(i));

    always_ff @(posedge gclk) begin
      if (entry_load) begin
        skid_data[i] <= tl_data;
        skid_be[i]   <= tl_be;
        skid_addr[i] <= {tl_hdr[95:64], tl_hdr[127:102]};
        skid_fmt[i]  <= tl_hdr[31:29];
        skid_ro[i]   <= tl_hdr[13];
        skid_sop[i]  <= tl_sop;
      end
    end
  end

  assign count_d = count_q + {1'b0, accept} - {1'b0, pop};
  assign ready_d = (count_d != 2'd2) & cfg_valid & cfg_enable;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      count_q     <= 2'd0;
      ready_q     <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q ^ accept;
      read_ptr_q  <= read_ptr_q ^ pop;
      count_q     <= count_d;
      ready_q     <= ready_d;
    end
  end

  assign tl_ready = ready_q;
  assign s0_valid = count_q != 2'd0;

  // --------------------------------------------------------------------------
  // Beat decode (S0)
  // --------------------------------------------------------------------------

  logic [511:0] head_data;
  logic [63:0]  head_be;
  logic [57:0]  head_addr;
  logic [2:0]   head_fmt;
  logic         head_ro;
  logic         head_sop;
  logic         head_flush;
  logic         beat_strict;
  logic         beat_drop;
  logic [37:0]  next_line_q;
  logic         tlp_strict_q;
  logic         tlp_drop_q;
  logic         tlp_load;

  assign head_data = skid_data[read_ptr_q];
  assign head_be   = skid_be[read_ptr_q];
  assign head_addr = skid_addr[read_ptr_q];
  assign head_fmt  = skid_fmt[read_ptr_q];
  assign head_ro   = skid_ro[read_ptr_q];
  assign head_sop  = skid_sop[read_ptr_q];

  // Later beats take the next line after the previous beat, so the line
  // increment sits behind a flop instead of in front of the tag read.
  assign head_flush  = head_sop & (head_fmt == FMT_READ);
  assign beat_strict = head_sop ? ~head_ro : tlp_strict_q;
  assign beat_drop   = head_sop ? ((|head_addr[57:38]) & ~head_flush) : tlp_drop_q;
  assign s0_line     = head_sop ? head_addr[37:0] : next_line_q;

  assign tlp_load = pop & head_sop;

  always_ff @(posedge gclk) begin
    if (tlp_load) begin
      tlp_strict_q <= ~head_ro;
      tlp_drop_q   <= (|head_addr[57:38]) & ~head_flush;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) next_line_q <= s0_line + 38'd1;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) drop_q <= 1'b0;
    else drop_q <= tlp_load & beat_drop;
  end

  assign ev_drop = drop_q;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic s2_ready;
  logic s1_ready;

  assign s2_ready = ~s2_valid_q | ~s2_stall;
  assign s1_ready = ~s1_valid_q | s2_ready;
  assign pop      = s0_valid & s1_ready;
  assign s1_load  = pop & ~beat_drop;
  assign s2_load  = s1_valid_q & s2_ready;
  assign s1_hold  = s1_valid_q & ~s2_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) s1_valid_q <= 1'b0;
    else if (s1_ready) s1_valid_q <= s1_load;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) s2_valid_q <= 1'b0;
    else if (s2_ready) s2_valid_q <= s1_valid_q;
  end

  assign s1_valid = s1_valid_q;
  assign s2_valid = s2_valid_q;

  // --------------------------------------------------------------------------
  // Beat registers (S1, S2)
  // --------------------------------------------------------------------------

  logic [511:0] s1_data_q;
  logic [63:0]  s1_be_q;
  logic         s1_flush_q;
  logic         s1_strict_q;
  logic         s1_full_q;
  logic [511:0] s2_data_q;
  logic [63:0]  s2_be_q;
  logic         s2_flush_q;
  logic         s2_strict_q;
  logic         s2_full_q;

  always_ff @(posedge gclk) begin
    if (s1_load) begin
      s1_data_q   <= head_data;
      s1_be_q     <= head_be;
      s1_flush_q  <= head_flush;
      s1_strict_q <= beat_strict & ~head_flush;
      s1_full_q   <= &head_be;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_load) begin
      s2_data_q   <= s1_data_q;
      s2_be_q     <= s1_be_q;
      s2_flush_q  <= s1_flush_q;
      s2_strict_q <= s1_strict_q;
      s2_full_q   <= s1_full_q;
    end
  end

  assign s2_data   = s2_data_q;
  assign s2_be     = s2_be_q;
  assign s2_flush  = s2_flush_q;
  assign s2_strict = s2_strict_q;
  assign s2_full   = s2_full_q;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // The accepted beat's header fields are captured straight from the port
  // and the credit is formed one cycle later from flops.
  logic       accept_sop_q;
  logic       accept_eop_q;
  logic [2:0] accept_fmt_q;
  logic [9:0] accept_length_q;
  logic       credit_flush_q;
  logic [9:0] credit_length_q;
  logic       accept_flush;
  logic [9:0] accept_length;
  logic       ph_credit_d;
  logic [8:0] pd_units;
  logic [8:0] pd_credit_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) accept_q <= 1'b0;
    else accept_q <= accept;
  end

  always_ff @(posedge gclk) begin
    if (ready_q) begin
      accept_sop_q    <= tl_sop;
      accept_eop_q    <= tl_eop;
      accept_fmt_q    <= tl_hdr[31:29];
      accept_length_q <= tl_hdr[9:0];
    end
  end

  assign accept_flush  = accept_sop_q ? (accept_fmt_q == FMT_READ) : credit_flush_q;
  assign accept_length = accept_sop_q ? accept_length_q : credit_length_q;

  always_ff @(posedge gclk) begin
    if (accept_q & accept_sop_q) begin
      credit_flush_q  <= accept_flush;
      credit_length_q <= accept_length_q;
    end
  end

  // Length 0 is 1024 DW, which is 256 credits of 16 bytes.
  assign pd_units    = (accept_length == 10'd0) ? 9'd256 : ({1'b0, accept_length[9:2]} + {8'd0, |accept_length[1:0]});
  assign ph_credit_d = accept_q & accept_eop_q & ~accept_flush;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ph_credit_q <= 1'b0;
      pd_credit_q <= 9'd0;
    end else begin
      ph_credit_q <= ph_credit_d;
      pd_credit_q <= ph_credit_d ? pd_units : 9'd0;
    end
  end

  assign tl_ph_credit = ph_credit_q;
  assign tl_pd_credit = pd_credit_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && (count_q == 2'd2) && !pop));

  ready_means_room : assert property (@(posedge clk) disable iff (!rst_n)
    !ready_q || (count_q != 2'd2));

  skid_count_range : assert property (@(posedge clk) disable iff (!rst_n)
    count_q != 2'd3);

endmodule
