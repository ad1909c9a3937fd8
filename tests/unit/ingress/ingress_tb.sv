// ============================================================================
// ingress_tb.sv    Unit bench of the tap, weighting and fill units
// ============================================================================

module ingress_tb;

  import hanley_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus, one line per cycle
  // --------------------------------------------------------------------------

  logic         reset;
  logic         arm;
  logic [2:0]   chain;
  logic [8:0]   n_rb;
  logic         tap_tvalid;
  logic         tap_tready;
  logic [63:0]  tap_tdata;
  logic [23:0]  tap_tuser;
  logic         tap_tlast;
  logic         expect_ready;

  integer stimulus_file;
  integer dump_file;
  logic   x_garbage;
  int     hold_cycles;
  int     cycle               = 0;
  int     failures            = 0;
  int     parse_failures      = 0;
  int     beats_lost          = 0;
  int     enabled_cycles      = 0;
  int     idle_cycles         = 0;
  int     idle_enabled_cycles = 0;
  int     frame_drops         = 0;
  int     entries_peak        = 0;
  logic   idle_phase          = 1'b0;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic tap_in_enable;
  logic ingress_enable;
  logic clk_in;
  logic clk_ingress;

  clock_gate cg_tap_in (
    .clk         (clk),
    .enable      (tap_in_enable),
    .test_enable (1'b0),
    .gclk        (clk_in)
  );

  clock_gate cg_ingress (
    .clk         (clk),
    .enable      (ingress_enable),
    .test_enable (1'b0),
    .gclk        (clk_ingress)
  );

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic         monitor_armed;
  logic         monitor_arming;
  logic         frame_drop;
  logic         bank_read;
  logic         bank_write;
  logic         bank_select;
  logic [7:0]   bank_address;
  logic [1:0]   beat_layer;
  logic [63:0]  beat_data;
  logic [63:0]  record_low;
  logic         beat_valid;
  logic         beat_new;
  logic         beat_last;
  logic         beat_drop;
  logic [4:0]   beat_symbol;
  logic [8:0]   beat_word;
  logic [1:0]   beat_lane;
  logic         weighted_valid;
  logic [63:0]  weighted_data;
  logic         weight_busy;
  logic         fill_busy;
  logic         fill_dropped;
  logic         alloc_req;
  logic [4:0]   alloc_symbol;
  logic         alloc_ack;
  logic         alloc_ok;
  logic [1:0]   alloc_slot;
  logic         fill_end;
  logic         fill_end_drop;
  logic [1:0]   fill_end_slot;
  logic         drain_done;
  logic [1:0]   drain_done_slot;
  logic         rd_en;
  logic [1:0]   rd_slot;
  logic [8:0]   rd_word;
  logic [255:0] rd_data;
  logic         wr_en;
  logic [1:0]   wr_slot;
  logic [8:0]   wr_word;
  logic [255:0] wr_data;
  logic [1:0]   map_slot;
  logic [8:0]   map_word;
  logic         map_written;
  int           ring_errors;
  int           drain_peak;
  int           symbols_seen;
  int           drops_seen;

  tap_ingress u_tap (
    .clk            (clk),
    .clk_in         (clk_in),
    .clk_ingress    (clk_ingress),
    .reset          (reset),
    .tap_tvalid     (tap_tvalid),
    .tap_tready     (tap_tready),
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
    .reset          (reset),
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
    .clk             (clk_ingress),
    .reset           (reset),
    .beat_valid      (beat_valid),
    .beat_new        (beat_new),
    .beat_last       (beat_last),
    .beat_drop       (beat_drop),
    .beat_symbol     (beat_symbol),
    .beat_word       (beat_word),
    .beat_lane       (beat_lane),
    .weighted_valid  (weighted_valid),
    .weighted_data   (weighted_data),
    .alloc_req       (alloc_req),
    .alloc_symbol    (alloc_symbol),
    .alloc_ack       (alloc_ack),
    .alloc_ok        (alloc_ok),
    .alloc_slot      (alloc_slot),
    .fill_end        (fill_end),
    .fill_end_drop   (fill_end_drop),
    .fill_end_slot   (fill_end_slot),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_word         (rd_word),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .map_slot        (map_slot),
    .map_word        (map_word),
    .map_written     (map_written),
    .fill_busy       (fill_busy),
    .fill_dropped    (fill_dropped)
  );

  ring_model u_ring (
    .clk             (clk),
    .reset           (reset),
    .arm             (arm),
    .dump_file       (dump_file),
    .x_garbage       (x_garbage),
    .hold_cycles     (hold_cycles),
    .alloc_req       (alloc_req),
    .alloc_symbol    (alloc_symbol),
    .alloc_ack       (alloc_ack),
    .alloc_ok        (alloc_ok),
    .alloc_slot      (alloc_slot),
    .fill_end        (fill_end),
    .fill_end_drop   (fill_end_drop),
    .fill_end_slot   (fill_end_slot),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_word         (rd_word),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .map_slot        (map_slot),
    .map_word        (map_word),
    .map_written     (map_written),
    .drain_peak      (drain_peak),
    .errors          (ring_errors),
    .symbols_seen    (symbols_seen),
    .drops_seen      (drops_seen)
  );

  // --------------------------------------------------------------------------
  // Drive, read back and check
  // --------------------------------------------------------------------------

  logic [1:0] line_flags;
  logic [3:0] line_control;
  logic [8:0] line_nrb;
  logic [1:0] line_beat;
  logic [23:0] line_user;
  logic [63:0] line_data;
  logic       line_idle;
  int         fields;

  initial begin
    string stimulus_name;
    string dump_name;

    x_garbage         = $test$plusargs("x_garbage");
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 40;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no +stimulus= file");
    end
    if (!$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "no +dump= file");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    dump_file     = $fopen(dump_name, "w");
    if (stimulus_file == 0 || dump_file == 0) begin
      $fatal(1, "cannot open the stimulus or dump file");
    end

    reset      = 1'b1;
    arm        = 1'b0;
    chain      = 3'd0;
    n_rb       = 9'd273;
    tap_tvalid = 1'b0;
    tap_tdata  = '0;
    tap_tuser  = '0;
    tap_tlast  = 1'b0;

    // Line: flags(reset, idle-phase) control(arm, chain) n_rb beat(valid, last) tuser tdata
    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h\n",
                       line_flags, line_control, line_nrb, line_beat, line_user, line_data);
      if (fields != 6) begin
        break;
      end
      reset        = line_flags[1];
      idle_phase   = line_flags[0];
      arm          = line_control[3];
      chain        = line_control[2:0];
      n_rb         = line_nrb;
      tap_tvalid   = line_beat[1];
      tap_tlast    = line_beat[0];
      tap_tuser    = line_user;
      tap_tdata    = line_data;
      cycle        = cycle + 1;
    end

    if (!$feof(stimulus_file)) begin
      $error("stimulus line %0d not parsed", cycle + 1);
      parse_failures = 1;
    end
    $finish;
  end

  // Counters are read here, after the last edge, rather than in the reading
  // process, which one simulator gives a stale copy of them.
  final begin
    $fdisplay(dump_file, "END %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, failures + parse_failures + ring_errors,
              beats_lost, enabled_cycles, idle_cycles, idle_enabled_cycles, frame_drops, entries_peak, drain_peak);
    $fclose(dump_file);
    if (failures + parse_failures + ring_errors != 0) begin
      $error("ingress bench: %0d failures", failures + parse_failures + ring_errors);
    end
  end

  // tap_tready is high in exactly the cycles out of reset
  always @(posedge clk) begin
    expect_ready = ~reset;
    if (cycle > 0 && tap_tready !== expect_ready) begin
      $error("cycle %0d: tap_tready %b, expected %b", cycle, tap_tready, expect_ready);
      failures = failures + 1;
    end
    if (u_fill.overflow === 1'b1) begin
      beats_lost = beats_lost + 1;
    end
    if (frame_drop === 1'b1) begin
      frame_drops = frame_drops + 1;
    end
    if (!reset && $countones(~u_fill.entry_free) > entries_peak) begin
      entries_peak = $countones(~u_fill.entry_free);
    end
    if (ingress_enable === 1'b1) begin
      enabled_cycles = enabled_cycles + 1;
    end
    if (idle_phase) begin
      idle_cycles = idle_cycles + 1;
      if (ingress_enable === 1'b1) begin
        idle_enabled_cycles = idle_enabled_cycles + 1;
      end
    end
  end

  // A pulse of the gated region must have fallen before its clock stops
  always @(posedge clk) begin
    if (!reset && ingress_enable !== 1'b1) begin
      if ((alloc_req | fill_end | drain_done | rd_en | wr_en | fill_dropped | weighted_valid) !== 1'b0) begin
        $error("cycle %0d: ingress output high while its clock is stopped", cycle);
        failures = failures + 1;
      end
    end
    if (!reset && (tap_in_enable !== 1'b1) && (u_tap.in_valid !== 1'b0)) begin
      $error("cycle %0d: input stage valid set while its clock is stopped", cycle);
      failures = failures + 1;
    end
  end

endmodule
