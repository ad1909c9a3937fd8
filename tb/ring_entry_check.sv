// ============================================================================
// ring_entry_check.sv    Slot entry into the transform against the map
// ============================================================================

module ring_entry_check #(
  parameter int SLOTS      = 3,
  parameter int GROUPS     = 32,
  // A slot that enters XFORM in cycle x has its first stage-1 map query
  // answered in cycle x + QUERY_LEAD: start pulse, engine start, word
  // request, map address. A fill write requested in cycle w is merged into
  // the map from cycle w + MERGE_LAG.
  parameter int QUERY_LEAD = 4,
  parameter int MERGE_LAG  = 2
) (
  input logic             clk,
  input logic             reset,
  input logic [SLOTS-1:0] in_xform,
  input logic             fill_wr_en,
  input logic [1:0]       fill_wr_slot,
  input logic             fill_wr_ok,
  input logic [8:0]       fill_wr_word,
  input logic [15:0]      map [SLOTS][GROUPS],
  input logic             stage_one_first
);

  localparam int LATEST_WRITE = QUERY_LEAD - MERGE_LAG;

  // --------------------------------------------------------------------------
  // Entry and write ages
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] was_xform;
  logic [SLOTS-1:0] entry;
  logic [7:0]       xform_age   [SLOTS];
  logic [7:0]       since_write [SLOTS];
  logic [SLOTS-1:0] entry_delay [QUERY_LEAD];

  assign entry = in_xform & ~was_xform;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (reset) begin
        was_xform[k]   <= 1'b0;
        xform_age[k]   <= '0;
        since_write[k] <= '1;
      end else begin
        was_xform[k] <= in_xform[k];
        if (!in_xform[k]) begin
          xform_age[k] <= '0;
        end else if (xform_age[k] != '1) begin
          xform_age[k] <= xform_age[k] + 8'd1;
        end
        if (fill_wr_en && (fill_wr_slot == 2'(k))) begin
          since_write[k] <= '0;
        end else if (since_write[k] != '1) begin
          since_write[k] <= since_write[k] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < QUERY_LEAD; d++) begin
        entry_delay[d] <= '0;
      end
    end else begin
      entry_delay[0] <= entry;
      for (int d = 1; d < QUERY_LEAD; d++) begin
        entry_delay[d] <= entry_delay[d-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map merges, MERGE_LAG cycles after the write
  // --------------------------------------------------------------------------

  logic       merge_valid [MERGE_LAG];
  logic [1:0] merge_slot  [MERGE_LAG];
  logic [8:0] merge_word  [MERGE_LAG];
  logic       merged;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < MERGE_LAG; d++) begin
        merge_valid[d] <= 1'b0;
      end
    end else begin
      merge_valid[0] <= fill_wr_ok;
      for (int d = 1; d < MERGE_LAG; d++) begin
        merge_valid[d] <= merge_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_slot[0] <= fill_wr_slot;
    merge_word[0] <= fill_wr_word;
    for (int d = 1; d < MERGE_LAG; d++) begin
      merge_slot[d] <= merge_slot[d-1];
      merge_word[d] <= merge_word[d-1];
    end
  end

  always_comb begin
    case (merge_slot[MERGE_LAG-1])
      2'd0:    merged = map[0][merge_word[MERGE_LAG-1][8:4]][merge_word[MERGE_LAG-1][3:0]];
      2'd1:    merged = map[1][merge_word[MERGE_LAG-1][8:4]][merge_word[MERGE_LAG-1][3:0]];
      default: merged = map[2][merge_word[MERGE_LAG-1][8:4]][merge_word[MERGE_LAG-1][3:0]];
    endcase
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The cycle counts that the rule below rests on
  merge_lag: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    merge_valid[MERGE_LAG-1] |-> merged)
    else $error("ring check: fill write to slot %0d word %0d not in the map %0d cycles later",
                merge_slot[MERGE_LAG-1], merge_word[MERGE_LAG-1], MERGE_LAG);

  query_lead: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    stage_one_first == (|entry_delay[QUERY_LEAD-2]))
    else $error("ring check: first stage-1 map query not %0d cycles after the slot entered XFORM",
                QUERY_LEAD);

  // A slot enters XFORM at most LATEST_WRITE cycles before its last fill
  // write, so that the first stage-1 map query sees every write merged.
  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    entry_after_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (fill_wr_en && (fill_wr_slot == 2'(k)) && in_xform[k]) |-> (xform_age[k] <= 8'(LATEST_WRITE)))
      else $error("ring check: slot %0d takes a fill write %0d cycles after entering XFORM, at most %0d allowed",
                  k, xform_age[k], LATEST_WRITE);
  end

  // --------------------------------------------------------------------------
  // Spacing report
  // --------------------------------------------------------------------------

  // +ring_spacing prints the least spacing seen from a slot's last fill
  // write to its entry, as a line that the bench verdict ignores.
  int least_spacing;
  int entries;

  initial begin
    least_spacing = 255;
    entries = 0;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!reset && entry[k] && (since_write[k] != '1)) begin
        entries <= entries + 1;
        if (int'(since_write[k]) + 1 < least_spacing) begin
          least_spacing <= int'(since_write[k]) + 1;
        end
      end
    end
  end

  final begin
    if ($test$plusargs("ring_spacing") && (entries == 0)) begin
      $display("- ring check: no entry into XFORM");
    end else if ($test$plusargs("ring_spacing")) begin
      $display("- ring check: %0d entries into XFORM, least spacing from the last fill write %0d cycles, least allowed %0d",
               entries, least_spacing, -LATEST_WRITE);
    end
  end

endmodule

bind hanley_ref ring_entry_check u_ring_entry_check (
  .clk             (core_clk),
  .reset           (core_reset),
  .in_xform        ({u_ring.state[2] == 3'd4, u_ring.state[1] == 3'd4, u_ring.state[0] == 3'd4}),
  .fill_wr_en      (fill_wr_en),
  .fill_wr_slot    (fill_wr_slot),
  .fill_wr_ok      (u_ring.fill_wr_ok),
  .fill_wr_word    (fill_wr_word),
  .map             (u_ring.map),
  .stage_one_first (u_fft.request && (u_fft.stage == 4'd1) && (u_fft.read_block == '0) && (u_fft.read_phase == '0))
);
