// Proportional-integral loop filter

module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] error,
  input  logic [5:0]         kp_shift,
  input  logic [5:0]         ki_shift,
  input  logic               integrate,
  input  logic [53:0]        centre,
  output logic [53:0]        frequency
);

  logic        parity;
  logic [53:0] error_wide;
  logic [53:0] integral_even;
  logic [53:0] integral_odd;
  logic [53:0] integral;
  logic [53:0] integral_other;
  logic [53:0] integral_next;
  logic [53:0] proportional;
  logic        even_clk;
  logic        odd_clk;

  assign error_wide = {{38{error[15]}}, error};

  // Toggle the bank select in every cycle, whatever the slot does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Read the banks, the one of this parity was written two cycles ago
  assign integral_other = parity ? integral_odd : integral_even;
  assign integral       = parity ? integral_even : integral_odd;

  // Stage 8, a stopped context loads zero
  assign integral_next = integrate ? integral_other + (error_wide << ki_shift) : 54'd0;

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
      integral_even <= 54'd0;
    end else begin
      integral_even <= integral_next;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_odd <= 54'd0;
    end else begin
      integral_odd <= integral_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= 54'd0;
    end else begin
      proportional <= error_wide << kp_shift;
    end
  end

  // Stage 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 54'd0;
    end else begin
      frequency <= centre + integral + proportional;
    end
  end

endmodule
