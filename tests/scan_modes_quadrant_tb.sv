// Quadrant scan mode change testbench

`timescale 1ns / 1ps

module scan_modes_quadrant_tb;

  localparam real PERIOD_NS = 7.35;
  localparam real PI = 3.141592653589793;
  localparam real CENTRE_SCALE = 18014398509481984.0;
  localparam int CHAINS = 4;
  localparam int WARM_UP = 3000;
  localparam int RESET_CYCLES = 8;
  localparam int RESUME_CYCLES = 6000;
  localparam int ANSWER_WAIT = 60;
  localparam int SHOWN_MISMATCHES = 10;

  logic              clk_core = 1'b0;
  logic              rst_n = 1'b0;
  logic              rst_n_test = 1'b1;
  logic [13:0]       sample = '0;
  logic              slot = 1'b0;
  logic              sample_valid = 1'b0;
  logic              readout_strobe = 1'b0;
  logic [4:0]        ratio_code = 5'd7;
  logic              cfg_write = 1'b0;
  logic              cfg_read = 1'b0;
  logic [9:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              scan_en_test = 1'b0;
  logic              scan_mode_test = 1'b0;
  logic [CHAINS-1:0] scan_in_test = '0;

  // Outputs, the reference's and the test instance's
  logic [15:0]       error [2];
  logic              beat_valid [2];
  logic              beat_run [2];
  logic [31:0]       phase [2];
  logic [31:0]       readout_data [2];
  logic              readout_valid [2];
  logic              cfg_done [2];
  logic              cfg_error [2];
  logic [5:0]        status [2];
  logic [CHAINS-1:0] scan_out [2];
  wire  [CHAINS-1:0] scan_out_test = scan_out[1];

  quadrant dut_ref (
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
    .error          (error[0]),
    .beat_valid     (beat_valid[0]),
    .beat_run       (beat_run[0]),
    .phase          (phase[0]),
    .readout_data   (readout_data[0]),
    .readout_valid  (readout_valid[0]),
    .cfg_done       (cfg_done[0]),
    .cfg_error      (cfg_error[0]),
    .status         (status[0]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out[0])
  );

  quadrant dut_test (
    .clk_core       (clk_core),
    .rst_n          (rst_n && rst_n_test),
    .sample         (sample),
    .slot           (slot),
    .sample_valid   (sample_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .error          (error[1]),
    .beat_valid     (beat_valid[1]),
    .beat_run       (beat_run[1]),
    .phase          (phase[1]),
    .readout_data   (readout_data[1]),
    .readout_valid  (readout_valid[1]),
    .cfg_done       (cfg_done[1]),
    .cfg_error      (cfg_error[1]),
    .status         (status[1]),
    .scan_en        (scan_en_test),
    .scan_mode      (scan_mode_test),
    .scan_in        (scan_in_test),
    .scan_out       (scan_out[1])
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  `include "chain_state.svh"
  `include "scan_modes_scan.svh"

  // Tones
  real beat_frequency = 0.147;
  real pilot_frequency = 0.338;
  real beat_amplitude = 3000.0;
  real pilot_amplitude = 1200.0;
  real beat_angle = 0.0;
  real pilot_angle = 0.0;
  int  noise = 8;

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

  // Configuration requests, {write, address, data}
  logic [42:0] requests [$];

  function automatic void push(input bit write, input logic [9:0] address, input logic [31:0] data);
    requests.push_back({write, address, data});
  endfunction

  function automatic logic [31:0] gains_word();
    if ($urandom_range(3, 0) == 0)
      return {2'b0, 6'($urandom_range(27, 25)), 2'b0, 6'($urandom_range(34, 32)), 4'b0,
              4'($urandom_range(13, 11)), 4'b0, 4'($urandom_range(3, 1))};
    return 32'h1a21_0c02;
  endfunction

  function automatic void write_centre(input logic [9:0] low_address, input real frequency, input bit high_only);
    logic [53:0] centre;
    centre = 54'(longint'(frequency * CENTRE_SCALE));
    if (!high_only) push(1'b1, low_address, centre[31:0]);
    push(1'b1, low_address + 10'd1, {10'b0, centre[53:32]});
  endfunction

  // Retune both loops, the tones follow within a small offset
  function automatic void retune(input bit beat_high_only = 1'b0);
    real offset;
    beat_frequency = $itor($urandom_range(1700, 1200)) / 10000.0;
    pilot_frequency = $itor($urandom_range(3600, 3100)) / 10000.0;
    beat_amplitude = $itor($urandom_range(3200, 2500));
    pilot_amplitude = $itor($urandom_range(1300, 900));
    noise = $urandom_range(10, 0);
    offset = ($itor($urandom_range(600, 0)) - 300.0) / 1.0e6;
    write_centre(10'h001, beat_frequency + offset, beat_high_only);
    write_centre(10'h003, pilot_frequency - offset, 1'b0);
  endfunction

  // Load the sine table on the first setup only. The SRAM words are copied
  // from dut_ref into dut_test at the reset after a test, so later setups
  // set the registers alone. They write the beat centre's high half alone,
  // which applies the low half of 0 that the reset leaves held.
  function automatic void plan_setup(input bit first);
    if (first) for (int k = 0; k < 256; k++) push(1'b1, 10'h100 + 10'(k), sine_word(k));
    retune(!first);
    push(1'b1, 10'h005, gains_word());
    push(1'b1, 10'h006, gains_word());
    push(1'b1, 10'h007, $urandom_range(1 << 20, 0));
    push(1'b1, 10'h000, 32'd3);
  endfunction

  function automatic void plan_traffic();
    case ($urandom_range(19, 0))
      0: push(1'b1, 10'h000, $urandom_range(3, 0) == 0 ? 32'($urandom_range(3, 0)) : 32'd3);
      1: retune();
      2: push(1'b1, 10'h005 + 10'($urandom_range(1, 0)), gains_word());
      3: push(1'b1, 10'h007, $urandom_range(1 << 20, 0));
      4: push(1'b1, 10'h008, $urandom);
      5: push(1'b0, 10'h100 + 10'($urandom_range(255, 0)), '0);
      6: push($urandom_range(1, 0), 10'h200 + 10'($urandom_range(255, 0)), $urandom);
      7: push($urandom_range(1, 0), 10'($urandom_range(1023, 9)), $urandom);
      8: begin
        int first;
        first = $urandom_range(255, 0);
        push(1'b1, 10'h000, 32'd0);
        repeat ($urandom_range(8, 1)) begin
          push(1'b1, 10'h100 + 10'(first), sine_word(first));
          first = (first + 1) % 256;
        end
        push(1'b1, 10'h000, 32'd3);
      end
      default: push(1'b0, 10'($urandom_range(8, 0)), '0);
    endcase
  endfunction

  // Traffic state
  longint cycle = 0;
  longint next_strobe = 0;
  int     valid_delay = 0;
  int     idle_left = 0;
  bit     waiting = 1'b0;
  int     wait_cycles = 0;
  bit     setup_due = 1'b1;
  bit     first_setup = 1'b1;
  bit     setup_done = 1'b0;
  int     answered = 0;
  int     strobes = 0;

  task automatic drive_samples();
    slot = !slot;
    if (!slot) sample = tone_sample();
    if (valid_delay > 0) begin
      valid_delay--;
      sample_valid = 1'b0;
    end else begin
      sample_valid = 1'b1;
    end

    // Strobe in a slot-0 cycle, ratio noise between strobes
    readout_strobe = 1'b0;
    ratio_code = $urandom;
    if (!slot && cycle >= next_strobe) begin
      int code;
      code = $urandom_range(3, 0) == 0 ? 8 : 7;
      readout_strobe = 1'b1;
      ratio_code = 5'(code);
      strobes++;
      next_strobe = cycle + 2 * (1 << code);
    end
  endtask

  task automatic drive_requests();
    logic [42:0] request;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    if (waiting) begin
      if (cfg_done[0]) begin
        waiting = 1'b0;
        answered++;
        idle_left = $urandom_range(3, 0) == 0 ? $urandom_range(40, 1) : $urandom_range(3, 1);
      end else if (++wait_cycles > ANSWER_WAIT) begin
        $fatal(1, "modes: request %h unanswered", {cfg_write, cfg_addr, cfg_wdata});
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
    if (requests.size() == 0) begin
      setup_done = 1'b1;
      plan_traffic();
    end
    request = requests.pop_front();
    cfg_write = request[42];
    cfg_read = !request[42];
    cfg_addr = request[41:32];
    cfg_wdata = request[31:0];
    waiting = 1'b1;
    wait_cycles = 0;
  endtask

  // Drive every input at the falling edge, from the reference's answers
  always @(negedge clk_core) begin
    cycle++;
    drive_samples();
    if (!rst_n) begin
      cfg_write = 1'b0;
      cfg_read = 1'b0;
      waiting = 1'b0;
      setup_due = 1'b1;
      setup_done = 1'b0;
      valid_delay = $urandom_range(50, 0);
      next_strobe = cycle + $urandom_range(300, 0);
    end else begin
      drive_requests();
    end
  end

  // Comparison of every output port after a reset
  bit    comparing = 1'b0;
  string resume_step;
  int    compared = 0;
  int    mismatches = 0;

  function automatic void compare_port(input string name, input logic [31:0] reference, input logic [31:0] test);
    if (test !== reference) begin
      if (mismatches < SHOWN_MISMATCHES)
        $display("modes: %s, cycle %0d: %s is %0h in dut_test and %0h in dut_ref", resume_step, compared, name,
                 test, reference);
      mismatches++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (comparing) begin
      compared++;
      compare_port("error", error[0], error[1]);
      compare_port("beat_valid", beat_valid[0], beat_valid[1]);
      compare_port("beat_run", beat_run[0], beat_run[1]);
      compare_port("phase", phase[0], phase[1]);
      compare_port("readout_data", readout_data[0], readout_data[1]);
      compare_port("readout_valid", readout_valid[0], readout_valid[1]);
      compare_port("cfg_done", cfg_done[0], cfg_done[1]);
      compare_port("cfg_error", cfg_error[0], cfg_error[1]);
      compare_port("status", status[0], status[1]);
      compare_scan_out(scan_out[0], scan_out[1], compared);
    end
  end

  task automatic drive_test_reset(input string reset_case, input bit level);
    if (reset_case != "rst_n") $fatal(1, "modes: no reset pin %s", reset_case);
    rst_n_test = level;
  endtask

  // Assert a reset pin over the capture edges of scan mode, release it and
  // shift the result out
  task automatic capture_in_reset(input string reset_case, input int captures);
    #1 scan_en_test = 1'b0;
    #1 drive_test_reset(reset_case, 1'b0);
    repeat (captures) @(posedge clk_core);
    @(negedge clk_core);
    #1 drive_test_reset(reset_case, 1'b1);
    enter_shift(1'b0);
    shift_chains($sformatf("reset-%s", reset_case), RESET_CAPTURED, reset_case);
  endtask

  // Leave scan mode, reset both instances together and compare their ports
  task automatic resume(input string step);
    #1 scan_en_test = 1'b0;
    scan_mode_test = 1'b0;
    @(negedge clk_core);
    copy_memories();
    rst_n = 1'b0;
    resume_step = step;
    compared = 0;
    mismatches = 0;
    start_scan_out_compare();
    @(negedge clk_core);
    comparing = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (RESUME_CYCLES) @(negedge clk_core);
    comparing = 1'b0;
    mismatches += report_scan_out_compare(step);
    $display("modes: %s: %0d cycles compared, %0d mismatches", step, compared, mismatches);
  endtask

  // Run traffic until the setup is done, then for a random while
  task automatic run_traffic(input int cycles);
    wait (setup_done);
    repeat (cycles + $urandom_range(cycles, 0)) @(negedge clk_core);
    $display("modes: cycle %0d, %0d requests answered, %0d strobes, status %b", cycle, answered, strobes, status[0]);
  endtask

  initial begin
    read_scan_tables();
    fill_memories();
    $display("modes: %0d chains, longest %0d flops", CHAINS, longest);
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    run_traffic(WARM_UP);

    // Entry in the low phase, exits in both, a reset in capture
    scan_mode_test = 1'b1;
    @(negedge clk_core);
    enter_shift(1'b0);
    shift_chains("entry-low", FROM_TRAFFIC);
    exit_shift(1'b0, 1);
    enter_shift(1'b1);
    shift_chains("exit-low", CAPTURED);
    exit_shift(1'b1, 2);
    enter_shift(1'b0);
    shift_chains("exit-high", CAPTURED);
    capture_in_reset("rst_n", 2);
    resume("resume-1");

    // Entry in the high phase, exits in both
    run_traffic(WARM_UP / 4);
    scan_mode_test = 1'b1;
    @(negedge clk_core);
    enter_shift(1'b1);
    shift_chains("entry-high", FROM_TRAFFIC);
    exit_shift(1'b1, 1);
    enter_shift(1'b1);
    shift_chains("exit-high-2", CAPTURED);
    exit_shift(1'b0, 3);
    enter_shift(1'b0);
    shift_chains("exit-low-2", CAPTURED);
    resume("resume-2");

    report_gates();
    $display("modes: done");
    $finish;
  end

endmodule
