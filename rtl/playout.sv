// ============================================================================
// playout.sv    Trigger, cadence and phase-rotated reference playout
// ============================================================================

module playout
  import hanley_ref_pkg::*;
(
  input  logic         clk,
  input  logic         clk_play,
  input  logic         reset,

  // Trigger and reference stream
  input  logic         trig_valid,
  input  logic [4:0]   trig_symbol,
  input  logic [12:0]  trig_offset,
  output logic         ref_valid,
  output logic         ref_start,
  output logic [31:0]  ref_data,

  // Control and status
  input  logic         arm,
  input  logic         monitor_armed,
  input  logic [19:0]  capture_length,
  output logic [4:0]   phase_index,
  input  logic [31:0]  phase_value,
  output logic         play_enable,
  output logic         playing,
  output logic         trigger_refused,
  output logic         underrun,

  // Ring
  output logic         active,
  output logic [1:0]   active_slot,
  output logic         next_valid,
  output logic [4:0]   next_symbol,
  output logic [4:0]   lookup_symbol,
  input  logic         lookup_hit,
  input  logic [1:0]   lookup_slot,
  output logic         rd_en,
  output logic [1:0]   rd_slot,
  output logic [11:0]  rd_index,
  input  logic [31:0]  rd_data
);

  localparam logic [15:0] CADENCE_WRAP  = 16'(CADENCE_MODULUS - CADENCE_STEP);
  localparam logic [11:0] FIRST_NORMAL  = 12'(SAMPLES - PREFIX_NORMAL);
  localparam logic [11:0] FIRST_LONG    = 12'(SAMPLES - PREFIX_LONG);
  localparam int          STAGES        = 6;

  function automatic logic long_prefix(input logic [4:0] symbol);
    return (symbol == 5'd0) || (symbol == 5'd14);
  endfunction

  function automatic logic [4:0] successor(input logic [4:0] symbol);
    return (symbol == 5'(SYMBOLS - 1)) ? 5'd0 : symbol + 5'd1;
  endfunction

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    logic [11:0] reversed;
    for (int i = 0; i < 12; i++) begin
      reversed[i] = value[11 - i];
    end
    return reversed;
  endfunction

  // --------------------------------------------------------------------------
  // Trigger front end, on the free clock
  // --------------------------------------------------------------------------

  logic                 trigger_valid_q;
  logic                 trigger_allowed_q;
  logic [4:0]           trigger_symbol_q;
  logic [12:0]          trigger_offset_q;
  logic [19:0]          capture_length_q;
  logic                 running;
  logic                 playing_now;
  logic [STAGES:0]      stage_valid;
  logic [STAGES-1:0]    stage_start;

  assign playing_now = running || rd_en || (|stage_valid);

  // The port is registered with no logic in front, because the trigger
  // arrives late from across the die.
  always_ff @(posedge clk) begin
    if (reset) begin
      trigger_valid_q   <= 1'b0;
      trigger_allowed_q <= 1'b0;
    end else begin
      trigger_valid_q   <= trig_valid;
      trigger_allowed_q <= monitor_armed && !playing_now;
    end
  end

  always_ff @(posedge clk) begin
    if (trig_valid) begin
      trigger_symbol_q <= trig_symbol;
      trigger_offset_q <= trig_offset;
      capture_length_q <= capture_length;
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic         trigger_long;
  logic [12:0]  trigger_end;
  logic         trigger_in_range;
  logic         accept;
  logic [11:0]  first_sample;
  logic [11:0]  second_sample;
  logic         first_is_last;
  logic         second_in_prefix;
  logic [4:0]   trigger_successor;

  assign trigger_long      = long_prefix(trigger_symbol_q);
  assign trigger_end       = trigger_long ? 13'(SAMPLES + PREFIX_LONG - 1) : 13'(SAMPLES + PREFIX_NORMAL - 1);
  assign trigger_in_range  = (trigger_symbol_q < 5'(SYMBOLS)) && (trigger_offset_q <= trigger_end);
  assign trigger_successor = successor(trigger_symbol_q);

  assign accept = trigger_valid_q
               && trigger_allowed_q
               && !playing_now
               && arm
               && trigger_in_range
               && (capture_length_q != 20'd0)
               && lookup_hit;

  // Offset o of a symbol with prefix P is time sample (o - P) mod 4096
  assign first_sample  = trigger_long ? trigger_offset_q[11:0] - 12'(PREFIX_LONG)
                                      : trigger_offset_q[11:0] - 12'(PREFIX_NORMAL);
  assign second_sample = trigger_long ? trigger_offset_q[11:0] - 12'(PREFIX_LONG - 1)
                                      : trigger_offset_q[11:0] - 12'(PREFIX_NORMAL - 1);
  assign first_is_last    = (trigger_offset_q == trigger_end);
  assign second_in_prefix = trigger_long ? (trigger_offset_q < 13'(PREFIX_LONG - 1))
                                         : (trigger_offset_q < 13'(PREFIX_NORMAL - 1));

  // --------------------------------------------------------------------------
  // Cadence and sample sequencing
  // --------------------------------------------------------------------------

  logic [15:0]  cadence;
  logic         tick;
  logic [19:0]  remaining;
  logic [11:0]  sample;
  logic         in_prefix;
  logic         boundary;
  logic [1:0]   current_slot;
  logic         issue;
  logic         advance;
  logic         underrun_now;
  logic         last_issue;
  logic         stop;
  logic         needs_next;
  logic [11:0]  next_first;
  logic [13:0]  symbol_left;

  assign tick         = running && (cadence >= CADENCE_WRAP);
  assign advance      = tick && arm && boundary && lookup_hit;
  assign underrun_now = tick && arm && boundary && !lookup_hit;
  assign issue        = tick && arm && !underrun_now;
  assign last_issue   = issue && (remaining == 20'd1);
  assign stop         = running && (!arm || underrun_now || last_issue);
  assign next_first   = long_prefix(next_symbol) ? FIRST_LONG : FIRST_NORMAL;

  // Time sample 4095 ends the prefix and, the second time, the symbol
  assign symbol_left = (in_prefix ? 14'(2 * SAMPLES) : 14'(SAMPLES)) - {2'b00, sample};
  assign needs_next  = boundary || (remaining > 20'(symbol_left));

  // Sample j of a capture issues ceil(j * 53125 / 6144) cycles after sample 0
  always_ff @(posedge clk) begin
    if (accept) begin
      cadence <= 16'd0;
    end else if (running) begin
      cadence <= tick ? cadence - CADENCE_WRAP : cadence + 16'(CADENCE_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= (capture_length_q != 20'd1);
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      remaining      <= capture_length_q - 20'd1;
      current_slot   <= lookup_slot;
      boundary       <= first_is_last;
      in_prefix      <= first_is_last || second_in_prefix;
      sample         <= first_is_last ? (long_prefix(trigger_successor) ? FIRST_LONG : FIRST_NORMAL)
                                      : second_sample;
    end else if (issue) begin
      remaining <= remaining - 20'd1;
      if (advance) begin
        current_slot <= lookup_slot;
      end
      boundary <= (sample == 12'hFFF) && !in_prefix;
      if (sample == 12'hFFF) begin
        in_prefix <= !in_prefix;
        sample    <= in_prefix ? 12'd0 : next_first;
      end else begin
        sample <= sample + 12'd1;
      end
    end
  end

  // Next symbol doubles as the lookup key: a pending trigger's symbol while
  // idle, the symbol after the one being read while running.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (accept) begin
      next_valid <= 1'b1;
    end else if (running) begin
      next_valid <= !stop && needs_next;
    end else begin
      next_valid <= trig_valid && !playing_now;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_symbol <= trigger_successor;
    end else if (advance) begin
      next_symbol <= successor(next_symbol);
    end else if (!running && trig_valid) begin
      next_symbol <= trig_symbol;
    end
  end

  assign lookup_symbol = next_symbol;
  assign active        = running;
  assign active_slot   = current_slot;

  // --------------------------------------------------------------------------
  // Read requests and phase fetch
  // --------------------------------------------------------------------------

  logic phase_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en      <= 1'b0;
      phase_load <= 1'b0;
    end else begin
      rd_en      <= accept || issue;
      phase_load <= accept || advance;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rd_slot     <= lookup_slot;
      rd_index    <= bitrev12(first_sample);
      phase_index <= trigger_symbol_q;
    end else if (issue) begin
      rd_slot     <= advance ? lookup_slot : current_slot;
      rd_index    <= bitrev12(sample);
      if (advance) begin
        phase_index <= next_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample pipeline valids, on the free clock
  // --------------------------------------------------------------------------

  // Stage 2 has ring data, 3 the operands, 4 the products, 5 the sums and
  // 6 the output register. A disarm empties the pipeline at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= arm ? {stage_valid[STAGES-1:0], rd_en} : '0;
    end
  end

  logic rd_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_start    <= 1'b0;
      stage_start <= '0;
    end else begin
      rd_start    <= accept;
      stage_start <= {stage_start[STAGES-2:0], rd_start};
    end
  end

  // --------------------------------------------------------------------------
  // Events, status and region enable
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      trigger_refused <= 1'b0;
      underrun        <= 1'b0;
      playing         <= 1'b0;
      play_enable     <= 1'b1;
    end else begin
      trigger_refused <= trigger_valid_q && !accept;
      underrun        <= running && underrun_now;
      playing         <= playing_now;
      play_enable     <= trigger_valid_q || playing_now;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation and output, on the gated clock
  // --------------------------------------------------------------------------

  logic [31:0]         phase;
  logic [31:0]         operand;
  logic signed [32:0]  product_re;
  logic signed [32:0]  product_im;
  logic [15:0]         rotated_i;
  logic [15:0]         rotated_q;

  always_ff @(posedge clk_play) begin
    if (phase_load) begin
      phase <= phase_value;
    end
  end

  always_ff @(posedge clk_play) begin
    if (stage_valid[2]) begin
      operand <= rd_data;
    end
  end

  complex_multiply u_rotate (
    .clk    (clk_play),
    .enable (stage_valid[3]),
    .a_re   (operand[15:0]),
    .a_im   (operand[31:16]),
    .b_re   (phase[15:0]),
    .b_im   (phase[31:16]),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  assign rotated_i = round_saturate(40'(product_re), 5'd15);
  assign rotated_q = round_saturate(40'(product_im), 5'd15);

  // A sample that a disarm cuts never reaches ref_data, which holds the
  // last sample played.
  always_ff @(posedge clk_play) begin
    if (stage_valid[5] && arm) begin
      ref_data <= {rotated_q, rotated_i};
    end
  end

  always_ff @(posedge clk_play) begin
    if (reset) begin
      ref_valid <= 1'b0;
      ref_start <= 1'b0;
    end else begin
      ref_valid <= stage_valid[5] && arm;
      ref_start <= stage_valid[5] && stage_start[5] && arm;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Every load in the gated region happens with its clock enabled
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (phase_load || (|stage_valid)) |-> play_enable);

  // The free-clock copy of the output valid matches the port
  assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid[6] == ref_valid);

  // Samples of one capture are at least eight cycles apart
  assert property (@(posedge clk) disable iff (reset !== 1'b0) rd_en |-> !(|stage_valid));

endmodule
