// Quadrature mixer

module mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] sample,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] cosine,
  output logic signed [29:0] quadrature,
  output logic signed [29:0] in_phase
);

  logic signed [21:0] quadrature_low;
  logic signed [21:0] quadrature_high;
  logic signed [21:0] in_phase_low;
  logic signed [21:0] in_phase_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;

  assign sine_low    = {1'b0, sine[7:0]};
  assign sine_high   = sine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign cosine_high = cosine[15:8];

  // Split each product on the byte boundary of the reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature_low  <= 22'sd0;
      quadrature_high <= 22'sd0;
      in_phase_low    <= 22'sd0;
      in_phase_high   <= 22'sd0;
    end else begin
      quadrature_low  <= sample * sine_low;
      quadrature_high <= sample * sine_high;
      in_phase_low    <= sample * cosine_low;
      in_phase_high   <= sample * cosine_high;
    end
  end

  // Join the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature <= 30'sd0;
      in_phase   <= 30'sd0;
    end else begin
      quadrature <= {quadrature_high, 8'd0} + {{8{quadrature_low[21]}}, quadrature_low};
      in_phase   <= {in_phase_high, 8'd0} + {{8{in_phase_low[21]}}, in_phase_low};
    end
  end

endmodule
