// ============================================================================
// fakeregfile_32x46.sv  Simulation model of the 32x46 register file macro
// ============================================================================

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [4:0]  waddr_in,
  input  logic [4:0]  raddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [32];

  // bit-masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read takes the word from before a same-edge write, then holds
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
