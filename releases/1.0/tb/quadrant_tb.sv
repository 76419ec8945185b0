// Quadrant partition testbench

`timescale 1ns / 1ps

module quadrant_tb;

  localparam int LATENCY_ROWS = 160;
  localparam int TRACK_ROWS = 4840;
  localparam int ROWS = LATENCY_ROWS + TRACK_ROWS;
  localparam int BURSTS = 19;
  localparam int RATIO_ROWS = 5640;
  localparam int RATIO_BURSTS = 14;
  localparam int MAX_ROWS = RATIO_ROWS > ROWS ? RATIO_ROWS : ROWS;
  localparam int HIGH_RATIO_STROBES = 16;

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
  logic [20:0] stimulus [MAX_ROWS];
  logic [55:0] expected [MAX_ROWS];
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
      if (k >= 0 && k < MAX_ROWS && expected[k][55:50] == value) return 1'b1;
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

  // Drive the ratio code only with a strobe, and noise between strobes
  task automatic drive_row(input int row);
    sample = stimulus[row][13:0];
    sample_valid = stimulus[row][14];
    readout_strobe = stimulus[row][15];
    if (stimulus[row][15]) ratio_code = (stimulus[row][20:16] != 5'd0) ? stimulus[row][20:16] : 5'd7;
    else ratio_code = 5'($urandom);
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
      drive_row(row);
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
  int expected_bursts = BURSTS;
  int ratio_change_burst = -1;
  bit collect = 1'b0;
  longint strobe_cycle = -100;
  int burst_index = 0;

  always @(posedge clk_core) if (readout_strobe) strobe_cycle <= cycle;

  // Skip the CIC words of the first three readouts after a start or a ratio
  // change, which the specification leaves undefined. Correlations always count.
  function automatic bit cic_settling(input int burst, input int word);
    if (word >= 4) return 1'b0;
    if (burst < 3) return 1'b1;
    return ratio_change_burst >= 0 && burst >= ratio_change_burst && burst < ratio_change_burst + 3;
  endfunction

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
      if (burst_words >= expected_bursts * 7) fail("readout word beyond the expected bursts");
      else if (!cic_settling(burst_words / 7, burst_words % 7) && readout_data !== readouts[burst_words])
        fail($sformatf("readout word %0d of burst %0d: %08h, expected %08h", burst_words % 7,
                       burst_words / 7, readout_data, readouts[burst_words]));
      burst_words++;
    end
  end

  // Constant frequency words: every settled readout is the word with 10 fractional bits
  bit constant_check = 1'b0;
  logic [63:0] constant_readout [2];
  int constant_words = 0;

  always @(negedge clk_core) begin
    if (constant_check && readout_valid) begin
      if (constant_words >= 3 * 7 && constant_words % 7 < 4) begin
        logic [31:0] want;
        want = constant_readout[(constant_words % 7) / 2][32 * ((constant_words % 7) % 2) +: 32];
        if (readout_data !== want)
          fail($sformatf("constant readout word %0d of burst %0d: %08h, expected %08h", constant_words % 7,
                         constant_words / 7, readout_data, want));
      end
      constant_words++;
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
          drive_row(row);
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

    $display("reset in the cycle of a refused response");
    idle(4);
    response_write = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'h009;
    cfg_wdata = 32'h0;
    @(negedge clk_core);
    cfg_write = 1'b0;
    repeat (20) begin
      if (cfg_done) break;
      @(negedge clk_core);
    end
    if (!cfg_done || !cfg_error) fail("no refused response to a write of 009");
    rst_n = 1'b0;
    #1;
    check_outputs_zero("at the reset edge");
    repeat (2) begin
      @(negedge clk_core);
      check_outputs_zero("in reset");
    end

    // A request in the last cycle of reset is not taken
    cfg_write = 1'b1;
    cfg_addr = 10'h000;
    cfg_wdata = 32'h3;
    @(negedge clk_core);
    rst_n = 1'b1;
    cfg_write = 1'b0;
    repeat (20) begin
      @(negedge clk_core);
      if (cfg_done) fail("response to a request made in reset");
    end
    read_expect(10'h000, 32'h0, 1'b0);
  endtask

  task automatic check_outputs_zero(input string when);
    if (error !== 16'h0 || beat_valid !== 1'b0 || beat_run !== 1'b0 || phase !== 32'h0
        || readout_data !== 32'h0 || readout_valid !== 1'b0 || cfg_done !== 1'b0 || cfg_error !== 1'b0
        || status !== 6'h0)
      fail($sformatf("outputs not 0 %s: error %04h phase %08h data %08h valid %0b done %0b error %0b status %02h",
                     when, error, phase, readout_data, readout_valid, cfg_done, cfg_error, status));
  endtask

  // Lock and saturation rules on held samples

  task automatic hold_sample(input logic [13:0] value, input int cycles, input bit no_lock = 1'b0);
    sample = value;
    sample_valid = 1'b1;
    readout_strobe = 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (no_lock && status[1:0] !== 2'b00) begin
        fail($sformatf("lock reported with no tone, status %02h", status));
        break;
      end
    end
  endtask

  function automatic logic [31:0] open_gains(input int err_shift);
    return {2'd0, 6'd63, 2'd0, 6'd63, 4'd0, 4'(err_shift), 8'd0};
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // With a centre of 0 and shifts of 63 the phase stays at 0, so both
  // contexts mix the held sample with table word 0 and the error is constant
  task automatic open_case(input int x, input int beat_shift, input int pilot_shift);
    longint sine0;
    longint cosine0;
    logic [15:0] beat_error;
    logic [15:0] beat_level;
    logic [15:0] pilot_error;
    logic [15:0] pilot_level;
    logic [1:0] locks;
    sine0 = longint'(signed'(sine_words[0][31:16]));
    cosine0 = longint'(signed'(sine_words[0][15:0]));
    beat_error = saturate16((-(longint'(x) * sine0)) >>> beat_shift);
    beat_level = saturate16((longint'(x) * cosine0) >>> beat_shift);
    pilot_error = saturate16((-(longint'(x) * sine0)) >>> pilot_shift);
    pilot_level = saturate16((longint'(x) * cosine0) >>> pilot_shift);
    locks[0] = $signed(beat_error) > -4096 && $signed(beat_error) < 4096 && $signed(beat_level) >= 4096;
    locks[1] = $signed(pilot_error) > -4096 && $signed(pilot_error) < 4096 && $signed(pilot_level) >= 4096;

    write_expect(10'h005, open_gains(beat_shift), 1'b0);
    write_expect(10'h006, open_gains(pilot_shift), 1'b0);
    hold_sample(14'(x), 600);
    if (!beat_valid) @(negedge clk_core);
    $display("sample %0d, shifts %0d and %0d: error %0d, level %0d, lock %02b", x, beat_shift, pilot_shift,
             $signed(beat_error), $signed(beat_level), locks);
    if (error !== beat_error) fail($sformatf("sample %0d: error %04h, expected %04h", x, error, beat_error));
    if (status[1:0] !== locks) fail($sformatf("sample %0d: lock bits %02b, expected %02b", x, status[1:0], locks));
  endtask

  task automatic clear_status(input string what);
    hold_sample(14'd0, 20);
    write_expect(10'h008, 32'h0, 1'b0);
    idle(2);
    if (status[3:2] !== 2'b00) fail($sformatf("saturation flags %02b after a STATUS write (%s)", status[3:2], what));
    read_expect(10'h008, {26'd0, status}, 1'b0);
  endtask

  task automatic lock_run();
    load_memories();

    $display("no tone: both loops running on zero samples");
    configure(3, 8);
    hold_sample(14'd0, 700, 1'b1);
    if (status !== 6'h30) fail($sformatf("status %02h with no tone, expected 30", status));

    $display("open loop: lock thresholds on a constant error and level");
    write_expect(10'h000, 32'h0, 1'b0);
    for (int address = 1; address <= 4; address++) write_expect(10'(address), 32'h0, 1'b0);
    write_expect(10'h005, open_gains(1), 1'b0);
    write_expect(10'h006, open_gains(1), 1'b0);
    write_expect(10'h000, 32'h3, 1'b0);
    open_case(81, 1, 1);
    open_case(-81, 1, 1);
    open_case(82, 1, 1);
    open_case(-82, 1, 1);
    open_case(4097, 15, 15);
    open_case(4096, 15, 15);
    open_case(4097, 15, 6);
    if (status[3:2] !== 2'b00) fail($sformatf("saturation flags %02b without a saturated error", status[3:2]));

    $display("open loop: CIC readouts of constant words, integrators past bit 70");
    write_expect(10'h000, 32'h0, 1'b0);
    constant_readout[0] = {54'h3F_FFFF_FFF0_1234, 10'd0};
    constant_readout[1] = {54'h3F_FFF0_0000_4321, 10'd0};
    write_expect(10'h001, constant_readout[0][41:10], 1'b0);
    write_expect(10'h002, 32'(constant_readout[0][63:42]), 1'b0);
    write_expect(10'h003, constant_readout[1][41:10], 1'b0);
    write_expect(10'h004, 32'(constant_readout[1][63:42]), 1'b0);
    write_expect(10'h000, 32'h3, 1'b0);
    sample = '0;
    sample_valid = 1'b1;
    @(negedge clk_core);
    while (slot !== 1'b1) @(negedge clk_core);
    constant_check = 1'b1;
    for (int strobe = 0; strobe < 540; strobe++) begin
      ratio_code = 5'd7;
      readout_strobe = 1'b1;
      @(negedge clk_core);
      readout_strobe = 1'b0;
      for (int k = 1; k < 256; k++) begin
        ratio_code = 5'($urandom);
        @(negedge clk_core);
      end
    end
    constant_check = 1'b0;
    if (constant_words != 540 * 7) fail($sformatf("%0d constant readout words, expected %0d", constant_words, 540 * 7));
    write_expect(10'h000, 32'h0, 1'b0);
    for (int address = 1; address <= 4; address++) write_expect(10'(address), 32'h0, 1'b0);
    write_expect(10'h000, 32'h3, 1'b0);

    $display("saturation flags of one running context at a time, and their clear");
    open_case(400, 0, 15);
    if (status[3:2] !== 2'b01) fail($sformatf("saturation flags %02b, expected 01", status[3:2]));
    clear_status("beat");
    open_case(-400, 15, 0);
    if (status[3:2] !== 2'b10) fail($sformatf("saturation flags %02b, expected 10", status[3:2]));
    clear_status("pilot");
    open_case(-400, 0, 0);
    if (status[3:2] !== 2'b11) fail($sformatf("saturation flags %02b, expected 11", status[3:2]));
    clear_status("both");
  endtask

  // Tracking through a ratio change, with every burst checked
  task automatic ratio_run();
    $readmemh("tests/cases/quadrant_ratio_stimulus.hex", stimulus);
    $readmemh("tests/cases/quadrant_ratio_expect.hex", expected);
    $readmemh("tests/cases/quadrant_ratio_readouts.hex", readouts);
    load_memories();
    configure(3, 8);
    idle(8);
    write_expect(10'h008, 32'h0, 1'b0);
    idle(8);

    $display("tracking from R = 128 to R = 256");
    expected_bursts = RATIO_BURSTS;
    ratio_change_burst = 6;
    collect = 1'b1;
    play(0, RATIO_ROWS, 1'b0);
    collect = 1'b0;
    if (burst_words != RATIO_BURSTS * 7)
      fail($sformatf("%0d readout words, expected %0d", burst_words, RATIO_BURSTS * 7));
  endtask

  // Constant centres near 2^54 at R = 8192 take the second integrators past
  // bit 86 after about 92,000 samples, so 16 intervals reach the top bits
  task automatic high_ratio_run();
    load_memories();

    $display("open loop: CIC readouts at R = 8192, integrators past bit 86");
    write_expect(10'h000, 32'h0, 1'b0);
    constant_readout[0] = {54'h3F_FFFF_FFF0_1234, 10'd0};
    constant_readout[1] = {54'h3F_FFF0_0000_4321, 10'd0};
    write_expect(10'h001, constant_readout[0][41:10], 1'b0);
    write_expect(10'h002, 32'(constant_readout[0][63:42]), 1'b0);
    write_expect(10'h003, constant_readout[1][41:10], 1'b0);
    write_expect(10'h004, 32'(constant_readout[1][63:42]), 1'b0);
    write_expect(10'h005, open_gains(15), 1'b0);
    write_expect(10'h006, open_gains(15), 1'b0);
    write_expect(10'h000, 32'h3, 1'b0);

    sample = '0;
    sample_valid = 1'b1;
    @(negedge clk_core);
    while (slot !== 1'b1) @(negedge clk_core);
    constant_check = 1'b1;
    for (int strobe = 0; strobe < HIGH_RATIO_STROBES; strobe++) begin
      ratio_code = 5'd13;
      readout_strobe = 1'b1;
      @(negedge clk_core);
      readout_strobe = 1'b0;
      for (int k = 1; k < 2 * 8192; k++) begin
        ratio_code = 5'($urandom);
        @(negedge clk_core);
      end
      if (strobe % 4 == 3) $display("%0d readouts at R = 8192", strobe + 1);
    end
    idle(16);
    constant_check = 1'b0;
    if (constant_words != HIGH_RATIO_STROBES * 7)
      fail($sformatf("%0d constant readout words, expected %0d", constant_words, HIGH_RATIO_STROBES * 7));
    write_expect(10'h000, 32'h0, 1'b0);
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
      "lock": lock_run();
      "ratio": ratio_run();
      "high_ratio": high_ratio_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk_core);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 400000);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
