// ============================================================================
// power_shim.sv  Netlist under the bench, ports wired straight through
// ============================================================================

`timescale 1ns/1ps

// No port takes a delay here. The bench drives its inputs 100 ps after the
// edge and samples its outputs through 50 ps of its own, and it checks the
// outputs 60 ps after it asserts a reset. Any delay on the resets or the
// outputs moves the netlist's response past that check.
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

  wcb_netlist u_netlist (.*);

endmodule
