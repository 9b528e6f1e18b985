// ============================================================================
// ICGx4_ASAP7_75t_R.v : model of the kit's x4 clock gate
// ============================================================================

// Same function as the x1 gate, which the top's tree uses after its clock
// gates are sized up
module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
