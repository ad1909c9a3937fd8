// ============================================================================
// shift_sample.sv    Shift-mask sampling against a start-only copy
// ============================================================================

// Without IDLE_START the check must fail.
module shift_sample #(
  parameter bit IDLE_START = 1'b1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [11:0]        shift_mask,
  input  logic [1:0][255:0]  rd_data,
  input  logic [1:0]         map_written,
  input  logic               twiddle_write,
  input  logic [7:0]         twiddle_address,
  input  logic [127:0]       twiddle_data
);

  ifft_engine u_engine (
    .clk             (clk),
    .clk_free        (clk),
    .reset           (reset),
    .start           (start),
    .shift_mask      (shift_mask),
    .done            (),
    .rd_en           (),
    .rd_address      (),
    .rd_data         (rd_data),
    .wr_en           (),
    .wr_address      (),
    .wr_data         (),
    .map_address     (),
    .map_written     (map_written),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data)
  );

  // Reset in the first cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
  end

  // Starts only while idle, as ring_engine proves of the ring
  always_comb begin
    if (IDLE_START && !reset) begin
      assume (!(start && u_engine.busy));
    end
  end

  // Shift mask as the mutant samples it, from the same power-up value
  logic [11:0] shift_mutant;

  always_ff @(posedge clk) begin
    if (start) begin
      shift_mutant <= shift_mask;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (shift_mutant == u_engine.shift_sampled);
    end
  end

  // The two samples differ only while the engine is idle and empty, so no
  // butterfly issue reads the difference.
  logic parted;
  logic empty;

  assign parted = shift_mutant != u_engine.shift_sampled;
  assign empty  = !u_engine.busy
               && !u_engine.read_active
               && !u_engine.schedule_active
               && !u_engine.write_active
               && !u_engine.schedule_valid[1][0] && !u_engine.schedule_valid[1][1]
               && !u_engine.schedule_valid[2][0] && !u_engine.schedule_valid[2][1]
               && !u_engine.schedule_valid[3][0] && !u_engine.schedule_valid[3][1]
               && !u_engine.schedule_valid[4][0] && !u_engine.schedule_valid[4][1];

  always_comb begin
    if (reset_seen) begin
      assert (!parted || empty);
    end
  end

endmodule
