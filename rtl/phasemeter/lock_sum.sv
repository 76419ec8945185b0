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

  logic [15:0] error_collect [4];
  logic [3:0]  run_collect;
  logic [3:0]  beat_collect;
  logic [3:0]  summed;
  logic signed [17:0] total;
  logic [15:0] sum_word;
  logic        sum_valid;

  // Stage 8: collection, loaded on beat words only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        error_collect[q] <= '0;
      run_collect  <= '0;
      beat_collect <= '0;
    end else begin
      beat_collect <= q_beat_valid;
      for (int q = 0; q < 4; q++) begin
        if (q_beat_valid[q]) begin
          error_collect[q] <= q_error[q*16 +: 16];
          run_collect[q]   <= q_beat_run[q];
        end
      end
    end
  end

  // Stage 9: four-way sum, saturated
  assign summed = beat_collect & run_collect & sum_mask;

  always_comb begin
    total = '0;
    for (int q = 0; q < 4; q++)
      if (summed[q])
        total = total + 18'(signed'(error_collect[q]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word  <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |summed;
      if (total > 18'sd32767)
        sum_word <= 16'h7FFF;
      else if (total < -18'sd32768)
        sum_word <= 16'h8000;
      else
        sum_word <= total[15:0];
    end
  end

  // Stage 10: output register at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_error <= '0;
      lock_valid <= 1'b0;
    end else begin
      lock_error <= sum_word;
      lock_valid <= sum_valid;
    end
  end

endmodule
