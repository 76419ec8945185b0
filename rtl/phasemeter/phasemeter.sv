// Quadrant phasemeter top level

module phasemeter #(
  parameter int FIR_MACS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [13:0] adc_ch0,
  input  logic [13:0] adc_ch1,
  input  logic [13:0] adc_ch2,
  input  logic [13:0] adc_ch3,
  input  logic        adc_frame,

  output logic [15:0] lock_error,
  output logic        lock_valid,

  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [7:0]  link_rx_data,
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  output logic [7:0]  link_tx_data,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         rst_core_sync_n;
  logic         rst_link_sync_n;

  logic [55:0]  q_sample;
  logic [3:0]   q_slot;
  logic [3:0]   q_sample_valid;
  logic [3:0]   q_readout_strobe;
  logic [19:0]  q_ratio_code;
  logic [63:0]  q_error;
  logic [3:0]   q_beat_valid;
  logic [3:0]   q_beat_run;
  logic [127:0] q_phase;
  logic [127:0] q_readout_data;
  logic [3:0]   q_readout_valid;
  logic [23:0]  q_status;
  logic [3:0]   q_cfg_write;
  logic [3:0]   q_cfg_read;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   q_cfg_done;
  logic [3:0]   q_cfg_error;

  logic [3:0]   sum_mask;
  logic [4:0]   ratio_request;
  logic [31:0]  pilot_scale;
  logic [63:0]  pilot_ref;
  logic         bank_request;
  logic         bank_active;
  logic         coef_write;
  logic         coef_read;
  logic [5:0]   coef_address;
  logic [31:0]  coef_wdata;
  logic         coef_done;
  logic         coef_error;
  logic [31:0]  coef_rdata;
  logic         frame_slip;
  logic         frame_slip_clear;
  logic         aligned;
  logic         result_start;
  logic         result_valid;
  logic [63:0]  result_data;
  logic [7:0]   result_flags;
  logic [4:0]   result_ratio;
  logic         correction_busy;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_core_sync_n)
  );

  reset_sync u_link_reset (
    .clk         (clk_link),
    .rst_async_n (rst_link_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_link_sync_n)
  );

  // Top chains are stitched in layout
  assign scan_out[3:0] = 4'b0000;

  // Partitions
  quadrant u_quadrant0 (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .sample         (q_sample[0*14 +: 14]),
    .slot           (q_slot[0]),
    .sample_valid   (q_sample_valid[0]),
    .readout_strobe (q_readout_strobe[0]),
    .ratio_code     (q_ratio_code[0*5 +: 5]),
    .cfg_write      (q_cfg_write[0]),
    .cfg_read       (q_cfg_read[0]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (q_error[0*16 +: 16]),
    .beat_valid     (q_beat_valid[0]),
    .beat_run       (q_beat_run[0]),
    .phase          (q_phase[0*32 +: 32]),
    .readout_data   (q_readout_data[0*32 +: 32]),
    .readout_valid  (q_readout_valid[0]),
    .cfg_done       (q_cfg_done[0]),
    .cfg_error      (q_cfg_error[0]),
    .status         (q_status[0*6 +: 6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  quadrant u_quadrant1 (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .sample         (q_sample[1*14 +: 14]),
    .slot           (q_slot[1]),
    .sample_valid   (q_sample_valid[1]),
    .readout_strobe (q_readout_strobe[1]),
    .ratio_code     (q_ratio_code[1*5 +: 5]),
    .cfg_write      (q_cfg_write[1]),
    .cfg_read       (q_cfg_read[1]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (q_error[1*16 +: 16]),
    .beat_valid     (q_beat_valid[1]),
    .beat_run       (q_beat_run[1]),
    .phase          (q_phase[1*32 +: 32]),
    .readout_data   (q_readout_data[1*32 +: 32]),
    .readout_valid  (q_readout_valid[1]),
    .cfg_done       (q_cfg_done[1]),
    .cfg_error      (q_cfg_error[1]),
    .status         (q_status[1*6 +: 6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  quadrant u_quadrant2 (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .sample         (q_sample[2*14 +: 14]),
    .slot           (q_slot[2]),
    .sample_valid   (q_sample_valid[2]),
    .readout_strobe (q_readout_strobe[2]),
    .ratio_code     (q_ratio_code[2*5 +: 5]),
    .cfg_write      (q_cfg_write[2]),
    .cfg_read       (q_cfg_read[2]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (q_error[2*16 +: 16]),
    .beat_valid     (q_beat_valid[2]),
    .beat_run       (q_beat_run[2]),
    .phase          (q_phase[2*32 +: 32]),
    .readout_data   (q_readout_data[2*32 +: 32]),
    .readout_valid  (q_readout_valid[2]),
    .cfg_done       (q_cfg_done[2]),
    .cfg_error      (q_cfg_error[2]),
    .status         (q_status[2*6 +: 6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  quadrant u_quadrant3 (
    .clk_core       (clk_core),
    .rst_n          (rst_core_sync_n),
    .sample         (q_sample[3*14 +: 14]),
    .slot           (q_slot[3]),
    .sample_valid   (q_sample_valid[3]),
    .readout_strobe (q_readout_strobe[3]),
    .ratio_code     (q_ratio_code[3*5 +: 5]),
    .cfg_write      (q_cfg_write[3]),
    .cfg_read       (q_cfg_read[3]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (q_error[3*16 +: 16]),
    .beat_valid     (q_beat_valid[3]),
    .beat_run       (q_beat_run[3]),
    .phase          (q_phase[3*32 +: 32]),
    .readout_data   (q_readout_data[3*32 +: 32]),
    .readout_valid  (q_readout_valid[3]),
    .cfg_done       (q_cfg_done[3]),
    .cfg_error      (q_cfg_error[3]),
    .status         (q_status[3*6 +: 6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Sample, lock-error and telemetry datapath
  datapath #(
    .FIR_MACS (FIR_MACS)
  ) u_datapath (
    .clk_core         (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .adc_ch0          (adc_ch0),
    .adc_ch1          (adc_ch1),
    .adc_ch2          (adc_ch2),
    .adc_ch3          (adc_ch3),
    .adc_frame        (adc_frame),
    .lock_error       (lock_error),
    .lock_valid       (lock_valid),
    .q_sample         (q_sample),
    .q_slot           (q_slot),
    .q_sample_valid   (q_sample_valid),
    .q_readout_strobe (q_readout_strobe),
    .q_ratio_code     (q_ratio_code),
    .q_error          (q_error),
    .q_beat_valid     (q_beat_valid),
    .q_beat_run       (q_beat_run),
    .q_phase          (q_phase),
    .q_readout_data   (q_readout_data),
    .q_readout_valid  (q_readout_valid),
    .q_status         (q_status),
    .sum_mask         (sum_mask),
    .ratio_request    (ratio_request),
    .pilot_scale      (pilot_scale),
    .pilot_ref        (pilot_ref),
    .bank_request     (bank_request),
    .bank_active      (bank_active),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .frame_slip       (frame_slip),
    .frame_slip_clear (frame_slip_clear),
    .aligned          (aligned),
    .result_start     (result_start),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_flags     (result_flags),
    .result_ratio     (result_ratio),
    .correction_busy  (correction_busy)
  );

  // Link and configuration control
  control #(
    .FIR_MACS (FIR_MACS)
  ) u_control (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_sync_n),
    .rst_link_n       (rst_link_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .link_rx_data     (link_rx_data),
    .link_rx_valid    (link_rx_valid),
    .link_rx_ready    (link_rx_ready),
    .link_tx_data     (link_tx_data),
    .link_tx_valid    (link_tx_valid),
    .link_tx_ready    (link_tx_ready),
    .q_cfg_write      (q_cfg_write),
    .q_cfg_read       (q_cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .q_cfg_done       (q_cfg_done),
    .q_cfg_error      (q_cfg_error),
    .q_readout_data   (q_readout_data),
    .q_status         (q_status),
    .sum_mask         (sum_mask),
    .ratio_request    (ratio_request),
    .pilot_scale      (pilot_scale),
    .pilot_ref        (pilot_ref),
    .bank_request     (bank_request),
    .bank_active      (bank_active),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .frame_slip       (frame_slip),
    .frame_slip_clear (frame_slip_clear),
    .aligned          (aligned),
    .result_start     (result_start),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_flags     (result_flags),
    .result_ratio     (result_ratio),
    .correction_busy  (correction_busy)
  );

endmodule
