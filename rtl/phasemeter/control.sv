// Link and configuration control

module control #(
  parameter int FIR_MACS = 4
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic [7:0]   link_rx_data,
  input  logic         link_rx_valid,
  output logic         link_rx_ready,
  output logic [7:0]   link_tx_data,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,

  output logic [3:0]   q_cfg_write,
  output logic [3:0]   q_cfg_read,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   q_cfg_done,
  input  logic [3:0]   q_cfg_error,
  input  logic [127:0] q_readout_data,
  input  logic [23:0]  q_status,

  output logic [3:0]   sum_mask,
  output logic [4:0]   ratio_request,
  output logic [31:0]  pilot_scale,
  output logic [63:0]  pilot_ref,
  output logic         bank_request,
  input  logic         bank_active,
  output logic         coef_write,
  output logic         coef_read,
  output logic [5:0]   coef_address,
  output logic [31:0]  coef_wdata,
  input  logic         coef_done,
  input  logic         coef_error,
  input  logic [31:0]  coef_rdata,
  input  logic         frame_slip,
  output logic         frame_slip_clear,
  input  logic         aligned,
  input  logic         result_start,
  input  logic         result_valid,
  input  logic [63:0]  result_data,
  input  logic [7:0]   result_flags,
  input  logic [4:0]   result_ratio,
  input  logic         correction_busy
);

  logic        rst_both_n;
  logic        write_kept;
  logic        rst_core_stream_n;
  logic        rst_link_stream_n;
  logic        stream_up;
  logic        stream_restart;

  logic        rx_fifo_write;
  logic [7:0]  rx_fifo_wdata;
  logic        rx_fifo_full;
  logic        rx_fifo_read;
  logic [7:0]  rx_fifo_rdata;
  logic        rx_fifo_empty;

  logic        tx_fifo_write;
  logic [7:0]  tx_fifo_wdata;
  logic        tx_fifo_full;
  logic        tx_fifo_read;
  logic [7:0]  tx_fifo_rdata;
  logic        tx_fifo_empty;

  logic        command_valid;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_wdata;
  logic        command_done;
  logic        rx_error;

  logic        register_write;
  logic [31:0] register_rdata;
  logic [2:0]  register_error;
  logic        telemetry_enable;

  logic        response_load;
  logic [1:0]  response_kind;
  logic [31:0] response_data;
  logic        response_pending;
  logic [55:0] response_body;
  logic [2:0]  response_length;
  logic        response_done;

  logic [8:0]  write_commit;
  logic [8:0]  read_head;
  logic        frame_dropped;
  logic        frame_available;
  logic        begin_frame;
  logic        word_take;
  logic        word_valid;
  logic [63:0] word_data;

  logic        framer_write;
  logic [7:0]  framer_address;
  logic [63:0] framer_wdata;
  logic        reader_read;
  logic [7:0]  reader_address;
  logic [63:0] buffer_rdata;

  // Hold the FIFOs and the link stream in reset while either domain is in reset
  assign rst_both_n = rst_core_n && rst_link_n;

  reset_sync u_core_stream_reset (
    .clk         (clk_core),
    .rst_async_n (rst_both_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_core_stream_n)
  );

  reset_sync u_link_stream_reset (
    .clk         (clk_link),
    .rst_async_n (rst_both_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_link_stream_n)
  );

  // Give the parser and packer a synchronous restart that covers the FIFO reset
  // on both sides, so the packer never writes a start byte into a FIFO in reset
  sync_2ff u_stream_up_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_core_stream_n),
    .sync_out (stream_up)
  );

  assign stream_restart = !stream_up;

  // Receive path
  link_rx u_link_rx (
    .clk_link      (clk_link),
    .rst_n         (rst_link_stream_n),
    .scan_en       (scan_en),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .fifo_write    (rx_fifo_write),
    .fifo_data     (rx_fifo_wdata),
    .fifo_full     (rx_fifo_full)
  );

  async_fifo #(
    .WIDTH (8)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_link),
    .write_rst_n  (rst_link_stream_n),
    .write_enable (rx_fifo_write),
    .write_data   (rx_fifo_wdata),
    .full         (rx_fifo_full),
    .read_clk     (clk_core),
    .read_rst_n   (rst_core_stream_n),
    .read_enable  (rx_fifo_read),
    .read_data    (rx_fifo_rdata),
    .empty        (rx_fifo_empty)
  );

  packet_parser u_packet_parser (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .clear           (stream_restart),
    .fifo_empty      (rx_fifo_empty),
    .fifo_data       (rx_fifo_rdata),
    .fifo_read       (rx_fifo_read),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .command_done    (command_done),
    .rx_error        (rx_error)
  );

  // Command execution
  config_bus u_config_bus (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_wdata    (command_wdata),
    .command_done     (command_done),
    .q_cfg_write      (q_cfg_write),
    .q_cfg_read       (q_cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .q_cfg_done       (q_cfg_done),
    .q_cfg_error      (q_cfg_error),
    .q_readout_data   (q_readout_data),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .register_write   (register_write),
    .register_rdata   (register_rdata),
    .register_error   (register_error),
    .response_load    (response_load),
    .response_kind    (response_kind),
    .response_data    (response_data),
    .response_pending (response_pending),
    .write_kept       (write_kept)
  );

  assign coef_address = cfg_addr[5:0];
  assign coef_wdata = cfg_wdata;

  config_regs u_config_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .write            (register_write),
    .address          (cfg_addr[2:0]),
    .wdata            (cfg_wdata),
    .rdata            (register_rdata),
    .write_error      (register_error),
    .sum_mask         (sum_mask),
    .telemetry_enable (telemetry_enable),
    .ratio_request    (ratio_request),
    .pilot_scale      (pilot_scale),
    .pilot_ref        (pilot_ref),
    .bank_request     (bank_request),
    .bank_active      (bank_active),
    .correction_busy  (correction_busy),
    .write_kept       (write_kept),
    .frame_slip       (frame_slip),
    .frame_slip_clear (frame_slip_clear),
    .aligned          (aligned),
    .q_status         (q_status),
    .rx_error         (rx_error),
    .frame_dropped    (frame_dropped)
  );

  response_builder u_response_builder (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .load             (response_load),
    .kind             (response_kind),
    .address          (command_address),
    .data             (response_data),
    .pending          (response_pending),
    .body             (response_body),
    .length           (response_length),
    .release_response (response_done || (stream_restart && response_pending))
  );

  // Telemetry frames
  framer #(
    .FIR_MACS (FIR_MACS)
  ) u_framer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .telemetry_enable (telemetry_enable),
    .result_start     (result_start),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_flags     (result_flags),
    .result_ratio     (result_ratio),
    .read_head        (read_head),
    .write_commit     (write_commit),
    .frame_dropped    (frame_dropped),
    .buffer_write     (framer_write),
    .buffer_address   (framer_address),
    .buffer_wdata     (framer_wdata)
  );

  // Let the framer's write win the single port. The reader waits a cycle.
  sram_256x64 u_frame_buffer (
    .clk        (clk_core),
    .enable     (framer_write || reader_read),
    .write      (framer_write),
    .address    (framer_write ? framer_address : reader_address),
    .write_data (framer_wdata),
    .read_data  (buffer_rdata)
  );

  frame_reader u_frame_reader (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .restart         (stream_restart),
    .write_commit    (write_commit),
    .read_head       (read_head),
    .frame_available (frame_available),
    .begin_frame     (begin_frame),
    .word_take       (word_take),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .buffer_read     (reader_read),
    .buffer_address  (reader_address),
    .buffer_grant    (!framer_write),
    .buffer_rdata    (buffer_rdata)
  );

  // Transmit path
  tx_packer u_tx_packer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .restart          (stream_restart),
    .fifo_full        (tx_fifo_full),
    .fifo_write       (tx_fifo_write),
    .fifo_data        (tx_fifo_wdata),
    .frame_available  (frame_available),
    .begin_frame      (begin_frame),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_take        (word_take),
    .response_pending (response_pending),
    .response_body    (response_body),
    .response_length  (response_length),
    .response_done    (response_done)
  );

  async_fifo #(
    .WIDTH (8)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_core),
    .write_rst_n  (rst_core_stream_n),
    .write_enable (tx_fifo_write),
    .write_data   (tx_fifo_wdata),
    .full         (tx_fifo_full),
    .read_clk     (clk_link),
    .read_rst_n   (rst_link_stream_n),
    .read_enable  (tx_fifo_read),
    .read_data    (tx_fifo_rdata),
    .empty        (tx_fifo_empty)
  );

  link_tx u_link_tx (
    .clk_link      (clk_link),
    .rst_n         (rst_link_n),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .fifo_read     (tx_fifo_read),
    .fifo_data     (tx_fifo_rdata),
    .fifo_empty    (tx_fifo_empty)
  );

endmodule
