// ============================================================================
// complex_multiply.sv    Two-stage complex multiplier, full precision
// ============================================================================

module complex_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              enable,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_im
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [P_WIDTH-1:0] product_rr;
  logic signed [P_WIDTH-1:0] product_ii;
  logic signed [P_WIDTH-1:0] product_ri;
  logic signed [P_WIDTH-1:0] product_ir;
  logic                      enable_second;

  // Partial products
  always_ff @(posedge clk) begin
    if (enable) begin
      product_rr <= a_re * b_re;
      product_ii <= a_im * b_im;
      product_ri <= a_re * b_im;
      product_ir <= a_im * b_re;
    end
  end

  always_ff @(posedge clk) begin
    enable_second <= enable;
  end

  // Sums
  always_ff @(posedge clk) begin
    if (enable_second) begin
      p_re <= (P_WIDTH+1)'(product_rr) - (P_WIDTH+1)'(product_ii);
      p_im <= (P_WIDTH+1)'(product_ri) + (P_WIDTH+1)'(product_ir);
    end
  end

endmodule
