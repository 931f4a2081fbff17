// ============================================================================
// xcheck_tb.sv  Unknown values on control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real CFG_PERIOD_NS  = 10.0;
  localparam real RESET_NS       = 50.0;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  TAIL_CYCLES    = 300;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  logic         tl_valid    = 1'b0;
  logic [127:0] tl_hdr      = '0;
  logic [511:0] tl_data     = '0;
  logic [63:0]  tl_be       = '0;
  logic         tl_sop      = 1'b0;
  logic         tl_eop      = 1'b0;
  logic         axi_awready = 1'b1;
  logic         axi_wready  = 1'b1;
  logic         axi_bvalid  = 1'b0;
  logic         csr_req     = 1'b0;
  logic         csr_we      = 1'b0;
  logic [5:0]   csr_addr    = '0;
  logic [31:0]  csr_wdata   = '0;

  wire          tl_ready;
  wire          tl_ph_credit;
  wire  [8:0]   tl_pd_credit;
  wire          tl_flush_done;
  wire          axi_awvalid;
  wire          axi_wvalid;
  wire          axi_bready;
  wire  [31:0]  csr_rdata;
  wire          csr_ack;
  wire  [15:0]  scan_out;

  wcb dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .tl_valid      (tl_valid),
    .tl_ready      (tl_ready),
    .tl_hdr        (tl_hdr),
    .tl_data       (tl_data),
    .tl_be         (tl_be),
    .tl_sop        (tl_sop),
    .tl_eop        (tl_eop),
    .tl_ph_credit  (tl_ph_credit),
    .tl_pd_credit  (tl_pd_credit),
    .tl_flush_done (tl_flush_done),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_awlock    (),
    .axi_awcache   (),
    .axi_awprot    (),
    .axi_awqos     (),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (4'b0),
    .axi_bresp     (2'b0),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_ack       (csr_ack)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2.0)  cfg_clk  = ~cfg_clk;

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  localparam int SIGNALS = 9;
  string names [SIGNALS] = '{"tl_ready", "tl_ph_credit", "tl_pd_credit", "tl_flush_done",
                             "axi_awvalid", "axi_wvalid", "axi_bready", "csr_ack", "csr_rdata"};
  int    samples [SIGNALS];
  int    unknown [SIGNALS];
  real   first_ns [SIGNALS];
  logic  watching = 1'b0;

  task automatic sample(input int index, input logic bad);
    samples[index]++;
    if (bad) begin
      if (unknown[index] == 0) begin
        first_ns[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Outputs settle after the rising edge, so they are read on the falling one.
  always @(negedge core_clk) begin
    if (watching) begin
      sample(0, $isunknown(tl_ready));
      sample(1, $isunknown(tl_ph_credit));
      sample(2, $isunknown(tl_pd_credit));
      sample(3, $isunknown(tl_flush_done));
      sample(4, $isunknown(axi_awvalid));
      sample(5, $isunknown(axi_wvalid));
      sample(6, $isunknown(axi_bready));
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      sample(7, $isunknown(csr_ack));
      // Read data is defined only on the acknowledge of a read
      if (csr_ack === 1'b1 && !csr_we) begin
        sample(8, $isunknown(csr_rdata));
      end
    end
  end

  // ==========================================================================
  // AXI responder
  // ==========================================================================

  int aw_count = 0;
  int w_count  = 0;
  int b_count  = 0;

  always @(posedge core_clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) aw_count <= aw_count + 1;
    if (axi_wvalid === 1'b1 && axi_wready)   w_count  <= w_count + 1;
    if (axi_bvalid && axi_bready === 1'b1)   b_count  <= b_count + 1;
  end

  // One B for each write whose AW and W have both been taken
  always @(posedge core_clk) begin
    if (axi_bvalid && axi_bready === 1'b1) begin
      axi_bvalid <= 1'b0;
    end else if ((aw_count < w_count ? aw_count : w_count) > b_count) begin
      axi_bvalid <= 1'b1;
    end
  end

  // ==========================================================================
  // Credits and flush completions
  // ==========================================================================

  int header_credits = 0;
  int data_credits   = 0;
  int flushes_done   = 0;

  always @(posedge core_clk) begin
    if (tl_ph_credit === 1'b1) begin
      header_credits <= header_credits + 1;
      data_credits   <= data_credits + tl_pd_credit;
    end
    if (tl_flush_done === 1'b1) begin
      flushes_done <= flushes_done + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One beat, held until accepted. Fmt 3'b011 is a write, 3'b001 a flush.
  task automatic beat(input logic [2:0] format, input logic [43:0] address, input logic relaxed,
                      input logic [63:0] enables, input logic [511:0] data);
    @(negedge core_clk);
    tl_hdr          = '0;
    tl_hdr[31:29]   = format;
    tl_hdr[13]      = relaxed;
    tl_hdr[9:0]     = 10'd16;
    tl_hdr[95:64]   = 32'(address >> 32);
    tl_hdr[127:98]  = address[31:2];
    tl_data         = data;
    tl_be           = enables;
    tl_sop          = 1'b1;
    tl_eop          = 1'b1;
    tl_valid        = 1'b1;
    do @(posedge core_clk); while (tl_ready !== 1'b1);
    @(negedge core_clk);
    tl_valid = 1'b0;
    tl_sop   = 1'b0;
    tl_eop   = 1'b0;
  endtask

  int          csr_acks = 0;
  logic [31:0] block_id = '0;

  task automatic register_access(input logic write, input logic [5:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(negedge cfg_clk);
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    do @(posedge cfg_clk); while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    csr_acks++;
    @(negedge cfg_clk);
    csr_req = 1'b0;
    @(negedge cfg_clk);
  endtask

  initial begin
    logic [31:0] ignored;
    int          waited;

    // both resets together, then released
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(CFG_PERIOD_NS / 3.0);
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    watching = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // two relaxed writes, one full line and one partial, a strict write and a flush
    waited = 0;
    while (tl_ready !== 1'b1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    beat(3'b011, 44'h000_0000_1000, 1'b1, {64{1'b1}}, {16{32'h0123_4567}});
    beat(3'b011, 44'h000_0000_2040, 1'b1, 64'h0000_0000_0000_00ff, {16{32'h89ab_cdef}});
    beat(3'b011, 44'h000_0000_3080, 1'b0, 64'h0000_0000_ffff_0000, {16{32'h5555_aaaa}});
    beat(3'b001, 44'h000_0000_0000, 1'b1, 64'h0, 512'h0);

    // register write and read on the way
    register_access(1'b1, 6'h01, 32'h0000_0010, ignored);
    register_access(1'b0, 6'h06, 32'h0, block_id);

    repeat (TAIL_CYCLES) @(posedge core_clk);

    for (int i = 0; i < SIGNALS; i++) begin
      $display("XCHECK signal %s %0d %0d %0.3f", names[i], samples[i], unknown[i], unknown[i] ? first_ns[i] : -1.0);
    end
    $display("XCHECK traffic %0d %0d %0d %0d %0d %0d %0d %h", aw_count, w_count, b_count,
             header_credits, data_credits, flushes_done, csr_acks, block_id);
    $display("XCHECK DONE");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XCHECK TIMEOUT");
    $finish;
  end

endmodule
