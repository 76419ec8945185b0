// Readout strobe and telemetry boundary

module readout_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       capture_valid,
  input  logic       aligned,
  input  logic [4:0] ratio_request,
  output logic       strobe,
  output logic [4:0] ratio_code,
  output logic       boundary,
  output logic       ratio_change,
  output logic       interval_end,
  output logic       refill,
  output logic [4:0] interval_ratio
);

  logic [17:0] cycle_count;
  logic [17:0] interval_length;
  logic [2:0]  strobe_index;
  logic [4:0]  ratio;
  logic [5:0]  refill_count;
  logic        strobe_clk;

  // Readout interval of 2R cycles
  assign interval_length = 18'd1 << (ratio + 5'd1);

  // Strobe on the slot-0 samples 2R, 4R, ... after alignment
  assign strobe       = capture_valid & aligned & (cycle_count == interval_length);
  assign boundary     = strobe & (strobe_index == 3'd7);
  assign ratio_change = boundary & (ratio_request != ratio);
  assign ratio_code   = boundary ? ratio_request : ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= '0;
    else if (capture_valid)
      cycle_count <= (strobe || !aligned) ? 18'd1 : cycle_count + 18'd1;
  end

  // Strobe count, ratio and refill count change only at a strobe. The gate
  // also opens in reset, for the ratio's reset value of 7.
  clock_gate u_strobe_gate (
    .clk       (clk),
    .enable    (strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_index <= '0;
      ratio        <= 5'd7;
    end else begin
      if (strobe)
        strobe_index <= strobe_index + 3'd1;
      if (boundary)
        ratio <= ratio_request;
    end
  end

  // Count readouts since the last change, saturating at 35
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_count <= '0;
    end else if (ratio_change) begin
      refill_count <= 6'd1;
    end else if (strobe && refill_count != 6'd35) begin
      refill_count <= refill_count + 6'd1;
    end
  end

  // Interval flags, valid from the cycle after the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      interval_end <= 1'b0;
    else
      interval_end <= boundary;
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n)
      interval_ratio <= 5'd7;
    else if (boundary)
      interval_ratio <= ratio_request;
  end

  assign refill = refill_count != 6'd35;

endmodule
