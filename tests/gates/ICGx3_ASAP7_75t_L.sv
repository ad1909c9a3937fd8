// ============================================================================
// ICGx3_ASAP7_75t_L.sv    Simulation model of the LVT leaf clock gate
// ============================================================================

module ICGx3_ASAP7_75t_L (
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
