// ============================================================================
// shift_power_harness.sv    Shift testbench wrapper that marks the power window
// ============================================================================

module shift_power_harness;

  // Rising edges that open and close the window. Every chain (896 flops) is
  // full of the random pattern before the first, and the testbench stops
  // shifting at its 2,048th edge.
  localparam int FROM_EDGE = 1024;
  localparam int TO_EDGE   = 2024;

  scan_shift_tb bench ();

  import "DPI-C" function void power_mark(input int which);

  int edges = 0;

  always @(posedge bench.clock) begin
    edges <= edges + 1;
    if (edges + 1 == FROM_EDGE) begin
      power_mark(0);
      $display("FIGURE shift_from_ns %0.3f", $realtime);
    end
    if (edges + 1 == TO_EDGE) begin
      power_mark(1);
      $display("FIGURE shift_to_ns %0.3f", $realtime);
    end
  end

endmodule
