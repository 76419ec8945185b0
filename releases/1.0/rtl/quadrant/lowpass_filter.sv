// Loop low-pass filter

module lowpass_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [29:0] product,
  input  logic [3:0]         lpf_shift,
  output logic signed [31:0] filtered
);

  logic signed [31:0] filtered_other;
  logic signed [31:0] difference;
  logic signed [31:0] increment;

  assign difference = {{2{product[29]}}, product} - filtered_other;
  assign increment  = difference >>> lpf_shift;

  // The pair alternates between the contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered       <= 32'sd0;
      filtered_other <= 32'sd0;
    end else begin
      filtered       <= filtered_other + increment;
      filtered_other <= filtered;
    end
  end

endmodule
