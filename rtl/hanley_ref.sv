// ============================================================================
// hanley_ref.sv    Transmit-monitor reference reconstructor, top level
// ============================================================================

module hanley_ref
  import hanley_ref_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         ctrl_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,

  // Tap stream
  input  logic         tap_tvalid,
  output logic         tap_tready,
  input  logic [63:0]  tap_tdata,
  input  logic [23:0]  tap_tuser,
  input  logic         tap_tlast,

  // Capture trigger
  input  logic         trig_valid,
  input  logic [4:0]   trig_symbol,
  input  logic [12:0]  trig_offset,

  // Reference stream
  output logic         ref_valid,
  output logic         ref_start,
  output logic [31:0]  ref_data,

  // Control port
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic core_ready;
  logic ctrl_reset;

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset),
    .ready (core_ready)
  );

  reset_sync u_ctrl_reset_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .reset (ctrl_reset),
    .ready ()
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  logic tap_in_enable;
  logic ingress_enable;
  logic fft_enable;
  logic play_enable;
  logic ring_enable;
  logic clk_tap_in;
  logic clk_ingress;
  logic clk_fft;
  logic clk_play;
  logic clk_ring;

  clock_gate cg_tap_in (
    .clk         (core_clk),
    .enable      (tap_in_enable),
    .test_enable (scan_en),
    .gclk        (clk_tap_in)
  );

  clock_gate cg_ingress (
    .clk         (core_clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gclk        (clk_ingress)
  );

  clock_gate cg_fft (
    .clk         (core_clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gclk        (clk_fft)
  );

  clock_gate cg_play (
    .clk         (core_clk),
    .enable      (play_enable),
    .test_enable (scan_en),
    .gclk        (clk_play)
  );

  clock_gate cg_ring (
    .clk         (core_clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gclk        (clk_ring)
  );

  // --------------------------------------------------------------------------
  // Control registers and status
  // --------------------------------------------------------------------------

  logic         arm;
  logic [2:0]   chain;
  logic [8:0]   n_rb;
  logic [11:0]  shift_mask;
  logic [19:0]  capture_length;
  logic [4:0]   phase_index;
  logic [31:0]  phase_value;
  logic         twiddle_write;
  logic [7:0]   twiddle_address;
  logic [127:0] twiddle_data;
  logic [3:0]   errors_clear;
  logic [3:0]   errors;
  logic [15:0]  slot_drops;
  logic [15:0]  frame_drops;
  logic [15:0]  trigger_refusals;
  logic [15:0]  underruns;
  logic [15:0]  symbols;
  logic         monitor_armed;
  logic         monitor_arming;
  logic         playing;
  logic         ring_busy;
  logic         slot_drop;
  logic         frame_drop;
  logic         trigger_refused;
  logic         underrun;
  logic         symbol_done;

  control_regs u_ctrl (
    .clk              (ctrl_clk),
    .reset            (ctrl_reset),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .arm              (arm),
    .chain            (chain),
    .n_rb             (n_rb),
    .shift_mask       (shift_mask),
    .capture_length   (capture_length),
    .phase_index      (phase_index),
    .phase_value      (phase_value),
    .twiddle_write    (twiddle_write),
    .twiddle_address  (twiddle_address),
    .twiddle_data     (twiddle_data),
    .errors_clear     (errors_clear),
    .core_reset       (core_reset),
    .status_armed     (monitor_armed),
    .status_arming    (monitor_arming),
    .status_playing   (playing),
    .status_busy      (ring_busy),
    .errors           (errors),
    .slot_drops       (slot_drops),
    .frame_drops      (frame_drops),
    .trigger_refusals (trigger_refusals),
    .underruns        (underruns),
    .symbols          (symbols)
  );

  event_status u_status (
    .clk              (core_clk),
    .reset            (core_reset),
    .slot_drop        (slot_drop),
    .frame_drop       (frame_drop),
    .trigger_refused  (trigger_refused),
    .underrun         (underrun),
    .symbol_done      (symbol_done),
    .errors_clear     (errors_clear),
    .errors           (errors),
    .slot_drops       (slot_drops),
    .frame_drops      (frame_drops),
    .trigger_refusals (trigger_refusals),
    .underruns        (underruns),
    .symbols          (symbols)
  );

  // --------------------------------------------------------------------------
  // Ingress: tap, weighting and fill
  // --------------------------------------------------------------------------

  logic               alloc_req;
  logic [4:0]         alloc_symbol;
  logic               alloc_ack;
  logic               alloc_ok;
  logic [1:0]         alloc_slot;
  logic               fill_end;
  logic               fill_end_drop;
  logic [1:0]         fill_end_slot;
  logic               drain_done;
  logic [1:0]         drain_done_slot;
  logic               fill_rd_en;
  logic [1:0]         fill_rd_slot;
  logic [8:0]         fill_rd_word;
  logic [255:0]       fill_rd_data;
  logic               fill_wr_en;
  logic [1:0]         fill_wr_slot;
  logic [8:0]         fill_wr_word;
  logic [255:0]       fill_wr_data;
  logic [1:0]         fill_map_slot;
  logic [8:0]         fill_map_word;
  logic               fill_map_written;

  // INGRESS-INTERNAL BEGIN
  logic               bank_read;
  logic               bank_write;
  logic               bank_select;
  logic [7:0]         bank_address;
  logic [1:0]         beat_layer;
  logic [63:0]        beat_data;
  logic [63:0]        record_low;
  logic               beat_valid;
  logic               beat_new;
  logic               beat_last;
  logic               beat_drop;
  logic [4:0]         beat_symbol;
  logic [8:0]         beat_word;
  logic [1:0]         beat_lane;
  logic               weighted_valid;
  logic [63:0]        weighted_data;
  logic               weight_busy;
  logic               fill_busy;
  logic               fill_dropped;

  tap_ingress u_tap (
    .clk            (core_clk),
    .clk_in         (clk_tap_in),
    .clk_ingress    (clk_ingress),
    .reset          (core_reset),
    .tap_tvalid     (tap_tvalid),
    .ready          (core_ready),
    .tap_tdata      (tap_tdata),
    .tap_tuser      (tap_tuser),
    .tap_tlast      (tap_tlast),
    .arm            (arm),
    .chain          (chain),
    .n_rb           (n_rb),
    .tap_in_enable  (tap_in_enable),
    .ingress_enable (ingress_enable),
    .monitor_armed  (monitor_armed),
    .monitor_arming (monitor_arming),
    .frame_drop     (frame_drop),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_select    (bank_select),
    .bank_address   (bank_address),
    .beat_layer     (beat_layer),
    .beat_data      (beat_data),
    .record_low     (record_low),
    .beat_valid     (beat_valid),
    .beat_new       (beat_new),
    .beat_last      (beat_last),
    .beat_drop      (beat_drop),
    .beat_symbol    (beat_symbol),
    .beat_word      (beat_word),
    .beat_lane      (beat_lane),
    .weight_busy    (weight_busy),
    .fill_busy      (fill_busy),
    .fill_dropped   (fill_dropped)
  );

  beam_weight u_weight (
    .clk            (clk_ingress),
    .reset          (core_reset),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_select    (bank_select),
    .bank_address   (bank_address),
    .beat_layer     (beat_layer),
    .beat_data      (beat_data),
    .record_low     (record_low),
    .weighted_valid (weighted_valid),
    .weighted_data  (weighted_data),
    .weight_busy    (weight_busy)
  );

  fill_accumulate u_fill (
    .clk              (clk_ingress),
    .reset            (core_reset),
    .beat_valid       (beat_valid),
    .beat_new         (beat_new),
    .beat_last        (beat_last),
    .beat_drop        (beat_drop),
    .beat_symbol      (beat_symbol),
    .beat_word        (beat_word),
    .beat_lane        (beat_lane),
    .weighted_valid   (weighted_valid),
    .weighted_data    (weighted_data),
    .alloc_req        (alloc_req),
    .alloc_symbol     (alloc_symbol),
    .alloc_ack        (alloc_ack),
    .alloc_ok         (alloc_ok),
    .alloc_slot       (alloc_slot),
    .fill_end         (fill_end),
    .fill_end_drop    (fill_end_drop),
    .fill_end_slot    (fill_end_slot),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot),
    .rd_en            (fill_rd_en),
    .rd_slot          (fill_rd_slot),
    .rd_word          (fill_rd_word),
    .rd_data          (fill_rd_data),
    .wr_en            (fill_wr_en),
    .wr_slot          (fill_wr_slot),
    .wr_word          (fill_wr_word),
    .wr_data          (fill_wr_data),
    .map_slot         (fill_map_slot),
    .map_word         (fill_map_word),
    .map_written      (fill_map_written),
    .fill_busy        (fill_busy),
    .fill_dropped     (fill_dropped)
  );
  // INGRESS-INTERNAL END

  // --------------------------------------------------------------------------
  // Symbol ring, transform and playout
  // --------------------------------------------------------------------------

  logic               xform_start;
  logic               xform_done;
  logic [1:0]         fft_rd_en;
  logic [1:0][7:0]    fft_rd_address;
  logic [1:0][255:0]  fft_rd_data;
  logic [1:0]         fft_wr_en;
  logic [1:0][7:0]    fft_wr_address;
  logic [1:0][255:0]  fft_wr_data;
  logic [7:0]         fft_map_address;
  logic [1:0]         fft_map_written;

  // RING-PLAY BEGIN
  logic               play_active;
  logic [1:0]         play_active_slot;
  logic               play_next_valid;
  logic [4:0]         play_next_symbol;
  logic [4:0]         play_lookup_symbol;
  logic               play_lookup_hit;
  logic [1:0]         play_lookup_slot;
  logic               play_rd_en;
  logic [1:0]         play_rd_slot;
  logic [11:0]        play_rd_index;
  logic [31:0]        play_rd_data;

  symbol_ring u_ring (
    .clk              (core_clk),
    .clk_ring         (clk_ring),
    .reset            (core_reset),
    .arm              (arm),
    .ingress_enable   (ingress_enable),
    .ring_enable      (ring_enable),
    .busy             (ring_busy),
    .slot_drop        (slot_drop),
    .symbol_done      (symbol_done),
    .alloc_req        (alloc_req),
    .alloc_symbol     (alloc_symbol),
    .alloc_ack        (alloc_ack),
    .alloc_ok         (alloc_ok),
    .alloc_slot       (alloc_slot),
    .fill_end         (fill_end),
    .fill_end_drop    (fill_end_drop),
    .fill_end_slot    (fill_end_slot),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot),
    .fill_rd_en       (fill_rd_en),
    .fill_rd_slot     (fill_rd_slot),
    .fill_rd_word     (fill_rd_word),
    .fill_rd_data     (fill_rd_data),
    .fill_wr_en       (fill_wr_en),
    .fill_wr_slot     (fill_wr_slot),
    .fill_wr_word     (fill_wr_word),
    .fill_wr_data     (fill_wr_data),
    .fill_map_slot    (fill_map_slot),
    .fill_map_word    (fill_map_word),
    .fill_map_written (fill_map_written),
    .fft_enable       (fft_enable),
    .xform_start      (xform_start),
    .xform_done       (xform_done),
    .fft_rd_en        (fft_rd_en),
    .fft_rd_address   (fft_rd_address),
    .fft_rd_data      (fft_rd_data),
    .fft_wr_en        (fft_wr_en),
    .fft_wr_address   (fft_wr_address),
    .fft_wr_data      (fft_wr_data),
    .fft_map_address  (fft_map_address),
    .fft_map_written  (fft_map_written),
    .play_active      (play_active),
    .play_active_slot (play_active_slot),
    .play_next_valid  (play_next_valid),
    .play_next_symbol (play_next_symbol),
    .play_lookup_symbol (play_lookup_symbol),
    .play_lookup_hit  (play_lookup_hit),
    .play_lookup_slot (play_lookup_slot),
    .play_rd_en       (play_rd_en),
    .play_rd_slot     (play_rd_slot),
    .play_rd_index    (play_rd_index),
    .play_rd_data     (play_rd_data)
  );

  playout u_play (
    .clk              (core_clk),
    .clk_play         (clk_play),
    .reset            (core_reset),
    .trig_valid       (trig_valid),
    .trig_symbol      (trig_symbol),
    .trig_offset      (trig_offset),
    .ref_valid        (ref_valid),
    .ref_start        (ref_start),
    .ref_data         (ref_data),
    .arm              (arm),
    .monitor_armed    (monitor_armed),
    .capture_length   (capture_length),
    .phase_index      (phase_index),
    .phase_value      (phase_value),
    .play_enable      (play_enable),
    .playing          (playing),
    .trigger_refused  (trigger_refused),
    .underrun         (underrun),
    .active           (play_active),
    .active_slot      (play_active_slot),
    .next_valid       (play_next_valid),
    .next_symbol      (play_next_symbol),
    .lookup_symbol    (play_lookup_symbol),
    .lookup_hit       (play_lookup_hit),
    .lookup_slot      (play_lookup_slot),
    .rd_en            (play_rd_en),
    .rd_slot          (play_rd_slot),
    .rd_index         (play_rd_index),
    .rd_data          (play_rd_data)
  );
  // RING-PLAY END

  ifft_engine u_fft (
    .clk             (clk_fft),
    .clk_free        (core_clk),
    .reset           (core_reset),
    .start           (xform_start),
    .shift_mask      (shift_mask),
    .done            (xform_done),
    .rd_en           (fft_rd_en),
    .rd_address      (fft_rd_address),
    .rd_data         (fft_rd_data),
    .wr_en           (fft_wr_en),
    .wr_address      (fft_wr_address),
    .wr_data         (fft_wr_data),
    .map_address     (fft_map_address),
    .map_written     (fft_map_written),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data)
  );

  // --------------------------------------------------------------------------
  // Scan outputs, driven by the chains that the layout stitches
  // --------------------------------------------------------------------------

  assign tap_tready = core_ready;

  assign scan_out = '0;

endmodule
