// ============================================================================
// ring_play_tb.sv    Ring and playout bench with stand-in clients
// ============================================================================

`timescale 1ns / 1ps

module tb;
  import hanley_ref_pkg::*;

  localparam logic [31:0] NO_SLOT = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Clock, reset and control
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         reset;
  logic         arm;
  logic         monitor_armed;
  logic [19:0]  capture_length;
  logic         trig_valid;
  logic [4:0]   trig_symbol;
  logic [12:0]  trig_offset;

  // --------------------------------------------------------------------------
  // Cases from the generator
  // --------------------------------------------------------------------------

  logic [31:0] content  [SYMBOLS * SAMPLES];
  logic        written  [SYMBOLS * WORDS];
  logic [31:0] phase_table [SYMBOLS];
  logic [31:0] mask_word [1];
  string       folder;
  integer      log_file;
  int          errors = 0;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic               busy;
  logic               slot_drop;
  logic               symbol_done;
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
  logic               fft_enable;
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
  logic               ref_valid;
  logic               ref_start;
  logic [31:0]        ref_data;
  logic [4:0]         phase_index;
  logic [31:0]        phase_value;
  logic               play_enable;
  logic               playing;
  logic               trigger_refused;
  logic               underrun;
  logic               clk_play;

  symbol_ring u_ring (
    .clk                (clk),
    .clk_ring           (clk),
    .ingress_enable     (1'b1),
    .ring_enable        (),
    .reset              (reset),
    .arm                (arm),
    .busy               (busy),
    .slot_drop          (slot_drop),
    .symbol_done        (symbol_done),
    .alloc_req          (alloc_req),
    .alloc_symbol       (alloc_symbol),
    .alloc_ack          (alloc_ack),
    .alloc_ok           (alloc_ok),
    .alloc_slot         (alloc_slot),
    .fill_end           (fill_end),
    .fill_end_drop      (fill_end_drop),
    .fill_end_slot      (fill_end_slot),
    .drain_done         (drain_done),
    .drain_done_slot    (drain_done_slot),
    .fill_rd_en         (fill_rd_en),
    .fill_rd_slot       (fill_rd_slot),
    .fill_rd_word       (fill_rd_word),
    .fill_rd_data       (fill_rd_data),
    .fill_wr_en         (fill_wr_en),
    .fill_wr_slot       (fill_wr_slot),
    .fill_wr_word       (fill_wr_word),
    .fill_wr_data       (fill_wr_data),
    .fill_map_slot      (fill_map_slot),
    .fill_map_word      (fill_map_word),
    .fill_map_written   (fill_map_written),
    .fft_enable         (fft_enable),
    .xform_start        (xform_start),
    .xform_done         (xform_done),
    .fft_rd_en          (fft_rd_en),
    .fft_rd_address     (fft_rd_address),
    .fft_rd_data        (fft_rd_data),
    .fft_wr_en          (fft_wr_en),
    .fft_wr_address     (fft_wr_address),
    .fft_wr_data        (fft_wr_data),
    .fft_map_address    (fft_map_address),
    .fft_map_written    (fft_map_written),
    .play_active        (play_active),
    .play_active_slot   (play_active_slot),
    .play_next_valid    (play_next_valid),
    .play_next_symbol   (play_next_symbol),
    .play_lookup_symbol (play_lookup_symbol),
    .play_lookup_hit    (play_lookup_hit),
    .play_lookup_slot   (play_lookup_slot),
    .play_rd_en         (play_rd_en),
    .play_rd_slot       (play_rd_slot),
    .play_rd_index      (play_rd_index),
    .play_rd_data       (play_rd_data)
  );

  clock_gate cg_play (
    .clk         (clk),
    .enable      (play_enable),
    .test_enable (1'b0),
    .gclk        (clk_play)
  );

  playout u_play (
    .clk             (clk),
    .clk_play        (clk_play),
    .reset           (reset),
    .trig_valid      (trig_valid),
    .trig_symbol     (trig_symbol),
    .trig_offset     (trig_offset),
    .ref_valid       (ref_valid),
    .ref_start       (ref_start),
    .ref_data        (ref_data),
    .arm             (arm),
    .monitor_armed   (monitor_armed),
    .capture_length  (capture_length),
    .phase_index     (phase_index),
    .phase_value     (phase_value),
    .play_enable     (play_enable),
    .playing         (playing),
    .trigger_refused (trigger_refused),
    .underrun        (underrun),
    .active          (play_active),
    .active_slot     (play_active_slot),
    .next_valid      (play_next_valid),
    .next_symbol     (play_next_symbol),
    .lookup_symbol   (play_lookup_symbol),
    .lookup_hit      (play_lookup_hit),
    .lookup_slot     (play_lookup_slot),
    .rd_en           (play_rd_en),
    .rd_slot         (play_rd_slot),
    .rd_index        (play_rd_index),
    .rd_data         (play_rd_data)
  );

  // Phase table read, combinational as in the control registers
  assign phase_value = (phase_index < 5'(SYMBOLS)) ? phase_table[phase_index] : 32'd0;

  // --------------------------------------------------------------------------
  // Checks and helpers
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [31:0] stored(input int symbol, input int index);
    return content[symbol * SAMPLES + index];
  endfunction

  // Eight lanes of word W, masked as the fill leaves them
  function automatic logic [255:0] fill_word(input int symbol, input int word);
    logic [255:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[32*lane +: 32] = stored(symbol, 8 * word + lane) ^ mask_word[0];
    end
    return value;
  endfunction

  function automatic logic [255:0] partial_word(input int word);
    return {8{32'(word) * 32'h0101_0101 + 32'h1357_9BDF}};
  endfunction

  // --------------------------------------------------------------------------
  // Stand-in fill
  // --------------------------------------------------------------------------

  logic [31:0] last_alloc;
  int          xform_queue[$];
  int          drop_pulses = 0;
  int          done_pulses = 0;

  always @(negedge clk) begin
    if (!reset && slot_drop) begin
      drop_pulses++;
    end
    if (!reset && symbol_done) begin
      done_pulses++;
    end
  end

  task automatic allocate(input int symbol, output logic [31:0] slot);
    alloc_req    = 1'b1;
    alloc_symbol = 5'(symbol);
    tick();
    alloc_req = 1'b0;
    if (!alloc_ack) begin
      fail("no alloc_ack one cycle after alloc_req");
    end
    if (alloc_ok) begin
      slot = 32'(alloc_slot);
      if (slot_drop) begin
        fail("slot_drop with a granted slot");
      end
    end else begin
      slot = NO_SLOT;
      if (!slot_drop) begin
        fail("refused allocation without a slot_drop pulse");
      end
    end
    tick();
    if (slot_drop || alloc_ack) begin
      fail("allocation pulses longer than one cycle");
    end
    last_alloc = slot;
  endtask

  // Pass one writes every word, a quarter with a partial value, after a map
  // query that must answer unwritten. Pass two reads those words back,
  // checks the map, and writes the final value.
  task automatic write_symbol(input int symbol, input int slot);
    for (int word = 0; word <= WORDS; word++) begin
      fill_wr_en = 1'b0;
      if (word > 0 && written[symbol * WORDS + word - 1]) begin
        fill_wr_en   = 1'b1;
        fill_wr_slot = 2'(slot);
        fill_wr_word = 9'(word - 1);
        fill_wr_data = fill_word(symbol, word - 1) ^ (((word - 1) % 4 == 0) ? partial_word(word - 1) : '0);
      end
      // Word 255 is asked in the cycle of its own write
      fill_map_slot = 2'(slot);
      fill_map_word = (word == 256) ? 9'd255 : 9'(word % WORDS);
      tick();
      if (word == 256) begin
        if (fill_map_written !== written[symbol * WORDS + 255]) begin
          fail($sformatf("map of symbol %0d word 255 in the cycle of its write", symbol));
        end
      end else if (word < WORDS && fill_map_written !== 1'b0) begin
        fail($sformatf("map of symbol %0d word %0d not clear before its write", symbol, word));
      end
    end

    // Word 511 is asked in the cycle after its write
    fill_wr_en    = 1'b0;
    fill_map_word = 9'(WORDS - 1);
    tick();
    if (fill_map_written !== written[symbol * WORDS + WORDS - 1]) begin
      fail($sformatf("map of symbol %0d word 511 in the cycle after its write", symbol));
    end

    for (int word = 0; word < WORDS; word += 4) begin
      if (!written[symbol * WORDS + word]) begin
        continue;
      end
      fill_rd_en    = 1'b1;
      fill_rd_slot  = 2'(slot);
      fill_rd_word  = 9'(word);
      fill_map_slot = 2'(slot);
      fill_map_word = 9'(word);
      tick();
      fill_rd_en = 1'b0;
      if (fill_map_written !== 1'b1) begin
        fail($sformatf("map of symbol %0d word %0d not set after its write", symbol, word));
      end
      tick(2);
      if (fill_rd_data !== (fill_word(symbol, word) ^ partial_word(word))) begin
        fail($sformatf("fill read of symbol %0d word %0d returned %h", symbol, word, fill_rd_data[31:0]));
      end
      fill_wr_en   = 1'b1;
      fill_wr_slot = 2'(slot);
      fill_wr_word = 9'(word);
      fill_wr_data = fill_word(symbol, word);
      tick();
      fill_wr_en = 1'b0;
    end
  endtask

  task automatic end_fill(input int slot, input logic drop);
    fill_end      = 1'b1;
    fill_end_slot = 2'(slot);
    fill_end_drop = drop;
    tick();
    fill_end = 1'b0;
  endtask

  task automatic drain(input int slot);
    tick(12);
    drain_done      = 1'b1;
    drain_done_slot = 2'(slot);
    tick();
    drain_done = 1'b0;
  endtask

  // Allocation, both passes, end and drain
  task automatic fill_symbol(input int symbol, input logic [31:0] expect_slot);
    logic [31:0] slot;
    allocate(symbol, slot);
    if (slot != expect_slot) begin
      fail($sformatf("symbol %0d got slot %0d, expected %0d", symbol, $signed(slot), $signed(expect_slot)));
    end
    if (slot != NO_SLOT) begin
      write_symbol(symbol, int'(slot));
      end_fill(int'(slot), 1'b0);
      drain(int'(slot));
      xform_queue.push_back(symbol);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stand-in transform: removes the fill's mask, zeroes unwritten words
  // --------------------------------------------------------------------------

  int  xform_order[$];
  int  xform_extra = 0;
  logic xform_active = 1'b0;

  always @(negedge clk) begin
    if (xform_active && !fft_enable) begin
      fail("transform clock disabled while a transform runs");
    end
  end

  initial begin
    int            symbol;
    logic [255:0]  data [2];
    logic [1:0]    map_bits;
    int            word [2];
    xform_done      = 1'b0;
    fft_rd_en       = '0;
    fft_wr_en       = '0;
    fft_map_address = '0;
    forever begin
      @(negedge clk);
      if (reset || !xform_start) begin
        continue;
      end
      xform_active = 1'b1;
      if (xform_queue.size() == 0) begin
        fail("xform_start with no symbol queued");
        symbol = 0;
      end else begin
        symbol = xform_queue.pop_front();
      end
      xform_order.push_back(symbol);
      tick();
      if (xform_start) begin
        fail("xform_start longer than one cycle");
      end
      for (int address = 0; address < 256; address++) begin
        fft_rd_en         = 2'b11;
        fft_rd_address[0] = 8'(address);
        fft_rd_address[1] = 8'(address);
        fft_map_address   = 8'(address);
        tick();
        fft_rd_en = 2'b00;
        map_bits  = fft_map_written;
        tick(2);
        for (int bank = 0; bank < 2; bank++) begin
          word[bank] = (((^address[7:0]) ^ bank) << 8) | address;
          data[bank] = fft_rd_data[bank];
          if (map_bits[word[bank] >> 8] !== written[symbol * WORDS + word[bank]]) begin
            fail($sformatf("transform map of symbol %0d word %0d", symbol, word[bank]));
          end
          if (written[symbol * WORDS + word[bank]] && data[bank] !== fill_word(symbol, word[bank])) begin
            fail($sformatf("transform read of symbol %0d word %0d", symbol, word[bank]));
          end
          fft_wr_address[bank] = 8'(address);
          fft_wr_data[bank]    = written[symbol * WORDS + word[bank]] ? data[bank] ^ {8{mask_word[0]}} : '0;
        end
        fft_wr_en = 2'b11;
        tick();
        fft_wr_en = 2'b00;
      end
      tick(xform_extra);
      xform_done = 1'b1;
      tick();
      xform_done   = 1'b0;
      xform_active = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Playout monitor
  // --------------------------------------------------------------------------

  logic [31:0] last_ref_data;
  int          refusals = 0;
  int          last_refusal = -1;

  always @(negedge clk) begin
    if (!reset) begin
      if (ref_valid) begin
        $fdisplay(log_file, "O %0d %0d %08h", cycle, ref_start, ref_data);
      end else if (ref_start) begin
        fail("ref_start without ref_valid");
      end
      if (!ref_valid && ref_data !== last_ref_data) begin
        fail("ref_data changed between samples");
      end
      if (underrun) begin
        $fdisplay(log_file, "U %0d", cycle);
      end
      if (trigger_refused) begin
        refusals++;
        last_refusal = cycle;
      end
      if ((ref_valid || ref_start) && !play_enable) begin
        fail("reference output high with the playout clock off");
      end
    end
    last_ref_data = ref_data;
  end

  // Trigger with its expected outcome: accepted with count samples ending by
  // length (0), underrun (1) or disarm (2), or refused (count < 0)
  task automatic trigger(input int symbol, input int offset, input int length,
                         input int count, input int ends);
    int start_cycle;
    int refusals_before;
    capture_length  = 20'(length);
    trig_valid      = 1'b1;
    trig_symbol     = 5'(symbol);
    trig_offset     = 13'(offset);
    start_cycle     = cycle;
    refusals_before = refusals;
    tick();
    trig_valid = 1'b0;
    tick(2);
    if (count < 0) begin
      if (refusals != refusals_before + 1 || last_refusal != start_cycle + 2) begin
        fail($sformatf("trigger for symbol %0d offset %0d not refused at cycle %0d", symbol, offset, start_cycle + 2));
      end
    end else begin
      if (refusals != refusals_before) begin
        fail($sformatf("trigger for symbol %0d offset %0d refused", symbol, offset));
      end
      $fdisplay(log_file, "T %0d %0d %0d %0d %0d %0d", start_cycle, symbol, offset, length, count, ends);
    end
  endtask

  task automatic wait_capture();
    while (playing || play_active) begin
      tick();
    end
    tick(2);
  endtask

  task automatic wait_idle();
    while (busy || xform_active) begin
      tick();
    end
    tick(2);
  endtask

  function automatic int prefix_of(input int symbol);
    return (symbol == 0 || symbol == 14) ? PREFIX_LONG : PREFIX_NORMAL;
  endfunction

  function automatic int length_of(input int symbol);
    return SAMPLES + prefix_of(symbol);
  endfunction

  task automatic expect_slot_state(input int slot, input string name, input logic [2:0] code);
    if (u_ring.state[slot] != code) begin
      fail($sformatf("slot %0d is in state %0d, expected %s", slot, u_ring.state[slot], name));
    end
  endtask

  // Watchdog, well past the 156,000 cycles of a passing run
  always @(negedge clk) begin
    if (cycle == 400_000) begin
      fail("watchdog: the scenarios did not finish");
      $fdisplay(log_file, "TIMEOUT");
      $fclose(log_file);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] FILL   = 3'd1;
  localparam logic [2:0] QUEUED = 3'd3;
  localparam logic [2:0] XFORM  = 3'd4;
  localparam logic [2:0] HOLD   = 3'd5;

  initial begin
    logic [31:0] slot;
    int          drops_before;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/ring/cases";
    end
    $readmemh({folder, "/content.hex"}, content);
    $readmemh({folder, "/written.hex"}, written);
    $readmemh({folder, "/phase.hex"}, phase_table);
    $readmemh({folder, "/mask.hex"}, mask_word);
    log_file = $fopen({folder, "/bench.log"}, "w");

    reset          = 1'b1;
    arm            = 1'b0;
    monitor_armed  = 1'b0;
    capture_length = 20'd0;
    trig_valid     = 1'b0;
    trig_symbol    = '0;
    trig_offset    = '0;
    alloc_req      = 1'b0;
    alloc_symbol   = '0;
    fill_end       = 1'b0;
    fill_end_drop  = 1'b0;
    fill_end_slot  = '0;
    drain_done     = 1'b0;
    drain_done_slot = '0;
    fill_rd_en     = 1'b0;
    fill_rd_slot   = '0;
    fill_rd_word   = '0;
    fill_wr_en     = 1'b0;
    fill_wr_slot   = '0;
    fill_wr_word   = '0;
    fill_wr_data   = '0;
    fill_map_slot  = '0;
    fill_map_word  = '0;
    tick(6);
    reset = 1'b0;
    tick(2);
    if (busy || playing || ref_valid || xform_start || fft_enable || play_enable) begin
      fail("not idle after reset");
    end
    arm           = 1'b1;
    monitor_armed = 1'b1;

    // In-order transforms: symbol 1 drains first and its transform runs
    // long, then 3 and 2 queue in drain order.
    xform_extra = 3000;
    allocate(1, slot);
    if (slot != 0) fail("first allocation not slot 0");
    allocate(2, slot);
    if (slot != 1) fail("second allocation not slot 1");
    write_symbol(1, 0);
    end_fill(0, 1'b0);
    drain(0);
    xform_queue.push_back(1);
    allocate(3, slot);
    if (slot != 2) fail("third allocation not slot 2");
    write_symbol(3, 2);
    end_fill(2, 1'b0);
    write_symbol(2, 1);
    end_fill(1, 1'b0);
    drain(2);
    xform_queue.push_back(3);
    drain(1);
    xform_queue.push_back(2);
    expect_slot_state(2, "QUEUED", QUEUED);
    expect_slot_state(1, "QUEUED", QUEUED);
    wait_idle();
    xform_extra = 0;
    if (xform_order.size() != 3 || xform_order[0] != 1 || xform_order[1] != 3 || xform_order[2] != 2) begin
      fail("transforms not in drain order");
    end
    if (done_pulses != 3) fail($sformatf("%0d symbol_done pulses, expected 3", done_pulses));
    for (int k = 0; k < 3; k++) begin
      expect_slot_state(k, "HOLD", HOLD);
    end

    // Held order is now 1 (slot 0), 3 (slot 2), 2 (slot 1).
    // Latency, prefix and offsets: captures that end inside symbol 1
    trigger(1, 0, 100, 100, 0);
    wait_capture();
    trigger(1, PREFIX_NORMAL - 1, 3, 3, 0);
    wait_capture();
    trigger(1, PREFIX_NORMAL, 50, 50, 0);
    wait_capture();
    trigger(1, 2000, 40, 40, 0);
    wait_capture();
    trigger(1, length_of(1) - 1, 1, 1, 0);
    wait_capture();

    // Capture over a whole symbol and on across 1 to 2, then 2 to 3
    trigger(1, 0, length_of(1) + 20, length_of(1) + 20, 0);
    wait_capture();
    trigger(2, length_of(2) - 5, 10, 10, 0);
    wait_capture();

    // Refusals: playing, not armed, not held, out of range, zero length
    trigger(1, 10, 200, 200, 0);
    trigger(2, 0, 10, -1, 0);
    wait_capture();
    monitor_armed = 1'b0;
    trigger(1, 0, 10, -1, 0);
    monitor_armed = 1'b1;
    trigger(9, 0, 10, -1, 0);
    trigger(28, 0, 10, -1, 0);
    trigger(1, length_of(1), 10, -1, 0);
    trigger(1, 0, 0, -1, 0);
    tick(4);

    // Underrun: symbol 4 is not held when the capture reaches it
    trigger(3, length_of(3) - 30, 500, 30, 1);
    wait_capture();

    // Allocation over held slots with the playout idle takes the oldest
    // (symbol 1, slot 0).
    fill_symbol(4, 0);
    wait_idle();

    // Held order is 3 (slot 2), 2 (slot 1), 4 (slot 0). A capture reading
    // symbol 3 and needing 4 protects slots 2 and 0, so symbol 5 takes
    // slot 1, and symbol 6 finds no slot.
    trigger(3, 100, length_of(3) + 100, length_of(3) + 100, 0);
    tick(20);
    drops_before = drop_pulses;
    allocate(5, slot);
    if (slot != 1) fail("symbol 5 not in slot 1");
    allocate(6, slot);
    if (slot != NO_SLOT) fail("symbol 6 given a protected slot");
    if (drop_pulses != drops_before + 1) fail("no slot_drop pulse for symbol 6");
    write_symbol(5, 1);
    end_fill(1, 1'b0);
    drain(1);
    xform_queue.push_back(5);
    wait_idle();
    wait_capture();

    // Stopped capture releases its slots: oldest held is 3 (slot 2)
    fill_symbol(6, 2);
    wait_idle();

    // Symbol 5 has unwritten words, which the transform zeroes
    trigger(5, 0, length_of(5), length_of(5), 0);
    wait_capture();

    // Crossing 13 to 14 and 27 to 0, both into a long prefix
    fill_symbol(13, 0);
    fill_symbol(14, 1);
    wait_idle();
    trigger(13, length_of(13) - 40, 400, 400, 0);
    wait_capture();
    fill_symbol(27, 2);
    wait_idle();
    fill_symbol(0, 0);
    wait_idle();
    trigger(27, length_of(27) - 3, 360, 360, 0);
    wait_capture();

    // Disarm during a capture stops it at once and frees held slots
    // The disarm is seen at the end of cycle 1,007 after the trigger, so
    // samples 0 to 115 (the last at 9 + 995) are played.
    trigger(0, 0, 3000, 116, 2);
    tick(1004);
    arm = 1'b0;
    tick(3);
    for (int k = 0; k < 3; k++) begin
      expect_slot_state(k, "FREE", FREE);
    end
    if (playing || play_active) fail("capture still running after disarm");
    tick(100);
    arm = 1'b1;
    trigger(0, 0, 10, -1, 0);

    // A fill that ends after a disarm, and a transform that finishes after
    // one, both go to FREE.
    fill_symbol(7, 0);
    allocate(8, slot);
    if (slot != 1) fail("symbol 8 not in slot 1");
    xform_extra = 2000;
    wait (xform_active);
    tick();
    write_symbol(8, 1);
    arm = 1'b0;
    tick(2);
    expect_slot_state(0, "XFORM", XFORM);
    expect_slot_state(1, "FILL", FILL);
    end_fill(1, 1'b0);
    drain(1);
    expect_slot_state(1, "FREE", FREE);
    wait_idle();
    xform_extra = 0;
    expect_slot_state(0, "FREE", FREE);
    if (xform_queue.size() != 0) fail("transform queue model out of step");
    arm = 1'b1;
    trigger(7, 0, 10, -1, 0);

    // A dropped fill also goes to FREE
    allocate(9, slot);
    write_symbol(9, int'(slot));
    end_fill(int'(slot), 1'b1);
    drain(int'(slot));
    expect_slot_state(int'(slot), "FREE", FREE);
    tick(20);

    // A drain that ends in the cycle of a disarm goes to FREE as well
    allocate(10, slot);
    end_fill(int'(slot), 1'b0);
    tick(12);
    drain_done      = 1'b1;
    drain_done_slot = 2'(slot);
    arm             = 1'b0;
    tick();
    drain_done = 1'b0;
    arm        = 1'b1;
    expect_slot_state(int'(slot), "FREE", FREE);
    tick(20);

    $fdisplay(log_file, "END");
    $fclose(log_file);
    if (errors == 0) begin
      $display("bench finished, no errors, %0d cycles", cycle);
    end else begin
      $display("bench finished, %0d errors", errors);
    end
    $finish;
  end

endmodule
