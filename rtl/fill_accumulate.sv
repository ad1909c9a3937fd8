// ============================================================================
// fill_accumulate.sv    Accumulate buffer and ring fill ports
// ============================================================================

module fill_accumulate
  import hanley_ref_pkg::*;
#(
  parameter int ENTRIES = 10
) (
  input  logic          clk,
  input  logic          reset,

  // Beats from the decode stage
  input  logic          beat_valid,
  input  logic          beat_new,
  input  logic          beat_last,
  input  logic          beat_drop,
  input  logic [4:0]    beat_symbol,
  input  logic [8:0]    beat_word,
  input  logic [1:0]    beat_lane,

  // Weighted REs
  input  logic          weighted_valid,
  input  logic [63:0]   weighted_data,

  // Slot allocation
  output logic          alloc_req,
  output logic [4:0]    alloc_symbol,
  input  logic          alloc_ack,
  input  logic          alloc_ok,
  input  logic [1:0]    alloc_slot,

  // Fill and drain events
  output logic          fill_end,
  output logic          fill_end_drop,
  output logic [1:0]    fill_end_slot,
  output logic          drain_done,
  output logic [1:0]    drain_done_slot,

  // Ring word ports
  output logic          rd_en,
  output logic [1:0]    rd_slot,
  output logic [8:0]    rd_word,
  input  logic [255:0]  rd_data,
  output logic          wr_en,
  output logic [1:0]    wr_slot,
  output logic [8:0]    wr_word,
  output logic [255:0]  wr_data,
  output logic [1:0]    map_slot,
  output logic [8:0]    map_word,
  input  logic          map_written,

  // Activity and frame drops
  output logic          fill_busy,
  output logic          fill_dropped
);

  // An entry may be written back or taken for another word once this many
  // cycles have passed since its last lookup, when its last add has landed.
  localparam int QUIET = 5;

  // A fill holds at most this many entries that are dirty or awaiting adds,
  // so that a symbol breaking the beat-order rule leaves room for the next.
  // The worst legal order found takes seven. The next symbol needs three
  // entries of its own until the write-backs of a broken symbol, which may
  // all fall on one bank, have begun.
  localparam int SHARE = 7;

  // --------------------------------------------------------------------------
  // Allocation request
  // --------------------------------------------------------------------------

  assign alloc_req    = beat_new;
  assign alloc_symbol = beat_symbol;

  // --------------------------------------------------------------------------
  // Lookup stage registers
  // --------------------------------------------------------------------------

  logic       look_valid;
  logic       look_new;
  logic       look_last;
  logic       look_drop;
  logic [8:0] look_word;
  logic [1:0] look_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
      look_new   <= 1'b0;
      look_last  <= 1'b0;
      look_drop  <= 1'b0;
    end else begin
      look_valid <= beat_valid;
      look_new   <= beat_new;
      look_last  <= beat_last;
      look_drop  <= beat_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      look_word <= beat_word;
      look_lane <= beat_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Open fill
  // --------------------------------------------------------------------------

  logic       open_valid;
  logic [1:0] open_slot;
  logic       look_ok;
  logic [1:0] look_slot;

  assign look_ok   = look_valid & (look_new ? (alloc_ack & alloc_ok) : open_valid);
  assign look_slot = look_new ? alloc_slot : open_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else if (look_new) begin
      open_valid <= alloc_ack & alloc_ok & ~look_last;
    end else if ((look_valid && look_last) || look_drop) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (look_new) begin
      open_slot <= alloc_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_dirty;
  logic [1:0]               entry_slot  [ENTRIES];
  logic [8:0]               entry_word  [ENTRIES];
  logic [2:0]               entry_age   [ENTRIES];
  logic [255:0]             entry_data  [ENTRIES];
  logic [ENTRIES-1:0]       entry_quiet;
  logic [ENTRIES-1:0]       entry_free;
  logic [ENTRIES-1:0]       entry_held;
  logic [3:0]               open_held;
  logic                     share_left;
  logic [ENTRIES-1:0]       hit;
  logic [ENTRIES-1:0]       choose;
  logic                     hit_any;
  logic                     need;
  logic                     allocate;
  logic                     overflow;
  logic [ENTRIES-1:0]       target;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_quiet[i] = entry_age[i] >= 3'(QUIET);
      entry_free[i]  = ~entry_valid[i] | (~entry_dirty[i] & entry_quiet[i]);
      entry_held[i]  = ~entry_free[i] & (entry_slot[i] == open_slot);
      hit[i]         = entry_valid[i] & (entry_slot[i] == open_slot) & (entry_word[i] == look_word);
    end
  end

  // Share of the open fill
  always_comb begin
    open_held = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      open_held += {3'd0, entry_held[i]};
    end
  end

  assign share_left = look_new | (open_held < 4'(SHARE));

  // Lowest free entry
  always_comb begin
    choose = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        choose = '0;
        choose[i] = 1'b1;
      end
    end
  end

  // A new fill's slot holds no entries, so its first beat always misses.
  // A beat that finds no free entry, or no share left, is lost, which only a
  // stream breaking the beat-order rule can cause.
  assign hit_any  = look_ok & ~look_new & (|hit);
  assign need     = look_ok & ~hit_any;
  assign allocate = need & (|entry_free) & share_left;
  assign overflow = need & ~allocate;
  assign target   = hit_any ? hit : (allocate ? choose : '0);

  // --------------------------------------------------------------------------
  // Write-back selection, one candidate per bank
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] writable    [2];
  logic [ENTRIES-1:0] candidate   [2];
  logic [1:0]         candidate_valid;
  logic [1:0]         candidate_slot [2];
  logic [8:0]         candidate_word [2];
  logic [ENTRIES-1:0] written;
  logic               read_possible;
  logic [1:0]         write_bank;
  logic               write_go;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        writable[bank][i] = entry_valid[i] & entry_dirty[i] & entry_quiet[i]
                            & (word_bank(entry_word[i]) == 1'(bank)) & ~written[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate[0]    <= '0;
      candidate[1]    <= '0;
      candidate_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        candidate[bank]       <= '0;
        candidate_valid[bank] <= |writable[bank];
        for (int i = ENTRIES - 1; i >= 0; i--) begin
          if (writable[bank][i]) begin
            candidate[bank]    <= '0;
            candidate[bank][i] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      candidate_slot[bank] = '0;
      candidate_word[bank] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        candidate_slot[bank] |= candidate[bank][i] ? entry_slot[i] : 2'd0;
        candidate_word[bank] |= candidate[bank][i] ? entry_word[i] : 9'd0;
      end
    end
  end

  // A write-back is held off while a read may go to its macro. The read is
  // taken as possible before the hit is known, and a first beat as a read of
  // any slot, because its slot only comes with the allocation answer.
  assign read_possible = look_valid & (look_new | (open_valid & ~hit_any));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_bank[bank] = candidate_valid[bank]
                         & ~(read_possible & (word_bank(look_word) == 1'(bank))
                             & (look_new | (open_slot == candidate_slot[bank])));
    end
  end

  assign write_go = |write_bank;
  assign written  = write_bank[0] ? candidate[0] : (write_bank[1] ? candidate[1] : '0);

  // --------------------------------------------------------------------------
  // Ring requests
  // --------------------------------------------------------------------------

  logic [255:0] written_data;

  always_comb begin
    written_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      written_data |= written[i] ? entry_data[i] : 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      rd_en <= allocate;
      wr_en <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      rd_slot <= look_slot;
      rd_word <= look_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      wr_slot <= write_bank[0] ? candidate_slot[0] : candidate_slot[1];
      wr_word <= write_bank[0] ? candidate_word[0] : candidate_word[1];
      wr_data <= written_data;
    end
  end

  assign map_slot = rd_slot;
  assign map_word = rd_word;

  // --------------------------------------------------------------------------
  // Load and add pipelines
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] load_stage [4];
  logic [1:0]         map_stage;
  logic [ENTRIES-1:0] add_stage  [5];
  logic [1:0]         lane_stage [5];
  logic [255:0]       load_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 4; s++) begin
        load_stage[s] <= '0;
      end
      for (int s = 0; s < 5; s++) begin
        add_stage[s] <= '0;
      end
    end else begin
      load_stage[0] <= allocate ? choose : '0;
      for (int s = 1; s < 4; s++) begin
        load_stage[s] <= load_stage[s-1];
      end
      add_stage[0] <= target;
      for (int s = 1; s < 5; s++) begin
        add_stage[s] <= add_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_stage[0] <= look_lane;
    for (int s = 1; s < 5; s++) begin
      lane_stage[s] <= lane_stage[s-1];
    end
  end

  always_ff @(posedge clk) begin
    map_stage <= {map_stage[0], map_written};
  end

  assign load_data = map_stage[1] ? rd_data : 256'd0;

  // --------------------------------------------------------------------------
  // Lane-pair add, modulo 2^16 per I and Q
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][3:0] pair_select;
  logic [63:0]             pair_old;
  logic [63:0]             pair_sum;

  always_comb begin
    pair_old = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < 4; j++) begin
        pair_select[i][j] = add_stage[4][i] & (lane_stage[4] == 2'(j));
        pair_old |= pair_select[i][j] ? entry_data[i][64*j +: 64] : 64'd0;
      end
    end
    for (int part = 0; part < 4; part++) begin
      pair_sum[16*part +: 16] = pair_old[16*part +: 16] + weighted_data[16*part +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [1:0]   drain_slot;
  logic         drain_fire;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
        entry_dirty[i] <= 1'b0;
        entry_age[i]   <= 3'd7;
      end else begin
        if (allocate && choose[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drain_fire && entry_slot[i] == drain_slot) begin
          entry_valid[i] <= 1'b0;
        end

        if (|pair_select[i]) begin
          entry_dirty[i] <= 1'b1;
        end else if (written[i]) begin
          entry_dirty[i] <= 1'b0;
        end

        if (target[i]) begin
          entry_age[i] <= 3'd0;
        end else if (entry_age[i] != 3'd7) begin
          entry_age[i] <= entry_age[i] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && choose[i]) begin
        entry_slot[i] <= look_slot;
        entry_word[i] <= look_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (load_stage[3][i]) begin
          entry_data[i][64*j +: 64] <= load_data[64*j +: 64];
        end else if (pair_select[i][j]) begin
          entry_data[i][64*j +: 64] <= pair_sum;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill end events
  // --------------------------------------------------------------------------

  // An end is given one cycle later than a drop, so that a single-beat symbol
  // that drops the open fill gives its two events in order.
  logic       end_pending;
  logic [1:0] end_pending_slot;
  logic       drop_now;

  assign drop_now = look_drop & open_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= look_ok & look_last;
    end
  end

  always_ff @(posedge clk) begin
    if (look_ok && look_last) begin
      end_pending_slot <= look_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_end     <= 1'b0;
      fill_dropped <= 1'b0;
    end else begin
      fill_end     <= drop_now | end_pending;
      fill_dropped <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_now || end_pending) begin
      fill_end_drop <= drop_now;
      fill_end_slot <= drop_now ? open_slot : end_pending_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Drain queue
  // --------------------------------------------------------------------------

  logic [1:0] drain_queue [3];
  logic [1:0] drain_count;
  logic       drain_push;
  logic [1:0] drain_push_slot;
  logic       drain_busy;

  assign drain_push      = drop_now | end_pending;
  assign drain_push_slot = drop_now ? open_slot : end_pending_slot;
  assign drain_slot      = drain_queue[0];

  always_comb begin
    drain_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_busy |= entry_valid[i] & (entry_slot[i] == drain_slot)
                    & (entry_dirty[i] | ~entry_quiet[i]);
    end
  end

  assign drain_fire = (drain_count != 2'd0) & ~drain_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= 2'd0;
    end else begin
      drain_count <= drain_count + {1'b0, drain_push} - {1'b0, drain_fire};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (drain_fire) begin
        if (drain_push && 2'(k) == drain_count - 2'd1) begin
          drain_queue[k] <= drain_push_slot;
        end else if (k < 2) begin
          drain_queue[k] <= drain_queue[k+1];
        end
      end else if (drain_push && 2'(k) == drain_count) begin
        drain_queue[k] <= drain_push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_fire) begin
      drain_done_slot <= drain_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic pipeline_busy;
  logic entry_settling;

  // Entries age until they saturate, so that the buffer state at a clock
  // stop equals that of a free-running clock.
  always_comb begin
    entry_settling = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_settling |= entry_valid[i] & (entry_age[i] != 3'd7);
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int s = 0; s < 4; s++) begin
      pipeline_busy |= |load_stage[s];
    end
    for (int s = 0; s < 5; s++) begin
      pipeline_busy |= |add_stage[s];
    end
  end

  assign fill_busy = look_valid | look_drop | end_pending | fill_end | drain_done
                     | rd_en | wr_en | (drain_count != 2'd0) | (|entry_dirty) | pipeline_busy
                     | entry_settling;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Slots between their allocation and their drain
  logic [2:0] slot_live;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (reset) begin
        slot_live[k] <= 1'b0;
      end else if (alloc_ack && alloc_ok && alloc_slot == 2'(k)) begin
        slot_live[k] <= 1'b1;
      end else if (drain_fire && drain_slot == 2'(k)) begin
        slot_live[k] <= 1'b0;
      end
    end
  end

  fill_write_live: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    wr_en |-> slot_live[wr_slot]);

  fill_read_live: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    rd_en |-> slot_live[rd_slot]);

  no_same_macro: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (rd_en && wr_en) |-> (rd_slot != wr_slot || word_bank(rd_word) != word_bank(wr_word)));

  ack_for_new: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (look_valid && look_new) |-> alloc_ack);

  add_has_data: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (|add_stage[4]) |-> weighted_valid);

  beat_lost: cover property (@(posedge clk) disable iff (reset !== 1'b0) overflow);

  drain_queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    drain_push |-> (drain_count != 2'd3 || drain_fire));

endmodule
