// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan so that the reset pin controls every flop. The mux is a
  // kit cell kept through synthesis, since a mux built from gates can take
  // the pin on a second path around the synchronizer in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_async_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
