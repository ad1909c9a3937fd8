// ============================================================================
// symbol_ring.sv    Three-slot symbol ring with role port multiplexers
// ============================================================================

module symbol_ring
  import hanley_ref_pkg::*;
(
  input  logic               clk,
  input  logic               clk_ring,
  input  logic               reset,
  input  logic               arm,
  input  logic               ingress_enable,
  output logic               ring_enable,
  output logic               busy,
  output logic               slot_drop,
  output logic               symbol_done,

  // Slot allocation and fill life cycle
  input  logic               alloc_req,
  input  logic [4:0]         alloc_symbol,
  output logic               alloc_ack,
  output logic               alloc_ok,
  output logic [1:0]         alloc_slot,
  input  logic               fill_end,
  input  logic               fill_end_drop,
  input  logic [1:0]         fill_end_slot,
  input  logic               drain_done,
  input  logic [1:0]         drain_done_slot,

  // Fill port
  input  logic               fill_rd_en,
  input  logic [1:0]         fill_rd_slot,
  input  logic [8:0]         fill_rd_word,
  output logic [255:0]       fill_rd_data,
  input  logic               fill_wr_en,
  input  logic [1:0]         fill_wr_slot,
  input  logic [8:0]         fill_wr_word,
  input  logic [255:0]       fill_wr_data,
  input  logic [1:0]         fill_map_slot,
  input  logic [8:0]         fill_map_word,
  output logic               fill_map_written,

  // Transform port
  output logic               fft_enable,
  output logic               xform_start,
  input  logic               xform_done,
  input  logic [1:0]         fft_rd_en,
  input  logic [1:0][7:0]    fft_rd_address,
  output logic [1:0][255:0]  fft_rd_data,
  input  logic [1:0]         fft_wr_en,
  input  logic [1:0][7:0]    fft_wr_address,
  input  logic [1:0][255:0]  fft_wr_data,
  input  logic [7:0]         fft_map_address,
  output logic [1:0]         fft_map_written,

  // Playout port
  input  logic               play_active,
  input  logic [1:0]         play_active_slot,
  input  logic               play_next_valid,
  input  logic [4:0]         play_next_symbol,
  input  logic [4:0]         play_lookup_symbol,
  output logic               play_lookup_hit,
  output logic [1:0]         play_lookup_slot,
  input  logic               play_rd_en,
  input  logic [1:0]         play_rd_slot,
  input  logic [11:0]        play_rd_index,
  output logic [31:0]        play_rd_data
);

  localparam int MACROS = 2 * SLOTS;
  localparam int GROUPS = WORDS / 16;

  typedef enum logic [2:0] {
    SLOT_FREE   = 3'd0,
    SLOT_FILL   = 3'd1,
    SLOT_DRAIN  = 3'd2,
    SLOT_QUEUED = 3'd3,
    SLOT_XFORM  = 3'd4,
    SLOT_HOLD   = 3'd5
  } slot_state_t;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  slot_state_t             state      [SLOTS];
  slot_state_t             state_next [SLOTS];
  logic [4:0]              slot_symbol [SLOTS];
  logic [SLOTS-1:0]        discard;
  logic [SLOTS-1:0]        discard_next;
  logic [SLOTS-1:0]        older [SLOTS];

  logic [SLOTS-1:0]        is_free;
  logic [SLOTS-1:0]        is_fill_role;
  logic [SLOTS-1:0]        is_queued;
  logic [SLOTS-1:0]        is_hold;
  logic [SLOTS-1:0]        protect;
  logic [SLOTS-1:0]        reusable;
  logic [SLOTS-1:0]        oldest_reusable;
  logic [SLOTS-1:0]        oldest_queued;
  logic [SLOTS-1:0]        lookup_match;
  logic [SLOTS-1:0]        youngest_match;
  logic [SLOTS-1:0]        grant;
  logic [1:0]              grant_slot;
  logic                    grant_any;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      is_free[k]      = (state[k] == SLOT_FREE);
      is_fill_role[k] = (state[k] == SLOT_FILL) || (state[k] == SLOT_DRAIN);
      is_queued[k]    = (state[k] == SLOT_QUEUED);
      is_hold[k]      = (state[k] == SLOT_HOLD);
    end
  end

  // Slots that the playout reads, needs next or has a read on the way to
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      protect[k] = (play_active && (play_active_slot == 2'(k)))
                 || (play_next_valid && (slot_symbol[k] == play_next_symbol))
                 || (play_rd_en && (play_rd_slot == 2'(k)));
      reusable[k] = is_hold[k] && !protect[k];
    end
  end

  // Age order: older[i][j] is set when slot i was queued before slot j
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest_reusable[i] = reusable[i];
      oldest_queued[i]   = is_queued[i];
      youngest_match[i]  = lookup_match[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          oldest_reusable[i] = oldest_reusable[i] && (!reusable[j] || older[i][j]);
          oldest_queued[i]   = oldest_queued[i] && (!is_queued[j] || older[i][j]);
          youngest_match[i]  = youngest_match[i] && (!lookup_match[j] || older[j][i]);
        end
      end
    end
  end

  // Allocation: lowest free slot, else oldest reusable held slot
  always_comb begin
    grant = '0;
    if (is_free[0]) begin
      grant[0] = 1'b1;
    end else if (is_free[1]) begin
      grant[1] = 1'b1;
    end else if (is_free[2]) begin
      grant[2] = 1'b1;
    end else begin
      grant = oldest_reusable;
    end
    if (!alloc_req) begin
      grant = '0;
    end
    grant_any  = |grant;
    grant_slot = grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0);
  end

  // Playout lookup
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      lookup_match[k] = is_hold[k] && arm && (slot_symbol[k] == play_lookup_symbol);
    end
  end

  assign play_lookup_hit  = |youngest_match;
  assign play_lookup_slot = youngest_match[2] ? 2'd2 : (youngest_match[1] ? 2'd1 : 2'd0);

  // --------------------------------------------------------------------------
  // Transform sequencing
  // --------------------------------------------------------------------------

  logic       engine_busy;
  logic       engine_running;
  logic       start_pending;
  logic [1:0] xform_slot;
  logic       engine_select;
  logic       engine_finish;
  logic [1:0] select_slot;

  assign engine_select = !engine_busy && (|is_queued);
  assign engine_finish = engine_running && xform_done;
  assign select_slot   = oldest_queued[2] ? 2'd2 : (oldest_queued[1] ? 2'd1 : 2'd0);

  // The start pulse leaves two cycles after selection, so that the engine
  // clock is already enabled when it arrives.
  always_ff @(posedge clk_ring) begin
    if (reset) begin
      engine_busy    <= 1'b0;
      engine_running <= 1'b0;
      start_pending  <= 1'b0;
      xform_start    <= 1'b0;
      fft_enable     <= 1'b1;
    end else begin
      start_pending <= engine_select;
      xform_start   <= start_pending;
      fft_enable    <= engine_select || (engine_busy && !engine_finish);
      if (engine_select) begin
        engine_busy <= 1'b1;
      end else if (engine_finish) begin
        engine_busy <= 1'b0;
      end
      if (xform_start) begin
        engine_running <= 1'b1;
      end else if (engine_finish) begin
        engine_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (engine_select) begin
      xform_slot <= select_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Slot transitions
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      state_next[k]   = state[k];
      discard_next[k] = discard[k];
      if (!arm && (state[k] != SLOT_FREE) && (state[k] != SLOT_HOLD)) begin
        discard_next[k] = 1'b1;
      end
      case (state[k])
        SLOT_FREE: begin
          if (grant[k]) begin
            state_next[k]   = SLOT_FILL;
            discard_next[k] = 1'b0;
          end
        end
        SLOT_FILL: begin
          if (fill_end && (fill_end_slot == 2'(k))) begin
            state_next[k] = SLOT_DRAIN;
            if (fill_end_drop) begin
              discard_next[k] = 1'b1;
            end
          end
        end
        SLOT_DRAIN: begin
          if (drain_done && (drain_done_slot == 2'(k))) begin
            state_next[k] = discard_next[k] ? SLOT_FREE : SLOT_QUEUED;
          end
        end
        SLOT_QUEUED: begin
          if (engine_select && (select_slot == 2'(k))) begin
            state_next[k] = SLOT_XFORM;
          end
        end
        SLOT_XFORM: begin
          if (engine_finish && (xform_slot == 2'(k))) begin
            state_next[k] = discard_next[k] ? SLOT_FREE : SLOT_HOLD;
          end
        end
        SLOT_HOLD: begin
          if (grant[k]) begin
            state_next[k]   = SLOT_FILL;
            discard_next[k] = 1'b0;
          end else if (!arm) begin
            state_next[k] = SLOT_FREE;
          end
        end
        default: begin
          state_next[k] = SLOT_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (reset) begin
        state[k] <= SLOT_FREE;
      end else begin
        state[k] <= state_next[k];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      discard <= '0;
    end else begin
      discard <= discard_next;
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (grant[k]) begin
        slot_symbol[k] <= alloc_symbol;
      end
    end
  end

  // Queue order, taken when a slot enters QUEUED
  always_ff @(posedge clk_ring) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (reset) begin
          older[i][j] <= 1'b0;
        end else if ((state[j] == SLOT_DRAIN) && (state_next[j] == SLOT_QUEUED) && (i != j)) begin
          older[i][j] <= 1'b1;
        end else if ((state[i] == SLOT_DRAIN) && (state_next[i] == SLOT_QUEUED)) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  logic busy_next;

  always_comb begin
    busy_next = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if ((state_next[k] != SLOT_FREE) && (state_next[k] != SLOT_HOLD)) begin
        busy_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      alloc_ack   <= 1'b0;
      alloc_ok    <= 1'b0;
      alloc_slot  <= 2'd0;
      slot_drop   <= 1'b0;
      symbol_done <= 1'b0;
      busy        <= 1'b0;
    end else begin
      alloc_ack   <= alloc_req;
      alloc_ok    <= grant_any;
      alloc_slot  <= grant_slot;
      slot_drop   <= alloc_req && !grant_any;
      symbol_done <= engine_finish;
      busy        <= busy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers at the ring input
  // --------------------------------------------------------------------------

  logic               fill_rd_ok;
  logic               fill_wr_ok;
  logic               play_rd_ok;

  logic               fill_rd_q;
  logic [1:0]         fill_rd_slot_q;
  logic [8:0]         fill_rd_word_q;
  logic               fill_wr_q;
  logic [1:0]         fill_wr_slot_q;
  logic [8:0]         fill_wr_word_q;
  logic [255:0]       fill_wr_data_q;
  logic [1:0]         fft_rd_q;
  logic [1:0][7:0]    fft_rd_address_q;
  logic [1:0]         fft_wr_q;
  logic [1:0][7:0]    fft_wr_address_q;
  logic [1:0][255:0]  fft_wr_data_q;
  logic               play_rd_q;
  logic [1:0]         play_rd_slot_q;
  logic [11:0]        play_rd_index_q;

  logic [3:0]         fill_role_by_slot;
  logic [3:0]         hold_by_slot;

  assign fill_role_by_slot = {1'b0, is_fill_role};
  assign hold_by_slot      = {1'b0, is_hold};

  // A request only reaches a slot whose role matches its client
  assign fill_rd_ok = fill_rd_en && fill_role_by_slot[fill_rd_slot];
  assign fill_wr_ok = fill_wr_en && fill_role_by_slot[fill_wr_slot];
  assign play_rd_ok = play_rd_en && hold_by_slot[play_rd_slot];

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      fill_rd_q <= 1'b0;
      fill_wr_q <= 1'b0;
      fft_rd_q  <= '0;
      fft_wr_q  <= '0;
      play_rd_q <= 1'b0;
    end else begin
      fill_rd_q <= fill_rd_ok;
      fill_wr_q <= fill_wr_ok;
      fft_rd_q  <= engine_busy ? fft_rd_en : 2'b00;
      fft_wr_q  <= engine_busy ? fft_wr_en : 2'b00;
      play_rd_q <= play_rd_ok;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (fill_rd_en) begin
      fill_rd_slot_q <= fill_rd_slot;
      fill_rd_word_q <= fill_rd_word;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (fill_wr_en) begin
      fill_wr_slot_q <= fill_wr_slot;
      fill_wr_word_q <= fill_wr_word;
      fill_wr_data_q <= fill_wr_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int b = 0; b < 2; b++) begin
      if (fft_rd_en[b]) begin
        fft_rd_address_q[b] <= fft_rd_address[b];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int b = 0; b < 2; b++) begin
      if (fft_wr_en[b]) begin
        fft_wr_address_q[b] <= fft_wr_address[b];
        fft_wr_data_q[b]    <= fft_wr_data[b];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (play_rd_en) begin
      play_rd_slot_q  <= play_rd_slot;
      play_rd_index_q <= play_rd_index;
    end
  end

  // --------------------------------------------------------------------------
  // Macro port multiplexers
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]        select_fill_rd;
  logic [MACROS-1:0]        select_fill_wr;
  logic [MACROS-1:0]        select_fft_rd;
  logic [MACROS-1:0]        select_fft_wr;
  logic [MACROS-1:0]        select_play;
  logic [MACROS-1:0]        macro_enable;
  logic [MACROS-1:0]        macro_write;
  logic [7:0]               macro_address    [MACROS];
  logic [255:0]             macro_write_data [MACROS];
  logic [255:0]             macro_read_data  [MACROS];
  logic [8:0]               play_rd_word_q;

  assign play_rd_word_q = play_rd_index_q[11:3];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      select_fill_rd[m] = fill_rd_q && (fill_rd_slot_q == 2'(m / 2)) && (word_bank(fill_rd_word_q) == 1'(m % 2));
      select_fill_wr[m] = fill_wr_q && (fill_wr_slot_q == 2'(m / 2)) && (word_bank(fill_wr_word_q) == 1'(m % 2));
      select_fft_rd[m]  = fft_rd_q[m % 2] && (xform_slot == 2'(m / 2));
      select_fft_wr[m]  = fft_wr_q[m % 2] && (xform_slot == 2'(m / 2));
      select_play[m]    = play_rd_q && (play_rd_slot_q == 2'(m / 2)) && (word_bank(play_rd_word_q) == 1'(m % 2));
      macro_enable[m]   = select_fill_rd[m] || select_fill_wr[m] || select_fft_rd[m] || select_fft_wr[m] || select_play[m];
      macro_write[m]    = select_fill_wr[m] || select_fft_wr[m];
      if (select_fill_wr[m]) begin
        macro_address[m] = fill_wr_word_q[7:0];
      end else if (select_fill_rd[m]) begin
        macro_address[m] = fill_rd_word_q[7:0];
      end else if (select_fft_wr[m]) begin
        macro_address[m] = fft_wr_address_q[m % 2];
      end else if (select_fft_rd[m]) begin
        macro_address[m] = fft_rd_address_q[m % 2];
      end else begin
        macro_address[m] = play_rd_word_q[7:0];
      end
      macro_write_data[m] = select_fill_wr[m] ? fill_wr_data_q : fft_wr_data_q[m % 2];
    end
  end

  // --------------------------------------------------------------------------
  // Ring macros
  // --------------------------------------------------------------------------

  sram_256x256 R0A (
    .clk        (clk_ring),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_256x256 R0B (
    .clk        (clk_ring),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  sram_256x256 R1A (
    .clk        (clk_ring),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  sram_256x256 R1B (
    .clk        (clk_ring),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  sram_256x256 R2A (
    .clk        (clk_ring),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (macro_write_data[4]),
    .read_data  (macro_read_data[4])
  );

  sram_256x256 R2B (
    .clk        (clk_ring),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (macro_write_data[5]),
    .read_data  (macro_read_data[5])
  );

  // --------------------------------------------------------------------------
  // Read data held beside each macro
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]  read_wide;
  logic [MACROS-1:0]  read_lane;
  logic [2:0]         read_lane_index [MACROS];
  logic [255:0]       held            [MACROS];

  always_ff @(posedge clk_ring) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset) begin
        read_wide[m] <= 1'b0;
        read_lane[m] <= 1'b0;
      end else begin
        read_wide[m] <= (select_fill_rd[m] || select_fft_rd[m]) && !macro_write[m];
        read_lane[m] <= select_play[m] && !macro_write[m];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int m = 0; m < MACROS; m++) begin
      if (select_play[m]) begin
        read_lane_index[m] <= play_rd_index_q[2:0];
      end
    end
  end

  // The playout keeps only its lane, in the low word of the holding register
  always_ff @(posedge clk_ring) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_wide[m]) begin
        held[m][255:32] <= macro_read_data[m][255:32];
      end
      if (read_wide[m]) begin
        held[m][31:0] <= macro_read_data[m][31:0];
      end else if (read_lane[m]) begin
        held[m][31:0] <= macro_read_data[m][32*read_lane_index[m] +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Consumer read data
  // --------------------------------------------------------------------------

  logic [2:0] fill_tag_1;
  logic [2:0] fill_tag_2;
  logic [2:0] play_tag_1;
  logic [2:0] play_tag_2;
  logic       fill_tag_valid;
  logic       play_tag_valid;

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      fill_tag_valid <= 1'b0;
      play_tag_valid <= 1'b0;
    end else begin
      fill_tag_valid <= fill_rd_q;
      play_tag_valid <= play_rd_q;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (fill_rd_q) begin
      fill_tag_1 <= 3'(2 * fill_rd_slot_q) + 3'(word_bank(fill_rd_word_q));
    end
    if (fill_tag_valid) begin
      fill_tag_2 <= fill_tag_1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (play_rd_q) begin
      play_tag_1 <= 3'(2 * play_rd_slot_q) + 3'(word_bank(play_rd_word_q));
    end
    if (play_tag_valid) begin
      play_tag_2 <= play_tag_1;
    end
  end

  always_comb begin
    case (fill_tag_2)
      3'd0:    fill_rd_data = held[0];
      3'd1:    fill_rd_data = held[1];
      3'd2:    fill_rd_data = held[2];
      3'd3:    fill_rd_data = held[3];
      3'd4:    fill_rd_data = held[4];
      default: fill_rd_data = held[5];
    endcase
  end

  always_comb begin
    case (play_tag_2)
      3'd0:    play_rd_data = held[0][31:0];
      3'd1:    play_rd_data = held[1][31:0];
      3'd2:    play_rd_data = held[2][31:0];
      3'd3:    play_rd_data = held[3][31:0];
      3'd4:    play_rd_data = held[4][31:0];
      default: play_rd_data = held[5][31:0];
    endcase
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      case (xform_slot)
        2'd0:    fft_rd_data[b] = held[b];
        2'd1:    fft_rd_data[b] = held[2 + b];
        default: fft_rd_data[b] = held[4 + b];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Written-word maps
  // --------------------------------------------------------------------------

  logic [15:0] map [SLOTS][GROUPS];
  logic        map_pending;
  logic [1:0]  map_pending_slot;
  logic [8:0]  map_pending_word;
  logic [15:0] map_pending_value;
  logic [15:0] map_group_now;
  logic [15:0] map_group_next [SLOTS];

  // A fill write is merged into its sixteen-word group one cycle later, so
  // that every group loads a shared value under a clean enable and sits
  // behind a leaf gate. The group read sees a merge still pending.
  always_comb begin
    case (fill_wr_slot)
      2'd0:    map_group_now = map[0][fill_wr_word[8:4]];
      2'd1:    map_group_now = map[1][fill_wr_word[8:4]];
      default: map_group_now = map[2][fill_wr_word[8:4]];
    endcase
    if (map_pending && (map_pending_slot == fill_wr_slot) && (map_pending_word[8:4] == fill_wr_word[8:4])) begin
      map_group_now = map_pending_value;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      map_pending <= 1'b0;
    end else begin
      map_pending <= fill_wr_ok;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (fill_wr_ok) begin
      map_pending_slot  <= fill_wr_slot;
      map_pending_word  <= fill_wr_word;
      map_pending_value <= map_group_now | (16'd1 << fill_wr_word[3:0]);
    end
  end

  // Taking a slot clears its map in one cycle
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      map_group_next[k] = grant[k] ? 16'd0 : map_pending_value;
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (grant[k] || (map_pending && (map_pending_slot == 2'(k)) && (map_pending_word[8:4] == 5'(g)))) begin
          map[k][g] <= map_group_next[k];
        end
      end
    end
  end

  // Fill query, counting a write of this cycle and a merge still pending
  logic [15:0] fill_map_group;
  logic        fill_map_bypass;

  always_comb begin
    case (fill_map_slot)
      2'd0:    fill_map_group = map[0][fill_map_word[8:4]];
      2'd1:    fill_map_group = map[1][fill_map_word[8:4]];
      default: fill_map_group = map[2][fill_map_word[8:4]];
    endcase
  end

  assign fill_map_bypass = (fill_wr_ok && (fill_wr_slot == fill_map_slot) && (fill_wr_word == fill_map_word))
                        || (map_pending && (map_pending_slot == fill_map_slot) && (map_pending_word == fill_map_word));

  always_ff @(posedge clk_ring) begin
    fill_map_written <= fill_map_group[fill_map_word[3:0]] || fill_map_bypass;
  end

  // Transform query of words {0, a} and {1, a} of the XFORM slot
  logic [15:0] fft_map_group [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      case (xform_slot)
        2'd0:    fft_map_group[j] = map[0][{j[0], fft_map_address[7:4]}];
        2'd1:    fft_map_group[j] = map[1][{j[0], fft_map_address[7:4]}];
        default: fft_map_group[j] = map[2][{j[0], fft_map_address[7:4]}];
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if (engine_busy) begin
      fft_map_written[0] <= fft_map_group[0][fft_map_address[3:0]];
      fft_map_written[1] <= fft_map_group[1][fft_map_address[3:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Fill writes only to a slot in FILL or DRAIN
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) fill_wr_en |-> fill_role_by_slot[fill_wr_slot]);

  // Fill and playout reads name a slot of their role
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) fill_rd_en |-> fill_role_by_slot[fill_rd_slot]);
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) play_rd_en |-> hold_by_slot[play_rd_slot]);

  // At most one client on each macro
  generate
    for (genvar m = 0; m < MACROS; m++) begin : g_one_client
      assert property (@(posedge clk_ring) disable iff (reset !== 1'b0)
        $onehot0({select_fill_rd[m], select_fill_wr[m], select_fft_rd[m], select_fft_wr[m], select_play[m]}));
    end
  endgenerate

  // Transform requests only while a transform runs, start only with the clock on
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) (|{fft_rd_en, fft_wr_en}) |-> engine_busy);
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) xform_start |-> fft_enable);
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) xform_done |-> engine_running);

  // A map merge never meets the clear of its own slot
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) map_pending |-> !grant[map_pending_slot]);

  // Life-cycle events name a slot in the matching state
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) fill_end |-> (state[fill_end_slot] == SLOT_FILL));
  assert property (@(posedge clk_ring) disable iff (reset !== 1'b0) drain_done |-> (state[drain_done_slot] == SLOT_DRAIN));

  // --------------------------------------------------------------------------
  // Root clock gate enable
  // --------------------------------------------------------------------------

  // The ring clock runs while any slot is in use, and for one cycle after
  // the ingress region may have raised a request, since the first symbol
  // after an idle spell finds every slot free. Triggers and transforms only
  // meet slots in use, so they need no term of their own.
  logic ring_active;
  logic ring_active_late;

  assign ring_active = ~(&is_free) | engine_busy | start_pending | xform_start | fft_enable
                       | slot_drop | symbol_done | alloc_ack | map_pending;

  always_ff @(posedge clk) begin
    ring_active_late <= ring_active;
  end

  always_ff @(posedge clk) begin
    ring_enable <= reset | ingress_enable | ring_active | ring_active_late;
  end

endmodule
