// Lock-error sum

module lock_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic [15:0]        term [4];
  logic               pair_load;
  logic signed [16:0] pair_west;
  logic signed [16:0] pair_east;
  logic               pair_valid;
  logic signed [17:0] total;
  logic               collect_clk;
  logic               pair_clk;

  // Stage 8: collection, loaded only for a summed quadrant
  assign summed = q_beat_valid & q_beat_run & sum_mask;

  clock_gate u_collect_gate (
    .clk       (clk),
    .enable    ((|summed) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        error_collect[q] <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        if (summed[q])
          error_collect[q] <= q_error[q*16 +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      summed_collect <= '0;
    else
      summed_collect <= summed;
  end

  // Stage 9: pairwise sums, so that no stage adds four words across the die.
  // A collected word holds between samples, and a quadrant that was not
  // summed adds zero through its mask. With nothing collected the masks stay
  // open and the adders' inputs hold.
  assign pair_load = |summed_collect;

  for (genvar q = 0; q < 4; q++) begin : g_term
    assign term[q] = (summed_collect[q] || !pair_load) ? error_collect[q] : 16'd0;
  end

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_west <= '0;
      pair_east <= '0;
    end else begin
      pair_west <= 17'(signed'(term[0])) + 17'(signed'(term[1]));
      pair_east <= 17'(signed'(term[2])) + 17'(signed'(term[3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_load;
  end

  // Stage 10: final sum, saturated into the output register at the east edge.
  // The pairs hold while pair_valid is low, and the word is 0 then, as the
  // sum of cleared words was.
  assign total = 18'(pair_west) + 18'(pair_east);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_error <= '0;
      lock_valid <= 1'b0;
    end else begin
      lock_valid <= pair_valid;
      if (!pair_valid)
        lock_error <= '0;
      else if (total > 18'sd32767)
        lock_error <= 16'h7FFF;
      else if (total < -18'sd32768)
        lock_error <= 16'h8000;
      else
        lock_error <= total[15:0];
    end
  end

endmodule
