// ============================================================================
// hanley_ref_tb.sv    Self-checking top-level testbench
// ============================================================================

module hanley_ref_tb;
  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real         period_ns;
  int          low_ps;
  int          high_ps;
  logic        core_clk;
  logic        ctrl_clk;
  logic [31:0] cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    low_ps   = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    high_ps  = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
    core_clk = 1'b0;
    ctrl_clk = 1'b0;

    // The control clock rises with every second core edge, from the second
    // on, so that neither clock has an edge at time zero.
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk && cycle[0] == 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    cycle = '0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        core_rst_n;
  logic        ctrl_rst_n;
  logic        tap_tvalid;
  logic        tap_tready;
  logic [63:0] tap_tdata;
  logic [23:0] tap_tuser;
  logic        tap_tlast;
  logic        trig_valid;
  logic [4:0]  trig_symbol;
  logic [12:0] trig_offset;
  logic        ref_valid;
  logic        ref_start;
  logic [31:0] ref_data;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [15:0] scan_out;

  hanley_ref dut (
    .core_clk     (core_clk),
    .ctrl_clk     (ctrl_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .tap_tvalid   (tap_tvalid),
    .tap_tready   (tap_tready),
    .tap_tdata    (tap_tdata),
    .tap_tuser    (tap_tuser),
    .tap_tlast    (tap_tlast),
    .trig_valid   (trig_valid),
    .trig_symbol  (trig_symbol),
    .trig_offset  (trig_offset),
    .ref_valid    (ref_valid),
    .ref_start    (ref_start),
    .ref_data     (ref_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Drivers and checkers
  // --------------------------------------------------------------------------

  logic        tlast_seen;
  logic [31:0] tlast_cycle;
  logic        fired;
  logic [31:0] fired_cycle;
  logic        core_quiet;
  logic        tap_done;
  logic        trigger_done;
  logic        control_done;
  logic        monitor_done;
  int          tap_errors;
  int          trigger_errors;
  int          control_errors;
  int          monitor_errors;
  int          reset_errors;
  int          captures;
  int          latency_max;
  int          transform_max;
  int          transforms_timed;
  int          transforms_waiting;

  reset_driver u_reset (
    .core_clk     (core_clk),
    .cycle        (cycle),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .tap_tready   (tap_tready),
    .axil_awready (axil_awready),
    .axil_wready  (axil_wready),
    .axil_arready (axil_arready),
    .core_quiet   (core_quiet),
    .errors       (reset_errors)
  );

  tap_source u_tap (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .tap_tready  (tap_tready),
    .tap_tvalid  (tap_tvalid),
    .tap_tdata   (tap_tdata),
    .tap_tuser   (tap_tuser),
    .tap_tlast   (tap_tlast),
    .tlast_seen  (tlast_seen),
    .tlast_cycle (tlast_cycle),
    .done        (tap_done),
    .errors      (tap_errors)
  );

  trigger_source u_trigger (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .trig_valid  (trig_valid),
    .trig_symbol (trig_symbol),
    .trig_offset (trig_offset),
    .fired       (fired),
    .fired_cycle (fired_cycle),
    .done        (trigger_done),
    .errors      (trigger_errors)
  );

  control_master u_control (
    .core_clk         (core_clk),
    .ctrl_clk         (ctrl_clk),
    .cycle            (cycle),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .tlast_seen       (tlast_seen),
    .tlast_cycle      (tlast_cycle),
    .done             (control_done),
    .errors           (control_errors),
    .transform_max    (transform_max),
    .transforms_timed (transforms_timed),
    .transforms_waiting (transforms_waiting)
  );

  reference_monitor u_monitor (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .ref_valid   (ref_valid),
    .ref_start   (ref_start),
    .ref_data    (ref_data),
    .fired       (fired),
    .fired_cycle (fired_cycle),
    .core_quiet  (core_quiet),
    .done        (monitor_done),
    .errors      (monitor_errors),
    .captures    (captures),
    .latency_max (latency_max)
  );

  // --------------------------------------------------------------------------
  // Output timing
  // --------------------------------------------------------------------------

  // Every output leaves a register, so it may change only in the time step of
  // a rising core_clk edge (ctrl_clk rises with it). This catches a region
  // clock on the falling edge, which the checks made at the falling edge miss.
  realtime rise_time;
  int      timing_errors;

  initial begin
    rise_time     = 0.0;
    timing_errors = 0;
  end

  always @(posedge core_clk) begin
    rise_time = $realtime;
  end

  always @(tap_tready, ref_valid, ref_start, ref_data, axil_awready, axil_wready, axil_bvalid, axil_bresp,
           axil_arready, axil_rvalid, axil_rdata, axil_rresp) begin
    if (cycle > 4 && $realtime != rise_time) begin
      timing_errors++;
      if (timing_errors <= MESSAGE_LIMIT) begin
        $display("ERROR outputs at cycle %0d: an output changed %0.3f ns after the rising edge", cycle,
                 $realtime - rise_time);
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run, marks and verdict
  // --------------------------------------------------------------------------

  logic [31:0] commands [COMMAND_WORDS];
  logic [31:0] end_cycle;
  logic [31:0] case_butterflies;
  logic [31:0] mark_cycle [2];
  real         mark_ns [2];
  logic        marked [2];

  initial begin
    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    $readmemh(case_file(".cmd.hex"), commands);
    end_cycle = '0;
    case_butterflies = '0;
    marked[0] = 1'b0;
    marked[1] = 1'b0;
    mark_cycle[0] = '0;
    mark_cycle[1] = '0;
    mark_ns[0] = 0.0;
    mark_ns[1] = 0.0;
    for (int record = 0; record < COMMAND_WORDS / RECORD_WORDS; record++) begin
      logic [7:0] code;
      code = commands[record * RECORD_WORDS] >> 24;
      if (code == OP_MARK) begin
        mark_cycle[commands[record * RECORD_WORDS + 2] & 1] = commands[record * RECORD_WORDS + 1];
        marked[commands[record * RECORD_WORDS + 2] & 1] = 1'b1;
      end
      if (code == OP_END) begin
        end_cycle = commands[record * RECORD_WORDS + 1];
        case_butterflies = commands[record * RECORD_WORDS + 2];
        break;
      end
      if (code == 0) begin
        break;
      end
    end
    if (end_cycle == 0) begin
      $display("ERROR bench: no command list for this run");
      $display("BENCH FAIL");
      $finish(0);
    end

    // The expected samples depend on the transform's time bound
    if (case_butterflies != hanley_ref_pkg::BUTTERFLIES) begin
      $display("ERROR bench: cases were made for %0d butterflies, the design has %0d",
               case_butterflies, hanley_ref_pkg::BUTTERFLIES);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  always @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (marked[m] && cycle + 1 == mark_cycle[m]) begin
        mark_ns[m] = $realtime;
      end
    end
  end

  // The watchdog is the end cycle itself: every driver must be done by then
  always @(negedge core_clk) begin
    if (end_cycle != 0 && cycle == end_cycle) begin
      int total;
      int end_errors;
      end_errors = 0;
      if (!tap_done || !trigger_done || !control_done || !monitor_done) begin
        $display("ERROR bench: run not finished at cycle %0d (tap %0b, trigger %0b, control %0b, reference %0b)",
                 cycle, tap_done, trigger_done, control_done, monitor_done);
        end_errors++;
      end
      // Transform time, from the tap_tlast beat to the SYMBOLS read that shows it done
      if (transforms_waiting != 0) begin
        $display("ERROR bench: %0d timed symbols never counted in SYMBOLS", transforms_waiting);
        end_errors++;
      end
      if (transforms_timed > 0 && transform_max > 28000 / hanley_ref_pkg::BUTTERFLIES) begin
        $display("ERROR bench: a transform took %0d cycles, more than %0d", transform_max,
                 28000 / hanley_ref_pkg::BUTTERFLIES);
        end_errors++;
      end
      total = tap_errors + trigger_errors + control_errors + monitor_errors + reset_errors + timing_errors
              + end_errors;
      $display("FIGURE butterflies %0d", hanley_ref_pkg::BUTTERFLIES);
      if (captures > 0 || latency_max > 0) begin
        $display("FIGURE trigger_latency_cycles %0d", latency_max);
      end
      if (transforms_timed > 0) begin
        $display("FIGURE transform_cycles %0d", transform_max);
      end
      if (marked[0] && marked[1]) begin
        $display("FIGURE power_from_ns %0.3f", mark_ns[0]);
        $display("FIGURE power_to_ns %0.3f", mark_ns[1]);
      end
      $display("bench: %0d cycles, %0d captures, %0d transforms timed, errors tap %0d trigger %0d control %0d reference %0d reset %0d timing %0d",
               cycle, captures, transforms_timed, tap_errors, trigger_errors, control_errors, monitor_errors,
               reset_errors, timing_errors);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish(0);
    end
  end

endmodule
