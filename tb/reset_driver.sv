// ============================================================================
// reset_driver.sv    Reset sequencing and checks of ports held in reset
// ============================================================================

module reset_driver
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic [31:0] cycle,
  output logic        core_rst_n,
  output logic        ctrl_rst_n,
  input  logic        tap_tready,
  input  logic        axil_awready,
  input  logic        axil_wready,
  input  logic        axil_arready,
  output logic        core_quiet,
  output int          errors
);

  logic [31:0] commands [COMMAND_WORDS];

  initial begin
    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    $readmemh(case_file(".cmd.hex"), commands);
  end

  // Reset spans: asserted for the edge at assert_cycle, released for the edge at release_cycle
  localparam int SPANS = 16;

  logic [31:0] core_assert  [SPANS];
  logic [31:0] core_release [SPANS];
  logic [31:0] ctrl_assert  [SPANS];
  logic [31:0] ctrl_release [SPANS];
  int          core_spans;
  int          ctrl_spans;

  initial begin
    core_spans = 1;
    ctrl_spans = 1;

    // The pins are low from time zero and never fall, so from an unknown
    // start the synchronizers clear only at the first edge of their clock.
    // The power-on span therefore counts as asserted at that edge.
    core_assert[0]  = 1;
    core_release[0] = RESET_RELEASE;
    ctrl_assert[0]  = 2;
    ctrl_release[0] = RESET_RELEASE;
    #1;
    for (int record = 0; record < COMMAND_WORDS / RECORD_WORDS; record++) begin
      logic [7:0] code;
      code = commands[record * RECORD_WORDS] >> 24;
      if (code == OP_END || code == 0) begin
        break;
      end
      if (code == OP_CORE_RESET && core_spans < SPANS) begin
        core_assert[core_spans]  = commands[record * RECORD_WORDS + 1];
        core_release[core_spans] = commands[record * RECORD_WORDS + 2];
        core_spans++;
      end
      if (code == OP_CTRL_RESET && ctrl_spans < SPANS) begin
        ctrl_assert[ctrl_spans]  = commands[record * RECORD_WORDS + 1];
        ctrl_release[ctrl_spans] = commands[record * RECORD_WORDS + 2];
        ctrl_spans++;
      end
    end
  end

  function automatic logic inside_span(input logic [31:0] edge_cycle, input logic [31:0] first [SPANS],
                                       input logic [31:0] last [SPANS], input int count,
                                       input int after_assert, input int after_release);
    for (int i = 0; i < count; i++) begin
      if (int'(edge_cycle) >= int'(first[i]) + after_assert && int'(edge_cycle) <= int'(last[i]) + after_release) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR reset at cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_quiet = 1'b1;
    errors     = 0;
  end

  // Port levels are checked for the edge that follows each falling edge
  always @(negedge core_clk) begin
    logic [31:0] next_edge;
    logic        core_asserted;
    logic        ctrl_asserted;
    next_edge = cycle + 1;

    core_asserted = inside_span(next_edge, core_assert, core_release, core_spans, 0, -1);
    ctrl_asserted = inside_span(next_edge, ctrl_assert, ctrl_release, ctrl_spans, 0, -1);
    core_rst_n <= !core_asserted;
    ctrl_rst_n <= !ctrl_asserted;

    // The reset takes effect at the second edge after the pin falls and ends
    // at the fourth edge after it rises; registered outputs follow an edge later
    core_quiet <= next_edge <= RESET_RELEASE + 3 || inside_span(next_edge, core_assert, core_release, core_spans, 2, 3);
    if (inside_span(next_edge, core_assert, core_release, core_spans, 3, 3) && tap_tready !== 1'b0) begin
      fail("tap_tready high while the core is in reset");
    end
    // The power-on release gets one more edge: the first cycle after a reset
    // is checked strictly on the resets that the runs apply in mid-traffic.
    if (!inside_span(next_edge, core_assert, core_release, core_spans, 0, 3) && next_edge > RESET_RELEASE + 4
        && tap_tready !== 1'b1) begin
      fail("tap_tready low while the core is out of reset");
    end
    if (inside_span(next_edge, ctrl_assert, ctrl_release, ctrl_spans, 6, 6)
        && {axil_awready, axil_wready, axil_arready} !== 3'b000) begin
      fail("control ready output high while the control domain is in reset");
    end
  end

endmodule
