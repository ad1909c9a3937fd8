// ============================================================================
// ring_engine.sv    Ring and transform engine, start and read-data checks
// ============================================================================

// BAD 1 claims that no start reaches the engine, and BAD 2 that the read
// data never changes during a transform. Both must fail.
module ring_engine #(
  parameter int BAD = 0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  // Other blocks, left free
  input  logic               arm,
  input  logic               ingress_enable,
  input  logic               alloc_req,
  input  logic [4:0]         alloc_symbol,
  input  logic               fill_end,
  input  logic               fill_end_drop,
  input  logic [1:0]         fill_end_slot,
  input  logic               drain_done,
  input  logic [1:0]         drain_done_slot,
  input  logic               fill_rd_en,
  input  logic [1:0]         fill_rd_slot,
  input  logic [8:0]         fill_rd_word,
  input  logic               fill_wr_en,
  input  logic [1:0]         fill_wr_slot,
  input  logic [8:0]         fill_wr_word,
  input  logic [255:0]       fill_wr_data,
  input  logic [1:0]         fill_map_slot,
  input  logic [8:0]         fill_map_word,
  input  logic               play_active,
  input  logic [1:0]         play_active_slot,
  input  logic               play_next_valid,
  input  logic [4:0]         play_next_symbol,
  input  logic [4:0]         play_lookup_symbol,
  input  logic               play_rd_en,
  input  logic [1:0]         play_rd_slot,
  input  logic [11:0]        play_rd_index,
  input  logic [11:0]        shift_mask,
  input  logic               twiddle_write,
  input  logic [7:0]         twiddle_address,
  input  logic [127:0]       twiddle_data
);

  // --------------------------------------------------------------------------
  // Design, connected as in hanley_ref
  // --------------------------------------------------------------------------

  logic               core_reset;
  logic               fft_enable;
  logic               ring_enable;
  logic               clk_fft;
  logic               clk_ring;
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

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset),
    .ready ()
  );

  clock_gate cg_fft (
    .clk         (core_clk),
    .enable      (fft_enable),
    .test_enable (1'b0),
    .gclk        (clk_fft)
  );

  clock_gate cg_ring (
    .clk         (core_clk),
    .enable      (ring_enable),
    .test_enable (1'b0),
    .gclk        (clk_ring)
  );

  symbol_ring u_ring (
    .clk                (core_clk),
    .clk_ring           (clk_ring),
    .reset              (core_reset),
    .arm                (arm),
    .ingress_enable     (ingress_enable),
    .ring_enable        (ring_enable),
    .busy               (),
    .slot_drop          (),
    .symbol_done        (),
    .alloc_req          (alloc_req),
    .alloc_symbol       (alloc_symbol),
    .alloc_ack          (),
    .alloc_ok           (),
    .alloc_slot         (),
    .fill_end           (fill_end),
    .fill_end_drop      (fill_end_drop),
    .fill_end_slot      (fill_end_slot),
    .drain_done         (drain_done),
    .drain_done_slot    (drain_done_slot),
    .fill_rd_en         (fill_rd_en),
    .fill_rd_slot       (fill_rd_slot),
    .fill_rd_word       (fill_rd_word),
    .fill_rd_data       (),
    .fill_wr_en         (fill_wr_en),
    .fill_wr_slot       (fill_wr_slot),
    .fill_wr_word       (fill_wr_word),
    .fill_wr_data       (fill_wr_data),
    .fill_map_slot      (fill_map_slot),
    .fill_map_word      (fill_map_word),
    .fill_map_written   (),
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
    .play_lookup_hit    (),
    .play_lookup_slot   (),
    .play_rd_en         (play_rd_en),
    .play_rd_slot       (play_rd_slot),
    .play_rd_index      (play_rd_index),
    .play_rd_data       ()
  );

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
  // Power-on reset
  // --------------------------------------------------------------------------

  // The pin is held low for the first six core cycles, and the checks begin
  // in the ninth, once the reset has passed both root gates. Later resets
  // are left free.
  logic [3:0] age = '0;

  always_ff @(posedge core_clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    if (age < 4'd6) begin
      assume (!core_rst_n);
    end
  end

  logic checked;

  assign checked = age >= 4'd8;

  // --------------------------------------------------------------------------
  // Starts
  // --------------------------------------------------------------------------

  // The engine clock runs while the gate enable is high, as the latch of
  // the gate cell holds it through the high phase.
  logic engine_edge;
  logic start_ok;

  assign engine_edge = fft_enable;
  assign start_ok    = !engine_edge || core_reset
                    || (BAD == 1 ? !xform_start : !(xform_start && u_fft.busy));

  // --------------------------------------------------------------------------
  // Read data of bank 0, lane 0
  // --------------------------------------------------------------------------

  logic [31:0] data_before;
  logic        data_ok;

  always_ff @(posedge core_clk) begin
    data_before <= fft_rd_data[0][31:0];
  end

  assign data_ok = !u_fft.busy
                || (engine_edge
                    && ((BAD != 2 && u_fft.land_valid[6][0])
                        || fft_rd_data[0][31:0] == data_before));

  // One assertion, since the proof engine then works on a single output
  always_comb begin
    if (checked) begin
      assert (start_ok && data_ok);
    end
  end

endmodule
