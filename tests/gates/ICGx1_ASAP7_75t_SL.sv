// ============================================================================
// ICGx1_ASAP7_75t_SL.sv    Simulation model of the leaf clock gate
// ============================================================================

module ICGx1_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
