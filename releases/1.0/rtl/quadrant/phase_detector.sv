// Phase error detector

module phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] quadrature,
  input  logic signed [31:0] in_phase,
  input  logic [3:0]         err_shift,
  output logic signed [15:0] error,
  output logic               saturated,
  output logic signed [15:0] level
);

  logic signed [32:0] negated;
  logic signed [32:0] scaled;
  logic               overflow;
  logic signed [31:0] level_scaled;
  logic               level_overflow;

  assign negated  = -{quadrature[31], quadrature};
  assign scaled   = negated >>> err_shift;
  assign overflow = (scaled[32:15] != {18{1'b0}}) && (scaled[32:15] != {18{1'b1}});

  // Saturate to 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error     <= 16'sd0;
      saturated <= 1'b0;
    end else begin
      saturated <= overflow;
      if (!overflow) begin
        error <= scaled[15:0];
      end else if (scaled[32]) begin
        error <= 16'sh8000;
      end else begin
        error <= 16'sh7fff;
      end
    end
  end

  // Scale the in-phase level the same way, its saturation is not flagged
  assign level_scaled   = in_phase >>> err_shift;
  assign level_overflow = (level_scaled[31:15] != {17{1'b0}}) && (level_scaled[31:15] != {17{1'b1}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 16'sd0;
    end else if (!level_overflow) begin
      level <= level_scaled[15:0];
    end else if (level_scaled[31]) begin
      level <= 16'sh8000;
    end else begin
      level <= 16'sh7fff;
    end
  end

endmodule
