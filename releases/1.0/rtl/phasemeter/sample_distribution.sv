// Sample distribution register

module sample_distribution (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] capture_sample,
  input  logic        capture_slot,
  input  logic        capture_valid,
  input  logic        readout_strobe,
  input  logic [4:0]  ratio_code,
  output logic [13:0] sample,
  output logic        slot,
  output logic        sample_valid,
  output logic        strobe,
  output logic [4:0]  ratio
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      slot         <= 1'b0;
      sample_valid <= 1'b0;
      strobe       <= 1'b0;
      ratio        <= 5'd7;
    end else begin
      sample       <= capture_sample;
      slot         <= capture_slot;
      sample_valid <= capture_valid;
      strobe       <= readout_strobe;
      ratio        <= ratio_code;
    end
  end

endmodule
