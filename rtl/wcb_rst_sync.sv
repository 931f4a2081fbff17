// ============================================================================
// wcb_rst_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module wcb_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic rst_stage1_q;
  logic rst_stage2_q;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_stage1_q <= 1'b0;
      rst_stage2_q <= 1'b0;
    end else begin
      rst_stage1_q <= 1'b1;
      rst_stage2_q <= rst_stage1_q;
    end
  end

  // test mode hands reset to the tester
  assign rst_n_out = scan_mode ? rst_n_in : rst_stage2_q;

endmodule
