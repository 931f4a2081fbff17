// ============================================================================
// wcb_icg_map.v  Clock gate wrapper mapped to the ASAP7 ICG
// ============================================================================

module wcb_icg (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
