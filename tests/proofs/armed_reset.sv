// ============================================================================
// armed_reset.sv    Miter of the trigger_armed_q reset mutant
// ============================================================================

// VALID_RESET 0 takes the reset of trigger_valid_q off both sides,
// LOAD_ALWAYS 1 opens the refusal register in every cycle, and FIRST_RESET 0
// leaves the first cycle out of reset. Each must fail.
module armed_reset #(
  parameter bit VALID_RESET = 1'b1,
  parameter bit LOAD_ALWAYS = 1'b0,
  parameter bit FIRST_RESET = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         trig_valid,
  input  logic [4:0]   trig_symbol,
  input  logic [12:0]  trig_offset,
  input  logic         arm,
  input  logic         monitor_armed,
  input  logic [19:0]  capture_length,
  input  logic [31:0]  phase_value,
  input  logic         lookup_hit,
  input  logic [1:0]   lookup_slot,
  input  logic [31:0]  rd_data,
  input  logic         slot_drop,
  input  logic         frame_drop,
  input  logic         symbol_done,
  input  logic [3:0]   errors_clear
);

  armed_reset_side #(
    .ARMED_RESET (1'b1),
    .VALID_RESET (VALID_RESET),
    .LOAD_ALWAYS (LOAD_ALWAYS)
  ) u_original (.*);

  armed_reset_side #(
    .ARMED_RESET (1'b0),
    .VALID_RESET (VALID_RESET),
    .LOAD_ALWAYS (LOAD_ALWAYS)
  ) u_mutant (.*);

  // --------------------------------------------------------------------------
  // Power-up and reset
  // --------------------------------------------------------------------------

  // Both sides power up alike, except for trigger_armed_q and refusal_cause,
  // which may start apart. Reset is free after the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.common == u_mutant.common);
      if (FIRST_RESET) begin
        assume (reset);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The state check makes the claim inductive at depth 3.
  always_comb begin
    assert (u_original.outputs == u_mutant.outputs);
    assert (u_original.common == u_mutant.common);
  end

endmodule

// ============================================================================
// Playout and refusal register, connected as in hanley_ref
// ============================================================================

module armed_reset_side #(
  parameter bit ARMED_RESET = 1'b1,
  parameter bit VALID_RESET = 1'b1,
  parameter bit LOAD_ALWAYS = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         trig_valid,
  input  logic [4:0]   trig_symbol,
  input  logic [12:0]  trig_offset,
  input  logic         arm,
  input  logic         monitor_armed,
  input  logic [19:0]  capture_length,
  input  logic [31:0]  phase_value,
  input  logic         lookup_hit,
  input  logic [1:0]   lookup_slot,
  input  logic [31:0]  rd_data,
  input  logic         slot_drop,
  input  logic         frame_drop,
  input  logic         symbol_done,
  input  logic [3:0]   errors_clear
);

  logic         clk_play;
  logic         clk_refusal;
  logic         refusal_load;
  logic         ref_valid;
  logic         ref_start;
  logic [31:0]  ref_data;
  logic [4:0]   phase_index;
  logic         play_enable;
  logic         playing;
  logic         trigger_refused;
  logic [2:0]   refusal_cause;
  logic [4:0]   refusal_symbol;
  logic         underrun;
  logic         active;
  logic [1:0]   active_slot;
  logic         next_valid;
  logic [4:0]   next_symbol;
  logic [4:0]   lookup_symbol;
  logic         rd_en;
  logic [1:0]   rd_slot;
  logic [11:0]  rd_index;
  logic [3:0]   errors;
  logic [15:0]  slot_drops;
  logic [15:0]  frame_drops;
  logic [15:0]  trigger_refusals;
  logic [15:0]  underruns;
  logic [15:0]  symbols;
  logic [2:0]   last_refusal_cause;
  logic [4:0]   last_refusal_symbol;

  // Scan is off, so each gate opens on its enable alone
  clock_gate cg_play (
    .clk         (clk),
    .enable      (play_enable),
    .test_enable (1'b0),
    .gclk        (clk_play)
  );

  assign refusal_load = LOAD_ALWAYS || reset || errors_clear[2] || trigger_refused;

  clock_gate cg_refusal (
    .clk         (clk),
    .enable      (refusal_load),
    .test_enable (1'b0),
    .gclk        (clk_refusal)
  );

  if (ARMED_RESET && VALID_RESET) begin : g_play
    playout u_play (.*);
  end else begin : g_play
    playout_reset #(
      .ARMED_RESET (ARMED_RESET),
      .VALID_RESET (VALID_RESET)
    ) u_play (.*);
  end

  event_status u_status (.*);

  // --------------------------------------------------------------------------
  // Compared outputs and state
  // --------------------------------------------------------------------------

  // refusal_cause is read by u_status alone, so it is not an output here.
  logic [168:0] outputs;

  assign outputs = {ref_valid, ref_start, ref_data, phase_index, play_enable, playing,
                    trigger_refused, refusal_symbol, underrun, active, active_slot,
                    next_valid, next_symbol, lookup_symbol, rd_en, rd_slot, rd_index,
                    errors, slot_drops, frame_drops, trigger_refusals, underruns, symbols,
                    last_refusal_cause, last_refusal_symbol};

  // Every register but trigger_armed_q and refusal_cause
  logic [527:0] common;

  assign common = {g_play.u_play.trigger_valid_q, g_play.u_play.trigger_allowed_q,
                   g_play.u_play.trigger_symbol_q, g_play.u_play.trigger_offset_q,
                   g_play.u_play.capture_length_q, g_play.u_play.running,
                   g_play.u_play.cadence, g_play.u_play.remaining,
                   g_play.u_play.current_slot, g_play.u_play.boundary,
                   g_play.u_play.in_prefix, g_play.u_play.sample,
                   g_play.u_play.next_valid, g_play.u_play.next_symbol,
                   g_play.u_play.rd_en, g_play.u_play.phase_load,
                   g_play.u_play.rd_slot, g_play.u_play.rd_index,
                   g_play.u_play.phase_index, g_play.u_play.stage_valid,
                   g_play.u_play.rd_start, g_play.u_play.stage_start,
                   g_play.u_play.trigger_refused, g_play.u_play.underrun,
                   g_play.u_play.playing, g_play.u_play.play_enable,
                   g_play.u_play.refusal_symbol, g_play.u_play.phase,
                   g_play.u_play.operand, g_play.u_play.ref_data,
                   g_play.u_play.ref_valid, g_play.u_play.ref_start,
                   g_play.u_play.u_rotate.product_rr, g_play.u_play.u_rotate.product_ii,
                   g_play.u_play.u_rotate.product_ri, g_play.u_play.u_rotate.product_ir,
                   g_play.u_play.u_rotate.enable_second,
                   g_play.u_play.u_rotate.p_re, g_play.u_play.u_rotate.p_im,
                   u_status.errors, u_status.error_count,
                   u_status.last_refusal_cause, u_status.last_refusal_symbol,
                   u_status.symbols};

  logic       armed;
  logic [2:0] cause;
  logic       valid;
  logic       refused;

  assign armed   = g_play.u_play.trigger_armed_q;
  assign cause   = g_play.u_play.refusal_cause;
  assign valid   = g_play.u_play.trigger_valid_q;
  assign refused = g_play.u_play.trigger_refused;

endmodule
