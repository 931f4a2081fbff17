// ============================================================================
// wcb_ram_tag.sv  Tag bank, 32 x 46 register file
// ============================================================================

module wcb_ram_tag (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
