// Pilot-tone correction

module pilot_correction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] beat,
  input  logic [255:0] pilot,
  input  logic [63:0]  pilot_ref,
  input  logic [31:0]  pilot_scale,
  output logic [255:0] corrected,
  output logic [63:0]  corrected_sum,
  output logic         done,
  output logic         busy_out
);

  logic        busy;
  logic [3:0]  step_count;
  logic        deviation_valid;
  logic [3:0]  deviation_step;
  logic [63:0] deviation;
  logic        product_valid;
  logic [3:0]  product_step;
  logic signed [48:0] product;
  logic        accumulator_valid;
  logic [3:0]  accumulator_step;
  logic [94:0] accumulator;
  logic        sum_valid;
  logic [1:0]  sum_quadrant;
  logic        datapath_clk;
  logic [3:0]  corrected_clk;
  logic        sum_clk;

  logic signed [16:0] chunk;
  logic [94:0] addend;
  logic [63:0] beat_word;
  logic [63:0] scaled;

  // Step through four quadrants of four 16x32 products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step_count <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      step_count <= '0;
    end else if (busy) begin
      step_count <= step_count + 4'd1;
      if (step_count == 4'd15)
        busy <= 1'b0;
    end
  end

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_valid   <= 1'b0;
      deviation_step    <= '0;
      product_valid     <= 1'b0;
      product_step      <= '0;
      accumulator_valid <= 1'b0;
      accumulator_step  <= '0;
      sum_valid         <= 1'b0;
      sum_quadrant      <= '0;
      done              <= 1'b0;
    end else begin
      deviation_valid   <= busy;
      deviation_step    <= step_count;
      product_valid     <= deviation_valid;
      product_step      <= deviation_step;
      accumulator_valid <= product_valid;
      accumulator_step  <= product_step;
      sum_valid         <= accumulator_valid && accumulator_step[1:0] == 2'd3;
      sum_quadrant      <= accumulator_step[3:2];
      done              <= sum_valid && sum_quadrant == 2'd3;
    end
  end

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (busy | deviation_valid | product_valid),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // PILOT_REF is read while busy and PILOT_SCALE one cycle later
  assign busy_out = busy || deviation_valid;

  // Chunk of the deviation, top chunk signed
  assign chunk = {deviation_step[1:0] == 2'd3 && deviation[63],
                  deviation[deviation_step[1:0]*16 +: 16]};

  // Deviation, partial product and product accumulation
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation   <= '0;
      product     <= '0;
      accumulator <= '0;
    end else begin
      deviation   <= pilot[step_count[3:2]*64 +: 64] - pilot_ref;
      product     <= chunk * signed'(pilot_scale);
      accumulator <= (product_step[1:0] == 2'd0 ? 95'd0 : accumulator) + addend;
    end
  end

  assign addend = 95'(signed'(product)) << (product_step[1:0] * 16);

  // Corrected readout
  assign beat_word = beat[accumulator_step[3:2]*64 +: 64];
  assign scaled    = accumulator[94:31];

  for (genvar q = 0; q < 4; q++) begin : g_corrected
    clock_gate u_corrected_gate (
      .clk       (clk),
      .enable    (accumulator_valid && accumulator_step == 4'(q*4 + 3)),
      .scan_en   (scan_en),
      .gated_clk (corrected_clk[q])
    );

    always_ff @(posedge corrected_clk[q] or negedge rst_n) begin
      if (!rst_n)
        corrected[q*64 +: 64] <= '0;
      else
        corrected[q*64 +: 64] <= beat_word - scaled;
    end
  end

  // Sum of the corrected readouts, one quadrant behind
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n)
      corrected_sum <= '0;
    else
      corrected_sum <= (sum_quadrant == 2'd0 ? 64'd0 : corrected_sum)
                     + corrected[sum_quadrant*64 +: 64];
  end

endmodule
