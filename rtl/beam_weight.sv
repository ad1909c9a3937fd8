// ============================================================================
// beam_weight.sv    Weight banks and two-lane RE weighting
// ============================================================================

module beam_weight
  import hanley_ref_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Bank access from the decode stage
  input  logic         bank_read,
  input  logic         bank_write,
  input  logic         bank_select,
  input  logic [7:0]   bank_address,
  input  logic [1:0]   beat_layer,
  input  logic [63:0]  beat_data,
  input  logic [63:0]  record_low,

  // Weighted REs towards the fill
  output logic         weighted_valid,
  output logic [63:0]  weighted_data,
  output logic         weight_busy
);

  // --------------------------------------------------------------------------
  // Weight banks
  // --------------------------------------------------------------------------

  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  sram_256x128 WB0 (
    .clk        (clk),
    .enable     ((bank_read | bank_write) & ~bank_select),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({beat_data, record_low}),
    .read_data  (bank0_data)
  );

  sram_256x128 WB1 (
    .clk        (clk),
    .enable     ((bank_read | bank_write) & bank_select),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({beat_data, record_low}),
    .read_data  (bank1_data)
  );

  // --------------------------------------------------------------------------
  // Bank read stage
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic        read_select;
  logic [1:0]  read_layer;
  logic [63:0] read_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      read_select <= bank_select;
      read_layer  <= beat_layer;
      read_sample <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic [127:0] bank_word;
  logic         operand_valid;
  logic [31:0]  weight;
  logic [31:0]  sample_low;
  logic [31:0]  sample_high;

  assign bank_word = read_select ? bank1_data : bank0_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      weight      <= bank_word[32*read_layer +: 32];
      sample_low  <= read_sample[31:0];
      sample_high <= read_sample[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Complex multiply, one per RE
  // --------------------------------------------------------------------------

  logic               product_stage;
  logic               product_valid;
  logic signed [32:0] low_re;
  logic signed [32:0] low_im;
  logic signed [32:0] high_re;
  logic signed [32:0] high_im;

  complex_multiply u_multiply_low (
    .clk    (clk),
    .enable (operand_valid),
    .a_re   (sample_low[15:0]),
    .a_im   (sample_low[31:16]),
    .b_re   (weight[15:0]),
    .b_im   (weight[31:16]),
    .p_re   (low_re),
    .p_im   (low_im)
  );

  complex_multiply u_multiply_high (
    .clk    (clk),
    .enable (operand_valid),
    .a_re   (sample_high[15:0]),
    .a_im   (sample_high[31:16]),
    .b_re   (weight[15:0]),
    .b_im   (weight[31:16]),
    .p_re   (high_re),
    .p_im   (high_im)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_stage <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_stage <= operand_valid;
      product_valid <= product_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Round half to even and saturate, over two stages
  // --------------------------------------------------------------------------

  logic        round_valid;
  logic [17:0] round_value [4];
  logic [3:0]  round_up;

  function automatic logic half_even_up(input logic [15:0] value);
    return value[14] & ((|value[13:0]) | value[15]);
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && (value[16:15] != 2'b00)) begin
      return 16'h7FFF;
    end else if (value[17] && (value[16:15] != 2'b11)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      round_value[0] <= low_re[32:15];
      round_value[1] <= low_im[32:15];
      round_value[2] <= high_re[32:15];
      round_value[3] <= high_im[32:15];
      round_up       <= {half_even_up(high_im[15:0]), half_even_up(high_re[15:0]),
                         half_even_up(low_im[15:0]), half_even_up(low_re[15:0])};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weighted_valid <= 1'b0;
    end else begin
      weighted_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      for (int part = 0; part < 4; part++) begin
        weighted_data[16*part +: 16] <= saturate(round_value[part] + {17'd0, round_up[part]});
      end
    end
  end

  assign weight_busy = read_valid | operand_valid | product_stage | product_valid | round_valid
                       | weighted_valid;

endmodule
