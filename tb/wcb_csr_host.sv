// ============================================================================
// wcb_csr_host.sv  Register port host for the testbench
// ============================================================================

module wcb_csr_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        csr_req,
  output logic        csr_we,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ack
);

  // acknowledge limits in cfg cycles after csr_req rises, the second for
  // writes to CTRL and TIMEOUT
  int  read_limit  = 3;
  int  write_limit = 16;
  int  errors      = 0;
  bit  busy        = 0;
  bit  armed       = 0;
  real ack_time    = 0.0;

  initial begin
    csr_req   = 0;
    csr_we    = 0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  // One access. It returns ok = 0 when cfg_rst_n cuts it short, since the
  // host is reset with the register port.
  task automatic access(input bit we, input bit [5:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit ok, output int cycles);
    ok     = 0;
    rdata  = '0;
    cycles = 0;
    wait (!busy);
    busy = 1;
    @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    csr_req   <= 1;
    csr_we    <= we;
    csr_addr  <= addr;
    csr_wdata <= wdata;

    // Requests change and csr_ack is sampled mid-cycle, away from the edges
    // that the block samples on. The request is held through the cycle of
    // the acknowledge.
    forever begin
      @(negedge clk);
      if (!rst_n)
        break;
      cycles++;
      if (csr_ack) begin
        rdata    = csr_rdata;
        ok       = 1;
        ack_time = $realtime;
        break;
      end
      if (cycles > 2000) begin
        $display("[%0t] ERROR csr_ack_timeout: no csr_ack %0d cfg cycles after a %s of address 0x%02h",
                 $realtime, cycles, we ? "write" : "read", addr);
        errors++;
        break;
      end
    end
    if (rst_n)
      @(negedge clk);
    csr_req   <= 0;
    csr_we    <= 1'($urandom);
    csr_addr  <= 6'($urandom);
    csr_wdata <= $urandom;
    if (ok && (!we || addr > 1) && cycles > read_limit) begin
      $display("[%0t] ERROR csr_ack_latency: access to 0x%02h acknowledged after %0d cfg cycles", $realtime, addr, cycles);
      errors++;
    end
    if (ok && we && addr <= 1 && cycles > write_limit) begin
      $display("[%0t] ERROR csr_config_write_latency: write of 0x%02h acknowledged after %0d cfg cycles", $realtime, addr, cycles);
      errors++;
    end
    @(negedge clk);
    busy = 0;
  endtask

  // csr_ack is a one-cycle pulse, only in answer to a request, never in reset
  bit ack_last = 0;
  always @(posedge clk) begin
    if (armed && rst_n && csr_ack && !csr_req) begin
      $display("[%0t] ERROR csr_ack_without_req: csr_ack high with csr_req low", $realtime);
      errors++;
    end
    if (armed && rst_n && csr_ack && ack_last) begin
      $display("[%0t] ERROR csr_ack_pulse: csr_ack high for two cycles", $realtime);
      errors++;
    end
    ack_last <= csr_ack;
  end

endmodule
