// Loop low-pass filter

module lowpass_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [29:0] product,
  input  logic [3:0]         lpf_shift,
  output logic signed [31:0] filtered
);

  logic               parity;
  logic signed [31:0] filtered_even;
  logic signed [31:0] filtered_odd;
  logic signed [31:0] filtered_other;
  logic signed [31:0] difference;
  logic signed [31:0] increment;
  logic               even_clk;
  logic               odd_clk;

  // Toggle the bank select in every cycle, whatever the slot does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Read the banks, the one of this parity was written two cycles ago
  assign filtered_other = parity ? filtered_odd : filtered_even;
  assign filtered       = parity ? filtered_even : filtered_odd;

  assign difference = {{2{product[29]}}, product} - filtered_other;
  assign increment  = difference >>> lpf_shift;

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
      filtered_even <= 32'sd0;
    end else begin
      filtered_even <= filtered_other + increment;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_odd <= 32'sd0;
    end else begin
      filtered_odd <= filtered_other + increment;
    end
  end

endmodule
