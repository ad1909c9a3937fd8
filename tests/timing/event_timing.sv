// ============================================================================
// event_timing.sv    Cycle log of the port events and their results
// ============================================================================

// Bound into the design by event_timing.sh. Each line names the cycle whose
// values it shows, counted in core clock edges from time zero.
module event_timing (
  input logic clk
);

  int          cycle = 0;
  logic [15:0] slot_drops_q;
  logic [15:0] frame_drops_q;
  logic [15:0] underruns_q;
  logic [15:0] symbols_q;
  logic        busy_q;
  logic        playing_q;
  logic        done_q;
  logic [2:0]  state_q [3];
  logic [4:0]  last_symbol = 5'h1f;
  logic        after_last  = 1'b1;
  int          last_sample = 0;

  always_ff @(posedge clk) begin
    cycle         <= cycle + 1;
    slot_drops_q  <= hanley_ref.u_status.slot_drops;
    frame_drops_q <= hanley_ref.u_status.frame_drops;
    underruns_q   <= hanley_ref.u_status.underruns;
    symbols_q     <= hanley_ref.u_status.symbols;
    busy_q        <= hanley_ref.ring_busy;
    playing_q     <= hanley_ref.u_play.playing;
    done_q        <= hanley_ref.u_status.done;
    for (int k = 0; k < 3; k++) begin
      state_q[k] <= hanley_ref.u_ring.state[k];
    end
    if (hanley_ref.ref_valid) begin
      last_sample <= cycle;
    end
  end

  // Data beats at the port
  always @(posedge clk) begin
    if (hanley_ref.tap_tvalid && hanley_ref.tap_tready && !hanley_ref.tap_tuser[23]) begin
      if (hanley_ref.tap_tuser[19:15] != last_symbol || after_last) begin
        $display("- timing %0d first_beat", cycle);
      end
      if (hanley_ref.tap_tlast) begin
        $display("- timing %0d last_beat", cycle);
      end
      last_symbol <= hanley_ref.tap_tuser[19:15];
      after_last  <= hanley_ref.tap_tlast;
    end
  end

  // Results
  always @(posedge clk) begin
    if (hanley_ref.trig_valid) $display("- timing %0d trigger", cycle);
    if (hanley_ref.ref_valid && hanley_ref.ref_start) $display("- timing %0d ref_start", cycle);
    if (hanley_ref.u_play.underrun_now) $display("- timing %0d underrun_tick", cycle);
    if (hanley_ref.u_play.accept) $display("- timing %0d accept", cycle);
    if (hanley_ref.u_status.done && !done_q) $display("- timing %0d done", cycle);
    if (hanley_ref.u_status.slot_drops == slot_drops_q + 16'd1) $display("- timing %0d slot_drops", cycle);
    if (hanley_ref.u_status.frame_drops == frame_drops_q + 16'd1) $display("- timing %0d frame_drops", cycle);
    if (hanley_ref.u_status.underruns == underruns_q + 16'd1) $display("- timing %0d underruns", cycle);
    if (hanley_ref.u_status.symbols == symbols_q + 16'd1) $display("- timing %0d symbols", cycle);
    if (hanley_ref.ring_busy != busy_q) $display("- timing %0d busy %0d", cycle, hanley_ref.ring_busy);
    if (hanley_ref.u_play.playing != playing_q) begin
      $display("- timing %0d playing %0d last_sample %0d", cycle, hanley_ref.u_play.playing, last_sample);
    end
    for (int k = 0; k < 3; k++) begin
      if (hanley_ref.u_ring.state[k] != state_q[k]) begin
        $display("- timing %0d slot %0d state %0d", cycle, k, hanley_ref.u_ring.state[k]);
      end
    end
  end

endmodule

bind hanley_ref event_timing u_event_timing (.clk(core_clk));
