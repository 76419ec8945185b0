// Unknown-value check of the control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.35;
  localparam real LINK_PERIOD = 25.0;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 4000;
  localparam int CORE_SIGNALS = 2 + 4 * 7 + 2;
  localparam int LINK_SIGNALS = 3;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic [13:0] adc_ch0;
  logic [13:0] adc_ch1;
  logic [13:0] adc_ch2;
  logic [13:0] adc_ch3;
  logic        adc_frame;
  logic [15:0] lock_error;
  logic        lock_valid;
  logic [7:0]  link_rx_data;
  logic        link_rx_valid;
  logic        link_rx_ready;
  logic [7:0]  link_tx_data;
  logic        link_tx_valid;
  logic        link_tx_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  phasemeter dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;

  // Drive every input on the falling edge of its clock
  initial begin
    adc_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    forever begin
      @(negedge clk_core);
      adc_ch0 = 14'($urandom);
      adc_ch1 = 14'($urandom);
      adc_ch2 = 14'($urandom);
      adc_ch3 = 14'($urandom);
      adc_frame = ~adc_frame;
      scan_in = 20'($urandom);
    end
  end

  initial begin
    forever begin
      @(negedge clk_link);
      link_rx_data = 8'($urandom);
      link_rx_valid = 1'($urandom);
      link_tx_ready = 1'($urandom);
    end
  end

  // Control outputs of the top and of each partition, core domain, and the
  // command path's state and answer wait count (bits 6 to 3 of the response
  // word, which count a request's wait for a quadrant's answer)
  string core_names [CORE_SIGNALS];
  logic [CORE_SIGNALS-1:0] core_unknown;
  assign core_unknown = {
    $isunknown(lock_valid), $isunknown(lock_error),
    $isunknown(dut.u_quadrant0.beat_valid), $isunknown(dut.u_quadrant0.beat_run),
    $isunknown(dut.u_quadrant0.readout_valid), $isunknown(dut.u_quadrant0.cfg_done),
    $isunknown(dut.u_quadrant0.cfg_error), $isunknown(dut.u_quadrant0.status),
    $isunknown(dut.u_quadrant0.error),
    $isunknown(dut.u_quadrant1.beat_valid), $isunknown(dut.u_quadrant1.beat_run),
    $isunknown(dut.u_quadrant1.readout_valid), $isunknown(dut.u_quadrant1.cfg_done),
    $isunknown(dut.u_quadrant1.cfg_error), $isunknown(dut.u_quadrant1.status),
    $isunknown(dut.u_quadrant1.error),
    $isunknown(dut.u_quadrant2.beat_valid), $isunknown(dut.u_quadrant2.beat_run),
    $isunknown(dut.u_quadrant2.readout_valid), $isunknown(dut.u_quadrant2.cfg_done),
    $isunknown(dut.u_quadrant2.cfg_error), $isunknown(dut.u_quadrant2.status),
    $isunknown(dut.u_quadrant2.error),
    $isunknown(dut.u_quadrant3.beat_valid), $isunknown(dut.u_quadrant3.beat_run),
    $isunknown(dut.u_quadrant3.readout_valid), $isunknown(dut.u_quadrant3.cfg_done),
    $isunknown(dut.u_quadrant3.cfg_error), $isunknown(dut.u_quadrant3.status),
    $isunknown(dut.u_quadrant3.error),
    $isunknown(dut.u_control.u_config_bus.state),
    $isunknown(dut.u_control.u_config_bus.response_data[6:3])
  };

  // Control outputs of the link domain
  string link_names [LINK_SIGNALS];
  logic [LINK_SIGNALS-1:0] link_unknown;
  assign link_unknown = {$isunknown(link_rx_ready), $isunknown(link_tx_valid), $isunknown(link_tx_data)};

  int core_count [CORE_SIGNALS];
  int link_count [LINK_SIGNALS];
  int core_first [CORE_SIGNALS];
  int link_first [LINK_SIGNALS];
  int core_cycles;
  int link_cycles;
  bit core_armed;
  bit link_armed;

  // Name the vectors' bits, most significant first
  initial begin
    static string ports [7] = '{"beat_valid", "beat_run", "readout_valid", "cfg_done", "cfg_error", "status", "error"};
    core_names[CORE_SIGNALS - 1] = "lock_valid";
    core_names[CORE_SIGNALS - 2] = "lock_error";
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int port = 0; port < 7; port++) begin
        core_names[CORE_SIGNALS - 3 - quadrant * 7 - port] = $sformatf("u_quadrant%0d.%s", quadrant, ports[port]);
      end
    end
    core_names[1] = "config_bus.state";
    core_names[0] = "config_bus.answer_wait_count";
    link_names = '{"link_tx_data", "link_tx_valid", "link_rx_ready"};
  end

  // Sample in the middle of each cycle once reset has acted
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_cycles++;
      for (int index = 0; index < CORE_SIGNALS; index++) begin
        if (core_unknown[index]) begin
          if (core_count[index] == 0) core_first[index] = core_cycles;
          core_count[index]++;
        end
      end
    end
  end

  always @(negedge clk_link) begin
    if (link_armed) begin
      link_cycles++;
      for (int index = 0; index < LINK_SIGNALS; index++) begin
        if (link_unknown[index]) begin
          if (link_count[index] == 0) link_first[index] = link_cycles;
          link_count[index]++;
        end
      end
    end
  end

  // Assert both resets, check from the second edge of each clock in reset on
  initial begin
    int unknown;

    #(CORE_PERIOD * 3);
    $display("xcheck: asserting rst_core_n and rst_link_n");
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_link);
        link_armed = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk_link);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xcheck: rst_core_n released");
    @(negedge clk_link);
    rst_link_n = 1'b1;
    $display("xcheck: rst_link_n released");

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 1000 == 0) begin
        $display("xcheck: %0d of %0d core cycles after reset", cycle, RUN_CYCLES);
      end
    end

    // Report every signal that was ever unknown
    unknown = 0;
    for (int index = CORE_SIGNALS - 1; index >= 0; index--) begin
      if (core_count[index] != 0) begin
        $display("xcheck: %s unknown in %0d core cycles, first in cycle %0d", core_names[index], core_count[index], core_first[index]);
        unknown++;
      end
    end
    for (int index = LINK_SIGNALS - 1; index >= 0; index--) begin
      if (link_count[index] != 0) begin
        $display("xcheck: %s unknown in %0d link cycles, first in cycle %0d", link_names[index], link_count[index], link_first[index]);
        unknown++;
      end
    end
    $display("xcheck: %0d signals checked over %0d core and %0d link cycles, %0d ever unknown",
             CORE_SIGNALS + LINK_SIGNALS, core_cycles, link_cycles, unknown);
    if (unknown != 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end
    $display("xcheck: done");
    $finish;
  end

endmodule
