// ============================================================================
// retire_lane.sv    Unit-0 retire places of the transform engine
// ============================================================================

// UNIT 1 must fail, since unit 1 does retire to lane 3 of group 1.
module retire_lane #(
  parameter int UNIT = 0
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

  // A place holds group (bit 8), bank_a (7), lane_a (6:4), bank_b (3) and
  // lane_b (2:0). Bit 15 of retire[8] is lane_a[2] of unit 0.
  function automatic logic lane_three(input logic valid, input logic [8:0] place);
    return valid && place[8] == 1'b1 && place[7] == 1'b0 && place[6:4] == 3'd3;
  endfunction

  logic [1:8] lane_three_at;

  assign lane_three_at[1] = lane_three(u_engine.schedule_valid[1][UNIT], u_engine.schedule[1][UNIT].place);
  assign lane_three_at[2] = lane_three(u_engine.schedule_valid[2][UNIT], u_engine.schedule[2][UNIT].place);
  assign lane_three_at[3] = lane_three(u_engine.schedule_valid[3][UNIT], u_engine.schedule[3][UNIT].place);
  assign lane_three_at[4] = lane_three(u_engine.schedule_valid[4][UNIT], u_engine.schedule[4][UNIT].place);
  assign lane_three_at[5] = lane_three(u_engine.schedule_valid[5][UNIT], u_engine.retire[5][UNIT]);
  assign lane_three_at[6] = lane_three(u_engine.schedule_valid[6][UNIT], u_engine.retire[6][UNIT]);
  assign lane_three_at[7] = lane_three(u_engine.schedule_valid[7][UNIT], u_engine.retire[7][UNIT]);
  assign lane_three_at[8] = lane_three(u_engine.schedule_valid[8][UNIT], u_engine.retire[8][UNIT]);

  // Result assembly never loads lane 3 of group 1, bank 0 from lane_a of
  // the unit, so the stuck bit never acts
  always_comb begin
    if (reset_seen) begin
      assert (!lane_three_at[8]);
    end
  end

  // Same at the earlier stages, which makes the check 1-inductive
  always_comb begin
    if (reset_seen) begin
      assert (lane_three_at[1:7] == '0);
    end
  end

endmodule
