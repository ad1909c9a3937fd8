// ============================================================================
// tap_ingress.sv    Tap input stage, beat decode, framing and arming
// ============================================================================

module tap_ingress
  import hanley_ref_pkg::*;
(
  input  logic         clk,
  input  logic         clk_in,
  input  logic         clk_ingress,
  input  logic         reset,

  // Tap stream
  input  logic         tap_tvalid,
  input  logic         ready,
  input  logic [63:0]  tap_tdata,
  input  logic [23:0]  tap_tuser,
  input  logic         tap_tlast,

  // Control registers
  input  logic         arm,
  input  logic [2:0]   chain,
  input  logic [8:0]   n_rb,

  // Gate enables and status
  output logic         tap_in_enable,
  output logic         ingress_enable,
  output logic         monitor_armed,
  output logic         monitor_arming,
  output logic         frame_drop,

  // Weight bank access
  output logic         bank_read,
  output logic         bank_write,
  output logic         bank_select,
  output logic [7:0]   bank_address,
  output logic [1:0]   beat_layer,
  output logic [63:0]  beat_data,
  output logic [63:0]  record_low,

  // Fill beats
  output logic         beat_valid,
  output logic         beat_new,
  output logic         beat_last,
  output logic         beat_drop,
  output logic [4:0]   beat_symbol,
  output logic [8:0]   beat_word,
  output logic [1:0]   beat_lane,

  // Rest of the ingress region
  input  logic         weight_busy,
  input  logic         fill_busy,
  input  logic         fill_dropped
);

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [23:0] in_user;
  logic        in_last;
  logic        input_keep;
  logic        input_run;
  logic        fill_open;

  // The valid bit takes the next state of the gate enable, so that it is
  // already clear on the last edge before the input clock stops.
  assign input_keep = arm | fill_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_run <= 1'b1;
    end else begin
      input_run <= input_keep;
    end
  end

  assign tap_in_enable = input_run | reset;

  always_ff @(posedge clk_in) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tap_tvalid & ready & input_keep;
    end
  end

  always_ff @(posedge clk_in) begin
    if (tap_tvalid) begin
      in_data <= tap_tdata;
      in_user <= tap_tuser;
      in_last <= tap_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Beat descriptor checks
  // --------------------------------------------------------------------------

  logic        in_kind;
  logic [2:0]  in_chain;
  logic [4:0]  in_symbol;
  logic [1:0]  in_layer;
  logic [8:0]  in_prb;
  logic [3:0]  in_beat;
  logic        in_high;
  logic [4:0]  open_symbol;
  logic [8:0]  open_nrb;
  logic [10:0] open_offset;
  logic [10:0] nrb_offset;
  logic        in_open_symbol;
  logic        prb_in_range;
  logic        data_ok;
  logic        weight_ok;

  assign in_kind   = in_user[23];
  assign in_chain  = in_user[22:20];
  assign in_symbol = in_user[19:15];
  assign in_layer  = in_user[14:13];
  assign in_prb    = in_user[12:4];
  assign in_beat   = in_user[3:0];
  assign in_high   = in_symbol >= 5'd14;

  // PRB limit of the open fill
  assign in_open_symbol = fill_open & (in_symbol == open_symbol);
  assign prb_in_range   = in_open_symbol ? (in_prb < open_nrb) : (in_prb < n_rb);

  assign data_ok   = in_valid & ~in_kind & (in_symbol <= 5'd27) & prb_in_range & (in_beat <= 4'd5);
  assign weight_ok = in_valid & in_kind & (in_symbol <= 5'd27) & (in_prb <= 9'd136) & (in_beat <= 4'd1);

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  logic slot_seen;
  logic slot_last;
  logic boundary_seen;
  logic slot_boundary;
  logic arming_done;
  logic may_open;
  logic record_accept;

  assign slot_boundary = monitor_arming & data_ok & slot_seen & (in_high != slot_last);
  assign arming_done   = arm & slot_boundary & boundary_seen;
  assign may_open      = arm & (monitor_armed | arming_done);
  assign record_accept = arm & (monitor_armed | monitor_arming);

  always_ff @(posedge clk) begin
    if (reset || !arm) begin
      monitor_arming <= 1'b0;
      monitor_armed  <= 1'b0;
    end else if (!monitor_arming && !monitor_armed) begin
      monitor_arming <= 1'b1;
    end else if (arming_done) begin
      monitor_arming <= 1'b0;
      monitor_armed  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !monitor_arming) begin
      slot_seen     <= 1'b0;
      boundary_seen <= 1'b0;
    end else if (data_ok) begin
      slot_seen <= 1'b1;
      if (slot_boundary) begin
        boundary_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_ok) begin
      slot_last <= in_high;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic continue_fill;
  logic start_fill;
  logic drop_open;
  logic fill_beat;

  assign continue_fill = data_ok & in_open_symbol;
  assign start_fill    = data_ok & ~in_open_symbol & may_open;
  assign drop_open     = data_ok & fill_open & ~in_open_symbol;
  assign fill_beat     = continue_fill | start_fill;

  always_ff @(posedge clk_ingress) begin
    if (reset) begin
      fill_open <= 1'b0;
    end else if (data_ok) begin
      fill_open <= fill_beat & ~in_last;
    end
  end

  always_ff @(posedge clk) begin
    nrb_offset <= {1'b0, n_rb, 1'b0} + {2'b00, n_rb};
  end

  always_ff @(posedge clk_ingress) begin
    if (start_fill) begin
      open_symbol <= in_symbol;
      open_nrb    <= n_rb;
      open_offset <= nrb_offset;
    end
  end

  // --------------------------------------------------------------------------
  // RE pair index, bin / 2 of the beat's first RE
  // --------------------------------------------------------------------------

  logic [10:0] pair_base;
  logic [10:0] pair_start;
  logic [10:0] pair_open;
  logic [10:0] pair_index;

  assign pair_base  = {in_prb, 2'b00} + {1'b0, in_prb, 1'b0} + {8'd0, in_beat[2:0]};
  assign pair_start = pair_base - nrb_offset;
  assign pair_open  = pair_base - open_offset;
  assign pair_index = in_open_symbol ? pair_open : pair_start;

  // --------------------------------------------------------------------------
  // Weight record assembly
  // --------------------------------------------------------------------------

  logic       held;
  logic       held_high;
  logic [7:0] held_pair;
  logic       record_half0;
  logic       record_match;
  logic       record_write;

  // Beats of other chains are ignored, so that they cannot displace a held
  // half of the selected chain.
  assign record_half0 = weight_ok & ~in_beat[0] & (in_chain == chain);
  assign record_match = weight_ok & in_beat[0] & held & (in_chain == chain)
                        & (in_high == held_high) & (in_prb[7:0] == held_pair);
  assign record_write = record_match & record_accept;

  always_ff @(posedge clk_ingress) begin
    if (reset || !record_accept) begin
      held <= 1'b0;
    end else if (record_half0) begin
      held <= 1'b1;
    end else if (record_match) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (record_half0) begin
      held_high  <= in_high;
      held_pair  <= in_prb[7:0];
      record_low <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ingress) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_new   <= 1'b0;
      beat_last  <= 1'b0;
      beat_drop  <= 1'b0;
      bank_read  <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      beat_valid <= fill_beat;
      beat_new   <= start_fill;
      beat_last  <= fill_beat & in_last;
      beat_drop  <= drop_open;
      bank_read  <= fill_beat;
      bank_write <= record_write;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (fill_beat) begin
      beat_symbol <= in_symbol;
      beat_word   <= pair_index[10:2];
      beat_lane   <= pair_index[1:0];
      beat_layer  <= in_layer;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (fill_beat || record_write) begin
      bank_select  <= in_high;
      bank_address <= fill_beat ? in_prb[8:1] : in_prb[7:0];
      beat_data    <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress gate enable and frame drops
  // --------------------------------------------------------------------------

  logic region_active;
  logic ingress_run;

  // An open fill alone keeps no clock: between beats its state is held.
  assign region_active = in_valid | beat_valid | beat_drop | bank_write | held
                         | weight_busy | fill_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_run <= 1'b0;
    end else begin
      ingress_run <= region_active;
    end
  end

  // The input stage's registered valid opens the gate directly, because the
  // decode stage needs the edge right after the one that took the beat.
  assign ingress_enable = ingress_run | in_valid | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_drop <= 1'b0;
    end else begin
      frame_drop <= fill_dropped;
    end
  end

endmodule
