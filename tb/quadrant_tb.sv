// Quadrant partition testbench

`timescale 1ns / 1ps

module quadrant_tb;

  localparam int LATENCY_ROWS = 160;
  localparam int TRACK_ROWS = 4840;
  localparam int ROWS = LATENCY_ROWS + TRACK_ROWS;
  localparam int BURSTS = 19;
  localparam int SETTLED_BURSTS = 3;

  real period_ns = 7.35;
  string test_name = "workload";

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] sample = '0;
  logic        slot = 1'b0;
  logic        sample_valid = 1'b0;
  logic        readout_strobe = 1'b0;
  logic [4:0]  ratio_code = 5'd7;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [15:0] error;
  logic        beat_valid;
  logic        beat_run;
  logic [31:0] phase;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        cfg_done;
  logic        cfg_error;
  logic [5:0]  status;
  logic [3:0]  scan_out;

  quadrant dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  // Vectors
  logic [31:0] sine_words [256];
  logic [15:0] code_words [256];
  logic [15:0] stimulus [ROWS];
  logic [55:0] expected [ROWS];
  logic [31:0] readouts [BURSTS * 7];
  logic [41:0] config_words [11];

  int failures = 0;
  longint cycle = 0;

  always #(period_ns / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Configuration requests

  longint last_burst_cycle = -10;
  bit response_write = 1'b0;

  task automatic request(input bit write, input logic [9:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit refused);
    int wait_cycles;
    longint request_cycle;
    longint latency;
    @(negedge clk_core);
    request_cycle = cycle;
    response_write = write;
    cfg_write = write;
    cfg_read = !write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    wait_cycles = 0;
    while (!cfg_done) begin
      @(negedge clk_core);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("no cfg_done for address %03h", address));
        break;
      end
    end
    read_data = readout_data;
    refused = cfg_error;

    // Check the response cycle, r+5 unless a burst holds it back
    latency = cycle - request_cycle;
    if (cfg_done && (latency < 5 || (latency > 5 && last_burst_cycle != cycle - 1)))
      fail($sformatf("response to %03h after %0d cycles, last burst word %0d cycles earlier", address,
                     latency, cycle - last_burst_cycle));
  endtask

  task automatic write_expect(input logic [9:0] address, input logic [31:0] data, input bit refuse);
    logic [31:0] unused;
    bit refused;
    request(1'b1, address, data, unused, refused);
    if (refused !== refuse)
      fail($sformatf("write %03h: cfg_error %0b, expected %0b", address, refused, refuse));
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [31:0] value, input bit refuse);
    logic [31:0] data;
    bit refused;
    request(1'b0, address, 32'h0, data, refused);
    if (refused !== refuse)
      fail($sformatf("read %03h: cfg_error %0b, expected %0b", address, refused, refuse));
    else if (!refuse && data !== value)
      fail($sformatf("read %03h: %08h, expected %08h", address, data, value));
  endtask

  // Stimulus playback

  int row_now = -1;
  longint first_error_change = -1;
  longint first_phase_change = -1;
  longint second_error_change = -1;
  int beat_words = 0;
  longint beat_first_cycle = 0;
  longint beat_last_cycle = 0;

  function automatic bit status_near(input int row, input logic [5:0] value);
    for (int k = row - 3; k <= row + 3; k++)
      if (k >= 0 && k < ROWS && expected[k][55:50] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_row(input int row);
    logic [55:0] want;
    want = expected[row];
    if (beat_valid !== want[49]) begin
      fail($sformatf("row %0d beat_valid %0b, expected %0b", row, beat_valid, want[49]));
      return;
    end
    if (want[49]) begin
      if (beat_run !== want[48])
        fail($sformatf("row %0d beat_run %0b, expected %0b", row, beat_run, want[48]));
      if (error !== want[47:32])
        fail($sformatf("row %0d error %04h, expected %04h", row, error, want[47:32]));
      if (phase !== want[31:0])
        fail($sformatf("row %0d phase %08h, expected %08h", row, phase, want[31:0]));
      if (beat_run && want[48]) begin
        if (beat_words == 0) beat_first_cycle = cycle;
        beat_words++;
        beat_last_cycle = cycle;
      end
    end
    if (!status_near(row, status))
      fail($sformatf("row %0d status %02h, expected %02h", row, status, want[55:50]));
  endtask

  task automatic play(input int first, input int count, input bit measure);
    logic [15:0] previous_error;
    logic [31:0] previous_phase;
    bit have_previous;
    have_previous = 1'b0;

    // Start on the negedge that turns the slot to 0
    @(negedge clk_core);
    while (slot !== 1'b1) @(negedge clk_core);
    for (int row = first; row < first + count; row++) begin
      if (row > first) begin
        @(negedge clk_core);
        check_row(row - 1);
      end
      if (measure && beat_valid && row > first) begin
        if (have_previous) begin
          if (first_error_change < 0 && error != previous_error) first_error_change = cycle;
          else if (first_error_change >= 0 && first_phase_change < 0 && phase != previous_phase)
            first_phase_change = cycle;
          else if (first_phase_change >= 0 && second_error_change < 0 && error != previous_error)
            second_error_change = cycle;
        end
        previous_error = error;
        previous_phase = phase;
        have_previous = 1'b1;
      end
      row_now = row;
      sample = stimulus[row][13:0];
      sample_valid = stimulus[row][14];
      readout_strobe = stimulus[row][15];
    end
    @(negedge clk_core);
    check_row(first + count - 1);
    sample = '0;
    sample_valid = 1'b0;
    readout_strobe = 1'b0;
    row_now = -1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Slot alternates every cycle, whatever the stimulus does
  always @(negedge clk_core) slot <= ~slot;

  // Readout bursts

  int burst_words = 0;
  bit collect = 1'b0;
  longint strobe_cycle = -100;
  int burst_index = 0;

  always @(posedge clk_core) if (readout_strobe) strobe_cycle <= cycle;

  always @(negedge clk_core) begin
    if (readout_valid && cfg_done) fail("readout_valid and cfg_done together");

    // Check the burst against its strobe, T+8 to T+14
    if (readout_valid) begin
      burst_index = (last_burst_cycle == cycle - 1) ? burst_index + 1 : 0;
      if (cycle - strobe_cycle != 8 + burst_index)
        fail($sformatf("burst word %0d at strobe + %0d cycles", burst_index, cycle - strobe_cycle));
      last_burst_cycle = cycle;
    end

    // Check that readout_data is 0 outside bursts and read data
    if (!readout_valid && !(cfg_done && !cfg_error && !response_write) && readout_data !== 32'h0)
      fail($sformatf("readout_data %08h outside a burst or read response", readout_data));

    if (readout_valid && collect) begin
      if (burst_words >= BURSTS * 7) fail("readout word beyond the expected bursts");
      else if (burst_words >= SETTLED_BURSTS * 7 && readout_data !== readouts[burst_words])
        fail($sformatf("readout word %0d of burst %0d: %08h, expected %08h", burst_words % 7,
                       burst_words / 7, readout_data, readouts[burst_words]));
      burst_words++;
    end
  end

  // Segments

  task automatic load_memories();
    $display("loading sine table and code memory");
    for (int a = 0; a < 256; a++) write_expect(10'h100 + a[9:0], sine_words[a], 1'b0);
    for (int a = 0; a < 256; a++) write_expect(10'h200 + a[9:0], {16'h0, code_words[a]}, 1'b0);
    read_expect(10'h140, sine_words[64], 1'b0);
    read_expect(10'h2A5, {16'h0, code_words[8'hA5]}, 1'b0);
  endtask

  task automatic configure(input int first, input int count);
    for (int k = first; k < first + count; k++)
      write_expect(config_words[k][41:32], config_words[k][31:0], 1'b0);
  endtask

  task automatic tracking_with_requests();
    fork
      play(LATENCY_ROWS, TRACK_ROWS, 1'b0);
      begin
        wait (row_now >= LATENCY_ROWS + 900);
        $display("configuration while the loops run");
        write_expect(10'h105, 32'h1234_5678, 1'b1);
        read_expect(10'h105, 32'h0, 1'b1);
        write_expect(10'h200 + 10'd1, {16'h0, code_words[1]}, 1'b0);
        write_expect(10'h200 + 10'd0, {16'h0, code_words[0]}, 1'b0);
        read_expect(10'h201, {16'h0, code_words[1]}, 1'b0);
        read_expect(10'h007, 32'h0000_3000, 1'b0);
        read_expect(10'h005, config_words[7][31:0], 1'b0);
        write_expect(10'h009, 32'h1, 1'b1);
        read_expect(10'h3FF, 32'h0, 1'b1);
        wait (row_now >= LATENCY_ROWS + 2500);
        write_expect(10'h200 + 10'd2, {16'h0, code_words[2]}, 1'b0);
        read_expect(10'h202, {16'h0, code_words[2]}, 1'b0);
      end
    join
  endtask

  task automatic reload_table();
    logic [31:0] data;
    bit refused;
    $display("sine-table reload with both loops stopped");
    write_expect(10'h000, 32'h0, 1'b0);
    read_expect(10'h000, 32'h0, 1'b0);
    write_expect(10'h105, 32'hA5A5_5A5A, 1'b0);
    read_expect(10'h105, 32'hA5A5_5A5A, 1'b0);
    write_expect(10'h105, sine_words[5], 1'b0);
    read_expect(10'h105, sine_words[5], 1'b0);
    write_expect(10'h000, 32'h1, 1'b0);
    write_expect(10'h106, 32'h0, 1'b1);
    write_expect(10'h000, 32'h0, 1'b0);
  endtask

  task automatic workload();
    real rate;
    int loop_latency;
    load_memories();

    $display("latency segment");
    configure(0, 3);
    idle(8);
    play(0, LATENCY_ROWS, 1'b1);
    loop_latency = int'((first_phase_change - first_error_change) + (second_error_change - first_phase_change));
    $display("error change at %0d, phase change at %0d, next error change at %0d",
             first_error_change, first_phase_change, second_error_change);
    if (first_error_change < 0 || first_phase_change < 0 || second_error_change < 0)
      fail("ring latency not measured");
    $display("FIGURE loop_latency_cycles %0d", loop_latency);
    if (loop_latency != 10) fail($sformatf("ring latency %0d cycles, expected 10", loop_latency));

    $display("tracking segment, beat and pilot tones, R = 128");
    configure(3, 8);
    idle(8);
    write_expect(10'h008, 32'h0, 1'b0);
    idle(8);
    collect = 1'b1;
    beat_words = 0;
    tracking_with_requests();
    collect = 1'b0;
    if (burst_words != BURSTS * 7)
      fail($sformatf("%0d readout words, expected %0d", burst_words, BURSTS * 7));
    rate = (beat_words - 1) / ((beat_last_cycle - beat_first_cycle) * period_ns / 1000.0);
    $display("FIGURE loop_rate_msps %0.2f", rate);
    reload_table();
  endtask

  task automatic reset_run();
    logic [31:0] data;
    bit refused;
    load_memories();
    configure(3, 8);
    idle(8);

    $display("core reset in mid-traffic");
    fork
      begin
        for (int row = LATENCY_ROWS; row < LATENCY_ROWS + 1500; row++) begin
          @(negedge clk_core);
          sample = stimulus[row][13:0];
          sample_valid = stimulus[row][14];
          readout_strobe = stimulus[row][15];
        end
      end
      begin
        repeat (1200) @(negedge clk_core);
        rst_n = 1'b0;
        repeat (3) @(negedge clk_core);
        if (readout_valid || cfg_done || beat_run || status !== 6'h0)
          fail($sformatf("outputs active in reset: status %02h", status));
        rst_n = 1'b1;

        // Request in the first cycle after reset
        cfg_read = 1'b1;
        cfg_addr = 10'h2A5;
        response_write = 1'b0;
        @(negedge clk_core);
        cfg_read = 1'b0;
        while (!cfg_done) @(negedge clk_core);
        if (cfg_error || readout_data !== {16'h0, code_words[8'hA5]})
          fail($sformatf("read after reset %08h, expected %08h", readout_data, code_words[8'hA5]));
        read_expect(10'h000, 32'h0, 1'b0);
        read_expect(10'h005, 32'h0, 1'b0);
        repeat (20) @(negedge clk_core);
        if (beat_valid && beat_run) fail("beat_run after reset with the loops stopped");
      end
    join
    sample = '0;
    sample_valid = 1'b0;
    readout_strobe = 1'b0;

    $display("tracking after reset");
    configure(3, 8);
    idle(8);
    write_expect(10'h008, 32'h0, 1'b0);
    idle(8);
    collect = 1'b1;
    play(LATENCY_ROWS, TRACK_ROWS, 1'b0);
    collect = 1'b0;
    if (burst_words != BURSTS * 7)
      fail($sformatf("%0d readout words, expected %0d", burst_words, BURSTS * 7));
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/sine_table.hex", sine_words);
    $readmemh("tests/cases/code_memory.hex", code_words);
    $readmemh("tests/cases/quadrant_stimulus.hex", stimulus);
    $readmemh("tests/cases/quadrant_expect.hex", expected);
    $readmemh("tests/cases/quadrant_readouts.hex", readouts);
    $readmemh("tests/cases/quadrant_config.hex", config_words);
    $display("quadrant_tb: test %s, clk_core period %0.3f ns", test_name, period_ns);

    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);

    case (test_name)
      "workload": workload();
      "reset": reset_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk_core);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 200000);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
