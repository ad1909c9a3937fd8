// ============================================================================
// ctrl_tb.sv    Unit testbench of the control registers and status
// ============================================================================

module ctrl_tb;

  import hanley_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] ERRORS           = 12'h00C;
  localparam logic [11:0] N_RB             = 12'h010;
  localparam logic [11:0] SHIFT_MASK       = 12'h014;
  localparam logic [11:0] CAPTURE_LENGTH   = 12'h018;
  localparam logic [11:0] TWIDDLE_INDEX    = 12'h01C;
  localparam logic [11:0] TWIDDLE_DATA     = 12'h020;
  localparam logic [11:0] SLOT_DROPS       = 12'h024;
  localparam logic [11:0] FRAME_DROPS      = 12'h028;
  localparam logic [11:0] TRIGGER_REFUSALS = 12'h02C;
  localparam logic [11:0] UNDERRUNS        = 12'h030;
  localparam logic [11:0] SYMBOLS_DONE     = 12'h034;
  localparam logic [11:0] PHASE            = 12'h100;

  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;
  localparam int          TIMEOUT          = 50;
  localparam int          WATCHDOG         = 2_000_000;

  // --------------------------------------------------------------------------
  // Clocks, aligned rising edges
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    forever begin
      #1;
      core_clk = 1'b1;
      ctrl_clk = 1'b1;
      #1;
      core_clk = 1'b0;
      #1;
      core_clk = 1'b1;
      ctrl_clk = 1'b0;
      #1;
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Units under test, connected as in the top level
  // --------------------------------------------------------------------------

  logic         ctrl_reset     = 1'b1;
  logic         core_reset     = 1'b1;
  logic         status_reset   = 1'b1;

  logic         axil_awvalid   = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr    = '0;
  logic         axil_wvalid    = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata     = '0;
  logic [3:0]   axil_wstrb     = '0;
  logic         axil_bvalid;
  logic         axil_bready    = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid   = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr    = '0;
  logic         axil_rvalid;
  logic         axil_rready    = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         arm;
  logic [2:0]   chain;
  logic [8:0]   n_rb;
  logic [11:0]  shift_mask;
  logic [19:0]  capture_length;
  logic [4:0]   phase_index    = '0;
  logic [31:0]  phase_value;
  logic         twiddle_write;
  logic [7:0]   twiddle_address;
  logic [127:0] twiddle_data;
  logic [3:0]   errors_clear;
  logic         status_armed   = 1'b0;
  logic         status_arming  = 1'b0;
  logic         status_playing = 1'b0;
  logic         status_busy    = 1'b0;
  logic [3:0]   errors;
  logic [15:0]  slot_drops;
  logic [15:0]  frame_drops;
  logic [15:0]  trigger_refusals;
  logic [15:0]  underruns;
  logic [15:0]  symbols;
  logic         slot_drop       = 1'b0;
  logic         frame_drop      = 1'b0;
  logic         trigger_refused = 1'b0;
  logic         underrun        = 1'b0;
  logic         symbol_done     = 1'b0;

  control_regs u_ctrl (
    .clk              (ctrl_clk),
    .reset            (ctrl_reset),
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
    .arm              (arm),
    .chain            (chain),
    .n_rb             (n_rb),
    .shift_mask       (shift_mask),
    .capture_length   (capture_length),
    .phase_index      (phase_index),
    .phase_value      (phase_value),
    .twiddle_write    (twiddle_write),
    .twiddle_address  (twiddle_address),
    .twiddle_data     (twiddle_data),
    .errors_clear     (errors_clear),
    .core_reset       (core_reset),
    .status_armed     (status_armed),
    .status_arming    (status_arming),
    .status_playing   (status_playing),
    .status_busy      (status_busy),
    .errors           (errors),
    .slot_drops       (slot_drops),
    .frame_drops      (frame_drops),
    .trigger_refusals (trigger_refusals),
    .underruns        (underruns),
    .symbols          (symbols)
  );

  // The status unit has its own reset here, so that the control side can be
  // shown the core in reset while the counters still hold values.
  event_status u_status (
    .clk              (core_clk),
    .reset            (status_reset),
    .slot_drop        (slot_drop),
    .frame_drop       (frame_drop),
    .trigger_refused  (trigger_refused),
    .underrun         (underrun),
    .symbol_done      (symbol_done),
    .errors_clear     (errors_clear),
    .errors           (errors),
    .slot_drops       (slot_drops),
    .frame_drops      (frame_drops),
    .trigger_refusals (trigger_refusals),
    .underruns        (underruns),
    .symbols          (symbols)
  );

  // --------------------------------------------------------------------------
  // Failure count
  // --------------------------------------------------------------------------

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Handshake monitor and protocol checks
  // --------------------------------------------------------------------------

  logic aw_fire = 1'b0;
  logic w_fire  = 1'b0;
  logic b_fire  = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire  = 1'b0;

  always @(posedge ctrl_clk) begin
    aw_fire <= axil_awvalid && axil_awready;
    w_fire  <= axil_wvalid && axil_wready;
    b_fire  <= axil_bvalid && axil_bready;
    ar_fire <= axil_arvalid && axil_arready;
    r_fire  <= axil_rvalid && axil_rready;
  end

  // Writes and reads that have their address (and data) but no response yet
  int writes_addressed = 0;
  int writes_with_data = 0;
  int writes_answered  = 0;
  int reads_addressed  = 0;
  int reads_answered   = 0;

  logic       b_held       = 1'b0;
  logic [1:0] b_held_resp  = '0;
  logic       r_held       = 1'b0;
  logic [1:0] r_held_resp  = '0;
  logic [31:0] r_held_data = '0;

  always @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      writes_addressed = 0;
      writes_with_data = 0;
      writes_answered  = 0;
      reads_addressed  = 0;
      reads_answered   = 0;
    end else begin
      if (axil_awvalid && axil_awready) writes_addressed++;
      if (axil_wvalid && axil_wready) writes_with_data++;
      if (axil_bvalid && axil_bready) writes_answered++;
      if (axil_arvalid && axil_arready) reads_addressed++;
      if (axil_rvalid && axil_rready) reads_answered++;
    end
    b_held      <= axil_bvalid && !axil_bready && !ctrl_reset;
    b_held_resp <= axil_bresp;
    r_held      <= axil_rvalid && !axil_rready && !ctrl_reset;
    r_held_resp <= axil_rresp;
    r_held_data <= axil_rdata;
  end

  always @(negedge ctrl_clk) begin
    if (ctrl_reset) begin
      check(!axil_awready && !axil_wready && !axil_arready, "ready outputs low while reset is active");
    end else begin
      if (axil_bvalid) begin
        check(writes_addressed > writes_answered && writes_with_data > writes_answered,
              "write response only after both address and data");
      end
      if (axil_rvalid) begin
        check(reads_addressed > reads_answered, "read response only after the address");
      end
      if (b_held) begin
        check(axil_bvalid && axil_bresp == b_held_resp, "write response held until bready");
      end
      if (r_held) begin
        check(axil_rvalid && axil_rresp == r_held_resp && axil_rdata == r_held_data,
              "read response held until rready");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle and clear pulse monitors
  // --------------------------------------------------------------------------

  logic [7:0]   expected_twiddle_address [$];
  logic [127:0] expected_twiddle_data    [$];
  logic         twiddle_write_before = 1'b0;
  logic [3:0]   errors_clear_before  = '0;
  int           twiddle_writes       = 0;

  always @(posedge ctrl_clk) begin
    twiddle_write_before <= twiddle_write;
    errors_clear_before  <= errors_clear;
    if (twiddle_write) begin
      twiddle_writes++;
      check(!twiddle_write_before, "twiddle write is a single control cycle");
      if (expected_twiddle_address.size() == 0) begin
        check(1'b0, $sformatf("unexpected twiddle write of word %0d", twiddle_address));
      end else begin
        check(twiddle_address == expected_twiddle_address[0],
              $sformatf("twiddle word %0d, expected %0d", twiddle_address, expected_twiddle_address[0]));
        check(twiddle_data == expected_twiddle_data[0],
              $sformatf("twiddle data %h, expected %h", twiddle_data, expected_twiddle_data[0]));
        void'(expected_twiddle_address.pop_front());
        void'(expected_twiddle_data.pop_front());
      end
    end
    if (errors_clear != 4'd0) begin
      check(errors_clear_before == 4'd0, "errors clear is a single control cycle");
    end
  end

  // Twiddle outputs must hold over both core cycles of the pulse
  logic [7:0]   twiddle_address_seen = '0;
  logic [127:0] twiddle_data_seen    = '0;
  logic         twiddle_write_seen   = 1'b0;

  always @(posedge core_clk) begin
    twiddle_write_seen   <= twiddle_write;
    twiddle_address_seen <= twiddle_address;
    twiddle_data_seen    <= twiddle_data;
    if (twiddle_write && twiddle_write_seen) begin
      check(twiddle_address == twiddle_address_seen && twiddle_data == twiddle_data_seen,
            "twiddle address and data stable during the write");
    end
  end

  // --------------------------------------------------------------------------
  // Reference model of the registers
  // --------------------------------------------------------------------------

  logic        model_arm;
  logic [2:0]  model_chain;
  logic [8:0]  model_n_rb;
  logic [11:0] model_shift_mask;
  logic [19:0] model_capture_length;
  logic [9:0]  model_twiddle_index;
  logic [31:0] model_phase [SYMBOLS];
  logic [31:0] model_stage [4];
  logic [3:0]  model_errors;
  logic [15:0] model_count [4];
  logic [15:0] model_symbols;

  task automatic model_reset_control();
    model_arm            = 1'b0;
    model_chain          = 3'd0;
    model_n_rb           = 9'd273;
    model_shift_mask     = 12'hFFF;
    model_capture_length = 20'h01120;
    model_twiddle_index  = 10'd0;
    for (int k = 0; k < SYMBOLS; k++) model_phase[k] = 32'h0000_7FFF;
  endtask

  task automatic model_reset_status();
    model_errors  = 4'd0;
    model_symbols = 16'd0;
    for (int k = 0; k < 4; k++) model_count[k] = 16'd0;
  endtask

  function automatic bit is_phase(input logic [11:0] address);
    return address >= PHASE && address <= PHASE + 12'd108 && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_core_side(input logic [11:0] address);
    return address == ERRORS || address == TWIDDLE_DATA || (address >= SLOT_DROPS && address <= SYMBOLS_DONE
           && address[1:0] == 2'b00);
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    return is_phase(address) || (address <= SYMBOLS_DONE && address[1:0] == 2'b00);
  endfunction

  // Expected response of a write, applied to the model when accepted
  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
    bit refused;
    refused = strobe != 4'hF || !is_mapped(address) || (is_core_side(address) && core_reset);
    case (address)
      CONTROL:      refused |= model_arm && data[6:4] != model_chain;
      N_RB:         refused |= data[8:0] == 9'd0 || data[8:0] > 9'd273;
      TWIDDLE_DATA: refused |= model_arm || status_busy;
      default:      ;
    endcase
    response = refused ? SLVERR : OKAY;
    if (!refused) begin
      case (address)
        CONTROL: begin
          model_arm   = data[0];
          model_chain = data[6:4];
        end
        N_RB:           model_n_rb           = data[8:0];
        SHIFT_MASK:     model_shift_mask     = data[11:0];
        CAPTURE_LENGTH: model_capture_length = data[19:0];
        TWIDDLE_INDEX:  model_twiddle_index  = data[9:0];
        TWIDDLE_DATA: begin
          model_stage[model_twiddle_index[1:0]] = data;
          if (model_twiddle_index[1:0] == 2'd3) begin
            expected_twiddle_address.push_back(model_twiddle_index[9:2]);
            expected_twiddle_data.push_back({model_stage[3], model_stage[2], model_stage[1], model_stage[0]});
          end
          model_twiddle_index = model_twiddle_index + 10'd1;
        end
        ERRORS: begin
          model_errors &= ~data[3:0];
          for (int k = 0; k < 4; k++) begin
            if (data[k]) model_count[k] = 16'd0;
          end
        end
        default: begin
          if (is_phase(address)) model_phase[address[6:2]] = data;
        end
      endcase
    end
  endtask

  // Expected response and data of a read
  task automatic model_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    data = 32'd0;
    response = OKAY;
    if (!is_mapped(address) || (is_core_side(address) && core_reset)) begin
      response = SLVERR;
    end else begin
      case (address)
        ID:               data = 32'h4852_0100;
        CONTROL:          data = {25'd0, model_chain, 3'd0, model_arm};
        STATUS:           data = {27'd0, core_reset, status_busy, status_playing, status_arming, status_armed};
        ERRORS:           data = {28'd0, model_errors};
        N_RB:             data = {23'd0, model_n_rb};
        SHIFT_MASK:       data = {20'd0, model_shift_mask};
        CAPTURE_LENGTH:   data = {12'd0, model_capture_length};
        TWIDDLE_INDEX:    data = {22'd0, model_twiddle_index};
        TWIDDLE_DATA:     data = 32'd0;
        SLOT_DROPS:       data = {16'd0, model_count[0]};
        FRAME_DROPS:      data = {16'd0, model_count[1]};
        TRIGGER_REFUSALS: data = {16'd0, model_count[2]};
        UNDERRUNS:        data = {16'd0, model_count[3]};
        SYMBOLS_DONE:     data = {16'd0, model_symbols};
        default:          data = model_phase[address[6:2]];
      endcase
    end
  endtask

  // Settings ports against the model
  task automatic check_outputs(input string where);
    check(arm == model_arm && chain == model_chain, {where, ": arm and chain outputs"});
    check(n_rb == model_n_rb, {where, ": n_rb output"});
    check(shift_mask == model_shift_mask, {where, ": shift_mask output"});
    check(capture_length == model_capture_length, {where, ": capture_length output"});
    check(errors == model_errors, {where, ": errors output"});
    check(slot_drops == model_count[0] && frame_drops == model_count[1]
          && trigger_refusals == model_count[2] && underruns == model_count[3], {where, ": counter outputs"});
    check(symbols == model_symbols, {where, ": symbols output"});
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response);
    int cycle;
    bit address_done;
    bit data_done;
    cycle        = 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (!(address_done && data_done)) begin
      @(negedge ctrl_clk);
      if (aw_fire) begin
        axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (w_fire) begin
        axil_wvalid = 1'b0;
        data_done   = 1'b1;
      end
      if (!address_done && cycle == address_delay) begin
        axil_awvalid = 1'b1;
        axil_awaddr  = address;
      end
      if (!data_done && cycle == data_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata  = data;
        axil_wstrb  = strobe;
      end
      cycle++;
      if (cycle > TIMEOUT + address_delay + data_delay) begin
        check(1'b0, $sformatf("write to %h not accepted", address));
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        response     = 2'bxx;
        return;
      end
    end
    cycle = 0;
    while (!axil_bvalid) begin
      @(negedge ctrl_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        check(1'b0, $sformatf("no response to the write to %h", address));
        response = 2'bxx;
        return;
      end
    end
    response = axil_bresp;
    repeat (response_delay) @(negedge ctrl_clk);
    axil_bready = 1'b1;
    @(negedge ctrl_clk);
    axil_bready = 1'b0;
    check(!axil_bvalid, "write response withdrawn after bready");
  endtask

  task automatic axi_read(input logic [11:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    int cycle;
    cycle = 0;
    repeat (address_delay) @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    while (!ar_fire) begin
      @(negedge ctrl_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        check(1'b0, $sformatf("read of %h not accepted", address));
        axil_arvalid = 1'b0;
        data         = 'x;
        response     = 2'bxx;
        return;
      end
    end
    axil_arvalid = 1'b0;
    cycle = 0;
    while (!axil_rvalid) begin
      @(negedge ctrl_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        check(1'b0, $sformatf("no data for the read of %h", address));
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    data     = axil_rdata;
    response = axil_rresp;
    repeat (response_delay) @(negedge ctrl_clk);
    axil_rready = 1'b1;
    @(negedge ctrl_clk);
    axil_rready = 1'b0;
    check(!axil_rvalid, "read data withdrawn after rready");
  endtask

  // Write and compare with the model
  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_delay, input int data_delay, input int response_delay);
    logic [1:0] response;
    logic [1:0] expected;
    model_write(address, data, strobe, expected);
    axi_write(address, data, strobe, address_delay, data_delay, response_delay, response);
    check(response === expected,
          $sformatf("write %h to %h strobe %h: response %0d, expected %0d", data, address, strobe, response, expected));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    write_check(address, data, 4'hF, 0, 0, 0);
  endtask

  // Read and compare with the model
  task automatic read_check(input logic [11:0] address, input int address_delay, input int response_delay);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] expected_data;
    logic [1:0]  expected_response;
    axi_read(address, address_delay, response_delay, data, response);
    model_read(address, expected_data, expected_response);
    check(response === expected_response && data === expected_data,
          $sformatf("read %h: %h response %0d, expected %h response %0d", address, data, response,
                    expected_data, expected_response));
  endtask

  task automatic read(input logic [11:0] address);
    read_check(address, 0, 0);
  endtask

  task automatic read_all(input string where);
    read(ID);
    read(CONTROL);
    read(STATUS);
    read(ERRORS);
    read(N_RB);
    read(SHIFT_MASK);
    read(CAPTURE_LENGTH);
    read(TWIDDLE_INDEX);
    read(TWIDDLE_DATA);
    read(SLOT_DROPS);
    read(FRAME_DROPS);
    read(TRIGGER_REFUSALS);
    read(UNDERRUNS);
    read(SYMBOLS_DONE);
    for (int k = 0; k < SYMBOLS; k++) read(PHASE + 12'(4 * k));
    check_outputs(where);
  endtask

  // --------------------------------------------------------------------------
  // Core-side stimulus
  // --------------------------------------------------------------------------

  // One pulse per set bit, {symbol_done, underrun, trigger_refused, frame_drop, slot_drop}
  task automatic pulse_events(input logic [4:0] which, input int count);
    repeat (count) begin
      @(negedge core_clk);
      slot_drop       = which[0];
      frame_drop      = which[1];
      trigger_refused = which[2];
      underrun        = which[3];
      symbol_done     = which[4];
      for (int k = 0; k < 4; k++) begin
        if (which[k]) begin
          model_errors[k] = 1'b1;
          if (model_count[k] != 16'hFFFF) model_count[k] = model_count[k] + 16'd1;
        end
      end
      if (which[4]) model_symbols = model_symbols + 16'd1;
    end
    @(negedge core_clk);
    slot_drop       = 1'b0;
    frame_drop      = 1'b0;
    trigger_refused = 1'b0;
    underrun        = 1'b0;
    symbol_done     = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  task automatic set_core_reset(input logic value);
    @(negedge core_clk);
    core_reset   = value;
    status_reset = value;
    if (value) model_reset_status();
    repeat (4) @(negedge core_clk);
  endtask

  task automatic set_status(input logic [3:0] value);
    @(negedge core_clk);
    {status_busy, status_playing, status_arming, status_armed} = value;
    @(negedge core_clk);
  endtask

  task automatic pulse_ctrl_reset(input int cycles);
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_reset = 1'b1;
    repeat (cycles) @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_reset = 1'b0;
    model_reset_control();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_reset_values();
    $display("test: reset values");
    read_all("reset values");
    for (int k = 0; k < SYMBOLS; k++) begin
      phase_index = 5'(k);
      @(negedge core_clk);
      check(phase_value == 32'h0000_7FFF, $sformatf("phase_value %0d after reset", k));
    end
    check(!twiddle_write && errors_clear == 4'd0, "no pulse after reset");
    check(!$isunknown({axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata,
                       axil_rresp, arm, chain, n_rb, shift_mask, capture_length, phase_value, twiddle_write,
                       twiddle_address, errors_clear, errors, slot_drops, frame_drops, trigger_refusals,
                       underruns, symbols}), "no unknown output after reset");
    check(axil_awready && axil_wready && axil_arready && !axil_bvalid && !axil_rvalid, "port idle after reset");
    // Read-only registers ignore writes
    write(ID, 32'hFFFF_FFFF);
    write(STATUS, 32'hFFFF_FFFF);
    write(SLOT_DROPS, 32'hFFFF_FFFF);
    write(SYMBOLS_DONE, 32'hFFFF_FFFF);
    write(TWIDDLE_DATA, 32'h1234_5678);
    read_all("read-only writes");
  endtask

  task automatic test_read_write();
    $display("test: read and write");
    write(CONTROL, 32'hFFFF_FFFE);
    write(N_RB, 32'hFFFF_FEAB);
    write(SHIFT_MASK, 32'hFFFF_FFFF);
    write(CAPTURE_LENGTH, 32'hFFFF_FFFF);
    write(TWIDDLE_INDEX, 32'hFFFF_FFFF);
    for (int k = 0; k < SYMBOLS; k++) write(PHASE + 12'(4 * k), 32'hA5C3_0000 | 32'(k * 257));
    read_all("all ones");
    write(CONTROL, 32'h0000_0051);
    write(N_RB, 32'h0000_0001);
    write(SHIFT_MASK, 32'h1234_5A5A);
    write(CAPTURE_LENGTH, 32'h8765_4321);
    write(TWIDDLE_INDEX, 32'h0000_0155);
    for (int k = 0; k < SYMBOLS; k++) write(PHASE + 12'(4 * k), ~(32'h0101_0101 * 32'(k)));
    read_all("patterns");
    write(CONTROL, 32'h0000_0050);
    write(N_RB, 32'h0000_0111);
    read_all("disarm");
    for (int k = 0; k < 4; k++) begin
      set_status(4'(1 << k));
      read(STATUS);
    end
    set_status(4'b1111);
    read(STATUS);
    set_status(4'b0000);
  endtask

  task automatic test_phase_lookup();
    $display("test: phase table lookup");
    for (int k = 0; k < SYMBOLS; k++) write(PHASE + 12'(4 * k), $urandom());
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < SYMBOLS; k++) begin
        @(negedge core_clk);
        phase_index = 5'(pass == 1 ? SYMBOLS - 1 - k : $urandom_range(SYMBOLS - 1));
        @(posedge core_clk);
        check(phase_value == model_phase[phase_index], $sformatf("phase_value of entry %0d", phase_index));
      end
    end
    read_all("phase table");
  endtask

  task automatic test_slverr();
    logic [1:0]  response;
    logic [11:0] unmapped [14] = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h170, 12'h17C, 12'h180, 12'h200,
                                   12'hFFC, 12'h001, 12'h006, 12'h103, 12'h16E, 12'h800};
    logic [3:0]  partial [6] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'hB, 4'hD};
    $display("test: SLVERR rules");

    // Strobes not all set
    foreach (partial[s]) begin
      write_check(SHIFT_MASK, 32'h0000_0123, partial[s], 0, 0, 0);
      write_check(CONTROL, 32'h0000_0031, partial[s], 0, 0, 0);
      write_check(PHASE + 12'd8, 32'h1111_2222, partial[s], 0, 0, 0);
      write_check(TWIDDLE_DATA, 32'h3333_4444, partial[s], 0, 0, 0);
      write_check(TWIDDLE_INDEX, 32'h0000_0003, partial[s], 0, 0, 0);
      write_check(N_RB, 32'h0000_0005, partial[s], 0, 0, 0);
      write_check(CAPTURE_LENGTH, 32'h0000_0005, partial[s], 0, 0, 0);
    end
    pulse_events(5'b01111, 1);
    foreach (partial[s]) write_check(ERRORS, 32'h0000_000F, partial[s], 0, 0, 0);
    read_all("partial strobes");

    // Unmapped addresses
    foreach (unmapped[a]) begin
      write(unmapped[a], 32'hFFFF_FFFF);
      read(unmapped[a]);
    end
    read_all("unmapped");

    // Chain change while armed
    write(CONTROL, 32'h0000_0021);
    write(CONTROL, 32'h0000_0031);
    write(CONTROL, 32'h0000_0030);
    write(CONTROL, 32'h0000_0071);
    write(CONTROL, 32'h0000_0021);
    write(CONTROL, 32'h0000_0020);
    write(CONTROL, 32'h0000_0071);
    read_all("chain");

    // N_RB range
    write(N_RB, 32'd0);
    write(N_RB, 32'd274);
    write(N_RB, 32'd511);
    write(N_RB, 32'h0000_0200);
    write(N_RB, 32'd1);
    write(N_RB, 32'd273);
    write(N_RB, 32'd136);
    read_all("n_rb");

    // Twiddle data while armed, busy or in core reset
    write(TWIDDLE_INDEX, 32'd8);
    write(CONTROL, 32'h0000_0071);
    write(TWIDDLE_DATA, 32'hDEAD_0001);
    write(CONTROL, 32'h0000_0070);
    set_status(4'b1000);
    write(TWIDDLE_DATA, 32'hDEAD_0002);
    set_status(4'b0000);
    set_core_reset(1'b1);
    write(TWIDDLE_DATA, 32'hDEAD_0003);
    read_all("twiddle refused");

    // The refused writes left lane 0 as it was
    set_core_reset(1'b0);
    write(TWIDDLE_INDEX, 32'd9);
    write(TWIDDLE_DATA, 32'hBEEF_0009);
    write(TWIDDLE_DATA, 32'hBEEF_000A);
    write(TWIDDLE_DATA, 32'hBEEF_000B);
    repeat (4) @(posedge ctrl_clk);
    check(expected_twiddle_address.size() == 0, "group after refused writes");

    // Core-side resources while the core is in reset
    pulse_events(5'b11111, 3);
    @(negedge core_clk);
    core_reset = 1'b1;
    @(negedge core_clk);
    read(ERRORS);
    read(SLOT_DROPS);
    read(FRAME_DROPS);
    read(TRIGGER_REFUSALS);
    read(UNDERRUNS);
    read(SYMBOLS_DONE);
    read(TWIDDLE_DATA);
    read(STATUS);
    read(N_RB);
    read(PHASE);
    write(ERRORS, 32'h0000_000F);
    write(SLOT_DROPS, 32'h0000_0000);
    write(SYMBOLS_DONE, 32'h0000_0000);
    write(TWIDDLE_DATA, 32'h0000_0000);
    write(SHIFT_MASK, 32'h0000_0AAA);
    write(PHASE + 12'd4, 32'h0BAD_F00D);
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge core_clk);
    read_all("core reset view");
    set_core_reset(1'b1);
    read_all("core reset");
    set_core_reset(1'b0);
  endtask

  task automatic test_ordering();
    int          delays [7][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 3}, '{3, 0}, '{5, 2}, '{2, 2}};
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  response;
    $display("test: channel order and held responses");
    foreach (delays[d]) begin
      write_check(PHASE + 12'(4 * d), 32'h5000_0000 + 32'(d), 4'hF, delays[d][0], delays[d][1], d);
      read_check(PHASE + 12'(4 * d), d, 7 - d);
      write_check(SHIFT_MASK, 32'h0000_0F00 + 32'(d), 4'hF, delays[d][0], delays[d][1], 0);
      read_check(SHIFT_MASK, 0, 3);
    end
    // Refused write with a held response
    write_check(N_RB, 32'd0, 4'hF, 2, 0, 6);
    // A counter read that is held while the counter moves on
    expected = {16'd0, model_count[0]};
    fork
      axi_read(SLOT_DROPS, 0, 12, data, response);
      begin
        repeat (4) @(posedge ctrl_clk);
        pulse_events(5'b00001, 5);
      end
    join
    check(data == expected && response == OKAY, "held counter read keeps the value it was read with");
    read(SLOT_DROPS);

    // Held write responses keep their code while the conditions change
    fork
      write_check(TWIDDLE_DATA, 32'h7777_0000, 4'hF, 0, 0, 8);
      begin
        repeat (3) @(posedge ctrl_clk);
        set_status(4'b1000);
      end
    join
    set_status(4'b0000);
    @(negedge core_clk);
    core_reset = 1'b1;
    fork
      write_check(ERRORS, 32'h0000_0000, 4'hF, 0, 0, 8);
      begin
        repeat (3) @(posedge ctrl_clk);
        @(negedge core_clk);
        core_reset = 1'b0;
      end
    join
    read_all("ordering");
  endtask

  task automatic test_twiddle();
    logic [31:0] entry;
    int          writes_before;
    $display("test: twiddle staging");
    writes_before = twiddle_writes;
    write(TWIDDLE_INDEX, 32'd0);
    for (int e = 0; e < 12; e++) begin
      write(TWIDDLE_DATA, {16'(e * 3 + 1), 16'(e * 7 + 2)});
      read(TWIDDLE_INDEX);
    end
    write(TWIDDLE_INDEX, 32'd1020);
    for (int e = 1020; e < 1024; e++) write(TWIDDLE_DATA, 32'hC0DE_0000 + 32'(e));
    read(TWIDDLE_INDEX);
    // A group left short writes nothing
    write(TWIDDLE_INDEX, 32'd40);
    write(TWIDDLE_DATA, 32'h0000_0040);
    write(TWIDDLE_DATA, 32'h0000_0041);
    repeat (4) @(posedge ctrl_clk);
    check(expected_twiddle_address.size() == 0, "every expected twiddle word written");
    // Whole table
    write(TWIDDLE_INDEX, 32'd0);
    for (int e = 0; e < 1024; e++) begin
      entry = $urandom();
      write_check(TWIDDLE_DATA, entry, 4'hF, $urandom_range(1), $urandom_range(1), 0);
    end
    read(TWIDDLE_INDEX);
    repeat (4) @(posedge ctrl_clk);
    check(expected_twiddle_address.size() == 0, "whole table written");
    check(twiddle_writes - writes_before == 260,
          $sformatf("%0d twiddle words written, expected 260", twiddle_writes - writes_before));
  endtask

  task automatic test_counters();
    $display("test: counters");
    pulse_events(5'b01111, 65534);
    read_all("below the limit");
    pulse_events(5'b11111, 6);
    read_all("saturated");
    pulse_events(5'b10000, 65530);
    read_all("symbols wrapped");
    write(ERRORS, 32'h0000_0002);
    read_all("clear frame drop");
    write(ERRORS, 32'hFFFF_FFF0);
    read_all("clear nothing");
    write(ERRORS, 32'h0000_0009);
    read_all("clear slot drop and underrun");
    write(ERRORS, 32'h0000_0004);
    read_all("clear all");
    for (int k = 0; k < 5; k++) begin
      pulse_events(5'(1 << k), k + 1);
      read_all($sformatf("event %0d alone", k));
    end
    write(ERRORS, 32'h0000_000F);
    read_all("cleared again");
  endtask

  task automatic test_ctrl_reset();
    logic [1:0] response;
    $display("test: control reset during an access");
    write(SHIFT_MASK, 32'h0000_0555);
    write(CONTROL, 32'h0000_0041);
    write(PHASE + 12'd12, 32'h1234_5678);
    write(TWIDDLE_INDEX, 32'd2);

    // Write address taken, data never sent
    @(negedge ctrl_clk);
    axil_awvalid = 1'b1;
    axil_awaddr  = SHIFT_MASK;
    @(negedge ctrl_clk);
    check(aw_fire, "address taken before the reset");
    axil_awvalid = 1'b0;
    pulse_ctrl_reset(3);
    @(negedge ctrl_clk);
    check(!axil_bvalid, "no write response after the reset");

    // Write in the first cycle after the reset ends
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_reset = 1'b1;
    @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_reset   = 1'b0;
    axil_awvalid = 1'b1;
    axil_awaddr  = SHIFT_MASK;
    axil_wvalid  = 1'b1;
    axil_wdata   = 32'h0000_0321;
    axil_wstrb   = 4'hF;
    axil_arvalid = 1'b1;
    axil_araddr  = CONTROL;
    @(negedge ctrl_clk);
    check(axil_awready && axil_wready && axil_arready, "ready in the first cycle after the reset");
    @(negedge ctrl_clk);
    check(aw_fire && w_fire && ar_fire, "transfers taken at the first edge after the reset");
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    for (int cycle = 0; !(axil_bvalid && axil_rvalid); cycle++) begin
      @(negedge ctrl_clk);
      if (cycle == TIMEOUT) begin
        $fatal(1, "ctrl_tb: no responses after the reset");
      end
    end
    check(axil_bresp == OKAY, "write after the reset");
    check(axil_rresp == OKAY && axil_rdata == 32'd0, "control reads its reset value");
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(negedge ctrl_clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    model_reset_control();
    model_shift_mask = 12'h321;
    read_all("after the reset");

    // Read held with rready low, then reset
    @(negedge ctrl_clk);
    axil_arvalid = 1'b1;
    axil_araddr  = ID;
    @(negedge ctrl_clk);
    axil_arvalid = 1'b0;
    repeat (3) @(negedge ctrl_clk);
    check(axil_rvalid, "read data waiting");
    pulse_ctrl_reset(2);
    @(negedge ctrl_clk);
    check(!axil_rvalid && !axil_bvalid, "responses dropped by the reset");
    axi_write(CAPTURE_LENGTH, 32'h0000_0042, 4'hF, 0, 0, 0, response);
    check(response == OKAY, "write after the second reset");
    model_capture_length = 20'h42;
    read_all("second reset");
  endtask

  task automatic test_random(input int count);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          choice;
    $display("test: random accesses");
    for (int n = 0; n < count; n++) begin
      choice = $urandom_range(99);
      if (choice < 70) begin
        address = 12'(4 * $urandom_range(13));
      end else if (choice < 90) begin
        address = PHASE + 12'(4 * $urandom_range(SYMBOLS - 1));
      end else begin
        address = 12'($urandom());
      end
      data   = $urandom();
      if ($urandom_range(3) == 0) data[8:0] = 9'($urandom_range(300));
      if ($urandom_range(1) == 0) data[6:4] = model_chain;
      strobe = $urandom_range(7) == 0 ? 4'($urandom()) : 4'hF;
      case ($urandom_range(9))
        0: set_status(4'($urandom()));
        1: pulse_events(5'($urandom()), $urandom_range(3));
        2: begin
          @(negedge core_clk);
          core_reset = ~core_reset;
          @(negedge core_clk);
        end
        default: ;
      endcase
      if ($urandom_range(1) == 0) begin
        write_check(address, data, strobe, $urandom_range(3), $urandom_range(3), $urandom_range(3));
      end else begin
        read_check(address, $urandom_range(2), $urandom_range(3));
      end
      phase_index = 5'($urandom_range(SYMBOLS - 1));
      @(negedge core_clk);
      check(phase_value == model_phase[phase_index], "phase_value in the random run");
    end
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge core_clk);
    set_status(4'b0000);
    repeat (4) @(posedge ctrl_clk);
    check(expected_twiddle_address.size() == 0, "random run twiddle words written");
    read_all("random run");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A full run takes some 330,000 time units
  initial begin
    #(WATCHDOG);
    $fatal(1, "ctrl_tb: watchdog expired after %0d checks, %0d failed", checks, failures);
  end

  initial begin
    model_reset_control();
    model_reset_status();
    for (int k = 0; k < 4; k++) model_stage[k] = 32'd0;
    repeat (4) @(posedge ctrl_clk);
    @(negedge core_clk);
    ctrl_reset   = 1'b0;
    core_reset   = 1'b0;
    status_reset = 1'b0;
    @(posedge ctrl_clk);

    test_reset_values();
    test_read_write();
    test_phase_lookup();
    test_slverr();
    test_ordering();
    test_twiddle();
    test_counters();
    test_ctrl_reset();
    test_random(600);

    if (failures != 0) begin
      $fatal(1, "ctrl_tb: %0d of %0d checks failed", failures, checks);
    end
    $display("ctrl_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
