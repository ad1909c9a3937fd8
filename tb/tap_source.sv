// ============================================================================
// tap_source.sv    Tap stream driver from the command list
// ============================================================================

module tap_source
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic [31:0] cycle,
  input  logic        tap_tready,
  output logic        tap_tvalid,
  output logic [63:0] tap_tdata,
  output logic [23:0] tap_tuser,
  output logic        tap_tlast,
  output logic        tlast_seen,
  output logic [31:0] tlast_cycle,
  output logic        done,
  output int          errors
);

  logic [31:0] commands [COMMAND_WORDS];

  initial begin
    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    $readmemh(case_file(".cmd.hex"), commands);
  end

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  int          record;
  int          index;
  logic        started;
  logic        pending;
  logic [31:0] pending_time;
  logic [23:0] pending_user;
  logic [63:0] pending_data;
  logic        pending_last;
  logic        pending_timed;
  logic        presented_ready;

  function automatic logic [31:0] word(input int offset);
    return commands[record * RECORD_WORDS + offset];
  endfunction

  function automatic int beat_count();
    logic [7:0] code;
    code = word(0) >> 24;
    if (code == OP_DELIVER) begin
      return word(5) - word(4);
    end
    if (code == OP_WEIGHTS) begin
      return 2 * (word(3) >> 16);
    end
    if (code == OP_BEAT) begin
      return 1;
    end
    return 0;
  endfunction

  // Pending beat from beat number index of the current record
  task automatic prepare();
    logic [7:0]  code;
    logic [7:0]  flags;
    logic [3:0]  mode;
    logic [3:0]  scale;
    logic [3:0]  layer_mask;
    logic [1:0]  layers [4];
    int          layer_count;
    int          prb_first;
    int          prb_count;
    int          total;
    int          step;
    int          slot;
    int          layer;
    int          prb;
    int          beat;
    int          pair;
    int          half;
    logic [31:0] seed;
    logic [31:0] element_index;

    code  = word(0) >> 24;
    flags = word(0);
    mode  = word(0) >> 8;
    scale = word(0) >> 12;
    pending_timed = 1'b0;

    if (code == OP_BEAT) begin
      pending_time = word(1);
      pending_user = word(2);
      pending_data = {word(4), word(3)};
      pending_last = flags[0];
    end else if (code == OP_WEIGHTS) begin
      pair = (word(3) & 32'hFFFF) + index / 2;
      half = index % 2;
      seed = word(7);
      scale = word(2) >> 16;
      pending_time = word(1) + index * (word(2) >> 24);
      pending_user = {1'b1, 3'(word(2)), 5'(word(2) >> 8), 2'(0), 9'(pair), 4'(half)};
      pending_data = {scaled(hashed_word(seed, pair * 4 + 2 * half + 1), scale),
                      scaled(hashed_word(seed, pair * 4 + 2 * half), scale)};
      pending_last = 1'b0;
    end else begin
      layer_mask  = word(2) >> 8;
      layer_count = 0;
      for (int l = 0; l < 4; l++) begin
        if (layer_mask[l]) begin
          layers[layer_count] = 2'(l);
          layer_count++;
        end
      end
      if ((flags & FLAG_DESCENDING) != 0) begin
        for (int l = 0; l < layer_count / 2; l++) begin
          {layers[l], layers[layer_count - 1 - l]} = {layers[layer_count - 1 - l], layers[l]};
        end
      end
      prb_first = word(3) & 32'hFFFF;
      prb_count = word(3) >> 16;
      total     = layer_count * prb_count * 6;
      step      = index - int'(word(4));
      if ((flags & FLAG_INTERLEAVE) != 0) begin
        prb  = prb_first + index / (6 * layer_count);
        slot = (index / 6) % layer_count;
      end else begin
        slot = index / (6 * prb_count);
        prb  = prb_first + (index / 6) % prb_count;
      end
      layer = layers[slot];
      beat  = index % 6;
      seed  = word(7);
      element_index = ((layer * 512 + prb) * 8 + beat) * 2;
      if (mode == MODE_GAPS) begin
        pending_time = word(1) + step + 10 * (step / 4) + ((step % 4) * (step % 4 + 1)) / 2;
      end else begin
        pending_time = word(1) + (step * word(6)) / (word(5) - word(4));
      end
      pending_user = {1'b0, 3'd0, 5'(word(2)), 2'(layer), 9'(prb), 4'(beat)};
      pending_data = {scaled(hashed_word(seed, element_index + 1), scale),
                      scaled(hashed_word(seed, element_index), scale)};
      pending_last  = (index == total - 1) && ((flags & FLAG_NO_TLAST) == 0);
      pending_timed = (flags & FLAG_TIMED) != 0;
    end
  endtask

  // Next beat of the list, or none at its end
  task automatic fetch();
    logic [7:0] code;
    pending = 1'b0;
    forever begin
      code = word(0) >> 24;
      if (code == OP_END || code == 8'h00) begin
        done = 1'b1;
        return;
      end
      if (!started) begin
        started = 1'b1;
        index = (code == OP_DELIVER) ? int'(word(4)) : 0;
      end
      if (beat_count() > 0 && index < ((code == OP_DELIVER) ? int'(word(5)) : beat_count())) begin
        prepare();
        pending = 1'b1;
        index++;
        return;
      end
      record++;
      started = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  initial begin
    record     = 0;
    index      = 0;
    started    = 1'b0;
    pending    = 1'b0;
    done       = 1'b0;
    errors     = 0;
    tap_tvalid = 1'b0;
    tap_tdata  = '0;
    tap_tuser  = '0;
    tap_tlast  = 1'b0;
    tlast_seen = 1'b0;
    tlast_cycle = '0;
    presented_ready = 1'b0;
  end

  always @(negedge core_clk) begin
    tlast_seen <= 1'b0;

    // Outcome of the beat presented at the last edge
    if (tap_tvalid && presented_ready) begin
      if (pending_last && pending_timed) begin
        tlast_seen  <= 1'b1;
        tlast_cycle <= cycle;
      end
      pending = 1'b0;
    end

    if (!pending && !done) begin
      fetch();
    end

    if (pending && pending_time <= cycle + 1) begin
      if (pending_time < cycle + 1 && !tap_tvalid) begin
        errors++;
        if (errors <= MESSAGE_LIMIT) begin
          $display("ERROR tap: beat for cycle %0d presented at cycle %0d", pending_time, cycle + 1);
        end
      end
      if (!tap_tready) begin
        errors++;
        if (errors <= MESSAGE_LIMIT) begin
          $display("ERROR tap: tap_tready low for the beat of cycle %0d (user %06h)", cycle + 1, pending_user);
        end
      end
      tap_tvalid <= 1'b1;
      tap_tdata  <= pending_data;
      tap_tuser  <= pending_user;
      tap_tlast  <= pending_last;
      presented_ready = tap_tready;
    end else begin
      // Idle cycles carry junk so that a design that uses data without valid shows it
      tap_tvalid <= 1'b0;
      tap_tdata  <= {$urandom, $urandom};
      tap_tuser  <= 24'($urandom);
      tap_tlast  <= 1'($urandom);
      presented_ready = 1'b0;
    end
  end

endmodule
