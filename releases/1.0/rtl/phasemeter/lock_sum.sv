// Lock-error sum

module lock_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] q_error,
  input  logic [3:0]  q_beat_valid,
  input  logic [3:0]  q_beat_run,
  input  logic [3:0]  sum_mask,
  output logic [15:0] lock_error,
  output logic        lock_valid
);

  logic [3:0]         summed;
  logic [15:0]        error_collect [4];
  logic [3:0]         summed_collect;
  logic signed [16:0] pair_west;
  logic signed [16:0] pair_east;
  logic               pair_valid;
  logic signed [17:0] total;

  // Stage 8: collection, a quadrant that is not summed adds zero
  assign summed = q_beat_valid & q_beat_run & sum_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        error_collect[q] <= '0;
      summed_collect <= '0;
    end else begin
      summed_collect <= summed;
      for (int q = 0; q < 4; q++)
        error_collect[q] <= summed[q] ? q_error[q*16 +: 16] : 16'd0;
    end
  end

  // Stage 9: pairwise sums, so that no stage adds four words across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_west  <= '0;
      pair_east  <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_west  <= 17'(signed'(error_collect[0])) + 17'(signed'(error_collect[1]));
      pair_east  <= 17'(signed'(error_collect[2])) + 17'(signed'(error_collect[3]));
      pair_valid <= |summed_collect;
    end
  end

  // Stage 10: final sum, saturated into the output register at the east edge
  assign total = 18'(pair_west) + 18'(pair_east);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_error <= '0;
      lock_valid <= 1'b0;
    end else begin
      lock_valid <= pair_valid;
      if (total > 18'sd32767)
        lock_error <= 16'h7FFF;
      else if (total < -18'sd32768)
        lock_error <= 16'h8000;
      else
        lock_error <= total[15:0];
    end
  end

endmodule
