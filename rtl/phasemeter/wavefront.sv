// Differential wavefront accumulation

module wavefront (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] q_phase,
  input  logic [3:0]   q_beat_valid,
  input  logic         readout_strobe,
  output logic [63:0]  horizontal,
  output logic [63:0]  vertical
);

  logic [31:0] phase_collect [4];
  logic        beat_collect;
  logic [4:0]  strobe_delay;
  logic        strobe_collect;
  logic signed [32:0] difference_h;
  logic signed [32:0] difference_v;
  logic        difference_valid;
  logic        difference_strobe;
  logic [63:0] accumulator_h;
  logic [63:0] accumulator_v;
  logic        collect_clk;
  logic        difference_clk;
  logic        accumulator_clk;
  logic        snapshot_clk;

  // Align the distributed strobe with the collection stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay   <= '0;
      strobe_collect <= 1'b0;
    end else begin
      strobe_delay   <= {strobe_delay[3:0], readout_strobe};
      strobe_collect <= strobe_delay[4];
    end
  end

  // Collect phases on beat words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_collect <= 1'b0;
    else
      beat_collect <= q_beat_valid[0];
  end

  clock_gate u_collect_gate (
    .clk       (clk),
    .enable    ((|q_beat_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        phase_collect[q] <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        if (q_beat_valid[q])
          phase_collect[q] <= q_phase[q*32 +: 32];
    end
  end

  // Form the horizontal and vertical differences. They load only with
  // beat_collect, because the accumulators read them only in the next cycle.
  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (beat_collect || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_h <= '0;
      difference_v <= '0;
    end else begin
      difference_h <= 33'(signed'(phase_collect[1] - phase_collect[0]))
                    + 33'(signed'(phase_collect[3] - phase_collect[2]));
      difference_v <= 33'(signed'(phase_collect[0] - phase_collect[2]))
                    + 33'(signed'(phase_collect[1] - phase_collect[3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid  <= 1'b0;
      difference_strobe <= 1'b0;
    end else begin
      difference_valid  <= beat_collect;
      difference_strobe <= beat_collect & strobe_collect;
    end
  end

  // Accumulate over the readout interval
  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (difference_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_h <= '0;
      accumulator_v <= '0;
    end else if (difference_strobe) begin
      accumulator_h <= 64'(difference_h);
      accumulator_v <= 64'(difference_v);
    end else begin
      accumulator_h <= accumulator_h + 64'(difference_h);
      accumulator_v <= accumulator_v + 64'(difference_v);
    end
  end

  // Snapshot at the strobe
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (difference_strobe),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal <= '0;
      vertical   <= '0;
    end else begin
      horizontal <= accumulator_h;
      vertical   <= accumulator_v;
    end
  end

endmodule
