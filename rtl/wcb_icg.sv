// ============================================================================
// wcb_icg.sv  Integrated clock gate, latch and AND
// ============================================================================

module wcb_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latch;

  // enable latch, transparent while clk is low
  always_latch begin
    if (!clk) begin
      en_latch = en | test_en;
    end
  end

  assign gclk = clk & en_latch;

endmodule
