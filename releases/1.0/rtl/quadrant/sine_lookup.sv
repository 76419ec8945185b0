// Sine table lookup

module sine_lookup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         quadrant,
  input  logic [31:0]        table_data,
  output logic [31:0]        table_word,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  logic [1:0]         quadrant_latched;
  logic [1:0]         quadrant_word;
  logic signed [15:0] table_sine;
  logic signed [15:0] table_cosine;
  logic signed [15:0] folded_sine;
  logic signed [15:0] folded_cosine;
  logic signed [15:0] negated_sine;
  logic signed [15:0] negated_cosine;

  // Follow the address through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_latched <= 2'd0;
      quadrant_word    <= 2'd0;
    end else begin
      quadrant_latched <= quadrant;
      quadrant_word    <= quadrant_latched;
    end
  end

  // Capture read data with no logic in front, because the macro's access time leaves little of the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= 32'd0;
    end else begin
      table_word <= table_data;
    end
  end

  assign table_sine   = table_word[31:16];
  assign table_cosine = table_word[15:0];

  // Fold the quarter wave, negation saturates
  assign negated_sine   = (table_sine == 16'sh8000) ? 16'sh7fff : -table_sine;
  assign negated_cosine = (table_cosine == 16'sh8000) ? 16'sh7fff : -table_cosine;

  always_comb begin
    case (quadrant_word)
      2'd0: begin
        folded_sine   = table_sine;
        folded_cosine = table_cosine;
      end
      2'd1: begin
        folded_sine   = table_cosine;
        folded_cosine = negated_sine;
      end
      2'd2: begin
        folded_sine   = negated_sine;
        folded_cosine = negated_cosine;
      end
      default: begin
        folded_sine   = negated_cosine;
        folded_cosine = table_sine;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= 16'sd0;
      cosine <= 16'sd0;
    end else begin
      sine   <= folded_sine;
      cosine <= folded_cosine;
    end
  end

endmodule
