// Phasemeter scan shift testbench

`timescale 1ns / 1ps

module scan_shift_phasemeter_tb;

  logic        clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [15:0] lock_error;
  logic        lock_valid;
  logic        link_rx_ready;
  logic [7:0]  link_tx_data;
  logic        link_tx_valid;

  scan_shift_checker #(.CHAINS(20)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both clocks from the tester at one rate, resets released,
  // scan enable and scan mode held high
  phasemeter dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .adc_ch0       (14'd0),
    .adc_ch1       (14'd0),
    .adc_ch2       (14'd0),
    .adc_ch3       (14'd0),
    .adc_frame     (1'b0),
    .lock_error    (lock_error),
    .lock_valid    (lock_valid),
    .clk_link      (clk),
    .rst_link_n    (1'b1),
    .link_rx_data  (8'd0),
    .link_rx_valid (1'b0),
    .link_rx_ready (link_rx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
