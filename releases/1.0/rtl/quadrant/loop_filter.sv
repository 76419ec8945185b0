// Proportional-integral loop filter

module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] error,
  input  logic [5:0]         kp_shift,
  input  logic [5:0]         ki_shift,
  input  logic               integrate,
  input  logic [53:0]        centre,
  output logic [53:0]        frequency
);

  logic [53:0] error_wide;
  logic [53:0] integral;
  logic [53:0] integral_other;
  logic [53:0] proportional;

  assign error_wide = {{38{error[15]}}, error};

  // Stage 8, a stopped context loads zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional   <= 54'd0;
      integral       <= 54'd0;
      integral_other <= 54'd0;
    end else begin
      proportional   <= error_wide << kp_shift;
      integral       <= integrate ? integral_other + (error_wide << ki_shift) : 54'd0;
      integral_other <= integral;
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
