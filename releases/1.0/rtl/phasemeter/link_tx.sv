// Link transmit port

module link_tx (
  input  logic       clk_link,
  input  logic       rst_n,

  output logic [7:0] link_tx_data,
  output logic       link_tx_valid,
  input  logic       link_tx_ready,

  output logic       fifo_read,
  input  logic [7:0] fifo_data,
  input  logic       fifo_empty
);

  logic advance;

  // Let ready select the next byte so that one byte leaves every link cycle.
  // Data loads only from a written FIFO word, so it never shows an unwritten one.
  assign advance = !link_tx_valid || link_tx_ready;
  assign fifo_read = advance && !fifo_empty;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_data  <= 8'h00;
    end else if (advance) begin
      link_tx_valid <= !fifo_empty;
      if (!fifo_empty)
        link_tx_data <= fifo_data;
    end
  end

endmodule
