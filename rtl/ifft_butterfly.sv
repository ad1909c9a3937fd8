// ============================================================================
// ifft_butterfly.sv    Radix-2 DIF butterfly with scaling
// ============================================================================

module ifft_butterfly
  import hanley_ref_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Issue
  input  logic        issue_valid,
  input  logic        issue_zero,
  input  logic        issue_one,
  input  logic        issue_j,
  input  logic        issue_rotate,
  input  logic        issue_shift,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_b,
  input  logic [31:0] issue_twiddle,

  // Result, four cycles after issue
  output logic [31:0] result_upper,
  output logic [31:0] result_lower
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [2:0] valid;
  logic [3:0] zero;
  logic [3:0] exact;
  logic [3:0] shift;
  logic       j_first;
  logic       rotate_first;
  logic [2:0] compute;
  logic [1:0] multiply;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      zero[0]      <= issue_zero;
      exact[0]     <= issue_one || issue_j;
      shift[0]     <= issue_shift;
      j_first      <= issue_j;
      rotate_first <= issue_rotate;
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_control
    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        zero[s]  <= zero[s-1];
        exact[s] <= exact[s-1];
        shift[s] <= shift[s-1];
      end
    end
  end

  assign compute  = valid & ~zero[2:0];
  assign multiply = compute[1:0] & ~exact[1:0];

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  always_ff @(posedge clk) begin
    if (issue_valid && !issue_zero) begin
      a_i <= issue_a[15:0];
      a_q <= issue_a[31:16];
      b_i <= issue_b[15:0];
      b_q <= issue_b[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && !issue_zero && !issue_one && !issue_j) begin
      twiddle_cos <= issue_twiddle[15:0];
      twiddle_sin <= issue_twiddle[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] diff_i_next;
  logic signed [16:0] diff_q_next;
  logic signed [15:0] sin_negated;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [17:0] bypass_i [1:3];
  logic signed [17:0] bypass_q [1:3];

  assign diff_i_next = 17'(a_i) - 17'(b_i);
  assign diff_q_next = 17'(a_q) - 17'(b_q);
  assign sin_negated = (twiddle_sin == -16'sd32768) ? 16'sd32767 : -twiddle_sin;

  always_ff @(posedge clk) begin
    if (compute[0]) begin
      sum_i <= 17'(a_i) + 17'(b_i);
      sum_q <= 17'(a_q) + 17'(b_q);
    end
  end

  always_ff @(posedge clk) begin
    if (multiply[0]) begin
      diff_i    <= diff_i_next;
      diff_q    <= diff_q_next;
      weight_re <= rotate_first ? sin_negated : twiddle_cos;
      weight_im <= rotate_first ? twiddle_cos : twiddle_sin;
    end
  end

  // Exact twiddles 1 and j
  always_ff @(posedge clk) begin
    if (compute[0] && exact[0]) begin
      bypass_i[1] <= j_first ? -18'(diff_q_next) : 18'(diff_i_next);
      bypass_q[1] <= j_first ? 18'(diff_i_next) : 18'(diff_q_next);
    end
  end

  for (genvar s = 2; s < 4; s++) begin : g_bypass
    always_ff @(posedge clk) begin
      if (compute[s-1] && exact[s-1]) begin
        bypass_i[s] <= bypass_i[s-1];
        bypass_q[s] <= bypass_q[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Upper output
  // --------------------------------------------------------------------------

  logic [31:0] upper [2:3];

  always_ff @(posedge clk) begin
    if (compute[1]) begin
      upper[2] <= {round_saturate(40'(sum_q), {4'd0, shift[1]}),
                   round_saturate(40'(sum_i), {4'd0, shift[1]})};
    end
  end

  always_ff @(posedge clk) begin
    if (compute[2]) begin
      upper[3] <= upper[2];
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle product
  // --------------------------------------------------------------------------

  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  complex_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_multiply (
    .clk    (clk),
    .enable (multiply[1]),
    .a_re   (diff_i),
    .a_im   (diff_q),
    .b_re   (weight_re),
    .b_im   (weight_im),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // --------------------------------------------------------------------------
  // Lower output
  // --------------------------------------------------------------------------

  logic signed [39:0] lower_value_i;
  logic signed [39:0] lower_value_q;
  logic        [4:0]  lower_shift;
  logic        [31:0] lower;

  assign lower_value_i = exact[3] ? 40'(bypass_i[3]) : 40'(product_re);
  assign lower_value_q = exact[3] ? 40'(bypass_q[3]) : 40'(product_im);
  assign lower_shift   = exact[3] ? {4'd0, shift[3]} : 5'd15 + {4'd0, shift[3]};
  assign lower         = {round_saturate(lower_value_q, lower_shift),
                          round_saturate(lower_value_i, lower_shift)};

  assign result_upper = zero[3] ? 32'd0 : upper[3];
  assign result_lower = zero[3] ? 32'd0 : lower;

endmodule
