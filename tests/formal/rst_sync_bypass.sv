// ============================================================================
// rst_sync_bypass.sv  Reset synchronizer output in scan mode
// ============================================================================

// The scan SDC drops the removal check at the synchronizer stages. That holds
// only if no stage reaches the output while scan_mode is 1.
module rst_sync_bypass (
  input logic clk,
  input logic rst_n_in,
  input logic scan_mode
);

  logic rst_n_out;

  wcb_rst_sync u_dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  always_comb begin
    if (scan_mode) assert (rst_n_out == rst_n_in);
  end

endmodule
