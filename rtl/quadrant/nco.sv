// Numerically controlled oscillator

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [53:0] frequency,
  input  logic        advance,
  output logic [53:0] phase_accumulator,
  output logic [31:0] phase_word
);

  logic        parity;
  logic [53:0] phase_even;
  logic [53:0] phase_odd;
  logic [53:0] phase_other;
  logic [53:0] phase_next;
  logic        even_clk;
  logic        odd_clk;

  // Toggle the bank select in every cycle, whatever the slot does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Read the banks, the one of this parity was written two cycles ago
  assign phase_other       = parity ? phase_odd : phase_even;
  assign phase_accumulator = parity ? phase_even : phase_odd;

  // Accumulate, a stopped context loads zero
  assign phase_next = advance ? phase_other + frequency : 54'd0;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (!parity || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (parity || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_even <= 54'd0;
    end else begin
      phase_even <= phase_next;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_odd <= 54'd0;
    end else begin
      phase_odd <= phase_next;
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
