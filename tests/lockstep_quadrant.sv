// Lock-step quadrant

module quadrant (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [13:0] sample,
  input  logic        slot,
  input  logic        sample_valid,
  input  logic        readout_strobe,
  input  logic [4:0]  ratio_code,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [15:0] error,
  output logic        beat_valid,
  output logic        beat_run,
  output logic [31:0] phase,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [5:0]  status,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int REPORTED = 20;

  logic [15:0] reference_error;
  logic        reference_beat_valid;
  logic        reference_beat_run;
  logic [31:0] reference_phase;
  logic [31:0] reference_readout_data;
  logic        reference_readout_valid;
  logic        reference_cfg_done;
  logic        reference_cfg_error;
  logic [5:0]  reference_status;
  logic [3:0]  reference_scan_out;

  ref_quadrant u_reference (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .sample         (sample),
    .slot           (slot),
    .sample_valid   (sample_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (reference_error),
    .beat_valid     (reference_beat_valid),
    .beat_run       (reference_beat_run),
    .phase          (reference_phase),
    .readout_data   (reference_readout_data),
    .readout_valid  (reference_readout_valid),
    .cfg_done       (reference_cfg_done),
    .cfg_error      (reference_cfg_error),
    .status         (reference_status),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  new_quadrant u_new (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .sample         (sample),
    .slot           (slot),
    .sample_valid   (sample_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (error),
    .beat_valid     (beat_valid),
    .beat_run       (beat_run),
    .phase          (phase),
    .readout_data   (readout_data),
    .readout_valid  (readout_valid),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .status         (status),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Take both designs' outputs as they stood before the edge. A plain read
  // in an always block at the edge can already see the new register values
  // in this simulator.
  clocking core_edge @(posedge clk_core);
    default input #1step;
    input error, beat_valid, beat_run, phase, readout_data, readout_valid, cfg_done, cfg_error,
          status, scan_out;
    input reference_error, reference_beat_valid, reference_beat_run, reference_phase,
          reference_readout_data, reference_readout_valid, reference_cfg_done,
          reference_cfg_error, reference_status, reference_scan_out;
  endclocking

  int mismatches = 0;
  int port_mismatches [string];
  int port_unknowns [string];
  longint core_cycle = 0;

  function automatic string hex(input logic [63:0] value, input int width);
    string digits;
    digits = $sformatf("%h", value);
    return $sformatf("%0d'h%s", width, digits.substr(16 - (width + 3) / 4, 15));
  endfunction

  task automatic compare(input string port, input logic [63:0] reference, input logic [63:0] candidate,
                         input int width);
    if (candidate !== reference) begin
      mismatches++;
      if (!port_mismatches.exists(port)) port_mismatches[port] = 0;
      port_mismatches[port]++;
      if (mismatches <= REPORTED || port_mismatches[port] == 1)
        $error("lockstep: quadrant %s differs in clk_core cycle %0d: reference %s, new %s", port, core_cycle,
               hex(reference, width), hex(candidate, width));
    end else if ($isunknown(reference)) begin
      if (!port_unknowns.exists(port)) port_unknowns[port] = 0;
      port_unknowns[port]++;
    end
  endtask

  // Compare every output at every clk_core edge
  always @(core_edge) begin
    compare("error", core_edge.reference_error, core_edge.error, 16);
    compare("beat_valid", core_edge.reference_beat_valid, core_edge.beat_valid, 1);
    compare("beat_run", core_edge.reference_beat_run, core_edge.beat_run, 1);
    compare("phase", core_edge.reference_phase, core_edge.phase, 32);
    compare("readout_data", core_edge.reference_readout_data, core_edge.readout_data, 32);
    compare("readout_valid", core_edge.reference_readout_valid, core_edge.readout_valid, 1);
    compare("cfg_done", core_edge.reference_cfg_done, core_edge.cfg_done, 1);
    compare("cfg_error", core_edge.reference_cfg_error, core_edge.cfg_error, 1);
    compare("status", core_edge.reference_status, core_edge.status, 6);
    compare("scan_out", core_edge.reference_scan_out, core_edge.scan_out, 4);
    core_cycle++;
  end

  // Report the count when the run ends
  final begin
    foreach (port_mismatches[port])
      $display("lockstep: quadrant %s differs in %0d cycle%s", port, port_mismatches[port],
               port_mismatches[port] == 1 ? "" : "s");
    foreach (port_unknowns[port])
      $display("lockstep: quadrant %s unknown in both designs in %0d cycle%s", port, port_unknowns[port],
               port_unknowns[port] == 1 ? "" : "s");
    if (mismatches == 0)
      $display("lockstep: quadrant equal in all %0d clk_core cycles", core_cycle);
    else
      $error("lockstep: quadrant %0d mismatches in %0d clk_core cycles", mismatches, core_cycle);
  end

endmodule
