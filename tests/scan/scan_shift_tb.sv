// ============================================================================
// scan_shift_tb.sv    Shift through every scan chain of the netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS     = 16;
  localparam int CYCLES     = 2048;
  localparam int MAX_LENGTH = CYCLES - 256;
  localparam int PROBE      = 32;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  // Both clock ports take the tester's 100 MHz clock with aligned edges.
  logic clock;

  initial begin
    clock = 1'b0;
    forever begin
      #5;
      clock = ~clock;
    end
  end

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  hanley_ref dut (
    .core_clk     (clock),
    .ctrl_clk     (clock),
    .core_rst_n   (1'b1),
    .ctrl_rst_n   (1'b1),
    .tap_tvalid   (1'b0),
    .tap_tready   (),
    .tap_tdata    (64'h0),
    .tap_tuser    (24'h0),
    .tap_tlast    (1'b0),
    .trig_valid   (1'b0),
    .trig_symbol  (5'h0),
    .trig_offset  (13'h0),
    .ref_valid    (),
    .ref_start    (),
    .ref_data     (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (12'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (12'h0),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  // Each chain gets its own xorshift sequence. Inputs change and outputs
  // are sampled at the falling edge, half a period from either clock edge.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    scan_in = '0;
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][k] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][k] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    @(negedge clock);
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Lengths
  // --------------------------------------------------------------------------

  // A chain of L flops gives at scan_out, L cycles later, what went in,
  // inverted L times, because every scan flop drives its successor from QN.
  function automatic logic delivers(input int chain, input int length, input int first, input int last);
    for (int k = first; k < last && k + length < CYCLES; k++) begin
      if (received[chain][k + length] !== (sent[chain][k] ^ length[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report();
    int broken;
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int length = 1; length <= MAX_LENGTH && found < 0; length++) begin
        if (delivers(chain, length, 0, PROBE) && delivers(chain, length, 0, CYCLES)) begin
          found = length;
        end
      end
      if (found < 0) begin
        $display("chain %0d: no length up to %0d delivers the pattern", chain, MAX_LENGTH);
        broken++;
      end else begin
        $display("chain %0d length %0d", chain, found);
      end
    end
    $display("scan shift: %0d cycles, %0d chains without a clean shift", CYCLES, broken);
  endtask

endmodule
