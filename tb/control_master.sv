// ============================================================================
// control_master.sv    AXI4-Lite master and register checker
// ============================================================================

module control_master
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic [31:0] cycle,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        tlast_seen,
  input  logic [31:0] tlast_cycle,
  output logic        done,
  output int          errors,
  output int          transform_max,
  output int          transforms_timed,
  output int          transforms_waiting
);

  logic [31:0] commands [COMMAND_WORDS];
  logic [31:0] twiddles_exact  [1024];
  logic [31:0] twiddles_random [1024];

  initial begin
    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      twiddles_exact[i]  = '0;
      twiddles_random[i] = '0;
    end
    $readmemh(case_file(".cmd.hex"), commands);
    $readmemh({case_folder(), "/twiddle_0.hex"}, twiddles_exact);
    $readmemh({case_folder(), "/twiddle_1.hex"}, twiddles_random);
  end

  localparam int SLACK      = 4;
  localparam int POLL_GUARD = 40;

  typedef enum logic [2:0] {IDLE, WRITE, WRITE_RESPONSE, READ, READ_DATA} state_t;

  state_t      state;
  int          record;
  logic        is_poll;
  logic        in_table;
  int          table_entry;
  logic [31:0] table_end;
  logic        polling;
  logic        poll_started;
  logic [15:0] poll_last;
  logic [31:0] stored_value [16];
  logic [31:0] stored_model [16];
  logic [31:0] tlast_queue [64];
  int          tlast_count;
  logic        address_sent;
  logic        data_sent;
  logic        slow;
  int          waited;
  logic [33:0] response_seen;

  function automatic logic [31:0] word(input int offset);
    return commands[record * RECORD_WORDS + offset];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR control at cycle %0d: %s", cycle, message);
    end
  endtask

  // Next control command, skipping the other interfaces' records
  task automatic seek();
    logic [7:0] code;
    forever begin
      code = word(0) >> 24;
      if (code == OP_END || code == 0) begin
        return;
      end
      if (code inside {OP_WRITE, OP_READ, OP_TABLE, OP_POLL}) begin
        return;
      end
      record++;
    end
  endtask

  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] order);
    axil_awvalid <= order != 2'd2;
    axil_awaddr  <= address;
    axil_wvalid  <= order != 2'd1;
    axil_wdata   <= data;
    axil_wstrb   <= strobe;
    address_sent = 1'b0;
    data_sent    = 1'b0;
    state = WRITE;
  endtask

  task automatic start_read(input logic [11:0] address);
    axil_arvalid <= 1'b1;
    axil_araddr  <= address;
    state = READ;
  endtask

  task automatic check_read(input logic [31:0] data, input logic [1:0] response);
    logic [7:0]  mode;
    logic [31:0] expect_value;
    logic [31:0] mask;
    int          slot;
    mode         = word(0) & 32'hF;
    expect_value = word(3);
    mask         = word(4);
    slot         = int'(word(6));
    if (response != 2'(word(5))) begin
      fail($sformatf("read of %03h answered %0d, model %0d", word(2), response, word(5)));
    end
    case (mode)
      READ_STORE: begin
        stored_value[slot] = data;
        stored_model[slot] = expect_value;
      end
      READ_RELATIVE: begin
        if (((data - stored_value[slot]) & mask) != ((expect_value - stored_model[slot]) & mask)) begin
          fail($sformatf("read of %03h moved by %0d, model %0d", word(2),
                         (data - stored_value[slot]) & mask, (expect_value - stored_model[slot]) & mask));
        end
      end
      READ_RANGE: begin
        if (data < expect_value || data > mask) begin
          fail($sformatf("read of %03h is %0d, model %0d to %0d", word(2), data, expect_value, mask));
        end
      end
      default: begin
        if ((data & mask) !== expect_value) begin
          fail($sformatf("read of %03h is %08h, model %08h under mask %08h", word(2), data, expect_value, mask));
        end
      end
    endcase
  endtask

  // Transform times from tap_tlast to the SYMBOLS increment that follows it
  task automatic poll_result(input logic [31:0] data);
    logic [15:0] finished;
    finished = 16'(data) - poll_last;
    if (!poll_started) begin
      poll_started = 1'b1;
      finished = 0;
    end
    poll_last = 16'(data);
    for (int k = 0; k < int'(finished); k++) begin
      if (tlast_count == 0) begin
        fail("SYMBOLS counted a transform with no timed tap_tlast");
      end else begin
        if (int'(cycle - tlast_queue[0]) > transform_max) begin
          transform_max = int'(cycle - tlast_queue[0]);
        end
        transforms_timed++;
        for (int i = 1; i < tlast_count; i++) begin
          tlast_queue[i - 1] = tlast_queue[i];
        end
        tlast_count--;
      end
    end
  endtask

  initial begin
    state            = IDLE;
    record           = 0;
    is_poll          = 1'b0;
    in_table         = 1'b0;
    table_entry      = 0;
    table_end        = '0;
    polling          = 1'b0;
    poll_started     = 1'b0;
    poll_last        = '0;
    tlast_count      = 0;
    errors           = 0;
    transform_max    = 0;
    transforms_timed = 0;
    transforms_waiting = 0;
    done             = 1'b0;
    address_sent     = 1'b0;
    data_sent        = 1'b0;
    slow             = 1'b0;
    waited           = 0;
    response_seen    = '0;
    axil_awvalid     = 1'b0;
    axil_awaddr      = '0;
    axil_wvalid      = 1'b0;
    axil_wdata       = '0;
    axil_wstrb       = '0;
    axil_bready      = 1'b0;
    axil_arvalid     = 1'b0;
    axil_araddr      = '0;
    axil_rready      = 1'b0;
  end

  always @(negedge core_clk) begin
    if (tlast_seen && tlast_count < 64) begin
      tlast_queue[tlast_count] = tlast_cycle;
      tlast_count++;
    end
    transforms_waiting = tlast_count;
  end

  // Synchronous to the control clock: now is the number of this core edge
  always @(posedge ctrl_clk) begin
    logic [31:0] now;
    now = cycle + 1;
    case (state)
      IDLE: begin
        logic [7:0] code;
        seek();
        code = word(0) >> 24;
        done = (code == OP_END || code == 0) && !in_table;
        if (in_table) begin
          if (table_entry == 1024) begin
            in_table = 1'b0;
            if (now > table_end) begin
              fail($sformatf("twiddle table took until cycle %0d, planned %0d", now, table_end));
            end
            record++;
          end else begin
            is_poll = 1'b0;
            slow = 1'b0;
            start_write(12'h020, (word(2) & 1) != 0 ? twiddles_random[table_entry] : twiddles_exact[table_entry],
                        4'hF, 2'd0);
            table_entry++;
          end
        end else if (!done && word(1) <= now + 2) begin
          if (word(1) + SLACK < now + 2) begin
            fail($sformatf("command for cycle %0d started at %0d", word(1), now + 2));
          end
          is_poll = 1'b0;
          slow = (word(0) & 32'h10) != 0;
          case (code)
            OP_WRITE: start_write(12'(word(2)), word(3), 4'(word(4)), 2'(word(0)));
            OP_READ:  start_read(12'(word(2)));
            OP_TABLE: begin
              in_table    = 1'b1;
              table_entry = 0;
              table_end   = word(1) + TABLE_COST * 1024;
            end
            default: begin
              polling = word(2) != 0;
              record++;
            end
          endcase
        end else if (polling && (done || word(1) > now + POLL_GUARD)) begin
          is_poll = 1'b1;
          slow = 1'b0;
          start_read(12'h034);
        end
      end

      // Address and data in either order; each drops after its handshake
      WRITE: begin
        if (axil_awvalid && axil_awready) begin
          address_sent = 1'b1;
          axil_awvalid <= 1'b0;
        end
        if (axil_wvalid && axil_wready) begin
          data_sent = 1'b1;
          axil_wvalid <= 1'b0;
        end
        if (address_sent && data_sent) begin
          axil_bready <= !slow;
          waited = 0;
          state = WRITE_RESPONSE;
        end else if (address_sent && !axil_wvalid) begin
          axil_wvalid <= 1'b1;
        end else if (data_sent && !axil_awvalid) begin
          axil_awvalid <= 1'b1;
        end
      end

      WRITE_RESPONSE: begin
        // A slow master holds bready low for three cycles; the response must hold
        if (!axil_bready && axil_bvalid) begin
          if (waited > 0 && response_seen[1:0] != axil_bresp) begin
            fail("bresp changed while bready was low");
          end
          response_seen[1:0] = axil_bresp;
          waited++;
          if (waited == 3) begin
            axil_bready <= 1'b1;
          end
        end else if (!axil_bready && waited > 0) begin
          fail("bvalid fell before bready");
        end
        if (axil_bvalid && axil_bready) begin
          axil_bready <= 1'b0;
          if (in_table) begin
            if (axil_bresp != 2'd0) begin
              fail($sformatf("twiddle write %0d answered %0d", table_entry - 1, axil_bresp));
            end
          end else begin
            if (axil_bresp != 2'(word(5))) begin
              fail($sformatf("write of %08h to %03h answered %0d, model %0d", word(3), word(2),
                             axil_bresp, word(5)));
            end
            record++;
          end
          state = IDLE;
        end
      end

      READ: begin
        if (axil_arvalid && axil_arready) begin
          axil_arvalid <= 1'b0;
          axil_rready  <= !slow;
          waited = 0;
          state = READ_DATA;
        end
      end

      READ_DATA: begin
        if (!axil_rready && axil_rvalid) begin
          if (waited > 0 && response_seen != {axil_rresp, axil_rdata}) begin
            fail("read data changed while rready was low");
          end
          response_seen = {axil_rresp, axil_rdata};
          waited++;
          if (waited == 3) begin
            axil_rready <= 1'b1;
          end
        end else if (!axil_rready && waited > 0) begin
          fail("rvalid fell before rready");
        end
        if (axil_rvalid && axil_rready) begin
          axil_rready <= 1'b0;
          if (is_poll) begin
            if (axil_rresp != 2'd0) begin
              fail("SYMBOLS poll answered SLVERR");
            end
            poll_result(axil_rdata);
          end else begin
            check_read(axil_rdata, axil_rresp);
            record++;
          end
          state = IDLE;
        end
      end

      default: state = IDLE;
    endcase
  end

endmodule
