// ============================================================================
// bench_pkg.sv    Testbench command codes and stimulus words
// ============================================================================

package bench_pkg;

  // --------------------------------------------------------------------------
  // Command records
  // --------------------------------------------------------------------------

  parameter int RECORD_WORDS   = 8;
  parameter int COMMAND_WORDS  = 1 << 17;
  parameter int EXPECT_WORDS   = 1 << 18;

  parameter logic [7:0] OP_DELIVER    = 8'h01;
  parameter logic [7:0] OP_WEIGHTS    = 8'h02;
  parameter logic [7:0] OP_BEAT       = 8'h03;
  parameter logic [7:0] OP_TRIGGER    = 8'h10;
  parameter logic [7:0] OP_WRITE      = 8'h20;
  parameter logic [7:0] OP_READ       = 8'h21;
  parameter logic [7:0] OP_TABLE      = 8'h22;
  parameter logic [7:0] OP_POLL       = 8'h23;
  parameter logic [7:0] OP_CORE_RESET = 8'h30;
  parameter logic [7:0] OP_CTRL_RESET = 8'h31;
  parameter logic [7:0] OP_MARK       = 8'h40;
  parameter logic [7:0] OP_END        = 8'h7F;

  parameter int READ_EXACT    = 0;
  parameter int READ_STORE    = 1;
  parameter int READ_RELATIVE = 2;
  parameter int READ_RANGE    = 3;

  parameter int ACCEPT_NO     = 0;
  parameter int ACCEPT_YES    = 1;
  parameter int ACCEPT_EITHER = 2;

  // Delivery flags and modes
  parameter int FLAG_NO_TLAST   = 1;
  parameter int FLAG_INTERLEAVE = 2;
  parameter int FLAG_TIMED      = 4;
  parameter int FLAG_DESCENDING = 8;
  parameter int MODE_GAPS       = 1;

  // Bench timing
  parameter int RESET_RELEASE   = 16;
  parameter int TABLE_COST      = 12;
  parameter int LATENCY         = 9;
  parameter int MESSAGE_LIMIT   = 20;

  // --------------------------------------------------------------------------
  // Stimulus words, as in the model's stimulus module
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hashed_word(input logic [31:0] seed, input logic [31:0] index);
    return mix32(seed + index * 32'h9E3779B9);
  endfunction

  function automatic logic [31:0] scaled(input logic [31:0] word, input logic [3:0] scale);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    i_part = $signed(word[15:0]) >>> scale;
    q_part = $signed(word[31:16]) >>> scale;
    return {q_part, i_part};
  endfunction

  // Cycles from sample 0 to sample j of a capture
  function automatic longint cadence_offset(input longint sample);
    return (sample * 53125 + 6143) / 6144;
  endfunction

  // Case folder, tests/cases unless +cases=FOLDER names another
  function automatic string case_folder();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    return folder;
  endfunction

  // Command file of the run selected by +test=NAME
  function automatic string case_file(input string suffix);
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "full_load";
    end
    return {case_folder(), "/", name, suffix};
  endfunction

endpackage
