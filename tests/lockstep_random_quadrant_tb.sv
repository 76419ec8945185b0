// Lock-step random quadrant run

`timescale 1ns / 1ps

module lockstep_random_quadrant_tb;

  localparam real PERIOD_NS = 7.35;
  localparam real PI = 3.141592653589793;
  localparam real CENTRE_SCALE = 18014398509481984.0;
  localparam int PROGRESS = 25000;
  localparam int ANSWER_WAIT = 60;

  int seed = 1;
  longint cycles = 200000;
  int free_windows = 1;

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
  logic [3:0]  scan_in = '0;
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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Tones
  real beat_frequency = 0.05;
  real pilot_frequency = 0.11;
  real beat_amplitude = 3000.0;
  real pilot_amplitude = 1500.0;
  real beat_angle = 0.0;
  real pilot_angle = 0.0;
  int  noise = 40;

  function automatic logic [13:0] tone_sample();
    real value;
    value = beat_amplitude * $sin(2.0 * PI * beat_angle) + pilot_amplitude * $sin(2.0 * PI * pilot_angle);
    value += $itor($urandom_range(2 * noise, 0)) - $itor(noise);
    beat_angle += beat_frequency;
    pilot_angle += pilot_frequency;
    beat_angle -= $floor(beat_angle);
    pilot_angle -= $floor(pilot_angle);
    if (value > 8191.0) value = 8191.0;
    if (value < -8192.0) value = -8192.0;
    return 14'($rtoi(value));
  endfunction

  function automatic logic [31:0] sine_word(input int address);
    real angle;
    angle = ($itor(address) + 0.5) * PI / 512.0;
    return {16'($rtoi($sin(angle) * 32767.0 + 0.5)), 16'($rtoi($cos(angle) * 32767.0 + 0.5))};
  endfunction

  function automatic logic [53:0] centre_of(input real frequency);
    return 54'(longint'(frequency * CENTRE_SCALE));
  endfunction

  // Configuration requests, {write, address, data}
  logic [42:0] requests [$];

  function automatic void push(input bit write, input logic [9:0] address, input logic [31:0] data);
    requests.push_back({write, address, data});
  endfunction

  // Gains near those that lock, now and then any word
  function automatic logic [31:0] gains_word();
    int choice;
    choice = $urandom_range(19, 0);
    if (choice == 0) return $urandom;
    if (choice < 6)
      return {2'b0, 6'($urandom_range(27, 25)), 2'b0, 6'($urandom_range(34, 32)), 4'b0,
              4'($urandom_range(13, 11)), 4'b0, 4'($urandom_range(3, 1))};
    return 32'h1a21_0c02;
  endfunction

  function automatic void write_centre(input logic [9:0] low_address, input logic [53:0] centre);
    case ($urandom_range(9, 0))
      0: push(1'b1, low_address + 10'd1, {10'b0, centre[53:32]});
      1: begin
        push(1'b1, low_address, $urandom);
        push(1'b1, low_address, centre[31:0]);
        push(1'b1, low_address + 10'd1, {10'b0, centre[53:32]});
      end
      default: begin
        push(1'b1, low_address, centre[31:0]);
        push(1'b1, low_address + 10'd1, {$urandom_range(3, 0) == 0 ? 10'($urandom) : 10'b0, centre[53:32]});
      end
    endcase
  endfunction

  // Retune both loops, the tones follow within a small offset. Most tones
  // leave ripple that the filters keep under the lock limit.
  function automatic void retune();
    real offset;
    if ($urandom_range(4, 0) == 0) begin
      beat_frequency = $itor($urandom_range(4800, 100)) / 10000.0;
      pilot_frequency = $itor($urandom_range(4800, 100)) / 10000.0;
      beat_amplitude = $itor($urandom_range(7000, 0));
      pilot_amplitude = $itor($urandom_range(4000, 0));
      noise = $urandom_range(400, 0);
    end else begin
      beat_frequency = $itor($urandom_range(1700, 1200)) / 10000.0;
      pilot_frequency = $itor($urandom_range(3600, 3100)) / 10000.0;
      beat_amplitude = $itor($urandom_range(3200, 2500));
      pilot_amplitude = $itor($urandom_range(1300, 900));
      noise = $urandom_range(10, 0);
    end
    offset = ($itor($urandom_range(600, 0)) - 300.0) / 1.0e6;
    write_centre(10'h001, centre_of(beat_frequency + offset));
    write_centre(10'h003, centre_of(pilot_frequency - offset));
  endfunction

  function automatic void load_table(input int first, input int count, input bit corrupt);
    for (int k = first; k < first + count; k++)
      push(1'b1, 10'h100 + 10'(k % 256), corrupt && $urandom_range(7, 0) == 0 ? $urandom : sine_word(k % 256));
  endfunction

  function automatic void plan_setup(input bit first);
    if (first || $urandom_range(9, 0) == 0) load_table(0, 256, !first);
    if (first) for (int k = 0; k < 256; k++) push(1'b1, 10'h200 + 10'(k), $urandom);
    retune();
    push(1'b1, 10'h005, gains_word());
    push(1'b1, 10'h006, gains_word());
    push(1'b1, 10'h007, $urandom_range(9, 0) == 0 ? $urandom : $urandom_range(1 << 20, 0));
    push(1'b1, 10'h000, $urandom_range(5, 0) == 0 ? $urandom : 32'd3);
  endfunction

  function automatic void plan_traffic();
    case ($urandom_range(39, 0))
      0: push(1'b0, 10'($urandom_range(8, 0)), '0);
      1: push(1'b1, 10'h000, $urandom_range(3, 0) == 0 ? 32'($urandom_range(3, 0)) : 32'd3);
      2: retune();
      3: push(1'b1, 10'h005 + 10'($urandom_range(1, 0)), gains_word());
      4: push(1'b1, 10'h007, $urandom_range(1 << 20, 0));
      5: push(1'b1, 10'h008, $urandom);
      6: push($urandom_range(1, 0), 10'h100 + 10'($urandom_range(255, 0)), $urandom);
      7: push($urandom_range(1, 0), 10'h200 + 10'($urandom_range(255, 0)), $urandom);
      8: push($urandom_range(1, 0), 10'($urandom_range(1023, 9)), $urandom);
      9: begin
        push(1'b1, 10'h000, 32'd0);
        load_table($urandom_range(255, 0), $urandom_range(16, 1), 1'b1);
        push(1'b0, 10'h100 + 10'($urandom_range(255, 0)), '0);
        push(1'b1, 10'h000, 32'd3);
      end
      10: write_centre(10'h001 + 10'(2 * $urandom_range(1, 0)), 54'({$urandom, $urandom}));
      11: push(1'b0, 10'h001 + 10'($urandom_range(3, 0)), '0);
      12: push(1'b0, 10'h008, '0);
      default: push(1'b0, 10'($urandom_range(8, 0)), '0);
    endcase
  endfunction

  // Run state
  longint cycle = 0;
  longint next_reset = 0;
  int reset_left = 0;
  longint next_free = 0;
  int free_left = 0;
  longint next_strobe = 0;
  int valid_delay = 0;
  int dropout_left = 0;
  int idle_left = 0;
  bit waiting = 1'b0;
  int wait_cycles = 0;
  bit setup_due = 1'b1;
  bit first_setup = 1'b1;

  int resets = 0;
  int windows = 0;
  int issued = 0;
  int answered = 0;
  int refused = 0;
  int unanswered = 0;
  int strobes = 0;
  int burst_words = 0;
  longint beat_lock_cycles = 0;
  longint pilot_lock_cycles = 0;
  longint saturation_cycles = 0;

  function automatic void assert_reset_soon();
    int delay_ps;
    delay_ps = $urandom_range(3500, 0);
    reset_left = $urandom_range(40, 1);
    resets++;
    fork
      begin
        #(delay_ps * 1ps);
        rst_n = 1'b0;
      end
    join_none
  endfunction

  // Free window, every input at random
  task automatic drive_free();
    sample = $urandom;
    slot = $urandom_range(1, 0);
    sample_valid = $urandom_range(3, 0) != 0;
    readout_strobe = $urandom_range(15, 0) == 0;
    ratio_code = $urandom;
    cfg_write = $urandom_range(7, 0) == 0;
    cfg_read = !cfg_write && $urandom_range(7, 0) == 0;
    cfg_addr = $urandom_range(1, 0) ? 10'($urandom_range(8, 0)) : 10'($urandom);
    cfg_wdata = $urandom;
    scan_in = $urandom;
  endtask

  task automatic drive_samples();
    slot = !slot;
    if (!slot) sample = tone_sample();
    scan_in = $urandom;

    // Hold both loops stopped for a while after reset, with rare dropouts
    if (valid_delay > 0) begin
      valid_delay--;
      sample_valid = 1'b0;
    end else if (dropout_left > 0) begin
      dropout_left--;
      sample_valid = 1'b0;
    end else begin
      sample_valid = 1'b1;
      if ($urandom_range(9999, 0) < 2) dropout_left = $urandom_range(20, 1);
    end

    // Strobe in a slot-0 cycle, ratio noise between strobes
    readout_strobe = 1'b0;
    ratio_code = $urandom;
    if (!slot && cycle >= next_strobe) begin
      int code;
      code = $urandom_range(99, 0);
      code = code < 70 ? 7 : code < 85 ? 8 : code < 93 ? 9 : code < 96 ? $urandom_range(12, 10) : $urandom_range(31, 0);
      readout_strobe = 1'b1;
      ratio_code = 5'(code);
      strobes++;
      if (code < 7 || code > 10) code = 10;
      next_strobe = cycle + 2 * (1 << code) + ($urandom_range(19, 0) == 0 ? $urandom_range(64, 0) * 2 : 0);
    end
  endtask

  task automatic drive_requests();
    logic [42:0] request;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    if (waiting) begin
      if (cfg_done) begin
        waiting = 1'b0;
        answered++;
        if (cfg_error) refused++;
        if (requests.size() == 0 && $urandom_range(3, 0) == 0) idle_left = $urandom_range(3000, 1);
        else idle_left = $urandom_range(3, 1);
      end else if (++wait_cycles > ANSWER_WAIT) begin
        waiting = 1'b0;
        unanswered++;
      end
      return;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (setup_due) begin
      requests.delete();
      plan_setup(first_setup);
      setup_due = 1'b0;
      first_setup = 1'b0;
    end
    if (requests.size() == 0) plan_traffic();
    request = requests.pop_front();
    cfg_write = request[42];
    cfg_read = !request[42];
    cfg_addr = request[41:32];
    cfg_wdata = request[31:0];
    waiting = 1'b1;
    wait_cycles = 0;
    issued++;
  endtask

  // Drive every input at the falling edge
  always @(negedge clk_core) begin
    cycle++;
    if (beat_valid && status[0]) beat_lock_cycles++;
    if (status[1]) pilot_lock_cycles++;
    if (|status[3:2]) saturation_cycles++;
    if (readout_valid) burst_words++;

    if (!rst_n) begin
      cfg_write = 1'b0;
      cfg_read = 1'b0;
      if (--reset_left <= 0) begin
        rst_n = 1'b1;
        waiting = 1'b0;
        setup_due = 1'b1;
        valid_delay = $urandom_range(50, 0);
        next_strobe = cycle + $urandom_range(300, 0);
      end
    end

    if (rst_n && cycle >= next_reset && cycle > 10) begin
      assert_reset_soon();
      next_reset = cycle + ($urandom_range(3, 0) == 0 ? $urandom_range(200, 1) : $urandom_range(40000, 2000));
    end

    if (free_left > 0) begin
      drive_free();
      if (--free_left == 0) begin
        cfg_write = 1'b0;
        cfg_read = 1'b0;
        waiting = 1'b0;
      end
    end else if (free_windows != 0 && cycle >= next_free && rst_n) begin
      free_left = $urandom_range(300, 10);
      next_free = cycle + $urandom_range(50000, 5000);
      windows++;
      drive_free();
    end else begin
      drive_samples();
      if (rst_n) drive_requests();
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("free_windows=%d", free_windows));
    process::self().srandom(seed);
    next_reset = $urandom_range(40000, 5000);
    next_free = $urandom_range(50000, 5000);
    $display("lockstep_random_quadrant_tb: seed %0d, %0d cycles", seed, cycles);

    // Hold reset for the first cycles
    reset_left = 5;
    for (longint left = cycles; left > 0; left -= PROGRESS) begin
      repeat (left < PROGRESS ? left : PROGRESS) @(posedge clk_core);
      $display("cycle %0d: %0d requests (%0d answered, %0d refused, %0d unanswered), %0d resets, %0d free windows, %0d strobes, %0d mismatches",
               cycle, issued, answered, refused, unanswered, resets, windows, strobes, dut.mismatches);
    end

    $display("%0d burst words, beat lock in %0d cycles, pilot lock in %0d, a saturation flag in %0d",
             burst_words, beat_lock_cycles, pilot_lock_cycles, saturation_cycles);
    if (dut.mismatches == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL (%0d mismatches)", dut.mismatches);
    $finish;
  end

endmodule
