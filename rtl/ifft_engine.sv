// ============================================================================
// ifft_engine.sv    In-place 4,096-point radix-2 DIF inverse FFT
// ============================================================================

module ifft_engine
  import hanley_ref_pkg::*;
(
  input  logic               clk,
  input  logic               clk_free,
  input  logic               reset,

  // Transform control
  input  logic               start,
  input  logic [11:0]        shift_mask,
  output logic               done,

  // Ring word ports, one per bank
  output logic [1:0]         rd_en,
  output logic [1:0][7:0]    rd_address,
  input  logic [1:0][255:0]  rd_data,
  output logic [1:0]         wr_en,
  output logic [1:0][7:0]    wr_address,
  output logic [1:0][255:0]  wr_data,

  // Written-word map of the slot
  output logic [7:0]         map_address,
  input  logic [1:0]         map_written,

  // Twiddle table writes
  input  logic               twiddle_write,
  input  logic [7:0]         twiddle_address,
  input  logic [127:0]       twiddle_data
);

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // A twiddle set holds a power of two of groups, so three butterflies work
  // on blocks of four groups and leave one slot of 33 idle.
  localparam int UNITS       = BUTTERFLIES;
  localparam int GROUPS      = (UNITS <= 2) ? 2 : 4;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int PERIOD      = (8 * GROUPS + UNITS - 1) / UNITS;
  localparam int PHASE_WIDTH = $clog2(PERIOD);
  localparam int BLOCKS      = 256 / GROUPS;
  localparam int BLOCK_WIDTH = $clog2(BLOCKS);

  // The issue buffer loads on the edge after COPY cycles of each block. The
  // last group lands on that edge when the read and write phases allow it,
  // and else the first offset that keeps reads and writes apart is taken.
  function automatic bit phases_clear(input int offset);
    int distance;
    distance = (offset + 3) % PERIOD;
    return (distance >= GROUPS) && (distance <= PERIOD - GROUPS);
  endfunction

  function automatic int copy_offset();
    int offset;
    offset = GROUPS + 5;
    if (!phases_clear(offset)) begin
      offset = GROUPS + 6;
      while (!phases_clear(offset) && (offset < PERIOD + 6)) begin
        offset = offset + 1;
      end
    end
    return offset;
  endfunction

  localparam int COPY = copy_offset();

  // Stage timer offsets. A read lands six cycles after its request (map
  // answer, port register, three ring cycles), a butterfly issues four
  // cycles after it is scheduled, and its results are stored four cycles
  // after issue.
  localparam logic [11:0] SCHEDULE_START = 12'(COPY - 3);
  localparam logic [11:0] WRITE_START    = 12'(COPY + PERIOD + 5);

  // --------------------------------------------------------------------------
  // Addressing
  // --------------------------------------------------------------------------

  // Upper word of a group. Its partner differs in bit 9 - stage in stages 1
  // to 9, and in bit 0 in stages 10 to 12.
  function automatic logic [8:0] upper_word(input logic [3:0]             stage,
                                            input logic [BLOCK_WIDTH-1:0] block,
                                            input logic [GROUP_WIDTH-1:0] group);
    logic [7:0] low_mask;
    logic [7:0] block_wide;
    logic [7:0] pair;
    logic [8:0] word;
    block_wide = 8'(block);
    low_mask   = 8'((9'd1 << (4'd9 - stage)) - 9'd1);
    if (stage == 4'd1) begin
      pair = {block, group};
    end else if (stage == 4'd2 && GROUPS == 4) begin
      pair = {group[0], block_wide[5:0], group[GROUP_WIDTH-1]};
    end else begin
      pair = ((block_wide & ~low_mask) << GROUP_WIDTH)
           | (8'(group) << (4'd9 - stage))
           | (block_wide & low_mask);
    end
    if (stage >= 4'd10) begin
      word = {block, group, 1'b0};
    end else begin
      word = ({1'b0, pair & ~low_mask} << 1) | {1'b0, pair & low_mask};
    end
    return word;
  endfunction

  function automatic logic [7:0] partner_address(input logic [3:0] stage,
                                                 input logic [7:0] address);
    logic [7:0] partner_bit;
    if (stage >= 4'd10) begin
      partner_bit = 8'd1;
    end else begin
      partner_bit = 8'(9'd1 << (4'd9 - stage));
    end
    return address | partner_bit;
  endfunction

  // --------------------------------------------------------------------------
  // Butterfly order within a block
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [GROUP_WIDTH-1:0] group;
    logic                   bank_a;
    logic [2:0]             lane_a;
    logic                   bank_b;
    logic [2:0]             lane_b;
  } place_t;

  typedef struct packed {
    place_t                 place;
    logic [10:0]            exponent;
  } butterfly_t;

  function automatic butterfly_t decode(input logic [3:0]             stage,
                                        input logic [BLOCK_WIDTH-1:0] block,
                                        input logic [4:0]             index);
    butterfly_t             result;
    logic [GROUP_WIDTH-1:0] group;
    logic [2:0]             lane;
    logic [1:0]             pair;
    logic                   lower_word;
    logic [8:0]             word;
    logic                   bank;
    logic [7:0]             low_mask;
    logic [10:0]            exponent;
    pair       = index[1:0];
    lower_word = index[2];
    if (stage == 4'd1 || stage >= 4'd10) begin
      group = index[GROUP_WIDTH+2:3];
      lane  = index[2:0];
    end else if (stage == 4'd2) begin
      group = GROUP_WIDTH'({index[4], index[0]});
      lane  = {index[3:2], index[1]};
    end else begin
      group = index[GROUP_WIDTH-1:0];
      lane  = index[GROUP_WIDTH+2:GROUP_WIDTH];
    end
    word     = upper_word(stage, block, group);
    bank     = ^word;
    low_mask = 8'((9'd1 << (4'd9 - stage)) - 9'd1);
    result.place.group = group;
    if (stage <= 4'd9) begin
      exponent            = ((11'(word[7:0] & low_mask) << 3) | 11'(lane)) << (stage - 4'd1);
      result.place.bank_a = bank;
      result.place.bank_b = ~bank;
      result.place.lane_a = lane;
      result.place.lane_b = lane;
    end else begin
      result.place.bank_a = bank ^ lower_word;
      result.place.bank_b = bank ^ lower_word;
      if (stage == 4'd10) begin
        result.place.lane_a = {1'b0, pair};
        result.place.lane_b = {1'b1, pair};
        exponent            = 11'(pair) << 9;
      end else if (stage == 4'd11) begin
        result.place.lane_a = {pair[1], 1'b0, pair[0]};
        result.place.lane_b = {pair[1], 1'b1, pair[0]};
        exponent            = 11'(pair[0]) << 10;
      end else begin
        result.place.lane_a = {pair, 1'b0};
        result.place.lane_b = {pair, 1'b1};
        exponent            = '0;
      end
    end
    result.exponent = exponent;
    return result;
  endfunction

  // Only the lanes below need a second register. A group that lands before
  // the copy edge can still have lanes that the block before reads after
  // the landing, and a group that is written after the first write phase
  // can have lanes that the next block overwrites before the write.
  function automatic logic [8*GROUPS-1:0] lanes_read_late();
    logic [8*GROUPS-1:0] lanes;
    int                  index;
    lanes = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int stage = 1; stage <= 12; stage++) begin
        for (int cycle = PERIOD + group + 6 - COPY; cycle < PERIOD; cycle++) begin
          for (int unit = 0; unit < UNITS; unit++) begin
            index = cycle * UNITS + unit;
            if (index < 8 * GROUPS
                && int'(decode(4'(stage), '0, 5'(index)).place.group) == group) begin
              lanes[8 * group + int'(decode(4'(stage), '0, 5'(index)).place.lane_a)] = 1'b1;
              lanes[8 * group + int'(decode(4'(stage), '0, 5'(index)).place.lane_b)] = 1'b1;
            end
          end
        end
      end
    end
    return lanes;
  endfunction

  function automatic logic [8*GROUPS-1:0] lanes_written_early();
    logic [8*GROUPS-1:0] lanes;
    int                  index;
    lanes = '0;
    for (int group = 1; group < GROUPS; group++) begin
      for (int stage = 1; stage <= 12; stage++) begin
        for (int cycle = 0; cycle < group; cycle++) begin
          for (int unit = 0; unit < UNITS; unit++) begin
            index = cycle * UNITS + unit;
            if (index < 8 * GROUPS
                && int'(decode(4'(stage), '0, 5'(index)).place.group) == group) begin
              lanes[8 * group + int'(decode(4'(stage), '0, 5'(index)).place.lane_a)] = 1'b1;
              lanes[8 * group + int'(decode(4'(stage), '0, 5'(index)).place.lane_b)] = 1'b1;
            end
          end
        end
      end
    end
    return lanes;
  endfunction

  localparam logic [8*GROUPS-1:0] LANES_LATE  = lanes_read_late();
  localparam logic [8*GROUPS-1:0] LANES_EARLY = lanes_written_early();

  // A cycle spans two table words only when its butterflies do not divide
  // the runs that share a word (four in stages 1 and 2, a block elsewhere)
  localparam bit SPANS = (4 % UNITS != 0) || (GROUPS % UNITS != 0);

  // --------------------------------------------------------------------------
  // Stage sequencing
  // --------------------------------------------------------------------------

  logic                   busy;
  logic [3:0]             stage;
  logic [11:0]            timer;
  logic [11:0]            shift_sampled;
  logic                   stage_end;
  logic                   read_active;
  logic [BLOCK_WIDTH-1:0] read_block;
  logic [PHASE_WIDTH-1:0] read_phase;
  logic                   schedule_active;
  logic [BLOCK_WIDTH-1:0] schedule_block;
  logic [PHASE_WIDTH-1:0] schedule_phase;
  logic                   write_active;
  logic [BLOCK_WIDTH-1:0] write_block;
  logic [PHASE_WIDTH-1:0] write_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      stage <= 4'd1;
      timer <= '0;
      done  <= 1'b0;
    end else begin
      done <= stage_end && (stage == 4'd12);
      if (!busy) begin
        if (start) begin
          busy  <= 1'b1;
          stage <= 4'd1;
          timer <= '0;
        end
      end else if (stage_end) begin
        timer <= '0;
        if (stage == 4'd12) begin
          busy <= 1'b0;
        end else begin
          stage <= stage + 4'd1;
        end
      end else begin
        timer <= timer + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      shift_sampled <= shift_mask;
    end
  end

  assign stage_end = write_active
                  && (write_block == BLOCK_WIDTH'(BLOCKS - 1))
                  && (write_phase == PHASE_WIDTH'(GROUPS - 1));

  ifft_block_counter #(
    .BLOCKS (BLOCKS),
    .PERIOD (PERIOD)
  ) u_read_counter (
    .clk    (clk),
    .reset  (reset),
    .clear  (stage_end),
    .start  (busy && (timer == '0)),
    .active (read_active),
    .block  (read_block),
    .phase  (read_phase)
  );

  ifft_block_counter #(
    .BLOCKS (BLOCKS),
    .PERIOD (PERIOD)
  ) u_schedule_counter (
    .clk    (clk),
    .reset  (reset),
    .clear  (stage_end),
    .start  (busy && (timer == SCHEDULE_START)),
    .active (schedule_active),
    .block  (schedule_block),
    .phase  (schedule_phase)
  );

  ifft_block_counter #(
    .BLOCKS (BLOCKS),
    .PERIOD (PERIOD)
  ) u_write_counter (
    .clk    (clk),
    .reset  (reset),
    .clear  (stage_end),
    .start  (busy && (timer == WRITE_START)),
    .active (write_active),
    .block  (write_block),
    .phase  (write_phase)
  );

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------

  logic                   request;
  logic [8:0]             request_word;
  logic [1:0]             request_valid;
  logic [GROUP_WIDTH-1:0] request_group [1:2];
  logic [8:0]             request_upper [1:2];
  logic [7:0]             request_lower [1:2];
  logic                   written_upper;
  logic                   written_lower;
  logic                   bank_upper;
  logic [1:0]             land_valid [3:6];
  logic [GROUP_WIDTH-1:0] land_group [3:6];

  assign request      = read_active && (read_phase < PHASE_WIDTH'(GROUPS));
  assign request_word = upper_word(stage, read_block, read_phase[GROUP_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[0], request};
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      request_group[1] <= read_phase[GROUP_WIDTH-1:0];
      request_upper[1] <= request_word;
      request_lower[1] <= partner_address(stage, request_word[7:0]);
    end
    if (request_valid[0]) begin
      request_group[2] <= request_group[1];
      request_upper[2] <= request_upper[1];
      request_lower[2] <= request_lower[1];
    end
  end

  // The map answers for words {0,a} and {1,a}, the two words of a stage-1 pair
  always_ff @(posedge clk) begin
    if (reset) begin
      map_address <= '0;
    end else if (request && stage == 4'd1) begin
      map_address <= request_word[7:0];
    end
  end

  assign written_upper = (stage != 4'd1) || map_written[0];
  assign written_lower = (stage != 4'd1) || map_written[1];
  assign bank_upper    = ^request_upper[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en         <= '0;
      land_valid[3] <= '0;
    end else begin
      rd_en[bank_upper]          <= request_valid[1] && written_upper;
      rd_en[~bank_upper]         <= request_valid[1] && written_lower;
      land_valid[3][bank_upper]  <= request_valid[1] && written_upper;
      land_valid[3][~bank_upper] <= request_valid[1] && written_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid[1]) begin
      rd_address[bank_upper]  <= request_upper[2][7:0];
      rd_address[~bank_upper] <= request_lower[2];
      land_group[3]           <= request_group[2];
    end
  end

  for (genvar s = 4; s <= 6; s++) begin : g_land
    always_ff @(posedge clk) begin
      if (reset) begin
        land_valid[s] <= '0;
      end else begin
        land_valid[s] <= land_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (|land_valid[s-1]) begin
        land_group[s] <= land_group[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block buffers
  // --------------------------------------------------------------------------

  logic [1:0]   staged_written [GROUPS];
  logic [31:0]  issue_lane     [GROUPS][2][8];
  logic [1:0]   issue_written  [GROUPS];
  logic         copy;

  // Block data moves to the issue buffer on the edge before its first issue
  assign copy = schedule_active && (schedule_phase == PHASE_WIDTH'(3));

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (request_valid[1] && request_group[2] == GROUP_WIDTH'(g)) begin
        staged_written[g][bank_upper]  <= written_upper;
        staged_written[g][~bank_upper] <= written_lower;
      end
    end

    always_ff @(posedge clk) begin
      if (copy) begin
        issue_written[g] <= staged_written[g];
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic land;

      assign land = land_valid[6][b] && land_group[6] == GROUP_WIDTH'(g);

      for (genvar k = 0; k < 8; k++) begin : g_lane
        logic [31:0] lane;

        if (LANES_LATE[8*g+k]) begin : g_late
          logic [31:0] landed;

          always_ff @(posedge clk) begin
            if (land) begin
              landed <= rd_data[b][32*k +: 32];
            end
          end

          always_ff @(posedge clk) begin
            if (copy) begin
              lane <= landed;
            end
          end
        end else begin : g_early
          always_ff @(posedge clk) begin
            if (land) begin
              lane <= rd_data[b][32*k +: 32];
            end
          end
        end

        assign issue_lane[g][b][k] = lane;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule and twiddle reads
  // --------------------------------------------------------------------------

  butterfly_t schedule       [1:4][UNITS];
  place_t     retire         [5:8][UNITS];
  logic       schedule_valid [1:8][UNITS];
  logic       use_latest     [2:4][UNITS];
  logic [7:0] latest_address;
  logic       latest_valid;
  logic       table_read     [2:3];
  logic [7:0] table_address;
  logic       stage_begin;

  assign stage_begin = busy && (timer == '0);

  for (genvar i = 0; i < UNITS; i++) begin : g_decode
    logic [5:0] index;

    assign index = 6'(schedule_phase) * 6'(UNITS) + 6'(i);

    always_ff @(posedge clk) begin
      if (reset) begin
        schedule_valid[1][i] <= 1'b0;
      end else begin
        schedule_valid[1][i] <= schedule_active && (index < 6'(8 * GROUPS));
      end
    end

    always_ff @(posedge clk) begin
      if (schedule_active) begin
        schedule[1][i] <= decode(stage, schedule_block, index[4:0]);
      end
    end
  end

  // The newest normal twiddle of a cycle is read unless its word is already
  // the latest one. Any other word that the cycle needs is the one read
  // before it, so one table read a cycle is enough.
  logic       need_read;
  logic [7:0] need_address;
  logic       read_now;

  always_comb begin
    need_read    = 1'b0;
    need_address = latest_address;
    for (int i = 0; i < UNITS; i++) begin
      if (schedule_valid[1][i] && schedule[1][i].exponent[9:0] != 10'd0) begin
        need_read    = 1'b1;
        need_address = schedule[1][i].exponent[9:2];
      end
    end
  end

  assign read_now = need_read && (!latest_valid || need_address != latest_address);

  always_ff @(posedge clk) begin
    if (reset || stage_begin) begin
      latest_valid <= 1'b0;
    end else if (read_now) begin
      latest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      latest_address <= need_address;
      table_address  <= need_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read[2] <= 1'b0;
      table_read[3] <= 1'b0;
    end else begin
      table_read[2] <= read_now;
      table_read[3] <= table_read[2];
    end
  end

  for (genvar i = 0; i < UNITS; i++) begin : g_latest
    if (SPANS) begin : g_choice
      always_ff @(posedge clk) begin
        if (schedule_valid[1][i]) begin
          use_latest[2][i] <= schedule[1][i].exponent[9:2] == need_address;
        end
      end

      for (genvar s = 3; s <= 4; s++) begin : g_stage
        always_ff @(posedge clk) begin
          if (schedule_valid[s-1][i]) begin
            use_latest[s][i] <= use_latest[s-1][i];
          end
        end
      end
    end else begin : g_single
      assign use_latest[4][i] = 1'b1;
    end
  end

  for (genvar s = 2; s <= 8; s++) begin : g_schedule
    for (genvar i = 0; i < UNITS; i++) begin : g_unit
      always_ff @(posedge clk) begin
        if (reset) begin
          schedule_valid[s][i] <= 1'b0;
        end else begin
          schedule_valid[s][i] <= schedule_valid[s-1][i];
        end
      end

      if (s <= 4) begin : g_issue
        always_ff @(posedge clk) begin
          if (schedule_valid[s-1][i]) begin
            schedule[s][i] <= schedule[s-1][i];
          end
        end
      end else if (s == 5) begin : g_first_retire
        always_ff @(posedge clk) begin
          if (schedule_valid[s-1][i]) begin
            retire[s][i] <= schedule[s-1][i].place;
          end
        end
      end else begin : g_retire
        always_ff @(posedge clk) begin
          if (schedule_valid[s-1][i]) begin
            retire[s][i] <= retire[s-1][i];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle table
  // --------------------------------------------------------------------------

  logic [127:0] table_data;
  logic [127:0] table_latest;
  logic [127:0] table_before;

  sram_256x128 TW (
    .clk        (clk_free),
    .enable     (twiddle_write || table_read[2]),
    .write      (twiddle_write),
    .address    (twiddle_write ? twiddle_address : table_address),
    .write_data (twiddle_data),
    .read_data  (table_data)
  );

  always_ff @(posedge clk) begin
    if (table_read[3]) begin
      table_latest <= table_data;
    end
  end

  if (SPANS) begin : g_before
    always_ff @(posedge clk) begin
      if (table_read[3]) begin
        table_before <= table_latest;
      end
    end
  end else begin : g_latest_only
    assign table_before = table_latest;
  end

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------

  logic [31:0] result_upper [UNITS];
  logic [31:0] result_lower [UNITS];
  logic [15:0] shift_padded;
  logic        shift_bit;

  assign shift_padded = {4'd0, shift_sampled};
  assign shift_bit    = shift_padded[stage - 4'd1];

  for (genvar i = 0; i < UNITS; i++) begin : g_unit
    butterfly_t   issue;
    place_t       place;
    logic         written_a;
    logic         written_b;
    logic [127:0] table_word;
    logic [31:0]  operand_a;
    logic [31:0]  operand_b;
    logic [31:0]  twiddle;
    logic         exact;

    assign issue      = schedule[4][i];
    assign place      = issue.place;
    assign written_a  = issue_written[place.group][place.bank_a];
    assign written_b  = issue_written[place.group][place.bank_b];
    assign operand_a  = written_a ? issue_lane[place.group][place.bank_a][place.lane_a] : 32'd0;
    assign operand_b  = written_b ? issue_lane[place.group][place.bank_b][place.lane_b] : 32'd0;
    assign table_word = use_latest[4][i] ? table_latest : table_before;
    assign twiddle    = table_word[32*issue.exponent[1:0] +: 32];
    assign exact      = issue.exponent[9:0] == 10'd0;

    ifft_butterfly u_butterfly (
      .clk           (clk),
      .reset         (reset),
      .issue_valid   (schedule_valid[4][i]),
      .issue_zero    (issue_written[place.group] == 2'b00),
      .issue_one     (exact && !issue.exponent[10]),
      .issue_j       (exact && issue.exponent[10]),
      .issue_rotate  (issue.exponent[10]),
      .issue_shift   (shift_bit),
      .issue_a       (operand_a),
      .issue_b       (operand_b),
      .issue_twiddle (twiddle),
      .result_upper  (result_upper[i]),
      .result_lower  (result_lower[i])
    );
  end

  // --------------------------------------------------------------------------
  // Result assembly
  // --------------------------------------------------------------------------

  logic [31:0] write_lane [GROUPS][2][8];

  for (genvar g = 0; g < GROUPS; g++) begin : g_result_group
    for (genvar b = 0; b < 2; b++) begin : g_result_bank
      for (genvar k = 0; k < 8; k++) begin : g_lane
        logic        load;
        logic [31:0] value;
        logic [31:0] result;

        always_comb begin
          load  = 1'b0;
          value = '0;
          for (int i = 0; i < UNITS; i++) begin
            if (schedule_valid[8][i] && retire[8][i].group == GROUP_WIDTH'(g)) begin
              if (retire[8][i].bank_a == 1'(b) && retire[8][i].lane_a == 3'(k)) begin
                load  = 1'b1;
                value = value | result_upper[i];
              end
              if (retire[8][i].bank_b == 1'(b) && retire[8][i].lane_b == 3'(k)) begin
                load  = 1'b1;
                value = value | result_lower[i];
              end
            end
          end
        end

        always_ff @(posedge clk) begin
          if (load) begin
            result <= value;
          end
        end

        if (LANES_EARLY[8*g+k]) begin : g_kept
          logic [31:0] kept;

          always_ff @(posedge clk) begin
            if (write_active && write_phase == '0) begin
              kept <= result;
            end
          end

          assign write_lane[g][b][k] = kept;
        end else begin : g_direct
          assign write_lane[g][b][k] = result;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word writes
  // --------------------------------------------------------------------------

  logic                   write;
  logic [GROUP_WIDTH-1:0] write_group;
  logic [8:0]             write_upper;
  logic [7:0]             write_lower;
  logic                   write_bank;

  assign write       = write_active && (write_phase < PHASE_WIDTH'(GROUPS));
  assign write_group = write_phase[GROUP_WIDTH-1:0];
  assign write_upper = upper_word(stage, write_block, write_group);
  assign write_lower = partner_address(stage, write_upper[7:0]);
  assign write_bank  = ^write_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en <= '0;
    end else begin
      wr_en <= {write, write};
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_address[write_bank]  <= write_upper[7:0];
      wr_address[~write_bank] <= write_lower;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++) begin
          wr_data[b][32*k +: 32] <= write_lane[write_group][b][k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [UNITS-1:0] twiddle_found;

  for (genvar i = 0; i < UNITS; i++) begin : g_twiddle_check
    assign twiddle_found[i] = !schedule_valid[1][i]
                           || schedule[1][i].exponent[9:0] == 10'd0
                           || schedule[1][i].exponent[9:2] == need_address
                           || (SPANS && read_now && latest_valid
                               && schedule[1][i].exponent[9:2] == latest_address);
  end

  // Every normal twiddle of a cycle is the word read for it or the word before
  assert property (@(posedge clk) disable iff (reset !== 1'b0) &twiddle_found);

  // Never a read and a write on one bank in one cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (rd_en & wr_en) == 2'b00);

  // Starts only while idle, table writes only while idle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) start |-> !busy);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) twiddle_write |-> !busy);

endmodule
