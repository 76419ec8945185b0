// FIR multiply-accumulate unit

module fir_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] history_word,
  input  logic [31:0] coefficient,
  input  logic        load,
  input  logic        multiply,
  input  logic [1:0]  multiply_step,
  input  logic        accumulate,
  input  logic [1:0]  accumulate_step,
  input  logic        accumulate_first,
  input  logic        accumulate_masked,
  output logic [63:0] result
);

  logic [63:0] operand;
  logic signed [48:0] product;
  logic [94:0] accumulator;
  logic signed [16:0] chunk;
  logic [94:0] addend;
  logic        operand_clk;
  logic        accumulator_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (load | multiply),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // Low 16 bits of the operand, signed on the last step
  assign chunk = {multiply_step == 2'd3 && operand[15], operand[15:0]};

  // Shift the operand down 16 bits a step, 16x32 product
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      product <= '0;
    end else begin
      operand <= load ? history_word : {16'd0, operand[63:16]};
      product <= chunk * signed'(coefficient);
    end
  end

  // Accumulate modulo 2^95, taps beyond the fill add nothing
  assign addend = accumulate_masked ? 95'd0
                : 95'(product) << (accumulate_step * 16);

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else
      accumulator <= (accumulate_first ? 95'd0 : accumulator) + addend;
  end

  assign result = accumulator[94:31];

endmodule
