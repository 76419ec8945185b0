// Lock detect and status

module lock_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [15:0] error,
  input  logic signed [15:0] level,
  input  logic               saturated,
  input  logic               pilot_context,
  input  logic               sample_running,
  input  logic               beat_running,
  input  logic               pilot_running,
  input  logic               clear_sticky,
  output logic [5:0]         status
);

  logic [7:0] beat_count;
  logic [7:0] pilot_count;
  logic       beat_saturation;
  logic       pilot_saturation;
  logic       error_small;
  logic       carrier_present;
  logic [7:0] count;
  logic [7:0] count_next;
  logic       beat_count_clk;
  logic       pilot_count_clk;

  // Count consecutive samples with a small error and a strong in-phase level
  assign error_small     = (error > -16'sd4096) && (error < 16'sd4096);
  assign carrier_present = (level >= 16'sd4096);
  assign count           = pilot_context ? pilot_count : beat_count;
  assign count_next      = (!sample_running || !error_small || !carrier_present) ? 8'd0 : (count == 8'd255) ? 8'd255 : count + 8'd1;

  clock_gate u_beat_count_gate (
    .clk       (clk),
    .enable    (!pilot_context || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_count_clk)
  );

  clock_gate u_pilot_count_gate (
    .clk       (clk),
    .enable    (pilot_context || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pilot_count_clk)
  );

  always_ff @(posedge beat_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else begin
      beat_count <= count_next;
    end
  end

  always_ff @(posedge pilot_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= 8'd0;
    end else begin
      pilot_count <= count_next;
    end
  end

  // Keep saturation until a status write, a new event wins over the clear.
  // Only a running context can saturate, since a stopped one reads the
  // table before it is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_saturation  <= 1'b0;
      pilot_saturation <= 1'b0;
    end else begin
      beat_saturation  <= (beat_saturation && !clear_sticky) || (saturated && sample_running && !pilot_context);
      pilot_saturation <= (pilot_saturation && !clear_sticky) || (saturated && sample_running && pilot_context);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 6'd0;
    end else begin
      status <= {pilot_running, beat_running, pilot_saturation, beat_saturation, pilot_count == 8'd255, beat_count == 8'd255};
    end
  end

endmodule
