// ============================================================================
// drop_open.sv    A dropping beat against the fill's lookup stage
// ============================================================================

// With LAG = 2 the lookup stage is a cycle late, and the check must fail.
module drop_open #(
  parameter int LAG = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         tap_tvalid,
  input  logic         ready,
  input  logic [63:0]  tap_tdata,
  input  logic [23:0]  tap_tuser,
  input  logic         tap_tlast,
  input  logic         arm,
  input  logic [2:0]   chain,
  input  logic [8:0]   n_rb,
  input  logic         weight_busy,
  input  logic         fill_busy,
  input  logic         fill_dropped
);

  logic beat_valid;
  logic beat_new;
  logic beat_last;
  logic beat_drop;

  // Every clock of the tap logic runs in every cycle. A gated cycle holds
  // all of the registers that the claim reads, so it adds no state.
  tap_ingress u_tap (
    .clk            (clk),
    .clk_in         (clk),
    .clk_ingress    (clk),
    .reset          (reset),
    .tap_tvalid     (tap_tvalid),
    .ready          (ready),
    .tap_tdata      (tap_tdata),
    .tap_tuser      (tap_tuser),
    .tap_tlast      (tap_tlast),
    .arm            (arm),
    .chain          (chain),
    .n_rb           (n_rb),
    .tap_in_enable  (),
    .ingress_enable (),
    .monitor_armed  (),
    .monitor_arming (),
    .frame_drop     (),
    .bank_read      (),
    .bank_write     (),
    .bank_select    (),
    .bank_address   (),
    .beat_layer     (),
    .beat_data      (),
    .record_low     (),
    .beat_valid     (beat_valid),
    .beat_new       (beat_new),
    .beat_last      (beat_last),
    .beat_drop      (beat_drop),
    .beat_symbol    (),
    .beat_word      (),
    .beat_lane      (),
    .weight_busy    (weight_busy),
    .fill_busy      (fill_busy),
    .fill_dropped   (fill_dropped)
  );

  // Lookup stage registers, as u_fill loads them
  logic [LAG-1:0] look_valid;
  logic [LAG-1:0] look_new;
  logic [LAG-1:0] look_last;
  logic [LAG-1:0] look_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= '0;
      look_new   <= '0;
      look_last  <= '0;
      look_drop  <= '0;
    end else begin
      look_valid <= LAG'({look_valid, beat_valid});
      look_new   <= LAG'({look_new, beat_new});
      look_last  <= LAG'({look_last, beat_last});
      look_drop  <= LAG'({look_drop, beat_drop});
    end
  end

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

  // A beat that drops the open fill never follows a lookup-stage beat that
  // ended or dropped it, unless that beat opened a new fill.
  always_comb begin
    if (reset_seen && !reset && beat_drop && !look_new[LAG-1]) begin
      assert (!(look_valid[LAG-1] && look_last[LAG-1]) && !look_drop[LAG-1]);
    end
  end

endmodule
