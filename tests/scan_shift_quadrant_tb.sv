// Quadrant scan shift testbench

`timescale 1ns / 1ps

module scan_shift_quadrant_tb;

  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [15:0] error;
  logic        beat_valid;
  logic        beat_run;
  logic [31:0] phase;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        cfg_done;
  logic        cfg_error;
  logic [5:0]  status;

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: reset released, scan enable and scan mode held high
  quadrant dut (
    .clk_core       (clk),
    .rst_n          (1'b1),
    .sample         (14'd0),
    .slot           (1'b0),
    .sample_valid   (1'b0),
    .readout_strobe (1'b0),
    .ratio_code     (5'd0),
    .cfg_write      (1'b0),
    .cfg_read       (1'b0),
    .cfg_addr       (10'd0),
    .cfg_wdata      (32'd0),
    .error          (error),
    .beat_valid     (beat_valid),
    .beat_run       (beat_run),
    .phase          (phase),
    .readout_data   (readout_data),
    .readout_valid  (readout_valid),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .status         (status),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
