// ============================================================================
// power_harness.sv    Testbench wrapper that marks the power window
// ============================================================================

module power_harness;

  hanley_ref_tb bench ();

  import "DPI-C" function void power_mark(input int which);

  // Same edge at which the testbench takes power_from_ns and power_to_ns
  always @(posedge bench.core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (bench.marked[m] && bench.cycle + 1 == bench.mark_cycle[m]) begin
        power_mark(m);
      end
    end
  end

endmodule
