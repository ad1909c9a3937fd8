// ============================================================================
// ring_model.sv    Behavioural symbol ring for the ingress bench
// ============================================================================

module ring_model (
  input  logic          clk,
  input  logic          reset,
  input  logic          arm,
  input  integer        dump_file,
  input  logic          x_garbage,
  input  int            hold_cycles,

  input  logic          alloc_req,
  input  logic [4:0]    alloc_symbol,
  output logic          alloc_ack,
  output logic          alloc_ok,
  output logic [1:0]    alloc_slot,
  input  logic          fill_end,
  input  logic          fill_end_drop,
  input  logic [1:0]    fill_end_slot,
  input  logic          drain_done,
  input  logic [1:0]    drain_done_slot,
  input  logic          rd_en,
  input  logic [1:0]    rd_slot,
  input  logic [8:0]    rd_word,
  output logic [255:0]  rd_data,
  input  logic          wr_en,
  input  logic [1:0]    wr_slot,
  input  logic [8:0]    wr_word,
  input  logic [255:0]  wr_data,
  input  logic [1:0]    map_slot,
  input  logic [8:0]    map_word,
  output logic          map_written,

  output int            drain_peak,
  output int            errors,
  output int            symbols_seen,
  output int            drops_seen
);

  typedef enum logic [1:0] {FREE, FILL, DRAIN, HOLD} slot_state_t;

  localparam logic [255:0] GARBAGE = {8{32'hDEAD_BEEF}};

  slot_state_t  state      [3];
  logic         dropped    [3];
  logic [4:0]   symbol     [3];
  int           hold_timer [3];
  int           drain_time [3];
  logic [255:0] memory     [3][512];
  logic [511:0] written    [3];
  logic [255:0] read_pipe  [3];
  logic [2:0]   read_valid;

  // --------------------------------------------------------------------------
  // Stale contents, so that an unmasked unwritten word shows
  // --------------------------------------------------------------------------

  initial begin
    for (int s = 0; s < 3; s++) begin
      for (int w = 0; w < 512; w++) begin
        memory[s][w] = {8{$urandom()}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot states and port checks
  // --------------------------------------------------------------------------

  int free_slot;

  always_comb begin
    free_slot = -1;
    for (int s = 2; s >= 0; s--) begin
      if (state[s] == FREE) begin
        free_slot = s;
      end
    end
  end

  function automatic logic live(input logic [1:0] slot);
    return slot < 2'd3 && (state[slot] == FILL || state[slot] == DRAIN);
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 3; s++) begin
        state[s] <= FREE;
      end
      alloc_ack <= 1'b0;
      alloc_ok  <= 1'b0;
    end else begin
      alloc_ack <= alloc_req;
      alloc_ok  <= 1'b0;
      if (alloc_req && free_slot >= 0) begin
        alloc_ok          <= 1'b1;
        alloc_slot        <= 2'(free_slot);
        state[free_slot]  <= FILL;
        symbol[free_slot] <= alloc_symbol;
        written[free_slot] <= '0;
      end
      for (int s = 0; s < 3; s++) begin
        if (state[s] == DRAIN) begin
          drain_time[s] <= drain_time[s] + 1;
        end
        if (state[s] == HOLD) begin
          if (hold_timer[s] == 0) begin
            state[s] <= FREE;
          end else begin
            hold_timer[s] <= hold_timer[s] - 1;
          end
        end
      end

      if (fill_end) begin
        if (state[fill_end_slot] != FILL) begin
          $error("ring: fill_end for slot %0d not in FILL", fill_end_slot);
          errors <= errors + 1;
        end
        state[fill_end_slot]      <= DRAIN;
        dropped[fill_end_slot]    <= fill_end_drop;
        drain_time[fill_end_slot] <= 0;
      end

      if (drain_done) begin
        if (state[drain_done_slot] != DRAIN) begin
          $error("ring: drain_done for slot %0d not in DRAIN", drain_done_slot);
          errors <= errors + 1;
        end
        if (drain_time[drain_done_slot] + 1 > drain_peak) begin
          drain_peak <= drain_time[drain_done_slot] + 1;
        end
        state[drain_done_slot]      <= HOLD;
        hold_timer[drain_done_slot] <= hold_cycles;
        if (dropped[drain_done_slot]) begin
          $fdisplay(dump_file, "DROP %0d %0d", symbol[drain_done_slot], drain_done_slot);
          drops_seen <= drops_seen + 1;
        end else begin
          $fdisplay(dump_file, "SYMBOL %0d %0d %0d", symbol[drain_done_slot], drain_done_slot, arm);
          for (int w = 0; w < 512; w++) begin
            $fdisplay(dump_file, "%064h", written[drain_done_slot][w] ? memory[drain_done_slot][w] : 256'd0);
          end
          symbols_seen <= symbols_seen + 1;
        end
      end

      if (wr_en && wr_slot < 2'd3) begin
        written[wr_slot][wr_word] <= 1'b1;
      end

      if (rd_en && !live(rd_slot)) begin
        $error("ring: read of slot %0d outside FILL and DRAIN", rd_slot);
        errors <= errors + 1;
      end
      if (wr_en && drain_done && wr_slot == drain_done_slot) begin
        $error("ring: write of slot %0d in the cycle of its drain_done", wr_slot);
        errors <= errors + 1;
      end
      if (wr_en && !live(wr_slot)) begin
        $error("ring: write of slot %0d outside FILL and DRAIN", wr_slot);
        errors <= errors + 1;
      end
      if (rd_en && wr_en && rd_slot == wr_slot && ^rd_word == ^wr_word) begin
        $error("ring: read and write on one macro in one cycle");
        errors <= errors + 1;
      end
    end
  end

  initial begin
    drain_peak   = 0;
    errors       = 0;
    symbols_seen = 0;
    drops_seen   = 0;
  end

  // --------------------------------------------------------------------------
  // Word ports, three-cycle read and one-cycle map answer
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (wr_en && wr_slot < 2'd3) begin
      memory[wr_slot][wr_word] <= wr_data;
    end
  end

  always @(posedge clk) begin
    read_valid   <= {read_valid[1:0], rd_en & ~reset};
    read_pipe[0] <= (rd_slot < 2'd3) ? memory[rd_slot][rd_word] : GARBAGE;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    map_written  <= (map_slot < 2'd3) ? written[map_slot][map_word] : 1'b0;
  end

  always_comb begin
    if (read_valid[2]) begin
      rd_data = read_pipe[2];
    end else if (x_garbage) begin
      rd_data = 'x;
    end else begin
      rd_data = GARBAGE;
    end
  end

endmodule
