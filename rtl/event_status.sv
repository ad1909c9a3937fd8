// ============================================================================
// event_status.sv    Sticky error bits and event counters
// ============================================================================

module event_status (
  input  logic        clk,
  input  logic        reset,

  // Event pulses
  input  logic        slot_drop,
  input  logic        frame_drop,
  input  logic        trigger_refused,
  input  logic        underrun,
  input  logic        symbol_done,

  // Register view
  input  logic [3:0]  errors_clear,
  output logic [3:0]  errors,
  output logic [15:0] slot_drops,
  output logic [15:0] frame_drops,
  output logic [15:0] trigger_refusals,
  output logic [15:0] underruns,
  output logic [15:0] symbols
);

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  logic [3:0]       error_event;
  logic [3:0][15:0] error_count;

  assign error_event = {underrun, trigger_refused, frame_drop, slot_drop};

  // --------------------------------------------------------------------------
  // Error bits and saturating counters
  // --------------------------------------------------------------------------

  // A clear in the cycle of an event wins, which the register map allows.
  for (genvar k = 0; k < 4; k++) begin : g_error
    always_ff @(posedge clk) begin
      if (reset || errors_clear[k]) begin
        errors[k] <= 1'b0;
      end else if (error_event[k]) begin
        errors[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || errors_clear[k]) begin
        error_count[k] <= '0;
      end else if (error_event[k] && error_count[k] != COUNT_LIMIT) begin
        error_count[k] <= error_count[k] + 16'd1;
      end
    end
  end

  assign slot_drops       = error_count[0];
  assign frame_drops      = error_count[1];
  assign trigger_refusals = error_count[2];
  assign underruns        = error_count[3];

  // --------------------------------------------------------------------------
  // Finished transforms, wrapping
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      symbols <= '0;
    end else if (symbol_done) begin
      symbols <= symbols + 16'd1;
    end
  end

endmodule
