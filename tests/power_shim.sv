// ============================================================================
// power_shim.sv  Netlist under the bench with port delays
// ============================================================================

`timescale 1ns/1ps

// The bench drives and samples on the rising edge. Behind the netlist's clock
// gates and buffers that edge reaches the flops some delta cycles later, so
// every port except the clocks is delayed by 50 ps to keep both sides in order.
module wcb (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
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

  localparam real PORT_NS = 0.05;

  // Inputs
  wire         core_rst_n_d;
  wire         cfg_rst_n_d;
  wire         scan_en_d;
  wire         scan_mode_d;
  wire [15:0]  scan_in_d;
  wire         tl_valid_d;
  wire [127:0] tl_hdr_d;
  wire [511:0] tl_data_d;
  wire [63:0]  tl_be_d;
  wire         tl_sop_d;
  wire         tl_eop_d;
  wire         axi_awready_d;
  wire         axi_wready_d;
  wire         axi_bvalid_d;
  wire [3:0]   axi_bid_d;
  wire [1:0]   axi_bresp_d;
  wire         csr_req_d;
  wire         csr_we_d;
  wire [5:0]   csr_addr_d;
  wire [31:0]  csr_wdata_d;

  assign #(PORT_NS) core_rst_n_d  = core_rst_n;
  assign #(PORT_NS) cfg_rst_n_d   = cfg_rst_n;
  assign #(PORT_NS) scan_en_d     = scan_en;
  assign #(PORT_NS) scan_mode_d   = scan_mode;
  assign #(PORT_NS) scan_in_d     = scan_in;
  assign #(PORT_NS) tl_valid_d    = tl_valid;
  assign #(PORT_NS) tl_hdr_d      = tl_hdr;
  assign #(PORT_NS) tl_data_d     = tl_data;
  assign #(PORT_NS) tl_be_d       = tl_be;
  assign #(PORT_NS) tl_sop_d      = tl_sop;
  assign #(PORT_NS) tl_eop_d      = tl_eop;
  assign #(PORT_NS) axi_awready_d = axi_awready;
  assign #(PORT_NS) axi_wready_d  = axi_wready;
  assign #(PORT_NS) axi_bvalid_d  = axi_bvalid;
  assign #(PORT_NS) axi_bid_d     = axi_bid;
  assign #(PORT_NS) axi_bresp_d   = axi_bresp;
  assign #(PORT_NS) csr_req_d     = csr_req;
  assign #(PORT_NS) csr_we_d      = csr_we;
  assign #(PORT_NS) csr_addr_d    = csr_addr;
  assign #(PORT_NS) csr_wdata_d   = csr_wdata;

  // Outputs
  wire [15:0]  scan_out_d;
  wire         tl_ready_d;
  wire         tl_ph_credit_d;
  wire [8:0]   tl_pd_credit_d;
  wire         tl_flush_done_d;
  wire         axi_awvalid_d;
  wire [3:0]   axi_awid_d;
  wire [43:0]  axi_awaddr_d;
  wire [7:0]   axi_awlen_d;
  wire [2:0]   axi_awsize_d;
  wire [1:0]   axi_awburst_d;
  wire         axi_awlock_d;
  wire [3:0]   axi_awcache_d;
  wire [2:0]   axi_awprot_d;
  wire [3:0]   axi_awqos_d;
  wire         axi_wvalid_d;
  wire [511:0] axi_wdata_d;
  wire [63:0]  axi_wstrb_d;
  wire         axi_wlast_d;
  wire         axi_bready_d;
  wire [31:0]  csr_rdata_d;
  wire         csr_ack_d;

  assign #(PORT_NS) scan_out      = scan_out_d;
  assign #(PORT_NS) tl_ready      = tl_ready_d;
  assign #(PORT_NS) tl_ph_credit  = tl_ph_credit_d;
  assign #(PORT_NS) tl_pd_credit  = tl_pd_credit_d;
  assign #(PORT_NS) tl_flush_done = tl_flush_done_d;
  assign #(PORT_NS) axi_awvalid   = axi_awvalid_d;
  assign #(PORT_NS) axi_awid      = axi_awid_d;
  assign #(PORT_NS) axi_awaddr    = axi_awaddr_d;
  assign #(PORT_NS) axi_awlen     = axi_awlen_d;
  assign #(PORT_NS) axi_awsize    = axi_awsize_d;
  assign #(PORT_NS) axi_awburst   = axi_awburst_d;
  assign #(PORT_NS) axi_awlock    = axi_awlock_d;
  assign #(PORT_NS) axi_awcache   = axi_awcache_d;
  assign #(PORT_NS) axi_awprot    = axi_awprot_d;
  assign #(PORT_NS) axi_awqos     = axi_awqos_d;
  assign #(PORT_NS) axi_wvalid    = axi_wvalid_d;
  assign #(PORT_NS) axi_wdata     = axi_wdata_d;
  assign #(PORT_NS) axi_wstrb     = axi_wstrb_d;
  assign #(PORT_NS) axi_wlast     = axi_wlast_d;
  assign #(PORT_NS) axi_bready    = axi_bready_d;
  assign #(PORT_NS) csr_rdata     = csr_rdata_d;
  assign #(PORT_NS) csr_ack       = csr_ack_d;

  wcb_netlist u_netlist (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n_d),
    .cfg_rst_n     (cfg_rst_n_d),
    .scan_en       (scan_en_d),
    .scan_mode     (scan_mode_d),
    .scan_in       (scan_in_d),
    .scan_out      (scan_out_d),
    .tl_valid      (tl_valid_d),
    .tl_ready      (tl_ready_d),
    .tl_hdr        (tl_hdr_d),
    .tl_data       (tl_data_d),
    .tl_be         (tl_be_d),
    .tl_sop        (tl_sop_d),
    .tl_eop        (tl_eop_d),
    .tl_ph_credit  (tl_ph_credit_d),
    .tl_pd_credit  (tl_pd_credit_d),
    .tl_flush_done (tl_flush_done_d),
    .axi_awvalid   (axi_awvalid_d),
    .axi_awready   (axi_awready_d),
    .axi_awid      (axi_awid_d),
    .axi_awaddr    (axi_awaddr_d),
    .axi_awlen     (axi_awlen_d),
    .axi_awsize    (axi_awsize_d),
    .axi_awburst   (axi_awburst_d),
    .axi_awlock    (axi_awlock_d),
    .axi_awcache   (axi_awcache_d),
    .axi_awprot    (axi_awprot_d),
    .axi_awqos     (axi_awqos_d),
    .axi_wvalid    (axi_wvalid_d),
    .axi_wready    (axi_wready_d),
    .axi_wdata     (axi_wdata_d),
    .axi_wstrb     (axi_wstrb_d),
    .axi_wlast     (axi_wlast_d),
    .axi_bvalid    (axi_bvalid_d),
    .axi_bready    (axi_bready_d),
    .axi_bid       (axi_bid_d),
    .axi_bresp     (axi_bresp_d),
    .csr_req       (csr_req_d),
    .csr_we        (csr_we_d),
    .csr_addr      (csr_addr_d),
    .csr_wdata     (csr_wdata_d),
    .csr_rdata     (csr_rdata_d),
    .csr_ack       (csr_ack_d)
  );

endmodule
