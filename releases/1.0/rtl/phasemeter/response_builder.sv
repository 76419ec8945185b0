// Response packet body

module response_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [1:0]  kind,
  input  logic [15:0] address,
  input  logic [31:0] data,
  output logic        pending,

  output logic [55:0] body,
  output logic [2:0]  length,
  input  logic        release_response
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  logic body_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      length  <= 3'd0;
    end else if (load) begin
      pending <= 1'b1;
      case (kind)
        KIND_WRITE: length <= 3'd3;
        KIND_READ:  length <= 3'd7;
        default:    length <= 3'd4;
      endcase
    end else if (release_response) begin
      pending <= 1'b0;
    end
  end

  // Hold the body bytes, most significant first, on a gated clock
  clock_gate u_body_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (body_clk)
  );

  always_ff @(posedge body_clk or negedge rst_n) begin
    if (!rst_n) begin
      body <= '0;
    end else begin
      case (kind)
        KIND_WRITE: body <= {8'h81, address, 32'd0};
        KIND_READ:  body <= {8'h82, address, data};
        default:    body <= {8'h8F, address, data[7:0], 24'd0};
      endcase
    end
  end

endmodule
