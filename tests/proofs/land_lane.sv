// ============================================================================
// land_lane.sv    Lane 0 of group 1, bank 0, against an always-load copy
// ============================================================================

// Without HELD_DATA the check must fail, and so must LANE 7, which stage 1
// reads after the next landing of its bank.
module land_lane #(
  parameter int LANE      = 0,
  parameter bit HELD_DATA = 1'b1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [11:0]        shift_mask,
  input  logic [1:0][255:0]  rd_data,
  input  logic [1:0]         map_written,
  input  logic               twiddle_write,
  input  logic [7:0]         twiddle_address,
  input  logic [127:0]       twiddle_data
);

  ifft_engine u_engine (
    .clk             (clk),
    .clk_free        (clk),
    .reset           (reset),
    .start           (start),
    .shift_mask      (shift_mask),
    .done            (),
    .rd_en           (),
    .rd_address      (),
    .rd_data         (rd_data),
    .wr_en           (),
    .wr_address      (),
    .wr_data         (),
    .map_address     (),
    .map_written     (map_written),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data)
  );

  // Reset in the first cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
  end

  // During a transform the read data of bank 0 changes only as a read of
  // that bank lands, since the register beside each ring macro holds it.
  // ring_engine proves this for lane 0.
  logic [31:0] data_before;

  always_ff @(posedge clk) begin
    data_before <= rd_data[0][32*LANE +: 32];
  end

  always_comb begin
    if (HELD_DATA && reset_seen && u_engine.busy && !u_engine.land_valid[6][0]) begin
      assume (rd_data[0][32*LANE +: 32] == data_before);
    end
  end

  // Lane as the mutant loads it, in every cycle, from the same power-up value
  logic [31:0] lane_mutant;

  always_ff @(posedge clk) begin
    lane_mutant <= rd_data[0][32*LANE +: 32];
  end

  always_comb begin
    if (!reset_seen) begin
      assume (lane_mutant == u_engine.issue_lane[1][0][LANE]);
    end
  end

  // Stale from any other bank-0 landing until the next one of group 1, and
  // outside transforms, where the read data is free
  logic stale;

  always_ff @(posedge clk) begin
    if (reset || !u_engine.busy) begin
      stale <= 1'b1;
    end else if (u_engine.land_valid[6][0]) begin
      stale <= u_engine.land_group[6] != 1'b1;
    end
  end

  // Butterfly operands taken from the lane
  logic [1:0] used;

  for (genvar i = 0; i < 2; i++) begin : g_unit
    logic [8:0] place;

    assign place   = u_engine.schedule[4][i].place;
    assign used[i] = u_engine.schedule_valid[4][i]
                  && place[8] == 1'b1
                  && u_engine.issue_written[1][0]
                  && ((place[7] == 1'b0 && place[6:4] == 3'(LANE))
                   || (place[3] == 1'b0 && place[2:0] == 3'(LANE)));
  end

  // Stage timer against the three block counters
  logic [11:0] timer;
  logic [9:0]  read_count;
  logic [9:0]  schedule_count;
  logic [9:0]  write_count;

  assign timer          = u_engine.timer;
  assign read_count     = {u_engine.read_block, u_engine.read_phase};
  assign schedule_count = {u_engine.schedule_block, u_engine.schedule_phase};
  assign write_count    = {u_engine.write_block, u_engine.write_phase};

  logic timer_ok;

  assign timer_ok = u_engine.busy
      ? (u_engine.stage >= 4'd1 && u_engine.stage <= 4'd12 && timer <= 12'd1038
         && u_engine.read_active     == (timer >= 12'd1  && timer <= 12'd1024)
         && u_engine.schedule_active == (timer >= 12'd5  && timer <= 12'd1028)
         && u_engine.write_active    == (timer >= 12'd21 && timer <= 12'd1038)
         && (!u_engine.read_active     || 12'(read_count)     == timer - 12'd1)
         && (!u_engine.schedule_active || 12'(schedule_count) == timer - 12'd5)
         && (!u_engine.write_active    || 12'(write_count)    == timer - 12'd21))
      : (timer == '0 && !u_engine.read_active && !u_engine.schedule_active
         && !u_engine.write_active);

  always_comb begin
    if (reset_seen) begin
      assert (timer_ok);
      assert (stale || lane_mutant == u_engine.issue_lane[1][0][LANE]);
      assert (!(|used) || !stale);
    end
  end

endmodule
