// ============================================================================
// wcb_tb.sv  Self-checking testbench of the write combining buffer
// ============================================================================

module wcb_tb;

  import wcb_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real period_ns     = 1.0;
  real cfg_period_ns = 10.0;

  logic core_clk   = 0;
  logic cfg_clk    = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n  = 1;

  logic         tl_valid;
  logic         tl_ready;
  logic [127:0] tl_hdr;
  logic [511:0] tl_data;
  logic [63:0]  tl_be;
  logic         tl_sop;
  logic         tl_eop;
  logic         tl_ph_credit;
  logic [8:0]   tl_pd_credit;
  logic         tl_flush_done;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [43:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic        csr_req;
  logic        csr_we;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_ack;

  logic [15:0]  scan_out;

  // ==========================================================================
  // Port timing
  // ==========================================================================

  // The flops of a netlist see each clock edge some delta cycles after the
  // bench does, behind clock gates and buffers. Inputs therefore reach the
  // block 100 ps after the edge that launched them, and outputs reach the
  // bench 50 ps late, so that every edge samples the values that stood just
  // before it. The resets are driven 100 ps after an edge by the bench itself.
  localparam realtime DRIVE_NS  = 0.1;
  localparam realtime SAMPLE_NS = 0.05;

  // inputs
  wire          tl_valid_port;
  wire [127:0]  tl_hdr_port;
  wire [511:0]  tl_data_port;
  wire [63:0]   tl_be_port;
  wire          tl_sop_port;
  wire          tl_eop_port;
  wire          axi_awready_port;
  wire          axi_wready_port;
  wire          axi_bvalid_port;
  wire [3:0]    axi_bid_port;
  wire [1:0]    axi_bresp_port;
  wire          csr_req_port;
  wire          csr_we_port;
  wire [5:0]    csr_addr_port;
  wire [31:0]   csr_wdata_port;

  assign #(DRIVE_NS) tl_valid_port    = tl_valid;
  assign #(DRIVE_NS) tl_hdr_port      = tl_hdr;
  assign #(DRIVE_NS) tl_data_port     = tl_data;
  assign #(DRIVE_NS) tl_be_port       = tl_be;
  assign #(DRIVE_NS) tl_sop_port      = tl_sop;
  assign #(DRIVE_NS) tl_eop_port      = tl_eop;
  assign #(DRIVE_NS) axi_awready_port = axi_awready;
  assign #(DRIVE_NS) axi_wready_port  = axi_wready;
  assign #(DRIVE_NS) axi_bvalid_port  = axi_bvalid;
  assign #(DRIVE_NS) axi_bid_port     = axi_bid;
  assign #(DRIVE_NS) axi_bresp_port   = axi_bresp;
  assign #(DRIVE_NS) csr_req_port     = csr_req;
  assign #(DRIVE_NS) csr_we_port      = csr_we;
  assign #(DRIVE_NS) csr_addr_port    = csr_addr;
  assign #(DRIVE_NS) csr_wdata_port   = csr_wdata;

  // outputs
  wire          tl_ready_port;
  wire          tl_ph_credit_port;
  wire [8:0]    tl_pd_credit_port;
  wire          tl_flush_done_port;
  wire          axi_awvalid_port;
  wire [3:0]    axi_awid_port;
  wire [43:0]   axi_awaddr_port;
  wire [7:0]    axi_awlen_port;
  wire [2:0]    axi_awsize_port;
  wire [1:0]    axi_awburst_port;
  wire          axi_awlock_port;
  wire [3:0]    axi_awcache_port;
  wire [2:0]    axi_awprot_port;
  wire [3:0]    axi_awqos_port;
  wire          axi_wvalid_port;
  wire [511:0]  axi_wdata_port;
  wire [63:0]   axi_wstrb_port;
  wire          axi_wlast_port;
  wire          axi_bready_port;
  wire [31:0]   csr_rdata_port;
  wire          csr_ack_port;

  assign #(SAMPLE_NS) tl_ready      = tl_ready_port;
  assign #(SAMPLE_NS) tl_ph_credit  = tl_ph_credit_port;
  assign #(SAMPLE_NS) tl_pd_credit  = tl_pd_credit_port;
  assign #(SAMPLE_NS) tl_flush_done = tl_flush_done_port;
  assign #(SAMPLE_NS) axi_awvalid   = axi_awvalid_port;
  assign #(SAMPLE_NS) axi_awid      = axi_awid_port;
  assign #(SAMPLE_NS) axi_awaddr    = axi_awaddr_port;
  assign #(SAMPLE_NS) axi_awlen     = axi_awlen_port;
  assign #(SAMPLE_NS) axi_awsize    = axi_awsize_port;
  assign #(SAMPLE_NS) axi_awburst   = axi_awburst_port;
  assign #(SAMPLE_NS) axi_awlock    = axi_awlock_port;
  assign #(SAMPLE_NS) axi_awcache   = axi_awcache_port;
  assign #(SAMPLE_NS) axi_awprot    = axi_awprot_port;
  assign #(SAMPLE_NS) axi_awqos     = axi_awqos_port;
  assign #(SAMPLE_NS) axi_wvalid    = axi_wvalid_port;
  assign #(SAMPLE_NS) axi_wdata     = axi_wdata_port;
  assign #(SAMPLE_NS) axi_wstrb     = axi_wstrb_port;
  assign #(SAMPLE_NS) axi_wlast     = axi_wlast_port;
  assign #(SAMPLE_NS) axi_bready    = axi_bready_port;
  assign #(SAMPLE_NS) csr_rdata     = csr_rdata_port;
  assign #(SAMPLE_NS) csr_ack       = csr_ack_port;

  wcb dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .tl_valid      (tl_valid_port),
    .tl_ready      (tl_ready_port),
    .tl_hdr        (tl_hdr_port),
    .tl_data       (tl_data_port),
    .tl_be         (tl_be_port),
    .tl_sop        (tl_sop_port),
    .tl_eop        (tl_eop_port),
    .tl_ph_credit  (tl_ph_credit_port),
    .tl_pd_credit  (tl_pd_credit_port),
    .tl_flush_done (tl_flush_done_port),
    .axi_awvalid   (axi_awvalid_port),
    .axi_awready   (axi_awready_port),
    .axi_awid      (axi_awid_port),
    .axi_awaddr    (axi_awaddr_port),
    .axi_awlen     (axi_awlen_port),
    .axi_awsize    (axi_awsize_port),
    .axi_awburst   (axi_awburst_port),
    .axi_awlock    (axi_awlock_port),
    .axi_awcache   (axi_awcache_port),
    .axi_awprot    (axi_awprot_port),
    .axi_awqos     (axi_awqos_port),
    .axi_wvalid    (axi_wvalid_port),
    .axi_wready    (axi_wready_port),
    .axi_wdata     (axi_wdata_port),
    .axi_wstrb     (axi_wstrb_port),
    .axi_wlast     (axi_wlast_port),
    .axi_bvalid    (axi_bvalid_port),
    .axi_bready    (axi_bready_port),
    .axi_bid       (axi_bid_port),
    .axi_bresp     (axi_bresp_port),
    .csr_req       (csr_req_port),
    .csr_we        (csr_we_port),
    .csr_addr      (csr_addr_port),
    .csr_wdata     (csr_wdata_port),
    .csr_rdata     (csr_rdata_port),
    .csr_ack       (csr_ack_port)
  );

  wcb_tl_source u_tl (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .tl_valid (tl_valid),
    .tl_ready (tl_ready),
    .tl_hdr   (tl_hdr),
    .tl_data  (tl_data),
    .tl_be    (tl_be),
    .tl_sop   (tl_sop),
    .tl_eop   (tl_eop)
  );

  wcb_axi_slave u_axi (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  wcb_csr_host u_csr (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .csr_ack   (csr_ack)
  );

  // The cfg clock starts at an odd phase so that its edges fall between core
  // edges, and a run can make it drift against core_clk within 1%.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    #0.37;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [5:0]  REG_CTRL         = 6'h00;
  localparam bit [5:0]  REG_TIMEOUT      = 6'h01;
  localparam bit [5:0]  REG_STATUS       = 6'h02;
  localparam bit [5:0]  REG_DROPPED      = 6'h03;
  localparam bit [5:0]  REG_BRESP_ERRORS = 6'h04;
  localparam bit [5:0]  REG_LINES        = 6'h05;
  localparam bit [5:0]  REG_ID           = 6'h06;

  localparam bit [31:0] CTRL_DEFAULT     = 32'h0000_0003;
  localparam bit [31:0] TIMEOUT_DEFAULT  = 32'h0000_0020;
  localparam bit [31:0] ID_VALUE         = 32'h5743_4201;

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  int tb_errors      = 0;
  int max_errors     = 1;
  bit failing        = 0;
  int passed[string];

  function void fail(string name, string message);
    tb_errors++;
    $display("[%0t] ERROR %s: %s", $realtime, name, message);
  endfunction

  function void pass(string name);
    if (passed.exists(name))
      passed[name]++;
    else
      passed[name] = 1;
  endfunction

  function void check(bit condition, string name, string message);
    if (condition)
      pass(name);
    else
      fail(name, message);
  endfunction

  function int total_errors();
    return tb_errors + model.errors + u_csr.errors;
  endfunction

  // ==========================================================================
  // Configuration known to the bench
  // ==========================================================================

  bit [31:0] reg_ctrl             = CTRL_DEFAULT;
  bit [31:0] reg_timeout          = TIMEOUT_DEFAULT;
  bit        csr_write_open       = 0;
  bit        cfg_reset_open       = 0;
  bit        core_reload_open     = 0;
  int        cfg_reset_generation = 0;
  real       cfg_reset_time       = 0.0;

  // The model checks timeouts, combining and the AXI ID only while the value
  // in force is certain: no write in flight, no reset being recovered.
  function void config_update();
    if (csr_write_open || cfg_reset_open || core_reload_open)
      return;
    model.config_settle(model.config_seq, int'(reg_timeout[7:0]), reg_ctrl[1], int'(reg_ctrl[7:4]));
  endfunction

  function void config_unsettle();
    void'(model.config_change());
  endfunction

  // ==========================================================================
  // Port monitor and checks
  // ==========================================================================

  typedef struct {
    bit [43:0] addr;
    bit [3:0]  id;
    longint    cycle;
    longint    valid_cycle;
  } aw_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strb;
    longint     valid_cycle;
  } w_t;

  longint cyc       = 0;
  bit     started   = 0;
  int     reset_age = 0;
  aw_t    aw_fifo[$];
  w_t     w_fifo[$];

  // counts since the last core reset, for the status registers
  int aw_since_reset           = 0;
  int b_since_reset            = 0;
  int dropped_since_reset      = 0;
  int bresp_errors_since_reset = 0;

  // totals
  int     aw_total              = 0;
  int     pairs_total           = 0;
  int     beats_total           = 0;
  int     flush_done_total      = 0;
  int     dropped_total         = 0;
  longint last_accept_cycle     = 0;
  longint last_pair_valid_cycle = 0;
  longint pair_valid_cycles[$];
  bit     last_pair_split       = 0;
  longint last_progress_cycle   = 0;
  longint last_b_cycle          = 0;
  longint last_flush_done_cycle = 0;
  int     max_outstanding       = 0;
  int     stall_limit           = 3000;

  // ingress decode
  bit [127:0] tlp_hdr     = '0;
  int         tlp_beat    = 0;
  int         credit_due  = -1;
  int         credit_next = -1;
  bit         flush_due   = 0;
  bit         flush_next  = 0;

  // AXI handshake state
  bit         aw_waiting     = 0;
  bit         w_waiting      = 0;
  bit [43:0]  aw_held_addr   = '0;
  bit [3:0]   aw_held_id     = '0;
  bit [511:0] w_held_data    = '0;
  bit [63:0]  w_held_strb    = '0;
  longint     aw_valid_since = -1;
  longint     w_valid_since  = -1;
  int         last_aw_id     = -1;
  longint     ready_wait     = 0;
  bit         enable_off     = 0;

  function automatic bit [63:0] tlp_address(bit [127:0] hdr);
    return {hdr[95:64], hdr[127:98], 2'b00};
  endfunction

  function automatic int tlp_credits(bit [127:0] hdr);
    int length = (hdr[9:0] == 0) ? 1024 : int'(hdr[9:0]);
    return (length + 3) / 4;
  endfunction

  // Core reset: the NoC port and the controller interface are reset with the
  // block, so whatever has not completed on AXI is lost.
  always @(negedge core_rst_n) begin
    model.reset_core();
    aw_fifo.delete();
    w_fifo.delete();
    aw_waiting               = 0;
    w_waiting                = 0;
    aw_valid_since           = -1;
    w_valid_since            = -1;
    credit_due               = -1;
    credit_next              = -1;
    last_aw_id               = -1;
    aw_since_reset           = 0;
    b_since_reset            = 0;
    dropped_since_reset      = 0;
    bresp_errors_since_reset = 0;
    core_reload_open         = 1;
    config_unsettle();
    if (started) begin
      #(SAMPLE_NS + 0.01);
      check(!tl_ready,    "dr7_tl_ready_in_reset", "tl_ready high just after core_rst_n fell");
      check(!axi_awvalid, "dr7_awvalid_in_reset",  "axi_awvalid high just after core_rst_n fell");
      check(!axi_wvalid,  "dr7_wvalid_in_reset",   "axi_wvalid high just after core_rst_n fell");
      check(!axi_bready,  "dr7_bready_in_reset",   "axi_bready high just after core_rst_n fell");
    end
  end

  always @(negedge cfg_rst_n) begin
    reg_ctrl       = CTRL_DEFAULT;
    reg_timeout    = TIMEOUT_DEFAULT;
    cfg_reset_time = $realtime;
    cfg_reset_open = 1;
    cfg_reset_generation++;
    config_unsettle();
    if (started) begin
      #(SAMPLE_NS + 0.01);
      check(!csr_ack, "dr7_csr_ack_in_reset", "csr_ack high just after cfg_rst_n fell");
    end
  end

  // The core takes the defaults at once after a cfg reset, well within 50 cfg
  // cycles.
  always @(posedge cfg_rst_n) begin
    int generation;
    generation = cfg_reset_generation;
    repeat (50) @(posedge cfg_clk);
    if (generation == cfg_reset_generation && cfg_rst_n) begin
      cfg_reset_open = 0;
      config_update();
    end
  end

  always @(posedge cfg_clk) begin
    if (started && !cfg_rst_n && csr_ack)
      fail("dr7_csr_ack_in_reset", "csr_ack high while cfg_rst_n is low");
  end

  always @(posedge core_clk) begin
    cyc = cyc + 1;

    if (!core_rst_n) begin
      reset_age = 0;
      if (started) begin
        if (tl_valid && tl_ready)
          fail("dr7_tl_handshake_in_reset", "a beat was taken while core_rst_n is low");
        if (tl_ready || axi_awvalid || axi_wvalid || axi_bready)
          fail("dr7_outputs_in_reset", $sformatf("tl_ready %b awvalid %b wvalid %b bready %b while core_rst_n is low",
               tl_ready, axi_awvalid, axi_wvalid, axi_bready));
        else
          pass("dr7_outputs_in_reset");
      end
      last_progress_cycle = cyc;
    end
    else begin
      reset_age++;

      // ----------------------------------------------------------------------
      // ingress
      // ----------------------------------------------------------------------

      if (started) begin
        bit accepted;
        int due;
        accepted = tl_valid && tl_ready;
        due      = -1;

        // tl_ready returns after a core reset once the configuration has landed
        if (core_reload_open) begin
          if (tl_ready) begin
            core_reload_open = 0;
            config_update();
          end
          else if (cfg_rst_n && reg_ctrl[0]) begin
            ready_wait++;
            if (ready_wait > 400)
              fail("reset_tl_ready_return", $sformatf("tl_ready still low %0d cycles after core reset", ready_wait));
          end
        end
        else
          ready_wait = 0;

        if (accepted) begin
          bit [63:0] address;
          if (tl_sop) begin
            tlp_hdr  = tl_hdr;
            tlp_beat = 0;
          end
          else
            tlp_beat++;
          address = tlp_address(tlp_hdr);
          beats_total++;
          last_accept_cycle   = cyc;
          last_progress_cycle = cyc;
          if (tlp_hdr[31:29] == 3'b001)
            model.accept_flush(cyc);
          else if (address[63:44] != 0) begin
            if (tl_eop) begin
              dropped_since_reset++;
              dropped_total++;
            end
          end
          else begin
            bit [63:0] line;
            line = address[63:6] + 64'(tlp_beat);
            model.accept_write(line[37:0], tl_data, tl_be, !tlp_hdr[13], cyc);
          end
          if (tl_eop && tlp_hdr[31:29] != 3'b001)
            due = tlp_credits(tlp_hdr);
        end

        // credits rise at the edge one cycle after the accepting edge
        if (reset_age > 2) begin
          if (credit_due >= 0) begin
            if (!tl_ph_credit || int'(tl_pd_credit) != credit_due)
              fail("dr9_credit_return", $sformatf("expected tl_ph_credit 1 and tl_pd_credit %0d, seen %b and %0d",
                   credit_due, tl_ph_credit, tl_pd_credit));
            else begin
              pass("dr9_credit_return");
              if (credit_due == 256)
                pass("dr9_4kb_tlp_credit");
            end
          end
          else if (tl_ph_credit || tl_pd_credit != 0)
            fail("dr9_credit_spurious", $sformatf("tl_ph_credit %b tl_pd_credit %0d with no write TLP ended the cycle before",
                 tl_ph_credit, tl_pd_credit));
          else if (flush_due)
            pass("dr9_flush_no_credit");
        end
        credit_due  = credit_next;
        credit_next = due;
        flush_due   = flush_next;
        flush_next  = accepted && tlp_hdr[31:29] == 3'b001;

        // ENABLE 0 holds tl_ready low
        if (enable_off && model.config_known && tl_ready)
          fail("ctrl_enable_off", "tl_ready high while CTRL.ENABLE is 0");
      end

      // ----------------------------------------------------------------------
      // flush completion, ahead of this edge's AXI events
      // ----------------------------------------------------------------------

      if (started && tl_flush_done) begin
        last_flush_done_cycle = cyc;
        model.flush_done(cyc);
        flush_done_total++;
        last_progress_cycle = cyc;
      end

      // ----------------------------------------------------------------------
      // AXI
      // ----------------------------------------------------------------------

      if (started) begin
        if (axi_awvalid && aw_valid_since < 0)
          aw_valid_since = cyc;
        if (axi_wvalid && w_valid_since < 0)
          w_valid_since = cyc;

        // held transfers do not change
        if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_held_addr || axi_awid != aw_held_id))
          fail("axi_aw_stable", $sformatf("AW changed before its handshake: valid %b addr %h id %h, held addr %h id %h",
               axi_awvalid, axi_awaddr, axi_awid, aw_held_addr, aw_held_id));
        if (w_waiting && (!axi_wvalid || axi_wdata != w_held_data || axi_wstrb != w_held_strb))
          fail("axi_w_stable", "W changed before its handshake");

        // a new AXI ID waits for every earlier B
        if (axi_awvalid && last_aw_id >= 0 && int'(axi_awid) != last_aw_id) begin
          if (aw_since_reset != b_since_reset)
            fail("case1_id_change_waits_for_b", $sformatf("AW with ID %0h while %0d writes with ID %0h await B",
                 axi_awid, aw_since_reset - b_since_reset, last_aw_id));
          else
            pass("case1_id_change_waits_for_b");
        end

        if (axi_awvalid && axi_awready) begin
          aw_t a;
          a.addr        = axi_awaddr;
          a.id          = axi_awid;
          a.cycle       = cyc;
          a.valid_cycle = aw_valid_since;
          aw_fifo.push_back(a);
          aw_valid_since = -1;
          last_aw_id = int'(axi_awid);
          aw_total++;
          aw_since_reset++;
          last_progress_cycle = cyc;
          if (axi_awaddr[5:0] != 0 || axi_awlen != 0 || axi_awsize != 3'd6 || axi_awburst != 2'b01 ||
              axi_awlock != 0 || axi_awcache != 4'b0011 || axi_awprot != 0 || axi_awqos != 0)
            fail("axi_aw_fields", $sformatf("AW addr %h len %0d size %0d burst %0d lock %0d cache %b prot %0d qos %0d",
                 axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos));
        end
        if (axi_wvalid && axi_wready) begin
          w_t w;
          w.data        = axi_wdata;
          w.strb        = axi_wstrb;
          w.valid_cycle = w_valid_since;
          w_fifo.push_back(w);
          w_valid_since = -1;
          last_progress_cycle = cyc;
          if (!axi_wlast)
            fail("axi_w_fields", "W without wlast");
        end

        aw_waiting   = axi_awvalid && !axi_awready;
        aw_held_addr = axi_awaddr;
        aw_held_id   = axi_awid;
        w_waiting    = axi_wvalid && !axi_wready;
        w_held_data  = axi_wdata;
        w_held_strb  = axi_wstrb;

        while (aw_fifo.size() != 0 && w_fifo.size() != 0) begin
          aw_t a;
          w_t  w;
          a = aw_fifo.pop_front();
          w = w_fifo.pop_front();
          last_pair_valid_cycle = (a.valid_cycle > w.valid_cycle) ? a.valid_cycle : w.valid_cycle;
          last_pair_split       = a.valid_cycle != w.valid_cycle;
          pair_valid_cycles.push_back(last_pair_valid_cycle);
          model.axi_write(a.addr[43:6], w.data, w.strb, int'(a.id), a.cycle, cyc);
          pairs_total++;
        end

        if (aw_since_reset - b_since_reset > 255)
          fail("axi_outstanding_limit", $sformatf("%0d writes await B", aw_since_reset - b_since_reset));
        if (aw_since_reset - b_since_reset > max_outstanding)
          max_outstanding = aw_since_reset - b_since_reset;

        if (axi_bvalid && axi_bready) begin
          last_b_cycle = cyc;
          model.b_response(cyc);
          b_since_reset++;
          last_progress_cycle = cyc;
          if (axi_bresp != 0)
            bresp_errors_since_reset++;
        end

        if (reset_age > 4 && !axi_bready)
          fail("axi_bready_high", "axi_bready low outside reset");
      end

      // ----------------------------------------------------------------------
      // progress
      // ----------------------------------------------------------------------

      if (!u_tl.busy() && model.quiet())
        last_progress_cycle = cyc;
      else if (cyc - last_progress_cycle > stall_limit)
        fail("watchdog_progress", $sformatf("no handshake for %0d cycles, %0d beats queued, %0d writes, %0d flushes, %0d B waiting, oldest %s",
             stall_limit, u_tl.waiting(), model.writes_waiting(), model.flushes.size(),
             model.pairs.size() - model.b_count, model.oldest_waiting()));
    end

    if (!failing && total_errors() >= max_errors) begin
      failing = 1;
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  bit noisy_header = 0;

  function automatic bit [127:0] make_header(bit [2:0] fmt, bit relaxed, bit [63:0] address, int length);
    bit [127:0] h = '0;
    if (noisy_header) begin
      h        = {$urandom, $urandom, $urandom, $urandom};
      h[97:96] = 2'b00;
    end
    h[31:29]  = fmt;
    h[28:24]  = 5'b00000;
    h[13]     = relaxed;
    h[9:0]    = 10'(length);
    h[95:64]  = address[63:32];
    h[127:98] = address[31:2];
    return h;
  endfunction

  // one write TLP over bytes [address, address + 4 * length), length in DW
  function automatic void send_write(bit [63:0] address, int length, bit strict, bit random_bytes = 0);
    bit [63:0]  first_byte = {address[63:2], 2'b00};
    bit [63:0]  end_byte   = first_byte + 64'(4 * length);
    bit [63:0]  first_line = first_byte >> 6;
    bit [63:0]  last_line  = (end_byte - 1) >> 6;
    int         beats      = int'(last_line - first_line) + 1;
    bit [127:0] hdr        = make_header(3'b011, !strict, first_byte, length);
    for (int i = 0; i < beats; i++) begin
      bit [63:0] line = first_line + 64'(i);
      bit [63:0] be   = '1;
      if (i == 0)
        be = be << first_byte[5:0];
      if (i == beats - 1 && end_byte[5:0] != 0)
        be = be & ((64'b1 << end_byte[5:0]) - 1);
      if (random_bytes) begin
        bit [63:0] keep = be & {$urandom, $urandom};
        if (keep != 0)
          be = keep;
      end
      u_tl.push(hdr, model.next_data(line[37:0], be), be, i == 0, i == beats - 1);
    end
  endfunction

  // one single-beat write with any byte pattern
  function automatic void send_line(line_t line, bit [63:0] be, bit strict);
    int first  = 0;
    int last   = 0;
    int length;
    bit found  = 0;
    for (int k = 0; k < 64; k++)
      if (be[k]) begin
        if (!found)
          first = k;
        found = 1;
        last = k;
      end
    length = found ? (last / 4 - first / 4 + 1) : 1;
    u_tl.push(make_header(3'b011, !strict, {26'b0, line, 6'b0} + 64'(4 * (first / 4)), length),
              model.next_data(line, be), be, 1, 1);
  endfunction

  function automatic void send_flush();
    bit [63:0] address = {$urandom, $urandom, 2'b00};
    u_tl.push(make_header(3'b001, 0, address, 1), {16{$urandom}}, '0, 1, 1);
  endfunction

  // a write above the 44-bit address space, dropped whole
  function automatic void send_dropped(int beats, bit strict);
    bit [63:0]  address = {$urandom, $urandom, 2'b00};
    bit [127:0] hdr;
    if (address[63:44] == 0)
      address[63] = 1;
    address[5:0] = 0;
    hdr = make_header(3'b011, !strict, address, 16 * beats);
    for (int i = 0; i < beats; i++)
      u_tl.push(hdr, {16{$urandom}}, '1, i == 0, i == beats - 1);
  endfunction

  function automatic bit [63:0] random_be();
    bit [63:0] be = '0;
    case ($urandom_range(5))
      0: be = '1;
      1: for (int n = $urandom_range(8, 1); n > 0; n--) be[$urandom_range(63)] = 1;
      2: begin
        int first = $urandom_range(63);
        int last  = $urandom_range(63, first);
        for (int k = first; k <= last; k++) be[k] = 1;
      end
      default: be = {$urandom, $urandom};
    endcase
    if (be == 0)
      be[$urandom_range(63)] = 1;
    return be;
  endfunction

  function automatic bit [63:0] partial_be();
    bit [63:0] be;
    do be = random_be(); while (be == '1);
    return be;
  endfunction

  function automatic line_t random_line();
    return {$urandom, $urandom} % (64'd1 << 38);
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  task automatic wait_sent();
    @(negedge core_clk);
    while (u_tl.busy())
      @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    longint start = cyc;
    while (u_tl.busy() || !model.quiet()) begin
      @(negedge core_clk);
      if (cyc - start > 200000) begin
        fail("wait_quiet", "block did not drain");
        break;
      end
    end
    cycles(4);
  endtask

  task automatic wait_ready();
    int n = 0;
    while (!tl_ready) begin
      @(negedge core_clk);
      n++;
      if (n > 2000) begin
        fail("reset_tl_ready_return", "tl_ready did not rise after reset");
        break;
      end
    end
  endtask

  task automatic reg_read(bit [5:0] addr, output bit [31:0] value, output bit ok);
    int n;
    u_csr.access(0, addr, '0, value, ok, n);
  endtask

  // n is the acknowledge delay in cfg cycles
  task automatic reg_write_timed(bit [5:0] addr, bit [31:0] value, output bit ok, output int n);
    bit [31:0] unused;
    bit        config_reg = (addr == REG_CTRL || addr == REG_TIMEOUT);
    if (config_reg) begin
      csr_write_open = 1;
      config_unsettle();
    end
    u_csr.access(1, addr, value, unused, ok, n);
    // a cfg reset after the acknowledge has already put back the default
    if (ok && u_csr.ack_time > cfg_reset_time) begin
      if (addr == REG_CTRL)
        reg_ctrl = value & 32'h0000_00f3;
      if (addr == REG_TIMEOUT)
        reg_timeout = value & 32'h0000_00ff;
    end
    if (config_reg) begin
      csr_write_open = 0;
      enable_off = !reg_ctrl[0];
      config_update();
    end
  endtask

  task automatic reg_write(bit [5:0] addr, bit [31:0] value, output bit ok);
    int n;
    reg_write_timed(addr, value, ok, n);
  endtask

  task automatic set_reg(bit [5:0] addr, bit [31:0] value);
    bit ok;
    reg_write(addr, value, ok);
    check(ok, "csr_write_ack", $sformatf("write of 0x%02h cut short", addr));
  endtask

  task automatic expect_reg(bit [5:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    bit        ok;
    reg_read(addr, value, ok);
    check(ok && (value & mask) == (expected & mask), name,
          $sformatf("register 0x%02h reads %08h, expected %08h under mask %08h", addr, value, expected, mask));
  endtask

  task automatic set_config(bit [31:0] ctrl, bit [31:0] timeout);
    if (ctrl != reg_ctrl)
      set_reg(REG_CTRL, ctrl);
    if (timeout != reg_timeout)
      set_reg(REG_TIMEOUT, timeout);
  endtask

  task automatic axi_mode(int aw_percent, int w_percent, int delay_min, int delay_max);
    u_axi.aw_ready_percent = aw_percent;
    u_axi.w_ready_percent  = w_percent;
    u_axi.b_delay_min      = delay_min;
    u_axi.b_delay_max      = delay_max;
  endtask

  // both domains from reset, then wait for the block to take beats
  task automatic power_on();
    core_rst_n = 1;
    cfg_rst_n  = 1;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #(DRIVE_NS) core_rst_n = 0;
        repeat (120) @(posedge core_clk);
        #(DRIVE_NS) core_rst_n = 1;
      end
      begin
        @(posedge cfg_clk);
        #(DRIVE_NS) cfg_rst_n = 0;
        repeat (9) @(posedge cfg_clk);
        #(DRIVE_NS) cfg_rst_n = 1;
      end
    join
    @(negedge core_clk);
    started = 1;
    u_csr.armed = 1;
    wait_ready();
  endtask

  // a reset change, launched by the first edge of its own clock after a delay
  task automatic core_reset_after(real delay_ns, bit value);
    #(delay_ns);
    @(posedge core_clk);
    #(DRIVE_NS) core_rst_n = value;
  endtask

  task automatic cfg_reset_after(real delay_ns, bit value);
    #(delay_ns);
    @(posedge cfg_clk);
    #(DRIVE_NS) cfg_rst_n = value;
  endtask

  // A reset pulse of one or both domains from a random point inside a cycle.
  // Each domain's pulse has its own start offset and length, and each change
  // waits for the next rising edge of that domain's clock.
  task automatic pulse_resets(bit core, bit cfg, real core_ns = 40.0, real cfg_ns = 40.0,
                              real cfg_offset_ns = 0.0);
    real phase = 0.05 + 0.4 * ($urandom_range(1000) / 1000.0);
    if ($urandom_range(1))
      phase = phase + 0.5;
    #(phase * period_ns);
    fork
      if (core) begin
        fork
          core_reset_after(0.0, 0);
          core_reset_after(core_ns, 1);
        join
      end
      if (cfg) begin
        fork
          cfg_reset_after(cfg_offset_ns, 0);
          cfg_reset_after(cfg_offset_ns + cfg_ns, 1);
        join
      end
    join
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  line_t pool[$];
  int    flush_percent  = 5;
  int    strict_percent = 20;
  int    drop_percent   = 0;
  int    long_percent   = 10;

  function automatic void make_pool(int size, bit near);
    line_t base = random_line();
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(near ? base + line_t'($urandom_range(4 * size)) : random_line());
  endfunction

  // one random TLP: single lines from the pool, multi-beat unaligned runs,
  // page-sized 4 KB writes, flushes and the odd dropped write
  function automatic void random_tlp();
    int choice = $urandom_range(99);
    bit strict = ($urandom_range(99) < strict_percent);
    if (choice < flush_percent)
      send_flush();
    else if (choice < flush_percent + drop_percent)
      send_dropped($urandom_range(3, 1), strict);
    else if (choice < flush_percent + drop_percent + long_percent) begin
      line_t     line    = pool[$urandom_range(pool.size() - 1)];
      bit [63:0] address = {26'b0, line, 6'b0};
      int        length;
      if ($urandom_range(9) == 0) begin
        address[11:0] = 0;
        if (address[43:12] == '1)
          address[43:12] = 0;
        length = 1024;
      end
      else begin
        address = address + 64'(4 * $urandom_range(15));
        length  = $urandom_range(200, 1);
        if (address[43:6] + 64'((length * 4 + 63) / 64 + 1) >= (64'd1 << 38))
          address = 64'h100;
      end
      send_write(address, length, strict, $urandom_range(3) == 0);
    end
    else
      send_line(pool[$urandom_range(pool.size() - 1)], random_be(), strict);
  endfunction

  bit traffic_on    = 0;
  int traffic_depth = 8;

  task automatic traffic_feeder();
    forever begin
      @(negedge core_clk);
      if (traffic_on && core_rst_n && u_tl.waiting() < traffic_depth)
        random_tlp();
    end
  endtask

  task automatic random_axi();
    axi_mode($urandom_range(100, 40), $urandom_range(100, 40), $urandom_range(4), $urandom_range(60, 4));
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================

  bit [63:0] workload_address = 64'h0000_0400_0000;
  bit        workload_stop    = 0;

  task automatic test_workload();
    int  beats_start;
    int  beats_end;
    int  lines_start;
    int  lines_end;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    real ingress;
    real drain;
    int  window = 2000;

    axi_mode(100, 100, 4, 4);
    u_tl.quiet = 1;
    u_tl.gap_percent = 0;

    fork
      while (!workload_stop) begin
        if (u_tl.waiting() < 32) begin
          send_write(workload_address, 128, 0);
          workload_address = workload_address + 512;
        end
        @(negedge core_clk);
      end
    join_none

    while (u_tl.accepted == 0)
      @(negedge core_clk);
    cycles(300);
    beats_start = u_tl.accepted;
    lines_start = aw_total;
    load_start  = $realtime;
    cycles(window);
    beats_end   = u_tl.accepted;
    lines_end   = aw_total;
    load_end    = $realtime;
    workload_stop = 1;
    wait_quiet();

    ingress = real'(beats_end - beats_start) / window;
    drain   = real'(lines_end - lines_start) / window;
    $display("FIGURE ingress_beats_per_cycle %0.4f", ingress);
    $display("FIGURE drain_lines_per_cycle %0.4f", drain);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    check(ingress >= 0.95, "dr3_ingress_rate", $sformatf("%0.4f beats per cycle", ingress));
    check(drain >= 0.95, "dr3_drain_rate", $sformatf("%0.4f lines per cycle", drain));

    // clocks on, inputs still, nothing to do
    cycles(20);
    idle_start = $realtime;
    cycles(400);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // ==========================================================================
  // Run 2: uncontended latency
  // ==========================================================================

  task automatic measure_latency(string name, ref int worst);
    int     pairs_before = pairs_total;
    int     latency;
    longint accept;
    wait_sent();
    accept = last_accept_cycle;
    while (pairs_total == pairs_before)
      @(negedge core_clk);
    latency = int'(last_pair_valid_cycle - 1 - accept);
    if (latency > worst)
      worst = latency;
    check(latency <= 10, "close_to_axi_limit", $sformatf("%s: %0d cycles from the accepting edge to AW and W valid", name, latency));
    check(!last_pair_split, "axi_aw_w_together", $sformatf("%s: AW and W of an uncontended write raised in different cycles", name));
    wait_quiet();
  endtask

  task automatic test_latency();
    int worst  = 0;
    int second = 0;
    axi_mode(100, 100, 3, 3);
    u_tl.gap_percent = 0;

    for (int i = 0; i < 6; i++) begin
      line_t line = random_line();
      send_line(line, '1, 0);
      measure_latency("relaxed full line", worst);

      send_line(random_line(), '1, 1);
      measure_latency("strict full line", worst);

      send_line(random_line(), partial_be(), 1);
      measure_latency("strict partial line", worst);

      line = random_line();
      send_line(line, partial_be(), 0);
      wait_sent();
      cycles(4);
      send_line(line, '1, 0);
      measure_latency("relaxed full line into an open slot", worst);
    end

    // DR-4: the second of two strict writes does not wait for the first's B
    axi_mode(100, 100, 20, 20);
    for (int i = 0; i < 4; i++) begin
      int     pairs_before = pairs_total;
      longint accept;
      send_line(random_line(), '1, 1);
      send_line(random_line(), '1, 1);
      wait_sent();
      accept = last_accept_cycle;
      while (pairs_total < pairs_before + 2)
        @(negedge core_clk);
      second = int'(last_pair_valid_cycle - 1 - accept);
      check(second <= 10, "dr4_second_strict_latency", $sformatf("second strict write reached AXI after %0d cycles", second));
      wait_quiet();
    end
    $display("second of two strict writes: %0d cycles", second);
    $display("FIGURE close_to_axi_cycles %0d", worst);
  endtask

  // The slot count is a parameter (48 to 64), so tests that fill every slot
  // learn it from STATUS first. Status is sampled by a continuous handshake
  // and is read 15 cfg cycles after the slots have filled.
  int slots = 64;

  task automatic measure_slots();
    bit [31:0] status;
    bit        ok;
    bit [31:0] timeout = reg_timeout;
    line_t     base    = random_line() & ~line_t'(127);
    set_config(reg_ctrl, 255);
    for (int i = 0; i < 72; i++)
      send_line(base + line_t'(i), partial_be(), 0);
    cycles(80);
    cfg_cycles(15);
    reg_read(REG_STATUS, status, ok);
    check(ok && status[1] && !status[0] && status[15:8] >= 48 && status[15:8] <= 64,
          "status_none_free", $sformatf("STATUS %08h with every slot open", status));
    check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
    if (ok && status[15:8] >= 48 && status[15:8] <= 64)
      slots = int'(status[15:8]);
    $display("slots: %0d", slots);
    wait_quiet();
    set_config(reg_ctrl, timeout);
  endtask

  // ==========================================================================
  // Run 3: combining, partial lines and timeouts
  // ==========================================================================

  task automatic random_merges(int beats, int lines, int gap, bit strict_mix);
    make_pool(lines, 1);
    for (int i = 0; i < beats; i++) begin
      line_t line   = pool[$urandom_range(lines - 1)];
      bit    strict = strict_mix && ($urandom_range(19) == 0);
      if ($urandom_range(9) == 0)
        send_write({26'b0, line, 6'b0} + 64'(4 * $urandom_range(15)), $urandom_range(40, 2), strict, $urandom_range(1));
      else
        send_line(line, ($urandom_range(15) == 0) ? '1 : partial_be(), strict);
      while (u_tl.waiting() > 2)
        @(negedge core_clk);
      cycles($urandom_range(gap));
    end
    wait_quiet();
  endtask

  function automatic int pairs_to(line_t line, int from);
    int count = 0;
    for (int i = from; i < model.pairs.size(); i++)
      if (model.pairs[i].line == line)
        count++;
    return count;
  endfunction

  task automatic test_combine();
    line_t line;
    int    from;
    axi_mode(100, 100, 2, 8);
    u_tl.quiet = 0;
    noisy_header = 1;
    model.timing_checks = 1;

    // merges at the default timeout
    random_merges(500, 6, 5, 0);

    // a line written every 20 cycles still drains
    line = random_line();
    from = model.pairs.size();
    for (int i = 0; i < 30; i++) begin
      send_line(line, partial_be(), 0);
      cycles(20);
    end
    check(pairs_to(line, from) >= 12, "case3_rewritten_line_drains",
          $sformatf("line written 30 times in 600 cycles drained %0d times", pairs_to(line, from)));
    wait_quiet();

    // every beat its own slot
    set_config(32'h0000_0001, reg_timeout);
    begin
      int beats_before = model.writes_accepted;
      int pairs_before = model.pairs.size();
      random_merges(150, 4, 2, 0);
      check(model.writes_accepted - beats_before == model.pairs.size() - pairs_before, "combine_off_one_beat_per_write",
            $sformatf("%0d beats drained as %0d writes with COMBINE 0",
            model.writes_accepted - beats_before, model.pairs.size() - pairs_before));
    end
    set_config(CTRL_DEFAULT, reg_timeout);

    // timeouts at the ends of the range, 0 acting as 1
    begin
      int values[5] = '{0, 1, 5, 255, 32};
      foreach (values[i]) begin
        set_config(reg_ctrl, values[i]);
        random_merges(values[i] == 255 ? 120 : 80, 4, values[i] == 255 ? 8 : 3, 1);
      end
    end

    // Lone lines closed by their timers. A line allocated at its S2 edge (three
    // cycles after acceptance) closes TIMEOUT cycles later and reaches AXI three
    // cycles after that, so AW and W rise exactly TIMEOUT + 6 cycles after the
    // accepting edge. A burst takes the free slots lowest first, which times
    // every slot. Random gaps in the burst spread the deadlines of each slot
    // over all values of the cycle counter.
    measure_slots();
    begin
      int values[] = '{0, 1, 2, 5, 8, 11, 13, 16, 19, 24, 31, 32, 40, 47, 56, 63, 64, 70, 77, 90, 100, 111, 127, 128,
                       140, 160, 181, 200, 229, 254, 255};
      foreach (values[r]) begin
        line_t base     = random_line() & ~line_t'(63);
        int    expected = ((values[r] == 0) ? 1 : values[r]) + 6;
        int    from;
        set_config(reg_ctrl, values[r]);
        from = pairs_total;
        for (int i = 0; i < slots; i++) begin
          send_line(base + line_t'(i), partial_be(), 0);
          cycles(($urandom_range(3) == 0) ? $urandom_range(4, 2) : 1);
        end
        wait_quiet();
        check(pairs_total - from == slots, "case3_timer_close_exact",
              $sformatf("%0d lone lines drained as %0d writes with TIMEOUT %0d", slots, pairs_total - from, values[r]));
        for (int k = from; k < pairs_total; k++) begin
          entry_t head    = model.entries[model.pairs[k].first];
          int     latency = int'(pair_valid_cycles[k] - 1 - head.cycle);
          check(model.pairs[k].size == 1 && latency == expected, "case3_timer_close_exact",
                $sformatf("lone line %s reached AXI %0d cycles after its accepting edge, expected %0d with TIMEOUT %0d",
                hex_line(head.line), latency, expected, values[r]));
        end
      end
    end
    set_config(reg_ctrl, TIMEOUT_DEFAULT);

    // a beat with no bytes enabled still takes a slot and drains with no strobes
    send_line(random_line(), '0, 0);
    wait_quiet();
    send_line(random_line(), '0, 1);
    wait_quiet();
    check(model.pairs[model.pairs.size() - 1].size == 1, "be_zero_beat", "empty strict beat not drained alone");

    // DR-1: a full line and then the same line on the next beat
    for (int i = 0; i < 20; i++) begin
      line = random_line();
      if (i % 2 == 0)
        send_line(line, partial_be(), 0);
      send_line(line, '1, i % 4 == 1);
      send_line(line, partial_be(), 0);
      send_line(line, '1, 0);
      send_line(line, partial_be(), i % 3 == 0);
    end
    wait_quiet();
    pass("dr1_full_line_then_same_line");

    // unaligned multi-beat writes over a few lines
    make_pool(4, 1);
    for (int i = 0; i < 80; i++) begin
      send_write({26'b0, pool[$urandom_range(3)], 6'b0} + 64'(4 * $urandom_range(15)), $urandom_range(64, 1), 0);
      while (u_tl.waiting() > 4)
        @(negedge core_clk);
    end
    wait_quiet();
    model.timing_checks = 0;
  endtask

  // ==========================================================================
  // Run 4: fences and flushes
  // ==========================================================================

  task automatic test_fence();
    bit [63:0] address;
    int        pairs_start;
    longint    first_aw;
    longint    last_aw;
    real       rate;

    // DR-1 and DR-4: a stream of strict full lines, slots reused many times
    axi_mode(100, 100, 20, 20);
    u_tl.gap_percent = 0;
    address = {26'b0, random_line(), 6'b0} & 64'h0000_0fff_ffff_f000;
    pairs_start = pairs_total;
    for (int i = 0; i < 32; i++) begin
      send_write(address, 128, 1);
      address = address + 512;
    end
    while (pairs_total < pairs_start + 1)
      @(negedge core_clk);
    first_aw = cyc;
    while (pairs_total < pairs_start + 256)
      @(negedge core_clk);
    last_aw = cyc;
    rate = 255.0 / real'(last_aw - first_aw);
    $display("FIGURE strict_stream_lines_per_cycle %0.3f", rate);
    check(rate >= 0.25, "dr4_strict_stream_rate", $sformatf("strict stream drained %0.3f lines per cycle with B delay 20", rate));
    wait_quiet();

    // DR-9: a 4 KB write returns 256 data credits, a flush none
    axi_mode(100, 100, 2, 6);
    for (int i = 0; i < 3; i++) begin
      send_flush();
      send_write({26'b0, random_line(), 6'b0} & 64'h0000_0fff_ffff_f000, 1024, i == 1);
      send_flush();
    end
    wait_quiet();

    // back-to-back fences of every kind
    for (int i = 0; i < 40; i++) begin
      line_t line = random_line();
      case (i % 5)
        0: begin send_flush(); send_flush(); end
        1: begin send_line(line, '1, 1); send_flush(); end
        2: begin send_flush(); send_line(line, partial_be(), 1); end
        3: begin send_line(line, '1, 1); send_line(line, '1, 1); send_line(line, partial_be(), 0); end
        4: begin send_line(line, partial_be(), 0); send_line(line, '1, 0); send_line(line, partial_be(), 1); end
      endcase
    end
    wait_quiet();
    pass("dr1_back_to_back_fences");

    // DR-2: a flush right behind a write that cannot issue yet
    axi_mode(100, 100, 2, 10);
    for (int i = 0; i < 12; i++) begin
      line_t line = random_line();
      int    done_before;
      if (i % 3 == 2)
        u_axi.w_stall = 1;
      else
        u_axi.aw_stall = 1;
      send_line(line, (i % 2) ? '1 : partial_be(), 0);
      send_flush();
      wait_sent();
      done_before = flush_done_total;
      cycles(60);
      check(flush_done_total == done_before, "dr2_flush_waits_for_b", "tl_flush_done while the write before it is held");
      u_axi.aw_stall = 0;
      u_axi.w_stall  = 0;
      wait_quiet();
      check(last_flush_done_cycle - last_b_cycle <= 4, "dr2_flush_done_after_b",
            $sformatf("tl_flush_done %0d cycles after the last B", last_flush_done_cycle - last_b_cycle));
    end

    // DR-12: a fence that waits for a slot closes every open slot. With
    // TIMEOUT 255 the slots would otherwise stay open for 255 cycles.
    measure_slots();
    set_config(reg_ctrl, 255);
    axi_mode(100, 100, 2, 2);
    for (int round = 0; round < 2; round++) begin
      line_t  base            = random_line() & ~line_t'(255);
      int     accepted_before = u_tl.accepted;
      longint start;
      for (int i = 0; i < slots; i++)
        send_line(base + line_t'(i), partial_be(), 0);
      if (round == 0)
        send_flush();
      else
        send_line(base + 100, partial_be(), 1);
      while (u_tl.accepted == accepted_before)
        @(negedge core_clk);
      start = cyc;
      while (!model.quiet() || u_tl.busy()) begin
        @(negedge core_clk);
        if (cyc - start > 200)
          break;
      end
      check(cyc - start <= 200, "dr12_fence_closes_open_slots",
            $sformatf("fence behind %0d open slots not complete %0d cycles after the first of them, TIMEOUT 255", slots, cyc - start));
      wait_quiet();
    end
    set_config(reg_ctrl, TIMEOUT_DEFAULT);

    // no more than 255 writes await B
    axi_mode(100, 100, 400, 400);
    max_outstanding = 0;
    begin
      bit [63:0] address = {26'b0, random_line(), 6'b0} & 64'h0000_0fff_ffff_f000;
      for (int i = 0; i < 40; i++) begin
        send_write(address, 128, 0);
        address = address + 512;
      end
    end
    wait_quiet();
    check(max_outstanding == 255, "axi_outstanding_limit", $sformatf("at most %0d writes awaited B with 320 issued and B delay 400",
          max_outstanding));

    // random fences under backpressure
    make_pool(24, 1);
    flush_percent  = 12;
    strict_percent = 30;
    long_percent   = 10;
    u_tl.gap_percent = 20;
    for (int i = 0; i < 6; i++) begin
      random_axi();
      repeat (120) begin
        random_tlp();
        while (u_tl.waiting() > 6)
          @(negedge core_clk);
      end
    end
    wait_quiet();
    pass("rule_fence_random");
  endtask

  // ==========================================================================
  // Run 5: hash conflicts, full tables and replay
  // ==========================================================================

  task automatic fill_open_slots(line_t base, int count);
    for (int i = 0; i < count; i++)
      send_line(base + line_t'(i), partial_be(), 0);
  endtask

  task automatic test_conflict();
    int        shifts[10] = '{5, 6, 8, 10, 12, 15, 20, 25, 30, 35};
    bit [31:0] status;
    bit        ok;

    // lines that agree in their low address bits
    set_config(reg_ctrl, 64);
    axi_mode(80, 80, 0, 20);
    u_tl.gap_percent = 10;
    u_tl.quiet = 0;
    pool.delete();
    begin
      line_t base = random_line();
      foreach (shifts[s])
        for (int k = 0; k < 8; k++)
          pool.push_back(base ^ (line_t'(k) << shifts[s]));
    end
    for (int i = 0; i < 700; i++) begin
      send_line(pool[$urandom_range(pool.size() - 1)], random_be(), $urandom_range(29) == 0);
      while (u_tl.waiting() > 3)
        @(negedge core_clk);
    end
    wait_quiet();
    pass("hash_conflict_lines");

    // more lines than slots: the last ones wait for a timeout, then replay
    axi_mode(100, 100, 2, 2);
    u_tl.gap_percent = 0;
    measure_slots();

    // DR-14: two misses on consecutive beats, then a merge into each. The
    // hashes are not visible at the ports, so the pairs mix random lines, lines
    // that differ in high bits only, and lines that differ in two bits five
    // apart (equal under a five-bit fold); about one random pair in 32 shares
    // an entry of the first bank.
    set_config(reg_ctrl, 64);
    model.timing_checks = 1;
    for (int i = 0; i < 240; i++) begin
      line_t first = random_line();
      line_t second;
      line_t third;
      int    bit_a = $urandom_range(32);
      case (i % 3)
        0: second = random_line();
        1: second = first ^ (line_t'(1) << shifts[i % 10]);
        2: second = first ^ (line_t'(1) << bit_a) ^ (line_t'(1) << (bit_a + 5));
      endcase
      third = second ^ (line_t'(1) << bit_a) ^ (line_t'(1) << (bit_a + 5));
      send_line(first, partial_be(), 0);
      send_line(second, partial_be(), 0);
      if (i % 4 == 3)
        send_line(third, partial_be(), 0);
      wait_sent();
      cycles(6);
      send_line(first, partial_be(), 0);
      send_line(second, partial_be(), 0);
      if (i % 4 == 3)
        send_line(third, partial_be(), 0);
      if (i % 16 == 15)
        wait_quiet();
    end
    wait_quiet();
    model.timing_checks = 0;
    pass("dr14_equal_hash_misses");

    // DR-5: fences and same-line writes while every slot is busy
    set_config(reg_ctrl, 200);
    for (int round = 0; round < 3; round++) begin
      line_t base = random_line() & ~line_t'(127);
      fill_open_slots(base, slots);
      send_line(base + 3, partial_be(), 0);
      send_line(random_line(), partial_be(), round != 1);
      if (round == 1)
        send_flush();
      for (int i = 0; i < 8; i++)
        send_line(base + line_t'($urandom_range(slots - 1)), partial_be(), 0);
      wait_quiet();
    end
    pass("dr5_fence_with_every_slot_busy");

    // merges that keep arriving across the timeout, so one meets the pick
    set_config(reg_ctrl, 8);
    for (int round = 0; round < 6; round++) begin
      line_t first  = random_line();
      line_t second = random_line();
      for (int i = 0; i < 40; i++)
        send_line((i % 3 == 2) ? second : first, partial_be(), 0);
      wait_quiet();
    end
    pass("dr5_merge_in_pick_cycle");

    // small line set, random backpressure
    set_config(reg_ctrl, TIMEOUT_DEFAULT);
    make_pool(12, 1);
    flush_percent  = 4;
    strict_percent = 10;
    long_percent   = 8;
    u_tl.gap_percent = 5;
    for (int i = 0; i < 5; i++) begin
      random_axi();
      repeat (150) begin
        random_tlp();
        while (u_tl.waiting() > 6)
          @(negedge core_clk);
      end
    end
    wait_quiet();
    reg_read(REG_STATUS, status, ok);
    check(ok && !status[2], "dr13_status_reserved_bit", $sformatf("STATUS %08h has bit 2 set", status));
  endtask

  // ==========================================================================
  // Run 6: register port
  // ==========================================================================

  task automatic test_registers();
    bit [31:0] value;
    bit        ok;
    int        ids[4] = '{4'h9, 4'h5, 4'hf, 4'h0};

    // defaults
    cfg_cycles(30);
    expect_reg(REG_CTRL,         CTRL_DEFAULT,    '1, "reg_default_ctrl");
    expect_reg(REG_TIMEOUT,      TIMEOUT_DEFAULT, '1, "reg_default_timeout");
    expect_reg(REG_STATUS,       32'h0000_0001,   '1, "reg_default_status");
    expect_reg(REG_DROPPED,      0,               '1, "reg_default_dropped");
    expect_reg(REG_BRESP_ERRORS, 0,               '1, "reg_default_bresp_errors");
    expect_reg(REG_LINES,        0,               '1, "reg_default_lines");
    expect_reg(REG_ID,           ID_VALUE,        '1, "reg_default_id");
    for (int a = 7; a < 64; a++)
      expect_reg(6'(a), 0, '1, "reg_unmapped_reads_zero");

    // writable fields only
    set_reg(REG_CTRL, 32'hffff_ffff);
    expect_reg(REG_CTRL, 32'h0000_00f3, '1, "reg_ctrl_fields");
    set_reg(REG_TIMEOUT, 32'hffff_ffff);
    expect_reg(REG_TIMEOUT, 32'h0000_00ff, '1, "reg_timeout_fields");
    set_reg(REG_CTRL, 32'h0000_0a53);
    expect_reg(REG_CTRL, 32'h0000_0053, '1, "reg_ctrl_fields");
    set_reg(REG_TIMEOUT, 32'h0000_1234);
    expect_reg(REG_TIMEOUT, 32'h0000_0034, '1, "reg_timeout_fields");
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);

    // Configuration writes to an idle port. The shadow is reloaded only after a
    // reset or a register write, so each of these writes waits for one transfer
    // and is acknowledged after the same delay, give or take a cycle of phase
    // between the clocks.
    begin
      int shortest = 1000;
      int longest  = 0;
      for (int i = 0; i < 16; i++) begin
        bit [5:0] addr = (i % 2) ? REG_TIMEOUT : REG_CTRL;
        int       n;
        cfg_cycles($urandom_range(30, 12));
        reg_write_timed(addr, (i % 2) ? 32'(TIMEOUT_DEFAULT + i) : CTRL_DEFAULT, ok, n);
        check(ok, "csr_write_ack", $sformatf("write of 0x%02h cut short", addr));
        if (n < shortest)
          shortest = n;
        if (n > longest)
          longest = n;
      end
      $display("idle-port configuration writes acknowledged after %0d to %0d cfg cycles", shortest, longest);
      check(longest - shortest <= 1, "csr_config_write_one_transfer",
            $sformatf("writes from an idle port acknowledged after %0d to %0d cfg cycles", shortest, longest));
    end
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);

    // read-only and unmapped addresses ignore writes
    for (int a = 2; a < 64; a = a + ((a < 8) ? 1 : 9))
      set_reg(6'(a), $urandom);
    cfg_cycles(20);
    expect_reg(REG_STATUS,       32'h0000_0001, '1, "reg_read_only");
    expect_reg(REG_DROPPED,      0,             '1, "reg_read_only");
    expect_reg(REG_BRESP_ERRORS, 0,             '1, "reg_read_only");
    expect_reg(REG_LINES,        0,             '1, "reg_read_only");
    expect_reg(REG_ID,           ID_VALUE,      '1, "reg_read_only");
    expect_reg(6'h07,            0,             '1, "reg_read_only");
    expect_reg(6'h3f,            0,             '1, "reg_read_only");
    expect_reg(REG_CTRL,         CTRL_DEFAULT,  '1, "reg_read_only");

    // ENABLE 0: nothing is taken, open lines still drain
    set_config(CTRL_DEFAULT, 255);
    axi_mode(100, 100, 2, 2);
    begin
      int pairs_before = pairs_total;
      int beats_before;
      fill_open_slots(random_line(), 6);
      wait_sent();
      set_reg(REG_CTRL, 32'h0000_0002);
      beats_before = u_tl.accepted;
      check(pairs_total == pairs_before, "ctrl_enable_off_drains", "open lines drained before ENABLE went to 0");
      for (int i = 0; i < 4; i++)
        send_line(random_line(), '1, 0);
      cycles(300);
      check(u_tl.accepted == beats_before, "ctrl_enable_off", "beats taken with ENABLE 0");
      check(pairs_total == pairs_before + 6, "ctrl_enable_off_drains", "open lines did not drain with ENABLE 0");
    end
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);
    wait_quiet();

    // AXI ID change while writes await their B
    axi_mode(100, 100, 150, 250);
    foreach (ids[i]) begin
      int from;
      int with_id = 0;
      for (int n = 0; n < 12; n++)
        send_line(random_line(), '1, n % 4 == 0);
      cycles(30);
      set_reg(REG_CTRL, CTRL_DEFAULT | (32'(ids[i]) << 4));
      check(aw_since_reset != b_since_reset, "case1_ack_before_b", "CTRL write acknowledged only after every B returned");
      from = model.pairs.size();
      for (int n = 0; n < 12; n++)
        send_line(random_line(), n % 3 ? '1 : partial_be(), 0);
      wait_quiet();
      for (int k = from; k < model.pairs.size(); k++)
        if (model.pairs[k].id == ids[i])
          with_id++;
      check(with_id >= 12, "case1_new_id_in_force", $sformatf("%0d writes with the new AXI ID %0h", with_id, ids[i]));
    end

    // a CTRL write that keeps AXI_ID does not pause the grants
    axi_mode(100, 100, 400, 500);
    begin
      int aw_before;
      for (int n = 0; n < 8; n++)
        send_line(random_line(), '1, 0);
      cycles(30);
      set_reg(REG_CTRL, reg_ctrl);
      aw_before = aw_total;
      for (int n = 0; n < 8; n++)
        send_line(random_line(), '1, 0);
      while (aw_total < aw_before + 8 && b_since_reset != aw_since_reset)
        @(negedge core_clk);
      check(aw_total == aw_before + 8, "ctrl_same_id_no_pause", "writes after a CTRL write with the same AXI_ID waited for B");
      wait_quiet();
    end

    // a lower TIMEOUT leaves open slots alone, clearing COMBINE closes them
    axi_mode(100, 100, 2, 6);
    set_config(CTRL_DEFAULT, 255);
    begin
      int pairs_before = pairs_total;
      fill_open_slots(random_line(), 4);
      wait_sent();
      set_reg(REG_TIMEOUT, 4);
      cycles(60);
      check(pairs_total == pairs_before, "timeout_kept_by_open_slot", "open slots closed after TIMEOUT was lowered");
      wait_quiet();
      set_reg(REG_TIMEOUT, 255);
      pairs_before = pairs_total;
      fill_open_slots(random_line(), 4);
      wait_sent();
      set_reg(REG_CTRL, CTRL_DEFAULT & ~32'h2);
      cycles(20);
      check(pairs_total == pairs_before + 4, "combine_off_closes_open_slots", "open slots still open after COMBINE was cleared");
      wait_quiet();
    end
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);

    // ENABLE cleared in the middle of a TLP
    u_tl.gap_percent = 80;
    begin
      int beats_before = u_tl.accepted;
      send_write({26'b0, random_line(), 6'b0} & 64'h0000_0fff_ffff_f000, 1024, 0);
      while (u_tl.accepted < beats_before + 4)
        @(negedge core_clk);
      set_reg(REG_CTRL, CTRL_DEFAULT & ~32'h1);
      beats_before = u_tl.accepted;
      cycles(100);
      check(u_tl.accepted == beats_before && u_tl.waiting() != 0, "ctrl_enable_off_within_tlp",
            "beats of a TLP taken with ENABLE 0");
      set_reg(REG_CTRL, CTRL_DEFAULT);
      wait_quiet();
    end
    u_tl.gap_percent = 0;

    // addresses at or above 2^44 are dropped, their credits still returned,
    // and a dropped strict write is no fence
    axi_mode(100, 100, 2, 6);
    begin
      line_t line = random_line();
      model.timing_checks = 1;
      send_line(line, 64'h0000_0000_0000_00ff, 0);
      send_dropped(1, 1);
      send_line(line, 64'h0000_0000_0000_ff00, 0);
      wait_quiet();
      model.timing_checks = 0;
      check(model.pairs[model.pairs.size() - 1].size == 2, "dropped_no_fence", "a dropped strict write split an open slot");
    end
    begin
      int        pairs_before = pairs_total;
      bit [63:0] top          = 64'h0000_1000_0000_0000;
      send_write(top, 16, 0);
      send_write(top + 64'h40, 32, 1);
      send_write(64'h8000_0000_0000_0000, 1, 0);
      send_write(64'hffff_ffff_ffff_ff00, 16, 0);
      for (int i = 0; i < 6; i++)
        send_dropped($urandom_range(4, 1), i % 2);
      send_write(top - 64, 16, 0);
      wait_quiet();
      check(pairs_total == pairs_before + 1, "dropped_no_axi", $sformatf("%0d AXI writes for one valid line among dropped writes",
            pairs_total - pairs_before));
      cfg_cycles(30);
      expect_reg(REG_DROPPED, 32'(dropped_since_reset), 32'h0000_ffff, "dropped_count");
    end

    // error responses are counted
    u_axi.error_percent = 30;
    for (int i = 0; i < 60; i++)
      send_line(random_line(), random_be(), i % 5 == 0);
    wait_quiet();
    u_axi.error_percent = 0;
    cfg_cycles(30);
    expect_reg(REG_BRESP_ERRORS, 32'(bresp_errors_since_reset), 32'h0000_ffff, "bresp_error_count");
    expect_reg(REG_LINES, 32'(aw_since_reset), '1, "lines_count");

    // status while busy
    set_config(CTRL_DEFAULT, 255);
    fill_open_slots(random_line(), 20);
    wait_sent();
    cfg_cycles(15);
    reg_read(REG_STATUS, value, ok);
    check(ok && !value[0] && !value[1] && value[15:8] == 20, "status_slots_used",
          $sformatf("STATUS %08h with 20 open slots", value));
    wait_quiet();
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);

    // DR-15: unaligned 256-byte writes back to back
    begin
      bit [63:0] address     = ({26'b0, random_line(), 6'b0} & 64'h0000_0fff_ffff_0000) + 64'h20;
      int        beats_start;
      longint    start;
      real       rate;
      u_tl.gap_percent = 0;
      for (int i = 0; i < 8; i++) begin
        send_write(address, 64, 0);
        address = address + 256;
      end
      while (u_tl.accepted == 0 || u_tl.waiting() > 30)
        @(negedge core_clk);
      beats_start = u_tl.accepted;
      start = cyc;
      for (int i = 0; i < 160; i++) begin
        send_write(address, 64, 0);
        address = address + 256;
        while (u_tl.waiting() > 30)
          @(negedge core_clk);
      end
      rate = real'(u_tl.accepted - beats_start) / real'(cyc - start);
      $display("FIGURE unaligned_stream_beats_per_cycle %0.3f", rate);
      check(rate >= 0.9, "dr15_unaligned_stream_rate", $sformatf("unaligned 256 B stream at %0.3f beats per cycle", rate));
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // Run 7: resets
  // ==========================================================================

  // First cycle after a reset: a beat is offered and a register is read.
  task automatic after_reset(bit cfg_was_reset, string name);
    bit [31:0] value;
    bit        ok;
    int        n;
    bit [31:0] expected = reg_ctrl;
    fork
      send_line(random_line(), '1, $urandom_range(1));
      begin
        u_csr.read_limit = cfg_was_reset ? 6 : 4;
        u_csr.access(0, REG_CTRL, '0, value, ok, n);
        u_csr.read_limit = 4;
        check(ok && value == expected, {name, "_register_after_reset"},
              $sformatf("CTRL reads %08h in the first cycle after reset, expected %08h", value, expected));
      end
    join
  endtask

  // a moment with a beat offered and an AXI transfer pending
  task automatic wait_for_valids(int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (tl_valid && (axi_awvalid || axi_wvalid))
        break;
    end
  endtask

  task automatic test_resets();
    fork
      traffic_feeder();
    join_none
    make_pool(40, 0);
    flush_percent    = 6;
    strict_percent   = 20;
    long_percent     = 10;
    drop_percent     = 1;
    traffic_depth    = 6;
    u_tl.gap_percent = 10;
    u_tl.quiet       = 0;
    noisy_header     = 1;
    stall_limit      = 6000;
    u_csr.write_limit = 80;

    // DR-6: core reset alone with an AW taken and its W held back
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      random_axi();
      set_config(CTRL_DEFAULT | (32'($urandom_range(15)) << 4), 32'($urandom_range(64, 4)));
      cycles($urandom_range(300, 50));
      u_axi.w_stall = 1;
      for (int k = 0; k < 400 && aw_fifo.size() == 0; k++)
        @(negedge core_clk);
      check(aw_fifo.size() != 0, "dr6_aw_without_w", "no AW handshake with its W pending before the reset");
      wait_for_valids(20);
      fork
        pulse_resets(1, 0, 40.0 + (i % 2) * $urandom_range(20));
        begin
          bit [31:0] value;
          bit        ok;
          #5;
          reg_read(REG_CTRL, value, ok);
          check(ok && value == reg_ctrl, "reg_read_in_core_reset", $sformatf("CTRL reads %08h during a core reset", value));
        end
      join
      u_axi.w_stall = 0;
      after_reset(0, "dr6");
      cycles(200);
    end
    pass("dr6_core_reset_with_w_pending");

    // cfg reset alone in mid-traffic, then both together, from random states
    for (int i = 0; i < 12; i++) begin
      int kind = i % 3;
      random_axi();
      if (kind != 1)
        set_config(CTRL_DEFAULT | (32'($urandom_range(15)) << 4), 32'($urandom_range(64, 4)));
      cycles($urandom_range(400, 20));
      wait_for_valids(50);
      case (kind)
        0: pulse_resets(0, 1);
        1: pulse_resets(1, 1);
        2: pulse_resets(1, 1, 40.0, 40.0, 0.1 + $urandom_range(60));
      endcase
      after_reset(1, kind == 0 ? "cfg_reset" : "both_resets");
      cycles(300);
    end
    pass("cfg_reset_alone_mid_traffic");
    pass("both_resets_mid_traffic");

    // each reset swept across the cycles of a configuration transfer
    traffic_depth    = 2;
    u_tl.gap_percent = 50;
    for (int step = 0; step < 45; step++) begin
      int        kind  = step % 3;
      int        delay = (step / 3) * 5;
      bit [31:0] ctrl  = CTRL_DEFAULT | (32'(step % 16) << 4);
      fork
        begin
          bit written;
          reg_write(REG_CTRL, ctrl, written);
          if (kind == 0)
            check(written, "sweep_core_reset_write_completes", "register write cut short by a core reset");
        end
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge core_clk);
          pulse_resets(kind != 1, kind != 0);
        end
      join
      after_reset(kind != 0, "sweep");
      cycles(150);
    end
    pass("reset_swept_across_transfer");

    // DR-8: each reset after an odd and an even number of writes
    traffic_on = 0;
    wait_quiet();
    axi_mode(100, 100, 2, 6);
    for (int round = 0; round < 6; round++) begin
      int        writes = (round % 2) + 1;
      int        kind   = round / 2;
      bit [31:0] ctrl   = 32'h0000_0001 | (32'($urandom_range(15, 1)) << 4);
      line_t     line   = random_line();
      pulse_resets(1, 1);
      wait_ready();
      cycles(20);
      if (writes == 2)
        set_reg(REG_TIMEOUT, 32'd48);
      set_reg(REG_CTRL, ctrl);
      cycles(50);
      pulse_resets(kind != 1, kind != 0);
      after_reset(kind != 0, "dr8");
      cfg_cycles(20);
      // with COMBINE 0 in force two beats to one line stay apart
      send_line(line, 64'h0000_0000_0000_00ff, 0);
      send_line(line, 64'h0000_0000_0000_ff00, 0);
      wait_quiet();
      if (kind == 0)
        check(model.pairs[model.pairs.size() - 1].size == 1 && model.pairs[model.pairs.size() - 2].size == 1 &&
              model.pairs[model.pairs.size() - 1].id == int'(ctrl[7:4]),
              "dr8_config_after_core_reset", $sformatf("after %0d writes and a core reset the core does not use CTRL %08h", writes, ctrl));
      else
        check(model.pairs[model.pairs.size() - 1].id == 0 && model.pairs[model.pairs.size() - 1].size == 2,
              "dr8_defaults_after_cfg_reset", $sformatf("after %0d writes and a cfg reset the core does not use the defaults", writes));
    end
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);

    // cfg reset inside a long core reset. The core has cleared its counters, so
    // once the cfg side leaves reset the status registers read 0 whether or not
    // a status transfer has landed. Values sampled before the core reset must
    // not come back.
    for (int round = 0; round < 4; round++) begin
      u_axi.error_percent = 30;
      for (int i = 0; i < 16; i++)
        send_line(random_line(), random_be(), i % 5 == 0);
      send_dropped(1, 0);
      wait_quiet();
      u_axi.error_percent = 0;
      cfg_cycles(30);
      expect_reg(REG_LINES, 32'(aw_since_reset), '1, "lines_count");
      core_reset_after(0.0, 0);
      cfg_cycles($urandom_range(5, 1));
      cfg_reset_after(0.0, 0);
      cfg_reset_after(40.0, 1);
      cfg_cycles(4);
      expect_reg(REG_LINES,        0, '1,            "status_cleared_in_core_reset");
      expect_reg(REG_DROPPED,      0, '1,            "status_cleared_in_core_reset");
      expect_reg(REG_BRESP_ERRORS, 0, '1,            "status_cleared_in_core_reset");
      expect_reg(REG_STATUS,       0, 32'hffff_fffe, "status_cleared_in_core_reset");
      core_reset_after(0.0, 1);
      wait_ready();
      cycles(50);
    end

    // Core resets shorter than the minimum, with the register port idle. Each
    // still gives the core the four cycles that it needs. The reload request is
    // held from the end of the reset until a transfer lands, so tl_ready returns
    // with the registers as programmed even when the cfg side never sees the
    // reset.
    set_config(32'h0000_0061, 32'd48);
    for (int round = 0; round < 16; round++) begin
      line_t line = random_line();
      cycles($urandom_range(60, 5));
      pulse_resets(1, 0, 4.0 + real'(round % 2));
      wait_ready();
      send_line(line, 64'h0000_0000_0000_00ff, 0);
      send_line(line, 64'h0000_0000_0000_ff00, 0);
      wait_quiet();
      check(model.pairs[model.pairs.size() - 1].size == 1 && model.pairs[model.pairs.size() - 2].size == 1 &&
            model.pairs[model.pairs.size() - 1].id == 6,
            "short_core_reset_reload", "after a short core reset the core does not use CTRL 00000061");
    end
    set_config(CTRL_DEFAULT, TIMEOUT_DEFAULT);
  endtask

  // ==========================================================================
  // Run 8: long random mix
  // ==========================================================================

  task automatic test_random(int phases);
    fork
      traffic_feeder();
    join_none
    u_tl.quiet    = 0;
    noisy_header  = 1;
    traffic_depth = 8;
    stall_limit   = 6000;
    for (int phase = 0; phase < phases; phase++) begin
      bit [31:0] ctrl    = CTRL_DEFAULT;
      bit [31:0] timeout = 32'($urandom_range(64, 8));
      make_pool($urandom_range(200, 8), $urandom_range(1));
      flush_percent    = $urandom_range(8);
      strict_percent   = $urandom_range(40);
      drop_percent     = $urandom_range(1);
      long_percent     = $urandom_range(20, 2);
      u_tl.gap_percent = $urandom_range(40);
      random_axi();
      if (phase % 5 == 4)
        axi_mode($urandom_range(30, 10), $urandom_range(30, 10), 0, $urandom_range(80));
      u_axi.error_percent = ($urandom_range(3) == 0) ? 10 : 0;

      // configuration changes while traffic runs
      if ($urandom_range(3) != 0)
        ctrl[7:4] = 4'(phase);
      if ($urandom_range(4) == 0)
        ctrl[1] = 0;
      if ($urandom_range(3) == 0)
        timeout = 32'($urandom_range(255));
      if ($urandom_range(2) == 0)
        set_config(ctrl, timeout);
      traffic_on = 1;
      cycles($urandom_range(1500, 600));

      if (phase % 6 == 2) begin
        set_reg(REG_CTRL, reg_ctrl & ~32'h1);
        cycles(200);
        set_reg(REG_CTRL, reg_ctrl | 32'h1);
      end
      if ($urandom_range(3) == 0) begin
        bit [31:0] status;
        bit        ok;
        reg_read(REG_STATUS, status, ok);
        check(ok && status[15:8] <= 64 && !status[2] && status[31:16] == 0 && status[7:3] == 0,
              "status_fields", $sformatf("STATUS %08h", status));
      end
      if (phase % 4 == 3) begin
        traffic_on = 0;
        wait_quiet();
      end
    end
    traffic_on = 0;
    wait_quiet();
  endtask

  // ==========================================================================
  // Run 9: counterexamples of the protocol models
  // ==========================================================================

  // pair index of the first AXI write to a line from a given pair on, or -1
  function automatic int first_pair_to(line_t line, int from);
    for (int i = from; i < model.pairs.size(); i++)
      if (model.pairs[i].line == line)
        return i;
    return -1;
  endfunction

  task automatic test_models();
    line_t line;
    line_t other;
    int    from;
    int    done_before;
    int    delays[4] = '{0, 1, 2, 5};

    u_tl.gap_percent = 0;
    u_tl.quiet       = 0;

    // O1: a flush behind a strict write held on AW or W
    axi_mode(100, 100, 2, 10);
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0)
        u_axi.aw_stall = 1;
      else
        u_axi.w_stall = 1;
      send_line(random_line(), (i < 2) ? '1 : partial_be(), 1);
      send_flush();
      wait_sent();
      done_before = flush_done_total;
      cycles(40);
      check(flush_done_total == done_before, "model_o1_flush_behind_strict",
            "tl_flush_done while the strict write before it is held");
      u_axi.aw_stall = 0;
      u_axi.w_stall  = 0;
      wait_quiet();
    end

    // O2: a relaxed write to another line waits for the flush between them
    axi_mode(100, 100, 10, 10);
    for (int i = 0; i < 4; i++) begin
      int pair;
      line  = random_line();
      other = random_line();
      from  = model.pairs.size();
      send_line(line, '1, 1);
      send_flush();
      send_line(other, (i % 2) ? '1 : partial_be(), 0);
      wait_quiet();
      pair = first_pair_to(other, from);
      check(pair >= 0 && model.pairs[pair].aw_cycle > last_flush_done_cycle, "model_o2_relaxed_after_flush",
            "relaxed write issued before the flush ahead of it completed");
    end

    // P1: a same-line write in the edge that grants the strict slot, then
    // two more writes that reuse its slot index
    axi_mode(100, 100, 2, 2);
    for (int i = 0; i < 4; i++) begin
      line  = random_line();
      other = (i < 2) ? line : random_line();
      from  = model.pairs.size();
      send_line(line, '1, 1);
      send_line(other, '1, i % 2);
      wait_sent();
      cycles(8);
      send_line(other, (i < 2) ? '1 : partial_be(), 0);
      send_line(line, (i < 2) ? '1 : partial_be(), 0);
      wait_quiet();
      check(model.pairs.size() - from == 4, "model_p1_column_clear",
            $sformatf("%0d AXI writes for four beats", model.pairs.size() - from));
    end

    // P2: a write on the beat after a strict write to a line that shares its
    // entry of bank 0. Lines that differ in bits a and a + 5 share it.
    for (int i = 0; i < 4; i++) begin
      int bit_a = $urandom_range(32);
      line  = random_line();
      other = line ^ (line_t'(1) << bit_a) ^ (line_t'(1) << (bit_a + 5));
      from  = model.pairs.size();
      send_line(line, '1, 1);
      send_line(other, 64'h0f, 0);
      wait_sent();
      cycles(6 + i);
      send_line(other, 64'hf0, 0);
      wait_quiet();
      check(pairs_to(other, from) == 1, "model_p2_way_of_s2",
            $sformatf("line behind a strict write in its entry drained as %0d writes", pairs_to(other, from)));
    end

    // P3: a partial write to the line that S2 is allocating
    for (int i = 0; i < 4; i++) begin
      line = random_line();
      from = model.pairs.size();
      send_line(line, 64'h0000_0000_ffff_ffff, 0);
      send_line(line, (i % 2) ? 64'h0000_ffff_ffff_0000 : 64'hffff_ffff_0000_0000, 0);
      wait_quiet();
      check(pairs_to(line, from) == 1, "model_p3_hit_on_allocation",
            $sformatf("two beats on consecutive cycles drained as %0d writes", pairs_to(line, from)));
    end

    // P4: the beat behind an allocation waits in S1 while S2 stalls for a
    // slot. A strict write in S2 closes the open slot, so the line then
    // drains as two writes.
    measure_slots();
    set_config(reg_ctrl, 255);
    for (int i = 0; i < 2; i++) begin
      line_t base = random_line() & ~line_t'(127);
      fill_open_slots(base, slots - 1);
      line = base + 100;
      from = model.pairs.size();
      send_line(line, 64'h0000_0000_ffff_ffff, 0);
      send_line(base + 101, 64'h1, i == 1);
      send_line(line, 64'hffff_ffff_0000_0000, 0);
      wait_quiet();
      check(pairs_to(line, from) == 1 + i, "model_p4_held_lookup",
            $sformatf("line behind a stalled beat drained as %0d writes", pairs_to(line, from)));
    end
    set_config(reg_ctrl, TIMEOUT_DEFAULT);

    // P5: a stale tag word in S1 for an entry that S2 has just reused. Lines
    // that differ in bits a and a + 5 share their entry of bank 0.
    axi_mode(100, 100, 2, 2);
    for (int gap = 0; gap < 4; gap++) begin
      int bit_a = $urandom_range(32);
      line  = random_line();
      other = line ^ (line_t'(1) << bit_a) ^ (line_t'(1) << (bit_a + 5));
      send_line(line, '1, 0);
      wait_quiet();
      cycles(8);
      from = model.pairs.size();
      send_line(other, 64'hff, 0);
      cycles(gap);
      send_line(line, '1, 0);
      wait_quiet();
      check(pairs_to(line, from) == 1 && pairs_to(other, from) == 1, "model_p5_stale_tag_word",
            $sformatf("writes %0d and %0d for the two lines", pairs_to(line, from), pairs_to(other, from)));
    end

    // P6: a line whose four tag entries are live with other lines waits for
    // a way. Chunks k and k + 5 of the line are rotated alike in every bank,
    // so these lines share all four entries.
    set_config(reg_ctrl, 64);
    for (int i = 0; i < 4; i++) begin
      line_t base = random_line();
      from = model.pairs.size();
      for (int c = 1; c <= 4; c++)
        send_line(base ^ line_t'(c) ^ (line_t'(c) << 25), 64'h1 << c, 0);
      send_line(base, 64'hf0, i % 2);
      send_line(base, 64'hf00, 0);
      if (i >= 2)
        send_line(base ^ line_t'(1) ^ (line_t'(1) << 25), 64'h2, 0);
      wait_quiet();
      check(pairs_to(base, from) == 1 + (i % 2), "model_p6_way_retry",
            $sformatf("line that waited for a way drained as %0d writes", pairs_to(base, from)));
    end
    set_config(reg_ctrl, TIMEOUT_DEFAULT);

    // P10: a write takes over the entry of its line from a strict slot that
    // drains behind it. The strict slot's free must leave the entry live, or
    // the next beats open a second slot for the line.
    axi_mode(100, 100, 2, 2);
    for (int i = 0; i < 4; i++) begin
      line = random_line();
      from = model.pairs.size();
      send_line(line, '1, 1);
      send_line(line, 64'h00ff, 0);
      wait_sent();
      cycles(8 + i);
      send_line(line, 64'hff00, 0);
      send_line(line, '1, 0);
      wait_quiet();
      check(pairs_to(line, from) == 2, "model_p10_takeover",
            $sformatf("strict write and three merged beats drained as %0d writes", pairs_to(line, from)));
    end

    // P8: a flush on the beat after a write, B returned 0 to 5 cycles late
    foreach (delays[k]) begin
      axi_mode(100, 100, delays[k], delays[k]);
      for (int i = 0; i < 4; i++) begin
        send_line(random_line(), (i % 2) ? '1 : partial_be(), i == 3);
        send_flush();
        wait_quiet();
        check(last_flush_done_cycle > last_b_cycle, "model_p8_flush_after_b",
              $sformatf("tl_flush_done at cycle %0d, last B at cycle %0d", last_flush_done_cycle, last_b_cycle));
      end
    end
    axi_mode(100, 100, 2, 2);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    bit [31:0] status;
    bit        ok;
    traffic_on = 0;
    wait_quiet();
    cfg_cycles(40);
    reg_read(REG_STATUS, status, ok);
    check(ok && status == 32'h0000_0001, "status_idle", $sformatf("STATUS %08h with the block idle", status));
    expect_reg(REG_LINES, 32'(aw_since_reset), '1, "lines_count");
    expect_reg(REG_DROPPED, 32'(dropped_since_reset), 32'h0000_ffff, "dropped_count");
    expect_reg(REG_BRESP_ERRORS, 32'(bresp_errors_since_reset), 32'h0000_ffff, "bresp_error_count");
    expect_reg(REG_CTRL, reg_ctrl, '1, "reg_ctrl_kept");
    expect_reg(REG_TIMEOUT, reg_timeout, '1, "reg_timeout_kept");
    model.final_check();
    $display("[%0t] %0d beats, %0d AXI writes, %0d flushes done, %0d dropped writes, %0d cycles",
             $realtime, beats_total, pairs_total, flush_done_total, dropped_total, cyc);
    foreach (passed[name])
      $display("check %-40s %0d", name, passed[name]);
    if (total_errors() != 0) begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string test     = "workload";
    int    seed     = 1;
    real   limit_us = 200.0;
    model = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($urandom(seed));
    model.max_errors = max_errors;
    fork
      begin
        #(limit_us * 1000.0);
        $display("[%0t] ERROR watchdog_time: run %s did not end within %0.0f us", $realtime, test, limit_us);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    power_on();
    $display("[%0t] run %s seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", $realtime, test, seed, period_ns, cfg_period_ns);
    case (test)
      "workload":  test_workload();
      "latency":   test_latency();
      "combine":   test_combine();
      "fence":     test_fence();
      "conflict":  test_conflict();
      "registers": test_registers();
      "resets":    test_resets();
      "random":    test_random(12);
      "soak":      test_random(30);
      "models":    test_models();
      default: fail("bench_test_name", {"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
