// ============================================================================
// scan_shift_tb.sv  Shift of random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  int cycles = 0;
  int seed   = 1;

  logic        scan_clock = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  // Functional inputs are held low; outputs are not looked at.
  wcb dut (
    .core_clk      (scan_clock),
    .cfg_clk       (scan_clock),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tl_valid      (1'b0),
    .tl_ready      (),
    .tl_hdr        (128'b0),
    .tl_data       (512'b0),
    .tl_be         (64'b0),
    .tl_sop        (1'b0),
    .tl_eop        (1'b0),
    .tl_ph_credit  (),
    .tl_pd_credit  (),
    .tl_flush_done (),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_awlock    (),
    .axi_awcache   (),
    .axi_awprot    (),
    .axi_awqos     (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bid       (4'b0),
    .axi_bresp     (2'b0),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (6'b0),
    .csr_wdata     (32'b0),
    .csr_rdata     (),
    .csr_ack       ()
  );

  // Both clock trees take the scan clock
  always #(PERIOD_NS / 2.0) scan_clock = ~scan_clock;

  // Shift
  // Each falling edge samples scan_out and then drives new scan_in bits, so
  // a chain of N flops gives back in cycle k what went in at cycle k - N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SHIFT FAIL no +cycles");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int k = 0; k < cycles; k++) begin
      logic [15:0] sampled;
      @(negedge scan_clock);
      #1;
      sampled = scan_out;
      scan_in = 16'($urandom);
      $display("SHIFT %0d %b %b", k, scan_in, sampled);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
