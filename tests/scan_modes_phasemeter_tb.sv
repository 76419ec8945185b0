// Phasemeter scan mode change testbench

`timescale 1ns / 1ps

module scan_modes_phasemeter_tb;

  localparam real CORE_PERIOD_NS = 7.35;
  localparam real LINK_PERIOD_NS = 25.0;
  localparam real PI = 3.141592653589793;
  localparam real CENTRE_SCALE = 18014398509481984.0;
  localparam int CHAINS = 20;
  localparam int WARM_UP = 3000;
  localparam int RESET_CYCLES = 8;
  localparam int RESUME_CYCLES = 12000;
  localparam int LOW_WATER = 64;
  localparam int SHOWN_MISMATCHES = 10;

  // Least distance between an edge of one clock and a hand-over of the
  // other, in ns
  localparam real EDGE_MARGIN = 0.5;

  logic              clk_core = 1'b0;
  logic              clk_link = 1'b0;
  logic              link_on_core = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_link_n = 1'b0;
  logic              rst_core_n_test = 1'b1;
  logic              rst_link_n_test = 1'b1;
  logic [13:0]       adc_ch [4] = '{default: '0};
  logic              adc_frame = 1'b0;
  logic [7:0]        link_rx_data = '0;
  logic              link_rx_valid = 1'b0;
  logic              link_tx_ready = 1'b1;
  logic              scan_en_test = 1'b0;
  logic              scan_mode_test = 1'b0;
  logic [CHAINS-1:0] scan_in_test = '0;

  // Outputs, the reference's and the test instance's
  logic [15:0]       lock_error [2];
  logic              lock_valid [2];
  logic              link_rx_ready [2];
  logic [7:0]        link_tx_data [2];
  logic              link_tx_valid [2];
  logic [CHAINS-1:0] scan_out [2];
  wire  [CHAINS-1:0] scan_out_test = scan_out[1];

  // In scan the tester drives both clocks of dut_test from clk_core
  wire clk_link_test = link_on_core ? clk_core : clk_link;

  phasemeter dut_ref (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_ch0       (adc_ch[0]),
    .adc_ch1       (adc_ch[1]),
    .adc_ch2       (adc_ch[2]),
    .adc_ch3       (adc_ch[3]),
    .adc_frame     (adc_frame),
    .lock_error    (lock_error[0]),
    .lock_valid    (lock_valid[0]),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready[0]),
    .link_tx_data  (link_tx_data[0]),
    .link_tx_valid (link_tx_valid[0]),
    .link_tx_ready (link_tx_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out[0])
  );

  phasemeter dut_test (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n && rst_core_n_test),
    .adc_ch0       (adc_ch[0]),
    .adc_ch1       (adc_ch[1]),
    .adc_ch2       (adc_ch[2]),
    .adc_ch3       (adc_ch[3]),
    .adc_frame     (adc_frame),
    .lock_error    (lock_error[1]),
    .lock_valid    (lock_valid[1]),
    .clk_link      (clk_link_test),
    .rst_link_n    (rst_link_n && rst_link_n_test),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready[1]),
    .link_tx_data  (link_tx_data[1]),
    .link_tx_valid (link_tx_valid[1]),
    .link_tx_ready (link_tx_ready),
    .scan_en       (scan_en_test),
    .scan_mode     (scan_mode_test),
    .scan_in       (scan_in_test),
    .scan_out      (scan_out[1])
  );

  // Start the link clock off the core clock's grid, so that no edge of one
  // meets an edge of the other
  realtime link_edge = 0.0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.012;
    forever begin
      link_edge = $realtime;
      #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
    end
  end

  `include "chain_state.svh"
  `include "scan_modes_scan.svh"

  // Time to the next edge of the link clock, in ns
  function automatic realtime link_next_edge();
    return link_edge + LINK_PERIOD_NS / 2.0 - $realtime;
  endfunction

  function automatic bit link_edge_near();
    return $realtime - link_edge < EDGE_MARGIN || link_next_edge() < EDGE_MARGIN;
  endfunction

  // Packets
  byte unsigned rx_bytes [$];

  function automatic logic [15:0] crc16(input byte unsigned body [$]);
    logic [15:0] crc;
    crc = 16'hffff;
    foreach (body[i]) begin
      crc ^= {body[i], 8'h00};
      repeat (8) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic void send_packet(input byte unsigned body [$], input bit bad_crc = 1'b0);
    logic [15:0] crc;
    crc = crc16(body);
    if (bad_crc) crc ^= 16'(1 << $urandom_range(15, 0));
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    rx_bytes.push_back(8'h7e);
    foreach (body[i]) begin
      if (body[i] == 8'h7e || body[i] == 8'h7d) begin
        rx_bytes.push_back(8'h7d);
        rx_bytes.push_back(body[i] ^ 8'h20);
      end else begin
        rx_bytes.push_back(body[i]);
      end
    end
  endfunction

  function automatic void send_write(input logic [15:0] address, input logic [31:0] data);
    send_packet('{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
  endfunction

  function automatic void send_read(input logic [15:0] address);
    send_packet('{8'h02, address[15:8], address[7:0]});
  endfunction

  function automatic void send_garbage();
    case ($urandom_range(2, 0))
      0: repeat ($urandom_range(20, 1)) rx_bytes.push_back($urandom);
      1: send_packet('{8'h01, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)}, 1'b1);
      default: rx_bytes.push_back(8'h7e);
    endcase
  endfunction

  // Quadrant address: target 1 to 4 for one quadrant, 0xF for all
  function automatic logic [15:0] quadrant_address(input logic [9:0] word);
    int target;
    target = $urandom_range(2, 0) == 0 ? $urandom_range(4, 1) : 15;
    return {4'(target), 2'b00, word};
  endfunction

  // Tones, the same at every quadrant but for its phase
  real beat_frequency = 0.147;
  real pilot_frequency = 0.338;
  real beat_amplitude = 3000.0;
  real pilot_amplitude = 1200.0;
  real beat_angle [4] = '{0.0, 0.1, 0.2, 0.3};
  real pilot_angle [4] = '{0.0, 0.3, 0.6, 0.9};
  int  noise = 8;

  function automatic logic [13:0] tone_sample(input int channel);
    real value;
    value = beat_amplitude * $cos(2.0 * PI * beat_angle[channel]) + pilot_amplitude * $cos(2.0 * PI * pilot_angle[channel]);
    value += $itor($urandom_range(2 * noise, 0)) - $itor(noise);
    beat_angle[channel] += beat_frequency;
    pilot_angle[channel] += pilot_frequency;
    beat_angle[channel] -= $floor(beat_angle[channel]);
    pilot_angle[channel] -= $floor(pilot_angle[channel]);
    if (value > 8191.0) value = 8191.0;
    if (value < -8192.0) value = -8192.0;
    return 14'($rtoi(value));
  endfunction

  function automatic logic [31:0] sine_word(input int address);
    real angle;
    angle = ($itor(address) + 0.5) * PI / 512.0;
    return {16'($rtoi($sin(angle) * 32767.0 + 0.5)), 16'($rtoi($cos(angle) * 32767.0 + 0.5))};
  endfunction

  function automatic logic [31:0] gains_word();
    if ($urandom_range(3, 0) == 0)
      return {2'b0, 6'($urandom_range(27, 25)), 2'b0, 6'($urandom_range(34, 32)), 4'b0,
              4'($urandom_range(13, 11)), 4'b0, 4'($urandom_range(3, 1))};
    return 32'h1a21_0c02;
  endfunction

  function automatic void write_centre(input logic [9:0] low_word, input real frequency);
    logic [53:0] centre;
    centre = 54'(longint'(frequency * CENTRE_SCALE));
    send_write(16'hf000 | 16'(low_word), centre[31:0]);
    send_write(16'hf000 | 16'(low_word + 10'd1), {10'b0, centre[53:32]});
  endfunction

  // Retune every loop, the tones follow within a small offset
  function automatic void retune();
    real offset;
    beat_frequency = $itor($urandom_range(1700, 1200)) / 10000.0;
    pilot_frequency = $itor($urandom_range(3600, 3100)) / 10000.0;
    beat_amplitude = $itor($urandom_range(3200, 2500));
    pilot_amplitude = $itor($urandom_range(1300, 900));
    noise = $urandom_range(10, 0);
    offset = ($itor($urandom_range(600, 0)) - 300.0) / 1.0e6;
    write_centre(10'h001, beat_frequency + offset);
    write_centre(10'h003, pilot_frequency - offset);
  endfunction

  function automatic logic [31:0] top_control();
    return {23'b0, 1'b1, 4'b0, $urandom_range(3, 0) == 0 ? 4'($urandom) : 4'hf};
  endfunction

  // Load the sine table and both coefficient banks on the first setup only.
  // The SRAM words are copied from dut_ref into dut_test at the reset after
  // a test, so later setups set the registers alone.
  function automatic void plan_setup(input bit first);
    if (first) begin
      for (int k = 0; k < 32; k++) send_write(16'h0120 + 16'(k), $urandom);
      send_write(16'h0006, 32'd1);
      for (int k = 0; k < 256; k++) send_write(16'hf100 + 16'(k), sine_word(k));
      for (int k = 0; k < 32; k++) send_write(16'h0100 + 16'(k), $urandom);
    end
    retune();
    send_write(16'hf005, gains_word());
    send_write(16'hf006, gains_word());
    send_write(16'hf007, $urandom_range(1 << 20, 0));
    send_write(16'hf000, 32'd3);
    send_write(16'h0003, $urandom_range(1 << 20, 0));
    send_write(16'h0004, $urandom);
    send_write(16'h0005, $urandom);
    send_write(16'h0002, 32'd7);
    send_write(16'h0001, top_control());
  endfunction

  function automatic void plan_traffic();
    case ($urandom_range(19, 0))
      0: send_read(16'h0000);
      1: send_write(16'h0001, top_control());
      2: send_write(16'h0002, $urandom_range(3, 0) == 0 ? 32'd8 : 32'd7);
      3: send_write(16'h0003, $urandom);
      4: begin
        send_write(16'h0004, $urandom);
        send_write(16'h0005, $urandom);
      end
      5: send_write(16'h0006, $urandom_range(1, 0));
      6: send_write(16'h0007, $urandom);
      7: send_read(16'($urandom_range(7, 0)));
      8: send_write(16'h0100 + 16'($urandom_range(63, 0)), $urandom);
      9: send_read(16'h0100 + 16'($urandom_range(63, 0)));
      10: retune();
      11: send_write(quadrant_address(10'h005 + 10'($urandom_range(1, 0))), gains_word());
      12: send_write(quadrant_address(10'h000), $urandom_range(3, 0) == 0 ? 32'($urandom_range(3, 0)) : 32'd3);
      13: send_write(quadrant_address(10'h200 + 10'($urandom_range(255, 0))), $urandom);
      14: send_read({4'($urandom_range(4, 1)), 2'b00, 10'($urandom_range(8, 0))});
      15: send_read({4'($urandom_range(4, 1)), 2'b00, 10'h100 + 10'($urandom_range(511, 0))});
      16: send_garbage();
      default: send_read(16'h0007);
    endcase
  endfunction

  // Core side state
  longint core_cycle = 0;
  bit     half = 1'b1;
  bit     setup_due = 1'b0;
  bit     setup_done = 1'b0;

  // Link side state
  bit     rx_ready_before = 1'b0;
  int     rx_gap = 0;
  bit     first_setup = 1'b1;
  bit     tx_after_start = 1'b0;
  longint bytes_sent = 0;
  longint bytes_received = 0;
  int     frames = 0;
  int     written = 0;

  // Core domain, inputs change at the falling edge
  always @(negedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      setup_due = 1'b1;
      setup_done = 1'b0;
    end

    // Hold a sample for two cycles
    half = !half;
    adc_frame = !half;
    if (!half) for (int q = 0; q < 4; q++) adc_ch[q] = tone_sample(q);
  end

  // Link domain, inputs change at the falling edge
  always @(negedge clk_link) begin
    // Byte taken at the rising edge just passed
    if (link_rx_valid && rx_ready_before) begin
      link_rx_valid = 1'b0;
      bytes_sent++;
      rx_gap = $urandom_range(15, 0) == 0 ? $urandom_range(40, 1) : 0;
    end

    // New setup after a core reset, the bytes not yet offered are dropped
    if (setup_due && rst_core_n) begin
      setup_due = 1'b0;
      rx_bytes.delete();
      plan_setup(first_setup);
      first_setup = 1'b0;
    end
    if (rx_bytes.size() < LOW_WATER) begin
      setup_done = !setup_due;
      while (rx_bytes.size() < LOW_WATER) plan_traffic();
    end

    // Offer the next byte
    if (!link_rx_valid) begin
      if (rx_gap > 0) begin
        rx_gap--;
      end else begin
        link_rx_valid = 1'b1;
        link_rx_data = rx_bytes.pop_front();
      end
    end
    rx_ready_before = link_rx_ready[0];

    // Stall the transmit side now and then
    link_tx_ready = $urandom_range(7, 0) != 0;

    // Count what the transmit side sends at the next rising edge
    if (link_tx_valid[0] && link_tx_ready) begin
      bytes_received++;
      if (tx_after_start)
        case (link_tx_data[0])
          8'ha0: frames++;
          8'h81: written++;
          default: ;
        endcase
      tx_after_start = link_tx_data[0] == 8'h7e;
    end
  end

  // Comparison of every output port after a reset
  bit    comparing = 1'b0;
  string resume_step;
  int    compared = 0;
  int    mismatches = 0;

  function automatic void compare_port(input string name, input logic [19:0] reference, input logic [19:0] test);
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
      compare_port("lock_error", lock_error[0], lock_error[1]);
      compare_port("lock_valid", lock_valid[0], lock_valid[1]);
      compare_port("link_rx_ready", link_rx_ready[0], link_rx_ready[1]);
      compare_port("link_tx_data", link_tx_data[0], link_tx_data[1]);
      compare_port("link_tx_valid", link_tx_valid[0], link_tx_valid[1]);
      compare_scan_out(scan_out[0], scan_out[1], compared);
    end
  end

  task automatic drive_test_reset(input string reset_case, input bit level);
    case (reset_case)
      "rst_core_n": rst_core_n_test = level;
      "rst_link_n": rst_link_n_test = level;
      default: $fatal(1, "modes: no reset pin %s", reset_case);
    endcase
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

  // Raise scan_en of dut_test in mid-traffic and hand its link clock to the
  // tester's clock while both clocks are low. In the low phase both clocks
  // are low when scan_en rises. In the high phase both are high, and the
  // link clock falls before the first shift edge.
  task automatic enter_from_traffic(input bit high);
    if (high) begin
      do @(posedge clk_core);
      while (!clk_link || link_next_edge() < 1.0 + EDGE_MARGIN || link_next_edge() > CORE_PERIOD_NS - 1.0);
      #1 note_closed_gates();
      scan_en_test = 1'b1;
      take_entry_state();
      @(negedge clk_link);
      if (clk_core) @(negedge clk_core);
      link_on_core = 1'b1;
    end else begin
      do @(negedge clk_core);
      while (clk_link || link_edge_near());
      link_on_core = 1'b1;
      #1 note_closed_gates();
      scan_en_test = 1'b1;
      take_entry_state();
    end
  endtask

  // Leave scan mode, give dut_test its link clock back while both clocks
  // are low, reset both instances together and compare their ports
  task automatic resume(input string step);
    #1 scan_en_test = 1'b0;
    scan_mode_test = 1'b0;
    do @(negedge clk_core);
    while (clk_link || link_edge_near());
    link_on_core = 1'b0;
    @(negedge clk_core);
    copy_memories();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    resume_step = step;
    compared = 0;
    mismatches = 0;
    start_scan_out_compare();
    @(negedge clk_core);
    comparing = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (RESUME_CYCLES) @(negedge clk_core);
    comparing = 1'b0;
    mismatches += report_scan_out_compare(step);
    $display("modes: %s: %0d cycles compared, %0d mismatches", step, compared, mismatches);
  endtask

  // Run traffic until the setup is done, then for a random while
  task automatic run_traffic(input int cycles);
    wait (setup_done);
    repeat (cycles + $urandom_range(cycles, 0)) @(negedge clk_core);
    $display("modes: core cycle %0d, %0d bytes sent, %0d received (%0d frames, %0d writes done)", core_cycle,
             bytes_sent, bytes_received, frames, written);
  endtask

  initial begin
    read_scan_tables();
    fill_memories();
    $display("modes: %0d chains, longest %0d flops", CHAINS, longest);
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_link);
    rst_link_n = 1'b1;
    run_traffic(WARM_UP);

    // Entry in the low phase, exits in both, each reset pin in capture
    scan_mode_test = 1'b1;
    enter_from_traffic(1'b0);
    shift_chains("entry-low", FROM_TRAFFIC);
    exit_shift(1'b0, 1);
    enter_shift(1'b1);
    shift_chains("exit-low", CAPTURED);
    exit_shift(1'b1, 2);
    enter_shift(1'b0);
    shift_chains("exit-high", CAPTURED);
    capture_in_reset("rst_core_n", 2);
    capture_in_reset("rst_link_n", 2);
    resume("resume-1");

    // Entry in the high phase, exits in both
    run_traffic(WARM_UP / 4);
    scan_mode_test = 1'b1;
    enter_from_traffic(1'b1);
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
