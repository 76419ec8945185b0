// Readout burst collection

module readout_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] q_readout_data,
  input  logic [3:0]   q_readout_valid,
  output logic         ready,
  output logic [255:0] beat,
  output logic [255:0] pilot,
  output logic [127:0] early,
  output logic [127:0] prompt,
  output logic [127:0] late
);

  logic [2:0]  word_count [4];
  logic [3:0]  complete;
  logic [3:0]  burst_clk;
  logic        count_clk;

  // Counts change only with a burst word or a clear
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((ready || |q_readout_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  for (genvar q = 0; q < 4; q++) begin : g_quadrant

    logic [31:0] word [7];

    // Shift each burst in, first word ends at the bottom
    clock_gate u_burst_gate (
      .clk       (clk),
      .enable    (q_readout_valid[q]),
      .scan_en   (scan_en),
      .gated_clk (burst_clk[q])
    );

    always_ff @(posedge burst_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        for (int w = 0; w < 7; w++)
          word[w] <= '0;
      end else begin
        for (int w = 0; w < 6; w++)
          word[w] <= word[w+1];
        word[6] <= q_readout_data[q*32 +: 32];
      end
    end

    // Count burst words
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n)
        word_count[q] <= '0;
      else if (ready)
        word_count[q] <= '0;
      else if (q_readout_valid[q] && word_count[q] != 3'd7)
        word_count[q] <= word_count[q] + 3'd1;
    end

    assign complete[q] = word_count[q] == 3'd7;

    assign beat[q*64 +: 64]   = {word[1], word[0]};
    assign pilot[q*64 +: 64]  = {word[3], word[2]};
    assign early[q*32 +: 32]  = word[4];
    assign prompt[q*32 +: 32] = word[5];
    assign late[q*32 +: 32]   = word[6];

  end

  // All four bursts in
  assign ready = &complete;

endmodule
