// ============================================================================
// wcb.sv  Write combining buffer top level
// ============================================================================

module wcb #(
  parameter int SLOTS = 56
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [127:0] tl_hdr,
  input  logic [511:0] tl_data,
  input  logic [63:0]  tl_be,
  input  logic         tl_sop,
  input  logic         tl_eop,
  output logic         tl_ph_credit,
  output logic [8:0]   tl_pd_credit,
  output logic         tl_flush_done,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [43:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  wcb_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  wcb_rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  logic                 core_cfg_valid;
  logic                 core_enable;
  logic                 core_combine;
  logic [3:0]           core_axi_id;
  logic [7:0]           core_timeout;

  logic                 ingress_ready;
  logic                 ev_drop;
  logic                 ev_line;
  logic                 ev_bresp_err;

  logic                 s0_valid;
  logic [37:0]          s0_line;
  logic                 s1_load;
  logic                 s1_hold;
  logic                 s1_valid;
  logic                 s2_load;
  logic                 s2_valid;
  logic                 s2_flush;
  logic                 s2_strict;
  logic                 s2_full;
  logic [511:0]         s2_data;
  logic [63:0]          s2_be;
  logic                 s2_stall;

  logic [37:0]          s2_line;
  logic                 s2_match;
  logic [SLOT_BITS-1:0] s2_match_slot;
  logic                 s2_way_ok;
  logic [1:0]           s2_way_bank;
  logic [4:0]           s2_way_index;
  logic [SLOT_BITS-1:0] s2_slot;
  logic                 tag_write;
  logic [1:0]           tag_state;
  logic                 live_clear;
  logic [1:0]           live_clear_bank;
  logic [4:0]           live_clear_index;

  logic                 alloc_valid;
  logic [SLOTS-1:0]     alloc_slot;
  logic                 alloc_fence;
  logic                 alloc_flush;
  logic                 after_valid;
  logic [SLOTS-1:0]     after_slot;
  logic [SLOTS-1:0]     closed_next;
  logic                 drain_ready;
  logic                 writes_idle_next;
  logic                 grant_valid;
  logic [SLOTS-1:0]     grant_slot;
  logic                 grant_flush;

  logic                 rd_en;
  logic [SLOT_BITS-1:0] rd_slot;
  logic [SLOTS-1:0]     rd_slot_hot;
  logic [511:0]         rd_data;
  logic [63:0]          rd_strb;
  logic [37:0]          rd_line;
  logic                 free_valid;
  logic [SLOT_BITS-1:0] free_slot;

  logic                 slot_none_free;
  logic                 st_idle;
  logic [7:0]           st_slots_used;

  logic                 drain_awvalid;
  logic                 drain_wvalid;
  logic                 drain_bready;
  logic                 csr_ack_raw;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                 hazard_busy;
  logic                 drain_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Ingress pipeline
  // --------------------------------------------------------------------------

  wcb_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .cfg_valid    (core_cfg_valid),
    .cfg_enable   (core_enable),
    .tl_valid     (tl_valid),
    .tl_ready     (ingress_ready),
    .tl_hdr       (tl_hdr),
    .tl_data      (tl_data),
    .tl_be        (tl_be),
    .tl_sop       (tl_sop),
    .tl_eop       (tl_eop),
    .tl_ph_credit (tl_ph_credit),
    .tl_pd_credit (tl_pd_credit),
    .ev_drop      (ev_drop),
    .s2_stall     (s2_stall),
    .s0_valid     (s0_valid),
    .s0_line      (s0_line),
    .s1_load      (s1_load),
    .s1_hold      (s1_hold),
    .s1_valid     (s1_valid),
    .s2_load      (s2_load),
    .s2_valid     (s2_valid),
    .s2_flush     (s2_flush),
    .s2_strict    (s2_strict),
    .s2_full      (s2_full),
    .s2_data      (s2_data),
    .s2_be        (s2_be)
  );

  wcb_lookup #(
    .SLOTS (SLOTS)
  ) u_lookup (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (scan_en),
    .s0_valid         (s0_valid),
    .s0_line          (s0_line),
    .s1_load          (s1_load),
    .s1_hold          (s1_hold),
    .s1_valid         (s1_valid),
    .s2_load          (s2_load),
    .s2_valid         (s2_valid),
    .s2_flush         (s2_flush),
    .s2_slot          (s2_slot),
    .tag_write        (tag_write),
    .tag_state        (tag_state),
    .live_clear       (live_clear),
    .live_clear_bank  (live_clear_bank),
    .live_clear_index (live_clear_index),
    .s2_line          (s2_line),
    .s2_match         (s2_match),
    .s2_match_slot    (s2_match_slot),
    .s2_way_ok        (s2_way_ok),
    .s2_way_bank      (s2_way_bank),
    .s2_way_index     (s2_way_index)
  );

  wcb_slot_ctl #(
    .SLOTS (SLOTS)
  ) u_slot_ctl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (scan_en),
    .cfg_combine      (core_combine),
    .cfg_timeout      (core_timeout),
    .s2_valid         (s2_valid),
    .s2_flush         (s2_flush),
    .s2_strict        (s2_strict),
    .s2_full          (s2_full),
    .s2_data          (s2_data),
    .s2_be            (s2_be),
    .s2_line          (s2_line),
    .s2_match         (s2_match),
    .s2_match_slot    (s2_match_slot),
    .s2_way_ok        (s2_way_ok),
    .s2_way_bank      (s2_way_bank),
    .s2_way_index     (s2_way_index),
    .s2_stall         (s2_stall),
    .s2_slot          (s2_slot),
    .tag_write        (tag_write),
    .tag_state        (tag_state),
    .live_clear       (live_clear),
    .live_clear_bank  (live_clear_bank),
    .live_clear_index (live_clear_index),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_fence      (alloc_fence),
    .alloc_flush      (alloc_flush),
    .after_valid      (after_valid),
    .after_slot       (after_slot),
    .closed_next      (closed_next),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .rd_en            (rd_en),
    .rd_slot          (rd_slot),
    .rd_slot_hot      (rd_slot_hot),
    .rd_data          (rd_data),
    .rd_strb          (rd_strb),
    .rd_line          (rd_line),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .slot_none_free   (slot_none_free),
    .st_idle          (st_idle),
    .st_slots_used    (st_slots_used)
  );

  // --------------------------------------------------------------------------
  // Ordering and drain
  // --------------------------------------------------------------------------

  wcb_hazard #(
    .SLOTS (SLOTS)
  ) u_hazard (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_fence      (alloc_fence),
    .alloc_flush      (alloc_flush),
    .after_valid      (after_valid),
    .after_slot       (after_slot),
    .closed_next      (closed_next),
    .drain_ready      (drain_ready),
    .writes_idle_next (writes_idle_next),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .grant_flush      (grant_flush),
    .busy             (hazard_busy)
  );

  wcb_drain #(
    .SLOTS (SLOTS)
  ) u_drain (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (scan_en),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .grant_flush      (grant_flush),
    .drain_ready      (drain_ready),
    .writes_idle_next (writes_idle_next),
    .rd_en            (rd_en),
    .rd_slot          (rd_slot),
    .rd_slot_hot      (rd_slot_hot),
    .rd_data          (rd_data),
    .rd_strb          (rd_strb),
    .rd_line          (rd_line),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .cfg_axi_id       (core_axi_id),
    .axi_awvalid      (drain_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awlock       (axi_awlock),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awqos        (axi_awqos),
    .axi_wvalid       (drain_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (drain_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .flush_done       (tl_flush_done),
    .ev_line          (ev_line),
    .ev_bresp_err     (ev_bresp_err),
    .busy             (drain_busy)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wcb_csr u_csr (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .csr_ack        (csr_ack_raw),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_cfg_valid (core_cfg_valid),
    .core_enable    (core_enable),
    .core_combine   (core_combine),
    .core_axi_id    (core_axi_id),
    .core_timeout   (core_timeout),
    .st_idle        (st_idle),
    .st_none_free   (slot_none_free),
    .st_slots_used  (st_slots_used),
    .ev_drop        (ev_drop),
    .ev_bresp_err   (ev_bresp_err),
    .ev_line        (ev_line)
  );

  // --------------------------------------------------------------------------
  // Handshakes held off in reset
  // --------------------------------------------------------------------------

  // The synchronizer outputs fall as soon as reset is asserted, so no
  // handshake completes in the cycle a reset begins.
  assign tl_ready    = ingress_ready & core_rst_sync_n;
  assign axi_awvalid = drain_awvalid & core_rst_sync_n;
  assign axi_wvalid  = drain_wvalid & core_rst_sync_n;
  assign axi_bready  = drain_bready & core_rst_sync_n;
  assign csr_ack     = csr_ack_raw & cfg_rst_sync_n;

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
