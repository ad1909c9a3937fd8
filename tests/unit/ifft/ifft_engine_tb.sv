// ============================================================================
// ifft_engine_tb.sv    Unit bench of the IFFT engine with a ring model
// ============================================================================

module tb;

  import hanley_ref_pkg::*;

  localparam int CASES_MAX = 64;
  localparam int BUDGET    = 14000 * 2 / BUTTERFLIES;

  // --------------------------------------------------------------------------
  // Clocks and engine
  // --------------------------------------------------------------------------

  logic              clk_free = 1'b0;
  logic              clk;
  logic              gate_enable;
  logic              reset;
  logic              start;
  logic [11:0]       shift_mask;
  logic              done;
  logic [1:0]        rd_en;
  logic [1:0][7:0]   rd_address;
  logic [1:0][255:0] rd_data;
  logic [1:0]        wr_en;
  logic [1:0][7:0]   wr_address;
  logic [1:0][255:0] wr_data;
  logic [7:0]        map_address;
  logic [1:0]        map_written;
  logic              twiddle_write;
  logic [7:0]        twiddle_address;
  logic [127:0]      twiddle_data;

  always #1 clk_free = ~clk_free;

  clock_gate u_gate (
    .clk         (clk_free),
    .enable      (gate_enable || reset),
    .test_enable (1'b0),
    .gclk        (clk)
  );

  ifft_engine dut (
    .clk             (clk),
    .clk_free        (clk_free),
    .reset           (reset),
    .start           (start),
    .shift_mask      (shift_mask),
    .done            (done),
    .rd_en           (rd_en),
    .rd_address      (rd_address),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_address      (wr_address),
    .wr_data         (wr_data),
    .map_address     (map_address),
    .map_written     (map_written),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data)
  );

  // --------------------------------------------------------------------------
  // Ring model
  // --------------------------------------------------------------------------

  logic [255:0] bank_memory [2][256];
  logic [255:0] expect_memory [2][256];
  logic         written_map [512];
  logic [1:0]   read_pipe [1:3];
  logic [255:0] data_pipe [1:3][2];
  int           cycle = 0;
  int           errors;
  int           failed_cases;

  // Read data is valid in the third cycle after the read and unknown otherwise,
  // and the map answers only in stage 1
  always @(posedge clk_free) begin
    cycle <= cycle + 1;
    read_pipe[1] <= rd_en;
    read_pipe[2] <= read_pipe[1];
    read_pipe[3] <= read_pipe[2];
    for (int b = 0; b < 2; b++) begin
      data_pipe[1][b] <= rd_en[b] ? bank_memory[b][rd_address[b]] : 'x;
      data_pipe[2][b] <= data_pipe[1][b];
      data_pipe[3][b] <= data_pipe[2][b];
      if (wr_en[b]) begin
        bank_memory[b][wr_address[b]] <= wr_data[b];
      end
    end
    if (dut.stage == 4'd1) begin
      map_written <= {written_map[{1'b1, map_address}], written_map[{1'b0, map_address}]};
    end else begin
      map_written <= 2'bxx;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign rd_data[b] = read_pipe[3][b] ? data_pipe[3][b] : 'x;
  end

  // Table reads of the engine, counted at the macro
  int table_reads = 0;
  int table_reads_start;

  always @(posedge clk_free) begin
    if (dut.table_read[2]) begin
      table_reads <= table_reads + 1;
    end
  end

  // Word reads, of which stage 1 makes only those of written words
  int word_reads = 0;
  int word_reads_start;

  always @(posedge clk_free) begin
    word_reads <= word_reads + int'(rd_en[0]) + int'(rd_en[1]);
  end

  // Port rules
  always @(posedge clk_free) begin
    if (!reset && (rd_en & wr_en) != 2'b00) begin
      $display("ERROR: read and write on one bank in cycle %0d", cycle);
      errors++;
    end
    if (!reset && !gate_enable && (rd_en != 2'b00 || wr_en != 2'b00 || done)) begin
      $display("ERROR: engine active with its clock stopped in cycle %0d", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [31:0]  params [CASES_MAX];
  logic [31:0]  reads_expected [4];
  logic [127:0] table_image [256];
  logic [0:0]   map_image [512];
  logic [255:0] word_image [256];
  string        folder;
  int           cases;
  int           loaded_table;

  task automatic step(input int count);
    repeat (count) @(posedge clk_free);
    #0.1;
  endtask

  task automatic write_table(input int number);
    $readmemh($sformatf("%s/twiddle_%0d.hex", folder, number), table_image);
    for (int word = 0; word < 256; word++) begin
      // The control domain holds a write for two core cycles
      twiddle_write   = 1'b1;
      twiddle_address = 8'(word);
      twiddle_data    = table_image[word];
      step(2);
    end
    twiddle_write = 1'b0;
    loaded_table  = number;
  endtask

  task automatic load_case(input int number);
    for (int b = 0; b < 2; b++) begin
      $readmemh($sformatf("%s/case%0d_bank%0d.hex", folder, number, b), word_image);
      bank_memory[b] = word_image;
      $readmemh($sformatf("%s/case%0d_expect%0d.hex", folder, number, b), word_image);
      expect_memory[b] = word_image;
    end
    $readmemh($sformatf("%s/case%0d_map.hex", folder, number), map_image);
    for (int word = 0; word < 512; word++) begin
      written_map[word] = map_image[word][0];
    end
  endtask

  // Returns the cycles from start to done
  task automatic run_transform(input logic [11:0] mask, input int reset_cycle, output int cycles);
    int lead;
    lead = 1 + ($urandom % 3);
    table_reads_start = table_reads;
    word_reads_start  = word_reads;
    gate_enable       = 1'b1;
    step(lead);
    shift_mask = mask;
    start      = 1'b1;
    step(1);
    start      = 1'b0;
    shift_mask = ~mask;
    cycles     = 1;
    while (!done) begin
      if (reset_cycle != 0 && cycles == reset_cycle) begin
        reset = 1'b1;
        step(3);
        reset  = 1'b0;
        cycles = -1;
        break;
      end
      step(1);
      cycles++;
      if (cycles > 4 * BUDGET) begin
        $display("ERROR: no done after %0d cycles", cycles);
        errors++;
        break;
      end
    end
    if (cycles > 0) begin
      // done comes with the last write, and nothing follows it
      if (wr_en != 2'b11) begin
        $display("ERROR: done without the last write");
        errors++;
      end
      step(1);
      if (done || wr_en != 2'b00 || rd_en != 2'b00) begin
        $display("ERROR: engine still active in the cycle after done");
        errors++;
      end
    end
    gate_enable = 1'b0;
    step(2 + ($urandom % 3));
  endtask

  task automatic compare(input int number);
    int wrong;
    wrong = 0;
    for (int b = 0; b < 2; b++) begin
      for (int address = 0; address < 256; address++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (bank_memory[b][address][32*lane +: 32]
              !== expect_memory[b][address][32*lane +: 32]) begin
            if (wrong < 5) begin
              $display("  case %0d bank %0d address %0d lane %0d: got %h expected %h", number, b,
                       address, lane, bank_memory[b][address][32*lane +: 32],
                       expect_memory[b][address][32*lane +: 32]);
            end
            wrong++;
          end
        end
      end
    end
    if (wrong != 0) begin
      $display("ERROR: case %0d: %0d of 4096 samples differ", number, wrong);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int cycles;
    int reset_cycle;
    int worst;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "cases";
    end
    for (int n = 0; n < CASES_MAX; n++) begin
      params[n] = 32'hFFFF_FFFF;
    end
    $readmemh($sformatf("%s/params.hex", folder), params);
    $readmemh($sformatf("%s/table_reads.hex", folder), reads_expected);
    cases = 0;
    while (cases < CASES_MAX && params[cases] !== 32'hFFFF_FFFF && params[cases] !== 'x) begin
      cases++;
    end
    if (cases == 0) begin
      $fatal(1, "no cases in %s", folder);
    end

    errors        = 0;
    failed_cases  = 0;
    worst         = 0;
    gate_enable   = 1'b0;
    start         = 1'b0;
    shift_mask    = '0;
    twiddle_write = 1'b0;
    loaded_table  = -1;
    reset         = 1'b1;
    step(6);
    reset = 1'b0;
    step(2);

    for (int n = 0; n < cases; n++) begin
      int errors_before;
      int written_words;
      errors_before = errors;
      if (loaded_table != int'(params[n][15:12])) begin
        write_table(int'(params[n][15:12]));
      end
      load_case(n);
      reset_cycle = int'(params[n][31:16]);
      if (reset_cycle != 0) begin
        // Reset part way through, then run the same symbol from its start
        run_transform(params[n][11:0], reset_cycle, cycles);
        $display("case %0d: reset after %0d cycles", n, reset_cycle);
        load_case(n);
      end
      run_transform(params[n][11:0], 0, cycles);
      compare(n);
      written_words = 0;
      for (int word = 0; word < 512; word++) begin
        written_words += int'(written_map[word]);
      end
      if (word_reads - word_reads_start != written_words + 11 * 512) begin
        $display("ERROR: case %0d: %0d word reads, expected %0d", n,
                 word_reads - word_reads_start, written_words + 11 * 512);
        errors++;
      end
      if (table_reads - table_reads_start != int'(reads_expected[BUTTERFLIES-1])) begin
        $display("ERROR: case %0d: %0d table reads, expected %0d", n,
                 table_reads - table_reads_start, reads_expected[BUTTERFLIES-1]);
        errors++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      $display("case %0d: %0d cycles from start to done, %0d table reads", n, cycles,
               table_reads - table_reads_start);
      if (errors != errors_before) begin
        failed_cases++;
      end
    end

    $display("BUTTERFLIES %0d: %0d cases, worst %0d cycles, budget %0d", BUTTERFLIES, cases, worst,
             BUDGET);
    if (worst > BUDGET) begin
      $display("ERROR: transform over its cycle budget");
      errors++;
    end
    $display("%0d passed, %0d failed", cases - failed_cases, failed_cases);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
