// ============================================================================
// wcb_axi_slave.sv  AXI write slave with ready and response delays
// ============================================================================

module wcb_axi_slave (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_awvalid,
  output logic       axi_awready,
  input  logic [3:0] axi_awid,
  input  logic       axi_wvalid,
  output logic       axi_wready,
  output logic       axi_bvalid,
  input  logic       axi_bready,
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp
);

  // percentage of cycles with each ready high, and ready held low while stalled
  int aw_ready_percent = 100;
  int w_ready_percent  = 100;
  bit aw_stall         = 0;
  bit w_stall          = 0;

  // response delay range in cycles and percentage of error responses
  int b_delay_min   = 2;
  int b_delay_max   = 2;
  int error_percent = 0;

  longint   cycle        = 0;
  int       aw_count     = 0;
  int       w_count      = 0;
  int       paired       = 0;
  int       ids[$];
  longint   due[$];
  bit [1:0] responses[$];

  initial begin
    axi_awready = 0;
    axi_wready  = 0;
    axi_bvalid  = 0;
    axi_bid     = '0;
    axi_bresp   = '0;
  end

  // Writes are paired in order, one W to each AW, and answered in order
  // after a delay counted from the later of the two handshakes.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      aw_count    = 0;
      w_count     = 0;
      paired      = 0;
      ids.delete();
      due.delete();
      responses.delete();
      axi_awready <= 0;
      axi_wready  <= 0;
      axi_bvalid  <= 0;
    end
    else begin
      if (axi_awvalid && axi_awready) begin
        ids.push_back(int'(axi_awid));
        aw_count++;
      end
      if (axi_wvalid && axi_wready)
        w_count++;
      while (paired < aw_count && paired < w_count) begin
        paired++;
        due.push_back(cycle + $urandom_range(b_delay_max, b_delay_min));
        responses.push_back(($urandom_range(99) < error_percent) ? 2'($urandom_range(3, 1)) : 2'b00);
      end

      if (axi_bvalid && axi_bready)
        axi_bvalid <= 0;
      if (!(axi_bvalid && !axi_bready) && due.size() != 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        axi_bvalid <= 1;
        axi_bid    <= 4'(ids.pop_front());
        axi_bresp  <= responses.pop_front();
      end

      axi_awready <= !aw_stall && ($urandom_range(99) < aw_ready_percent);
      axi_wready  <= !w_stall && ($urandom_range(99) < w_ready_percent);
    end
  end

endmodule
