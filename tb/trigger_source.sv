// ============================================================================
// trigger_source.sv    Capture trigger driver from the command list
// ============================================================================

module trigger_source
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic [31:0] cycle,
  output logic        trig_valid,
  output logic [4:0]  trig_symbol,
  output logic [12:0] trig_offset,
  output logic        fired,
  output logic [31:0] fired_cycle,
  output logic        done,
  output int          errors
);

  logic [31:0] commands [COMMAND_WORDS];

  initial begin
    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    $readmemh(case_file(".cmd.hex"), commands);
  end

  int          record;
  int          remaining;
  logic        checked;
  logic [31:0] code;

  function automatic logic [31:0] word(input int offset);
    return commands[record * RECORD_WORDS + offset];
  endfunction

  // Skip to the next trigger record
  task automatic seek();
    forever begin
      code = word(0) >> 24;
      if (code == OP_END || code == 0) begin
        done = 1'b1;
        return;
      end
      if (code == OP_TRIGGER) begin
        return;
      end
      record++;
    end
  endtask

  initial begin
    record      = 0;
    remaining   = 0;
    done        = 1'b0;
    errors      = 0;
    checked     = 1'b0;
    trig_valid  = 1'b0;
    trig_symbol = '0;
    trig_offset = '0;
    fired       = 1'b0;
    fired_cycle = '0;
  end

  always @(negedge core_clk) begin
    fired <= 1'b0;
    if (!checked) begin
      checked = 1'b1;
      seek();
    end

    if (remaining > 0) begin
      remaining--;
      if (remaining == 0) begin
        record++;
        seek();
      end
    end

    if (remaining == 0 && !done && word(1) == cycle + 1) begin
      remaining = int'(word(4));
      if ((word(0) & 32'd1) == 0) begin
        fired       <= 1'b1;
        fired_cycle <= cycle + 1;
      end
    end else if (remaining == 0 && !done && word(1) < cycle + 1) begin
      errors++;
      $display("ERROR trigger: trigger for cycle %0d missed", word(1));
      record++;
      seek();
    end

    if (remaining > 0) begin
      trig_valid  <= 1'b1;
      trig_symbol <= 5'(word(2));
      trig_offset <= 13'(word(3));
    end else begin
      trig_valid  <= 1'b0;
      trig_symbol <= 5'($urandom);
      trig_offset <= 13'($urandom);
    end
  end

endmodule
