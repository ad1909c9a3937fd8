// ============================================================================
// hanley_ref_pkg.sv    Block-wide parameters and helpers
// ============================================================================

package hanley_ref_pkg;

  // Sizing
  parameter int BUTTERFLIES = 2;

  // Symbol geometry
  parameter int SAMPLES     = 4096;
  parameter int WORDS       = 512;
  parameter int LANES       = 8;
  parameter int SLOTS       = 3;
  parameter int SYMBOLS     = 28;

  // Register defaults
  parameter logic [8:0]  NRB_DEFAULT        = 9'd273;
  parameter logic [11:0] SHIFT_MASK_DEFAULT = 12'hFFF;
  parameter logic [19:0] CAPTURE_DEFAULT    = 20'd4384;
  parameter logic [31:0] PHASE_DEFAULT      = 32'h0000_7FFF;
  parameter logic [31:0] BLOCK_ID           = 32'h4852_0100;

  // Cadence of 122.88 Msps from 1.0625 GHz
  parameter int CADENCE_STEP    = 6144;
  parameter int CADENCE_MODULUS = 53125;

  // Cyclic prefix lengths
  parameter int PREFIX_NORMAL = 288;
  parameter int PREFIX_LONG   = 352;

  // Bank of a ring word: parity of its index
  function automatic logic word_bank(input logic [8:0] word);
    return ^word;
  endfunction

  // Round half to even by 2^shift, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [39:0] value,
                                                 input logic [4:0]         shift);
    logic signed [39:0] truncated;
    logic        [39:0] remainder;
    logic        [39:0] half;
    logic               round_up;
    logic signed [39:0] rounded;
    truncated = value >>> shift;
    remainder = value & ((40'd1 << shift) - 40'd1);
    half      = (40'd1 << shift) >> 1;
    round_up  = (shift != 5'd0) && ((remainder > half) || ((remainder == half) && truncated[0]));
    rounded   = truncated + {39'd0, round_up};
    if (rounded > 40'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

endpackage
