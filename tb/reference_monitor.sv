// ============================================================================
// reference_monitor.sv    Reference stream checker against the model
// ============================================================================

module reference_monitor
  import bench_pkg::*;
(
  input  logic        core_clk,
  input  logic [31:0] cycle,
  input  logic        ref_valid,
  input  logic        ref_start,
  input  logic [31:0] ref_data,
  input  logic        fired,
  input  logic [31:0] fired_cycle,
  input  logic        core_quiet,
  output logic        done,
  output int          errors,
  output int          captures,
  output int          latency_max
);

  logic [31:0] expected [EXPECT_WORDS];

  initial begin
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected[i] = '0;
    end
    $readmemh(case_file(".ref.hex"), expected);
  end

  // --------------------------------------------------------------------------
  // Triggers waiting for their first sample
  // --------------------------------------------------------------------------

  localparam int QUEUE = 16;

  logic [31:0] queue_cycle  [QUEUE];
  int          queue_record [QUEUE];
  int          queue_count;
  int          next_record;
  logic [31:0] last_trigger;

  // Open capture
  logic        active;
  int          capture_record;
  longint      sample;
  longint      count_min;
  longint      count_max;
  logic [31:0] start_cycle;
  logic        holding;
  logic [31:0] held_data;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR reference at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic close(input string why);
    if (sample < count_min) begin
      fail($sformatf("capture of trigger %0d ended after %0d samples (%s), expected at least %0d",
                     start_cycle - LATENCY, sample, why, count_min));
    end
    active = 1'b0;
  endtask

  initial begin
    queue_count  = 0;
    next_record  = 0;
    last_trigger = '0;
    active       = 1'b0;
    holding      = 1'b0;
    errors       = 0;
    captures     = 0;
    latency_max  = 0;
    done         = 1'b1;
    held_data    = '0;
    sample       = 0;
    count_min    = 0;
    count_max    = 0;
    start_cycle  = '0;
    capture_record = 0;
  end

  // What is seen at a falling edge is presented in the cycle that the next
  // rising edge closes, so present is the number of that cycle.
  always @(negedge core_clk) begin
    logic [31:0] present;
    present = cycle + 1;

    // Triggers fired at the last edge
    if (fired) begin
      queue_cycle[queue_count]  = fired_cycle;
      queue_record[queue_count] = next_record;
      queue_count++;
      last_trigger = fired_cycle;
      next_record  = next_record + 4 + int'(expected[next_record + 3]);
    end

    if (core_quiet) begin
      // The power-on reset acts within four edges, and nothing is judged before
      if (cycle > 4 && {ref_valid, ref_start} !== 2'b00) begin
        fail("ref_valid or ref_start high while the core is in reset");
      end
      if (active) begin
        close("core reset");
      end
      holding = 1'b0;
    end else begin
      if ($isunknown({ref_valid, ref_start}) || (ref_valid === 1'b1 && $isunknown(ref_data))) begin
        fail("reference outputs unknown out of reset");
      end

      // First sample of the oldest waiting trigger
      if (queue_count > 0 && queue_cycle[0] + LATENCY == present) begin
        int head;
        int accept;
        head   = queue_record[0];
        accept = int'(expected[head]);
        for (int i = 1; i < queue_count; i++) begin
          queue_cycle[i - 1]  = queue_cycle[i];
          queue_record[i - 1] = queue_record[i];
        end
        queue_count--;
        if (ref_start && ref_valid && accept != ACCEPT_NO) begin
          if (active) begin
            close("overtaken by a new capture");
          end
          active         = 1'b1;
          capture_record = head;
          count_min      = expected[head + 1];
          count_max      = expected[head + 2];
          start_cycle    = present;
          sample         = 0;
          captures++;
          if (LATENCY > latency_max) begin
            latency_max = LATENCY;
          end
        end else if (ref_start) begin
          fail($sformatf("ref_start for trigger at %0d, which the model refuses", present - LATENCY));
        end else if (accept == ACCEPT_YES) begin
          fail($sformatf("no ref_start %0d cycles after trigger at %0d", LATENCY, present - LATENCY));
        end
      end else if (ref_start) begin
        fail($sformatf("unexpected ref_start, %0d cycles after the last trigger", present - last_trigger));
        if (int'(present - last_trigger) > latency_max) begin
          latency_max = int'(present - last_trigger);
        end
      end

      // Samples of the open capture
      if (active) begin
        if (present == start_cycle + 32'(cadence_offset(sample))) begin
          if (ref_valid) begin
            if (ref_start != (sample == 0)) begin
              fail($sformatf("ref_start %0b on sample %0d", ref_start, sample));
            end
            if (ref_data !== expected[capture_record + 4 + int'(sample)]) begin
              fail($sformatf("sample %0d of trigger %0d is %08h, model %08h", sample,
                             start_cycle - LATENCY, ref_data, expected[capture_record + 4 + int'(sample)]));
            end
            sample++;
            if (sample == count_max) begin
              active = 1'b0;
            end
          end else begin
            close("no sample at its cadence slot");
          end
        end else if (ref_valid) begin
          fail($sformatf("ref_valid off the cadence in sample %0d", sample));
        end
      end else if (ref_valid && !ref_start) begin
        fail("ref_valid outside a capture");
      end

      // Data holds between samples
      if (ref_valid) begin
        holding   = 1'b1;
        held_data = ref_data;
      end else if (holding && ref_data !== held_data) begin
        fail($sformatf("ref_data changed between samples from %08h to %08h", held_data, ref_data));
        held_data = ref_data;
      end
    end

    done = !active && queue_count == 0;
  end

endmodule
