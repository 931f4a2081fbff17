// ============================================================================
// wcb_ram_line.sv  Line data or byte-valid bank, 64 x 64 register file
// ============================================================================

module wcb_ram_line (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rdata_out (rd_data)
  );

endmodule
