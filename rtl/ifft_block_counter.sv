// ============================================================================
// ifft_block_counter.sv    Block and phase counter of one IFFT stage
// ============================================================================

module ifft_block_counter #(
  parameter int BLOCKS = 128,
  parameter int PERIOD = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          clear,
  input  logic                          start,
  output logic                          active,
  output logic [$clog2(BLOCKS)-1:0]     block,
  output logic [$clog2(PERIOD)-1:0]     phase
);

  localparam int BLOCK_WIDTH = $clog2(BLOCKS);
  localparam int PHASE_WIDTH = $clog2(PERIOD);

  localparam logic [BLOCK_WIDTH-1:0] LAST_BLOCK = BLOCK_WIDTH'(BLOCKS - 1);
  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(PERIOD - 1);

  logic last;

  assign last = (block == LAST_BLOCK) && (phase == LAST_PHASE);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      active <= 1'b0;
      block  <= '0;
      phase  <= '0;
    end else if (start) begin
      active <= 1'b1;
      block  <= '0;
      phase  <= '0;
    end else if (active) begin
      if (last) begin
        active <= 1'b0;
      end
      if (phase == LAST_PHASE) begin
        phase <= '0;
        block <= block + 1'b1;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
