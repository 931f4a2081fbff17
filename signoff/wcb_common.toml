# ==============================================================================
# wcb_common.toml  Sign-off settings shared by every revision of wcb
# ==============================================================================

# A flat block of 60,000 cells with 13 macros: every tool gets three times its
# default time-out.
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wcb_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/wcb_scan.sdc"]

# ------------------------------------------------------------------------------
# Register file macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-flop wcb_rst_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["scan"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives reset on the shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.config_req_q", "u_csr.status_ack_q"]
reason = "handshake request and acknowledge from cfg_clk, each through a two-flop wcb_sync in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.config_ack_core_q", "u_csr.reload_q", "u_csr.status_req_core_q"]
reason = "handshake acknowledge, reload request and status request from core_clk, each through a two-flop wcb_sync on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.config_bundle_q", "u_csr.status_bundle_core_q"]
reason = "each bundle is held from its request until the acknowledge returns, and loaded only on the synchronized request"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched in placement order"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
  "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_wlast",
]
reason = "every write is one line-aligned 64-byte INCR beat, normal, non-secure, bufferable and modifiable"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "all writes carry one AXI ID, so the response ID holds nothing to check"

[[allow]]
what   = "unread_input"
names  = [
  "tl_hdr[10]", "tl_hdr[11]", "tl_hdr[12]", "tl_hdr[14]", "tl_hdr[15]", "tl_hdr[16]", "tl_hdr[17]", "tl_hdr[18]",
  "tl_hdr[19]", "tl_hdr[20]", "tl_hdr[21]", "tl_hdr[22]", "tl_hdr[23]", "tl_hdr[24]", "tl_hdr[25]", "tl_hdr[26]",
  "tl_hdr[27]", "tl_hdr[28]", "tl_hdr[32]", "tl_hdr[33]", "tl_hdr[34]", "tl_hdr[35]", "tl_hdr[36]", "tl_hdr[37]",
  "tl_hdr[38]", "tl_hdr[39]", "tl_hdr[40]", "tl_hdr[41]", "tl_hdr[42]", "tl_hdr[43]", "tl_hdr[44]", "tl_hdr[45]",
  "tl_hdr[46]", "tl_hdr[47]", "tl_hdr[48]", "tl_hdr[49]", "tl_hdr[50]", "tl_hdr[51]", "tl_hdr[52]", "tl_hdr[53]",
  "tl_hdr[54]", "tl_hdr[55]", "tl_hdr[56]", "tl_hdr[57]", "tl_hdr[58]", "tl_hdr[59]", "tl_hdr[60]", "tl_hdr[61]",
  "tl_hdr[62]", "tl_hdr[63]", "tl_hdr[96]", "tl_hdr[97]", "tl_hdr[98]", "tl_hdr[99]", "tl_hdr[100]", "tl_hdr[101]",
]
reason = "header fields that posted-write combining does not use: type, traffic class, hints, requester ID, tag, DW byte enables and the address below the line"

[[allow]]
what   = "unread_input"
names  = [
  "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
  "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
  "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "CTRL and TIMEOUT take bits 7 to 0 of a write, and every other register is read-only"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
