// ============================================================================
// reset_sync.sv    Reset synchronizer, both edges synchronous
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic ready
);

  logic [1:0] release_sync;
  logic [1:0] assert_sync;

  // Release synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // The two plain stages make assertion synchronous as well, so that the
  // logic behind them only ever sees a reset edge at a clock edge.
  always_ff @(posedge clk) begin
    assert_sync <= {assert_sync[0], ~release_sync[1]};
  end

  assign reset = assert_sync[1];

  // Port-ready copy of the last stage, so that a ready output leaves a
  // register of its own rather than the reset fan-out tree
  always_ff @(posedge clk) begin
    ready <= ~assert_sync[0];
  end

endmodule
