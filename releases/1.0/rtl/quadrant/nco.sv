// Numerically controlled oscillator

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [53:0] frequency,
  input  logic        advance,
  output logic [53:0] phase_accumulator,
  output logic [31:0] phase_word
);

  logic [53:0] phase_other;

  // Accumulate, a stopped context loads zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_accumulator <= 54'd0;
      phase_other       <= 54'd0;
    end else begin
      phase_accumulator <= advance ? phase_other + frequency : 54'd0;
      phase_other       <= phase_accumulator;
    end
  end

  // Register the phase port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_word <= 32'd0;
    end else begin
      phase_word <= phase_accumulator[53:22];
    end
  end

endmodule
