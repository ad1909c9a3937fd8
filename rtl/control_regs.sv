// ============================================================================
// control_regs.sv    AXI4-Lite slave and control registers
// ============================================================================

module control_regs
  import hanley_ref_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Settings to the core
  output logic         arm,
  output logic [2:0]   chain,
  output logic [8:0]   n_rb,
  output logic [11:0]  shift_mask,
  output logic [19:0]  capture_length,

  // Phase table lookup
  input  logic [4:0]   phase_index,
  output logic [31:0]  phase_value,

  // Twiddle table write
  output logic         twiddle_write,
  output logic [7:0]   twiddle_address,
  output logic [127:0] twiddle_data,

  // Core-side status and counters
  output logic [3:0]   errors_clear,
  input  logic         core_reset,
  input  logic         status_armed,
  input  logic         status_arming,
  input  logic         status_playing,
  input  logic         status_busy,
  input  logic [3:0]   errors,
  input  logic [15:0]  slot_drops,
  input  logic [15:0]  frame_drops,
  input  logic [15:0]  trigger_refusals,
  input  logic [15:0]  underruns,
  input  logic [15:0]  symbols
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS           = 12'h00C;
  localparam logic [11:0] ADDRESS_N_RB             = 12'h010;
  localparam logic [11:0] ADDRESS_SHIFT_MASK       = 12'h014;
  localparam logic [11:0] ADDRESS_CAPTURE_LENGTH   = 12'h018;
  localparam logic [11:0] ADDRESS_TWIDDLE_INDEX    = 12'h01C;
  localparam logic [11:0] ADDRESS_TWIDDLE_DATA     = 12'h020;
  localparam logic [11:0] ADDRESS_SLOT_DROPS       = 12'h024;
  localparam logic [11:0] ADDRESS_FRAME_DROPS      = 12'h028;
  localparam logic [11:0] ADDRESS_TRIGGER_REFUSALS = 12'h02C;
  localparam logic [11:0] ADDRESS_UNDERRUNS        = 12'h030;
  localparam logic [11:0] ADDRESS_SYMBOLS          = 12'h034;
  localparam logic [4:0]  PHASE_PAGE               = 5'b00010;

  localparam logic [8:0]  NRB_MAX                  = 9'd273;
  localparam logic [1:0]  RESPONSE_OKAY            = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR          = 2'b10;

  logic [31:0] phase_table [SYMBOLS];

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic        write_address_ready;
  logic        write_data_ready;
  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_handshake;
  logic        write_data_handshake;
  logic        write_response_handshake;
  logic        write_execute;

  // The ready outputs are gated with reset so that they are already low in
  // the cycle in which reset rises. Both inputs of the gate are registers.
  assign axil_awready = write_address_ready & ~reset;
  assign axil_wready  = write_data_ready & ~reset;

  assign write_address_handshake  = axil_awvalid & axil_awready;
  assign write_data_handshake     = axil_wvalid & axil_wready;
  assign write_response_handshake = axil_bvalid & axil_bready;
  assign write_execute            = write_address_held & write_data_held;

  // Channel readiness, one write at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_ready <= 1'b1;
    end else if (write_address_handshake) begin
      write_address_ready <= 1'b0;
    end else if (write_response_handshake) begin
      write_address_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_data_ready <= 1'b1;
    end else if (write_data_handshake) begin
      write_data_ready <= 1'b0;
    end else if (write_response_handshake) begin
      write_data_ready <= 1'b1;
    end
  end

  // Address and data holding
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
    end else if (write_address_handshake) begin
      write_address_held <= 1'b1;
    end else if (write_execute) begin
      write_address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_data_held <= 1'b0;
    end else if (write_data_handshake) begin
      write_data_held <= 1'b1;
    end else if (write_execute) begin
      write_data_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_handshake) begin
      write_address <= axil_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_data_handshake) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode and checks
  // --------------------------------------------------------------------------

  logic write_phase;
  logic write_mapped;
  logic write_refused;
  logic write_error;
  logic write_commit;

  assign write_phase = write_address[11:7] == PHASE_PAGE
                     && write_address[1:0] == 2'b00
                     && write_address[6:2] < 5'(SYMBOLS);

  always_comb begin
    write_mapped  = 1'b1;
    write_refused = 1'b0;
    case (write_address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_SHIFT_MASK,
      ADDRESS_CAPTURE_LENGTH,
      ADDRESS_TWIDDLE_INDEX: begin
        write_refused = 1'b0;
      end
      ADDRESS_CONTROL: begin
        write_refused = arm && write_data[6:4] != chain;
      end
      ADDRESS_N_RB: begin
        write_refused = write_data[8:0] == 9'd0 || write_data[8:0] > NRB_MAX;
      end
      ADDRESS_TWIDDLE_DATA: begin
        write_refused = arm || status_busy || core_reset;
      end
      ADDRESS_ERRORS,
      ADDRESS_SLOT_DROPS,
      ADDRESS_FRAME_DROPS,
      ADDRESS_TRIGGER_REFUSALS,
      ADDRESS_UNDERRUNS,
      ADDRESS_SYMBOLS: begin
        write_refused = core_reset;
      end
      default: begin
        write_mapped = write_phase;
      end
    endcase
  end

  assign write_error  = write_strobe != 4'hF || !write_mapped || write_refused;
  assign write_commit = write_execute && !write_error;

  // Enables of the settings and the phase table repeat the checks of their
  // own addresses rather than use write_commit, which also reads the
  // core-side status. Synthesis puts no clock gate on an enable that a
  // core_clk register reaches.
  logic write_accepted;
  logic control_write;
  logic n_rb_write;
  logic shift_mask_write;
  logic capture_length_write;

  assign write_accepted       = write_execute && write_strobe == 4'hF;
  assign control_write        = write_accepted && write_address == ADDRESS_CONTROL
                             && !(arm && write_data[6:4] != chain);
  assign n_rb_write           = write_accepted && write_address == ADDRESS_N_RB
                             && write_data[8:0] != 9'd0 && write_data[8:0] <= NRB_MAX;
  assign shift_mask_write     = write_accepted && write_address == ADDRESS_SHIFT_MASK;
  assign capture_length_write = write_accepted && write_address == ADDRESS_CAPTURE_LENGTH;

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      axil_bvalid <= 1'b0;
    end else if (write_execute) begin
      axil_bvalid <= 1'b1;
    end else if (write_response_handshake) begin
      axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axil_bresp <= RESPONSE_OKAY;
    end else if (write_execute) begin
      axil_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      arm   <= 1'b0;
      chain <= 3'd0;
    end else if (control_write) begin
      arm   <= write_data[0];
      chain <= write_data[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      n_rb <= NRB_DEFAULT;
    end else if (n_rb_write) begin
      n_rb <= write_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_mask <= SHIFT_MASK_DEFAULT;
    end else if (shift_mask_write) begin
      shift_mask <= write_data[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_length <= CAPTURE_DEFAULT;
    end else if (capture_length_write) begin
      capture_length <= write_data[19:0];
    end
  end

  // Error clear, a pulse of one control cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      errors_clear <= 4'd0;
    end else if (write_commit && write_address == ADDRESS_ERRORS) begin
      errors_clear <= write_data[3:0];
    end else begin
      errors_clear <= 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Phase table
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_phase
    always_ff @(posedge clk) begin
      if (reset) begin
        phase_table[k] <= PHASE_DEFAULT;
      end else if (write_accepted && write_phase && write_address[6:2] == 5'(k)) begin
        phase_table[k] <= write_data;
      end
    end
  end

  // AND-OR selection keeps the lookup a balanced tree
  always_comb begin
    phase_value = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      phase_value = phase_value | (phase_table[k] & {32{phase_index == 5'(k)}});
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle staging
  // --------------------------------------------------------------------------

  logic             twiddle_accept;
  logic [9:0]       twiddle_index;
  logic [3:0][31:0] twiddle_stage;

  assign twiddle_accept = write_commit && write_address == ADDRESS_TWIDDLE_DATA;
  assign twiddle_data   = twiddle_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_index <= 10'd0;
    end else if (twiddle_accept) begin
      twiddle_index <= twiddle_index + 10'd1;
    end else if (write_commit && write_address == ADDRESS_TWIDDLE_INDEX) begin
      twiddle_index <= write_data[9:0];
    end
  end

  // Lane e mod 4 of the word, held until the next write of that lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_twiddle_lane
    always_ff @(posedge clk) begin
      if (twiddle_accept && twiddle_index[1:0] == 2'(lane)) begin
        twiddle_stage[lane] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_write <= 1'b0;
    end else begin
      twiddle_write <= twiddle_accept && twiddle_index[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_address <= 8'd0;
    end else if (twiddle_accept && twiddle_index[1:0] == 2'd3) begin
      twiddle_address <= twiddle_index[9:2];
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_address_ready;
  logic        read_address_held;
  logic [11:0] read_address;
  logic        read_address_handshake;
  logic        read_data_handshake;

  assign axil_arready = read_address_ready & ~reset;

  assign read_address_handshake = axil_arvalid & axil_arready;
  assign read_data_handshake    = axil_rvalid & axil_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_ready <= 1'b1;
    end else if (read_address_handshake) begin
      read_address_ready <= 1'b0;
    end else if (read_data_handshake) begin
      read_address_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_held <= 1'b0;
    end else begin
      read_address_held <= read_address_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (read_address_handshake) begin
      read_address <= axil_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Read decode and data
  // --------------------------------------------------------------------------

  logic        read_phase;
  logic        read_mapped;
  logic        read_core_side;
  logic        read_error;
  logic [31:0] read_value;
  logic [31:0] read_phase_value;

  assign read_phase = read_address[11:7] == PHASE_PAGE
                    && read_address[1:0] == 2'b00
                    && read_address[6:2] < 5'(SYMBOLS);

  always_comb begin
    read_phase_value = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      read_phase_value = read_phase_value | (phase_table[k] & {32{read_address[6:2] == 5'(k)}});
    end
  end

  always_comb begin
    read_value     = '0;
    read_mapped    = 1'b1;
    read_core_side = 1'b0;
    case (read_address)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
      end
      ADDRESS_CONTROL: begin
        read_value = {25'd0, chain, 3'd0, arm};
      end
      ADDRESS_STATUS: begin
        read_value = {27'd0, core_reset, status_busy, status_playing, status_arming, status_armed};
      end
      ADDRESS_ERRORS: begin
        read_value     = {28'd0, errors};
        read_core_side = 1'b1;
      end
      ADDRESS_N_RB: begin
        read_value = {23'd0, n_rb};
      end
      ADDRESS_SHIFT_MASK: begin
        read_value = {20'd0, shift_mask};
      end
      ADDRESS_CAPTURE_LENGTH: begin
        read_value = {12'd0, capture_length};
      end
      ADDRESS_TWIDDLE_INDEX: begin
        read_value = {22'd0, twiddle_index};
      end
      ADDRESS_TWIDDLE_DATA: begin
        read_core_side = 1'b1;
      end
      ADDRESS_SLOT_DROPS: begin
        read_value     = {16'd0, slot_drops};
        read_core_side = 1'b1;
      end
      ADDRESS_FRAME_DROPS: begin
        read_value     = {16'd0, frame_drops};
        read_core_side = 1'b1;
      end
      ADDRESS_TRIGGER_REFUSALS: begin
        read_value     = {16'd0, trigger_refusals};
        read_core_side = 1'b1;
      end
      ADDRESS_UNDERRUNS: begin
        read_value     = {16'd0, underruns};
        read_core_side = 1'b1;
      end
      ADDRESS_SYMBOLS: begin
        read_value     = {16'd0, symbols};
        read_core_side = 1'b1;
      end
      default: begin
        read_value  = read_phase_value;
        read_mapped = read_phase;
      end
    endcase
  end

  assign read_error = !read_mapped || (read_core_side && core_reset);

  // Read response, held until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      axil_rvalid <= 1'b0;
    end else if (read_address_held) begin
      axil_rvalid <= 1'b1;
    end else if (read_data_handshake) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end else if (read_address_held) begin
      axil_rdata <= read_error ? 32'd0 : read_value;
      axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Setting enables agree with the write checks
  control_write_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    control_write == (write_commit && write_address == ADDRESS_CONTROL));

  n_rb_write_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    n_rb_write == (write_commit && write_address == ADDRESS_N_RB));

  shift_mask_write_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    shift_mask_write == (write_commit && write_address == ADDRESS_SHIFT_MASK));

  capture_length_write_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    capture_length_write == (write_commit && write_address == ADDRESS_CAPTURE_LENGTH));

  phase_write_agrees: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (write_accepted && write_phase) == (write_commit && write_phase));

endmodule
