// ============================================================================
// reset_x_tb.sv    Control outputs known after reset from unknown state
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int AFTER_CYCLES = 40;
  // Each reset takes effect at the second edge of its clock, so ctrl_clk
  // outputs are judged from the sixth core edge on.
  localparam int SETTLE_CYCLES = 6;

  // --------------------------------------------------------------------------
  // Clocks, core_clk 0.941 ns and ctrl_clk at half its rate
  // --------------------------------------------------------------------------

  logic core_clk;
  logic ctrl_clk;

  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b1;
    forever begin
      #0.470;
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.471;
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design, every input idle
  // --------------------------------------------------------------------------

  logic        core_rst_n;
  logic        ctrl_rst_n;
  logic        tap_tready;
  logic        ref_valid;
  logic        ref_start;
  logic [31:0] ref_data;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [15:0] scan_out;

  hanley_ref dut (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .tap_tvalid   (1'b0),
    .tap_tready   (tap_tready),
    .tap_tdata    (64'h0),
    .tap_tuser    (24'h0),
    .tap_tlast    (1'b0),
    .trig_valid   (1'b0),
    .trig_symbol  (5'h0),
    .trig_offset  (13'h0),
    .ref_valid    (ref_valid),
    .ref_start    (ref_start),
    .ref_data     (ref_data),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'h0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets and checks
  // --------------------------------------------------------------------------

  int unknown;
  int samples;

  task automatic judge(input string name, input logic [1:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("unknown %s = %b at %0t", name, value, $time);
      end
    end
  endtask

  initial begin
    unknown = 0;
    samples = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int k = SETTLE_CYCLES; k < RESET_CYCLES + AFTER_CYCLES; k++) begin
      if (k == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
      @(negedge core_clk);
      judge("tap_tready", {1'b0, tap_tready});
      judge("ref_valid", {1'b0, ref_valid});
      judge("ref_start", {1'b0, ref_start});
      judge("axil_awready", {1'b0, axil_awready});
      judge("axil_wready", {1'b0, axil_wready});
      judge("axil_arready", {1'b0, axil_arready});
      judge("axil_bvalid", {1'b0, axil_bvalid});
      judge("axil_rvalid", {1'b0, axil_rvalid});
      judge("axil_bresp", axil_bresp);
      judge("axil_rresp", axil_rresp);
    end

    $display("reset check: %0d samples of 10 control outputs, %0d unknown", samples, unknown);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
