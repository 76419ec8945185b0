// Link receive port

module link_rx (
  input  logic       clk_link,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] link_rx_data,
  input  logic       link_rx_valid,
  output logic       link_rx_ready,

  output logic       fifo_write,
  output logic [7:0] fifo_data,
  input  logic       fifo_full
);

  logic [7:0] entry0;
  logic [7:0] entry1;
  logic [1:0] count;
  logic [1:0] count_drained;
  logic [1:0] count_next;
  logic       accept;
  logic       drain;
  logic       entry_clk;

  assign accept = link_rx_valid && link_rx_ready;
  assign drain = (count != 2'd0) && !fifo_full;
  assign count_drained = count - {1'b0, drain};
  assign count_next = count_drained + {1'b0, accept};

  assign fifo_write = drain;
  assign fifo_data = entry0;

  // Keep ready registered, and lower it while two bytes wait so that a byte
  // accepted in the same cycle still finds a free entry
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      link_rx_ready <= 1'b0;
    end else begin
      count         <= count_next;
      link_rx_ready <= (count_next != 2'd2);
    end
  end

  // Shift the skid entries
  clock_gate u_entry_gate (
    .clk       (clk_link),
    .enable    (drain || accept),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (drain) begin
      entry0 <= entry1;
    end
    if (accept && count_drained == 2'd0) begin
      entry0 <= link_rx_data;
    end
    if (accept && count_drained != 2'd0) begin
      entry1 <= link_rx_data;
    end
  end

endmodule
