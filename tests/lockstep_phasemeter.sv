// Lock-step phasemeter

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

  localparam int REPORTED = 20;

  logic [15:0] reference_lock_error;
  logic        reference_lock_valid;
  logic        reference_link_rx_ready;
  logic [7:0]  reference_link_tx_data;
  logic        reference_link_tx_valid;
  logic [19:0] reference_scan_out;

  ref_phasemeter #(
    .FIR_MACS (FIR_MACS)
  ) u_reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_ch0       (adc_ch0),
    .adc_ch1       (adc_ch1),
    .adc_ch2       (adc_ch2),
    .adc_ch3       (adc_ch3),
    .adc_frame     (adc_frame),
    .lock_error    (reference_lock_error),
    .lock_valid    (reference_lock_valid),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (reference_link_rx_ready),
    .link_tx_data  (reference_link_tx_data),
    .link_tx_valid (reference_link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  new_phasemeter #(
    .FIR_MACS (FIR_MACS)
  ) u_new (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_ch0       (adc_ch0),
    .adc_ch1       (adc_ch1),
    .adc_ch2       (adc_ch2),
    .adc_ch3       (adc_ch3),
    .adc_frame     (adc_frame),
    .lock_error    (lock_error),
    .lock_valid    (lock_valid),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Take both designs' outputs as they stood before the edge. A plain read
  // in an always block at the edge can already see the new register values
  // in this simulator.
  clocking core_edge @(posedge clk_core);
    default input #1step;
    input lock_error, lock_valid, link_rx_ready, link_tx_data, link_tx_valid, scan_out;
    input reference_lock_error, reference_lock_valid, reference_link_rx_ready,
          reference_link_tx_data, reference_link_tx_valid, reference_scan_out;
  endclocking

  clocking link_edge @(posedge clk_link);
    default input #1step;
    input lock_error, lock_valid, link_rx_ready, link_tx_data, link_tx_valid, scan_out;
    input reference_lock_error, reference_lock_valid, reference_link_rx_ready,
          reference_link_tx_data, reference_link_tx_valid, reference_scan_out;
  endclocking

  int mismatches = 0;
  int port_mismatches [string];
  int port_unknowns [string];
  longint core_cycle = 0;
  longint link_cycle = 0;

  function automatic string hex(input logic [63:0] value, input int width);
    string digits;
    digits = $sformatf("%h", value);
    return $sformatf("%0d'h%s", width, digits.substr(16 - (width + 3) / 4, 15));
  endfunction

  task automatic compare(input string port, input string clock, input longint cycle,
                         input logic [63:0] reference, input logic [63:0] candidate, input int width);
    if (candidate !== reference) begin
      mismatches++;
      if (!port_mismatches.exists(port)) port_mismatches[port] = 0;
      port_mismatches[port]++;
      if (mismatches <= REPORTED || port_mismatches[port] == 1)
        $error("lockstep: phasemeter %s differs in %s cycle %0d: reference %s, new %s", port, clock, cycle,
               hex(reference, width), hex(candidate, width));
    end else if ($isunknown(reference)) begin
      if (!port_unknowns.exists(port)) port_unknowns[port] = 0;
      port_unknowns[port]++;
    end
  endtask

  // Compare every output at every edge of either clock
  always @(core_edge) begin
    compare("lock_error", "clk_core", core_cycle, core_edge.reference_lock_error, core_edge.lock_error, 16);
    compare("lock_valid", "clk_core", core_cycle, core_edge.reference_lock_valid, core_edge.lock_valid, 1);
    compare("link_rx_ready", "clk_core", core_cycle, core_edge.reference_link_rx_ready, core_edge.link_rx_ready, 1);
    compare("link_tx_data", "clk_core", core_cycle, core_edge.reference_link_tx_data, core_edge.link_tx_data, 8);
    compare("link_tx_valid", "clk_core", core_cycle, core_edge.reference_link_tx_valid, core_edge.link_tx_valid, 1);
    compare("scan_out", "clk_core", core_cycle, core_edge.reference_scan_out, core_edge.scan_out, 20);
    core_cycle++;
  end

  always @(link_edge) begin
    compare("lock_error", "clk_link", link_cycle, link_edge.reference_lock_error, link_edge.lock_error, 16);
    compare("lock_valid", "clk_link", link_cycle, link_edge.reference_lock_valid, link_edge.lock_valid, 1);
    compare("link_rx_ready", "clk_link", link_cycle, link_edge.reference_link_rx_ready, link_edge.link_rx_ready, 1);
    compare("link_tx_data", "clk_link", link_cycle, link_edge.reference_link_tx_data, link_edge.link_tx_data, 8);
    compare("link_tx_valid", "clk_link", link_cycle, link_edge.reference_link_tx_valid, link_edge.link_tx_valid, 1);
    compare("scan_out", "clk_link", link_cycle, link_edge.reference_scan_out, link_edge.scan_out, 20);
    link_cycle++;
  end

  // Report the count when the run ends
  final begin
    foreach (port_mismatches[port])
      $display("lockstep: phasemeter %s differs at %0d clock edge%s", port, port_mismatches[port],
               port_mismatches[port] == 1 ? "" : "s");
    foreach (port_unknowns[port])
      $display("lockstep: phasemeter %s unknown in both designs at %0d clock edge%s", port, port_unknowns[port],
               port_unknowns[port] == 1 ? "" : "s");
    if (mismatches == 0)
      $display("lockstep: phasemeter equal in all %0d clk_core and %0d clk_link cycles", core_cycle, link_cycle);
    else
      $error("lockstep: phasemeter %0d mismatches in %0d clk_core and %0d clk_link cycles", mismatches,
             core_cycle, link_cycle);
  end

endmodule
