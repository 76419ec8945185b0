// Lock-step random phasemeter run

`timescale 1ns / 1ps

module lockstep_random_phasemeter_tb;

  localparam real CORE_PERIOD_NS = 7.35;
  localparam real LINK_PERIOD_NS = 25.0;
  localparam real PI = 3.141592653589793;
  localparam real CENTRE_SCALE = 18014398509481984.0;
  localparam int PROGRESS = 25000;
  localparam int LOW_WATER = 64;

  int seed = 1;
  longint cycles = 200000;
  int free_windows = 1;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic [13:0] adc_ch [4] = '{default: '0};
  logic        adc_frame = 1'b0;
  logic [15:0] lock_error;
  logic        lock_valid;
  logic [7:0]  link_rx_data = '0;
  logic        link_rx_valid = 1'b0;
  logic        link_rx_ready;
  logic [7:0]  link_tx_data;
  logic        link_tx_valid;
  logic        link_tx_ready = 1'b1;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  phasemeter dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_ch0       (adc_ch[0]),
    .adc_ch1       (adc_ch[1]),
    .adc_ch2       (adc_ch[2]),
    .adc_ch3       (adc_ch[3]),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Start the link clock 12 ps off the core clock's 25 ps grid, so that no
  // edge of one clock ever meets an edge, input change or reset change of
  // the other. A race there would be settled by event order, which may
  // differ between two correct designs.
  int link_offset_ps = 12;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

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
    byte unsigned body [$];
    case ($urandom_range(5, 0))
      0: repeat ($urandom_range(20, 1)) rx_bytes.push_back($urandom);
      1: begin
        body = '{8'h01, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
        send_packet(body, 1'b1);
      end
      2: begin
        body.push_back($urandom_range(255, 3));
        repeat ($urandom_range(8, 0)) body.push_back($urandom);
        send_packet(body);
      end
      3: begin
        rx_bytes.push_back(8'h7e);
        repeat ($urandom_range(6, 1)) rx_bytes.push_back($urandom_range(255, 0) & 8'h7c);
      end
      4: begin
        rx_bytes.push_back(8'h7e);
        rx_bytes.push_back(8'h01);
        rx_bytes.push_back(8'h7d);
      end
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
    int choice;
    choice = $urandom_range(19, 0);
    if (choice == 0) return $urandom;
    if (choice < 6)
      return {2'b0, 6'($urandom_range(27, 25)), 2'b0, 6'($urandom_range(34, 32)), 4'b0,
              4'($urandom_range(13, 11)), 4'b0, 4'($urandom_range(3, 1))};
    return 32'h1a21_0c02;
  endfunction

  function automatic void write_centre(input logic [9:0] low_word, input real frequency);
    logic [53:0] centre;
    centre = 54'(longint'(frequency * CENTRE_SCALE));
    if ($urandom_range(9, 0) != 0) send_write(quadrant_address(low_word), centre[31:0]);
    send_write(quadrant_address(low_word + 10'd1), {10'b0, centre[53:32]});
  endfunction

  // Retune every loop, the tones follow within a small offset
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
    write_centre(10'h001, beat_frequency + offset);
    write_centre(10'h003, pilot_frequency - offset);
  endfunction

  function automatic logic [31:0] top_control();
    return {23'b0, $urandom_range(7, 0) != 0, 4'b0, $urandom_range(3, 0) == 0 ? 4'($urandom) : 4'hf};
  endfunction

  function automatic logic [31:0] ratio_word();
    int choice;
    choice = $urandom_range(19, 0);
    if (choice == 0) return $urandom;
    if (choice == 1) return $urandom_range(31, 0);
    if (choice < 4) return 32'd8;
    return 32'd7;
  endfunction

  function automatic void plan_setup(input bit first);
    // Fill both coefficient banks, the second while the first is taken
    if (first) begin
      for (int k = 0; k < 32; k++) send_write(16'h0120 + 16'(k), $urandom);
      send_write(16'h0006, 32'd1);
      for (int k = 0; k < 256; k++) send_write(16'hf100 + 16'(k), sine_word(k));
      repeat (64) send_write(16'hf200 + 16'($urandom_range(255, 0)), $urandom);
      for (int k = 0; k < 32; k++) send_write(16'h0100 + 16'(k), $urandom);
    end
    repeat ($urandom_range(32, 0)) send_write(16'h0120 + 16'($urandom_range(31, 0)), $urandom);
    retune();
    send_write(quadrant_address(10'h005), gains_word());
    send_write(quadrant_address(10'h006), gains_word());
    send_write(16'hf007, $urandom_range(1 << 20, 0));
    send_write(16'hf000, 32'd3);
    send_write(16'h0003, $urandom_range(3, 0) == 0 ? $urandom : 32'($urandom_range(1 << 20, 0)));
    send_write(16'h0004, $urandom);
    send_write(16'h0005, $urandom);
    send_write(16'h0002, ratio_word());
    send_write(16'h0001, top_control());
  endfunction

  function automatic void plan_traffic();
    case ($urandom_range(29, 0))
      0: send_read(16'h0000);
      1: send_write(16'h0001, top_control());
      2: send_write(16'h0002, ratio_word());
      3: send_write(16'h0003, $urandom);
      4: begin
        if ($urandom_range(3, 0) != 0) send_write(16'h0004, $urandom);
        send_write(16'h0005, $urandom);
      end
      5: send_write(16'h0006, $urandom_range(3, 0));
      6: send_write(16'h0007, $urandom);
      7: send_read(16'($urandom_range(7, 0)));
      8: send_write(16'h0100 + 16'($urandom_range(63, 0)), $urandom);
      9: send_read(16'h0100 + 16'($urandom_range(63, 0)));
      10: retune();
      11: send_write(quadrant_address(10'h005 + 10'($urandom_range(1, 0))), gains_word());
      12: send_write(quadrant_address(10'h000), $urandom_range(3, 0) == 0 ? 32'($urandom_range(3, 0)) : 32'd3);
      13: send_write(quadrant_address(10'h007), $urandom_range(1 << 20, 0));
      14: send_write(quadrant_address(10'h008), $urandom);
      15: send_write(quadrant_address(10'h100 + 10'($urandom_range(255, 0))), $urandom);
      16: send_write(quadrant_address(10'h200 + 10'($urandom_range(255, 0))), $urandom);
      17: send_read({4'($urandom_range(4, 1)), 2'b00, 10'($urandom_range(8, 0))});
      18: send_read({4'($urandom_range(4, 1)), 2'b00, 10'h100 + 10'($urandom_range(511, 0))});
      19: send_read(16'hf000 + 16'($urandom_range(8, 0)));
      20: send_write($urandom, $urandom);
      21: send_read($urandom);
      22, 23: send_garbage();
      default: send_read(16'h0007);
    endcase
  endfunction

  // Core side state
  longint core_cycle = 0;
  longint next_core_reset = 0;
  int core_reset_left = 5;
  longint next_free = 0;
  int free_left = 0;
  bit half = 1'b1;
  bit setup_due = 1'b0;
  int core_resets = 0;
  int windows = 0;
  int slips = 0;
  longint lock_words = 0;

  // Link side state
  longint link_cycle = 0;
  longint next_link_reset = 0;
  int link_reset_left = 3;
  bit rx_ready_before = 1'b0;
  int rx_gap = 0;
  int tx_stall = 0;
  bit first_setup = 1'b1;
  bit tx_after_start = 1'b0;
  int link_resets = 0;
  int packets_planned = 0;
  longint bytes_sent = 0;
  longint bytes_received = 0;
  int frames = 0;
  int written = 0;
  int read_data = 0;
  int refusals = 0;

  task automatic drive_adc();
    // Hold a sample for two cycles, now and then one cycle more or less
    if ($urandom_range(19999, 0) == 0) slips++;
    else half = !half;
    adc_frame = !half;
    if (!half) for (int q = 0; q < 4; q++) adc_ch[q] = tone_sample(q);
  endtask

  // Core domain, inputs change at the falling edge
  always @(negedge clk_core) begin
    core_cycle++;
    if (lock_valid) lock_words++;
    scan_in = $urandom;

    if (!rst_core_n) begin
      if (--core_reset_left <= 0) begin
        rst_core_n = 1'b1;
        setup_due = 1'b1;
      end
    end else if (core_cycle >= next_core_reset) begin
      int delay_ps;
      delay_ps = 25 * $urandom_range(140, 0);
      core_reset_left = $urandom_range(40, 1);
      core_resets++;
      next_core_reset = core_cycle + ($urandom_range(3, 0) == 0 ? $urandom_range(300, 1) : $urandom_range(60000, 5000));
      fork
        begin
          #(delay_ps * 1ps);
          rst_core_n = 1'b0;
        end
      join_none
    end

    if (free_left > 0) begin
      free_left--;
      adc_frame = $urandom_range(1, 0);
      for (int q = 0; q < 4; q++) adc_ch[q] = $urandom;
    end else if (free_windows != 0 && core_cycle >= next_free) begin
      free_left = $urandom_range(300, 10);
      next_free = core_cycle + $urandom_range(60000, 5000);
      windows++;
    end else begin
      drive_adc();
    end
  end

  // Link domain, inputs change at the falling edge
  always @(negedge clk_link) begin
    link_cycle++;

    if (!rst_link_n) begin
      if (--link_reset_left <= 0) rst_link_n = 1'b1;
    end else if (link_cycle >= next_link_reset) begin
      int delay_ps;
      delay_ps = 25 * $urandom_range(480, 0);
      link_reset_left = $urandom_range(20, 1);
      link_resets++;
      next_link_reset = link_cycle + ($urandom_range(3, 0) == 0 ? $urandom_range(100, 1) : $urandom_range(20000, 1500));
      fork
        begin
          #(delay_ps * 1ps);
          rst_link_n = 1'b0;
        end
      join_none
    end

    // Byte taken at the rising edge just passed
    if (link_rx_valid && rx_ready_before) begin
      link_rx_valid = 1'b0;
      bytes_sent++;
      rx_gap = $urandom_range(15, 0) == 0 ? $urandom_range(40, 1) : 0;
    end

    // New setup after a core reset, the bytes not yet offered are dropped
    if (setup_due) begin
      setup_due = 1'b0;
      rx_bytes.delete();
      plan_setup(first_setup);
      first_setup = 1'b0;
    end
    while (rx_bytes.size() < LOW_WATER) begin
      plan_traffic();
      packets_planned++;
    end

    // Offer the next byte, random in a free window
    if (!link_rx_valid) begin
      if (rx_gap > 0) begin
        rx_gap--;
      end else begin
        link_rx_valid = 1'b1;
        link_rx_data = free_left > 0 ? 8'($urandom) : rx_bytes.pop_front();
      end
    end
    rx_ready_before = link_rx_ready;

    // Stall the transmit side now and then
    if (tx_stall > 0) begin
      tx_stall--;
      link_tx_ready = 1'b0;
    end else begin
      link_tx_ready = $urandom_range(7, 0) != 0;
      if ($urandom_range(4999, 0) == 0) tx_stall = $urandom_range(2000, 100);
    end

    // Count what the transmit side sends at the next rising edge
    if (link_tx_valid && link_tx_ready) begin
      bytes_received++;
      if (tx_after_start)
        case (link_tx_data)
          8'ha0: frames++;
          8'h81: written++;
          8'h82: read_data++;
          8'h8f: refusals++;
          default: ;
        endcase
      tx_after_start = link_tx_data == 8'h7e;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("free_windows=%d", free_windows));
    process::self().srandom(seed);
    link_offset_ps = 25 * $urandom_range(999, 0) + 12;
    fork
      begin
        #(link_offset_ps * 1ps);
        forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
      end
    join_none
    next_core_reset = $urandom_range(90000, 50000);
    next_link_reset = $urandom_range(25000, 15000);
    next_free = $urandom_range(60000, 5000);

    // Check the CRC against the read of ID in the packet examples
    if (crc16('{8'h02, 8'h00, 8'h00}) !== 16'ha2fc) $fatal(1, "CRC of the ID read is %04h", crc16('{8'h02, 8'h00, 8'h00}));
    $display("lockstep_random_phasemeter_tb: seed %0d, %0d cycles, clk_link %0d ps late", seed, cycles, link_offset_ps);

    for (longint left = cycles; left > 0; left -= PROGRESS) begin
      repeat (left < PROGRESS ? left : PROGRESS) @(posedge clk_core);
      $display("cycle %0d: %0d bytes sent (%0d packets planned), %0d received (%0d frames, %0d writes done, %0d read data, %0d refusals), %0d core and %0d link resets, %0d mismatches",
               core_cycle, bytes_sent, packets_planned, bytes_received, frames, written, read_data, refusals,
               core_resets, link_resets, dut.mismatches);
    end

    $display("%0d lock-error words, %0d free windows, %0d frame slips", lock_words, windows, slips);
    if (dut.mismatches == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL (%0d mismatches)", dut.mismatches);
    $finish;
  end

endmodule
