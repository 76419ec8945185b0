// Phasemeter top-level testbench

`timescale 1ns / 1ps

module phasemeter_tb;

  localparam int SAMPLES = 3000;
  localparam int FIR_CHANNELS = 4;
  localparam int FRAME_WORDS = 17;
  localparam int RESULT_WORDS = FRAME_WORDS - 1;
  localparam int FRAME_BODY = 1 + 8 * FRAME_WORDS + 2;
  localparam real LINK_PERIOD = 25.0;
  localparam logic signed [13:0] FRAME_SAMPLE = 14'sd1000;
  localparam logic [15:0] FRAME_CODE_FIRST = 16'h0001;
  localparam logic [15:0] FRAME_CODE_LAST = 16'h8000;

  real period_ns = 7.35;
  string test_name = "workload";

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic [13:0] adc_ch [4];
  logic        adc_frame = 1'b0;
  logic [15:0] lock_error;
  logic        lock_valid;
  logic [7:0]  link_rx_data = '0;
  logic        link_rx_valid = 1'b0;
  logic        link_rx_ready;
  logic [7:0]  link_tx_data;
  logic        link_tx_valid;
  logic        link_tx_ready = 1'b1;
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
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // Vectors
  logic [31:0] sine_words [256];
  logic [15:0] code_words [256];
  logic [55:0] samples [SAMPLES];
  logic [32:0] lock_words [SAMPLES];
  logic [47:0] workload_config [8];
  logic [47:0] telemetry_config [22];
  logic [47:0] coefficients [32];
  logic [63:0] telemetry_expect [2 * RESULT_WORDS];

  int failures = 0;
  longint cycle = 0;
  longint link_cycle = 0;

  always #(period_ns / 2.0) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_link) link_cycle <= link_cycle + 1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Packet building

  function automatic logic [15:0] crc16(input byte unsigned data [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  byte unsigned rx_stream [$];
  int rx_index = 0;
  bit rx_gaps = 1'b0;

  // Staged packets wait for a chosen link edge
  byte unsigned staged_bytes [$];

  task automatic push_packet(input byte unsigned body [$], input bit staged = 1'b0);
    logic [15:0] crc;
    byte unsigned packet [$];
    crc = crc16(body);
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    packet.push_back(8'h7E);
    foreach (body[i]) begin
      if (body[i] == 8'h7E || body[i] == 8'h7D) begin
        packet.push_back(8'h7D);
        packet.push_back(body[i] ^ 8'h20);
      end else begin
        packet.push_back(body[i]);
      end
    end
    foreach (packet[i]) begin
      if (staged) staged_bytes.push_back(packet[i]);
      else rx_stream.push_back(packet[i]);
    end
  endtask

  task automatic push_write(input logic [15:0] address, input logic [31:0] data, input bit staged = 1'b0);
    push_packet('{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]}, staged);
  endtask

  task automatic push_read(input logic [15:0] address);
    push_packet('{8'h02, address[15:8], address[7:0]});
  endtask

  // Place staged packets by link edge. A key is the last byte of one packet,
  // and its residue is the core cycle count, modulo one telemetry interval,
  // at the edge that presents it.
  localparam int INTERVAL = 2048;
  localparam int KEYS = 3;

  bit stage_armed = 1'b0;
  int stage_last_byte [KEYS] = '{-1, -1, -1};
  bit residue_wanted [KEYS][INTERVAL];
  bit residue_used [KEYS][INTERVAL];
  int stage_residue [KEYS];
  longint stage_key_cycle [KEYS];
  int stage_base = 0;
  int key_checks = 0;

  // Measure the core period, which the simulator rounds to its time precision
  realtime core_edge_time = 0.0;
  realtime core_period_seen = 0.0;

  always @(posedge clk_core) begin
    core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  function automatic longint core_cycle_at(input realtime time_ns);
    return cycle + longint'($floor((time_ns - core_edge_time) / core_period_seen));
  endfunction

  function automatic bit stage_ready();
    bit fire;
    fire = 1'b0;
    for (int k = 0; k < KEYS; k++) begin
      stage_key_cycle[k] = core_cycle_at($realtime + stage_last_byte[k] * LINK_PERIOD);
      stage_residue[k] = int'(stage_key_cycle[k] % INTERVAL);
      if (residue_wanted[k][stage_residue[k]] && !residue_used[k][stage_residue[k]]) fire = 1'b1;
    end
    return fire;
  endfunction

  // Receive side of the core: one byte a link cycle, or every other cycle with gaps
  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_rx_valid <= 1'b0;
    end else if (!link_rx_valid || link_rx_ready) begin
      if (stage_armed && rx_index == rx_stream.size() && stage_ready()) begin
        stage_base = rx_stream.size();
        foreach (staged_bytes[i]) rx_stream.push_back(staged_bytes[i]);
        staged_bytes.delete();
        stage_armed = 1'b0;
      end
      for (int k = 0; k < KEYS; k++)
        if (rx_index == stage_base + stage_last_byte[k] && rx_index < rx_stream.size()) begin
          key_checks++;
          if (cycle != stage_key_cycle[k])
            fail($sformatf("staged byte presented in core cycle %0d, placed for %0d", cycle, stage_key_cycle[k]));
        end
      if (rx_index < rx_stream.size() && !(rx_gaps && link_cycle[0])) begin
        link_rx_data <= rx_stream[rx_index];
        link_rx_valid <= 1'b1;
        rx_index <= rx_index + 1;
      end else begin
        link_rx_valid <= 1'b0;
      end
    end
  end

  // Frame checks of the wide-register run
  typedef enum int {WIDE_OFF, WIDE_CORRECTED, WIDE_READOUTS} wide_mode_t;
  wide_mode_t wide_mode = WIDE_OFF;

  // Slowed link: link_tx_ready high in one link cycle of each period, at random
  bit   throttle = 1'b0;
  int   throttle_period = 6;
  logic throttled_ready = 1'b0;
  int   throttle_phase = 0;
  int   throttle_slot = 0;

  always @(posedge clk_link) begin
    if (throttle) begin
      if (throttle_phase == 0) throttle_slot = $urandom_range(throttle_period - 1, 0);
      throttled_ready <= (throttle_phase == throttle_slot);
      throttle_phase = (throttle_phase + 1) % throttle_period;
    end
  end

  // Transmit side: decode packets

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_LOW, READY_THROTTLED} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;

  byte unsigned packet_body [$];
  bit in_packet = 1'b0;
  bit escaped = 1'b0;
  bit allow_cut = 1'b0;
  int expected_length = 0;
  byte unsigned responses [$][$];
  longint response_starts [$];
  longint packet_start = 0;
  longint response_start = -1;
  int frames = 0;
  int cut_packets = 0;
  int last_counter = -1;
  int lost_frames = 0;
  logic [7:0] frame_flags [$];
  logic [7:0] frame_ratio [$];
  logic [7:0] frame_dropped [$];
  logic [63:0] frame_words [$][$];
  logic [7:0] held_data;
  bit held = 1'b0;
  bit show_frames = 1'b0;

  function automatic int body_length(input byte unsigned kind);
    case (kind)
      8'h81: return 5;
      8'h82: return 9;
      8'h8F: return 6;
      8'hA0: return FRAME_BODY;
      default: return 0;
    endcase
  endfunction

  task automatic finish_packet();
    logic [15:0] crc;
    byte unsigned payload [$];
    logic [63:0] words [$];
    payload = packet_body[0:packet_body.size() - 3];
    crc = {packet_body[packet_body.size() - 2], packet_body[packet_body.size() - 1]};
    if (crc16(payload) != crc) begin
      fail($sformatf("bad CRC on a transmitted packet of type %02h", packet_body[0]));
      return;
    end
    if (packet_body[0] != 8'hA0) begin
      responses.push_back(payload);
      response_starts.push_back(packet_start);
      return;
    end
    for (int w = 0; w < FRAME_WORDS; w++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) word = {word[55:0], payload[1 + 8 * w + b]};
      words.push_back(word);
    end
    if (words[0][31:24] != FIR_CHANNELS)
      fail($sformatf("frame channels %0d, expected %0d", words[0][31:24], FIR_CHANNELS));
    if (words[0][15:0] != 16'h0) fail("frame header low half not zero");
    if (last_counter >= 0 && words[0][63:48] != 16'(last_counter + 1)
        && words[0][63:48] != 16'(last_counter + 1 + words[0][39:32] + lost_frames))
      fail($sformatf("frame counter %0d after %0d, dropped %0d, cut %0d", words[0][63:48], last_counter,
                     words[0][39:32], lost_frames));
    last_counter = words[0][63:48];
    lost_frames = 0;
    frame_flags.push_back(words[0][47:40]);
    frame_dropped.push_back(words[0][39:32]);
    frame_ratio.push_back(words[0][23:16]);
    frame_words.push_back(words);
    frames++;
    if (wide_mode != WIDE_OFF) check_wide_frame(words);
    if (show_frames)
      $display("frame %0d at cycle %0d: counter %0d flags %02h dropped %0d ratio %0d", frames, cycle,
               words[0][63:48], words[0][47:40], words[0][39:32], words[0][23:16]);
  endtask

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      // A link reset loses the rest of the frame being sent, and its counter value
      if (in_packet && packet_body.size() > 0 && packet_body[0] == 8'hA0) lost_frames++;
      held <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      // A byte not taken must stay on the pins
      if (held && (!link_tx_valid || link_tx_data !== held_data))
        fail($sformatf("transmit byte %02h withdrawn or changed before it was taken", held_data));
      held <= link_tx_valid && !link_tx_ready;
      held_data <= link_tx_data;

      if (ready_mode == READY_HIGH && !allow_cut && in_packet && packet_body.size() > 0 && packet_body[0] == 8'hA0
          && !link_tx_valid)
        fail("gap inside a frame with link_tx_ready held high");

      if (link_tx_valid && link_tx_ready) begin
        if (link_tx_data == 8'h7E) begin
          if (in_packet && packet_body.size() > 0) begin
            cut_packets++;
            if (packet_body[0] == 8'hA0) lost_frames++;
            if (!allow_cut) fail($sformatf("packet of type %02h cut after %0d bytes", packet_body[0],
                                           packet_body.size()));
          end
          in_packet = 1'b1;
          escaped = 1'b0;
          packet_body.delete();
          packet_start = cycle;
        end else if (!in_packet) begin
          fail($sformatf("byte %02h outside a packet", link_tx_data));
        end else if (link_tx_data == 8'h7D) begin
          escaped = 1'b1;
        end else begin
          packet_body.push_back(escaped ? link_tx_data ^ 8'h20 : link_tx_data);
          escaped = 1'b0;
          if (packet_body.size() == 1 && body_length(packet_body[0]) == 0) begin
            fail($sformatf("unknown transmitted type %02h", packet_body[0]));
            in_packet = 1'b0;
          end else if (packet_body.size() == body_length(packet_body[0])) begin
            finish_packet();
            in_packet = 1'b0;
          end
        end
      end
    end

    case (ready_mode)
      READY_HIGH: link_tx_ready <= 1'b1;
      READY_TOGGLE: link_tx_ready <= ~link_tx_ready;
      READY_THROTTLED: link_tx_ready <= throttled_ready;
      default: link_tx_ready <= 1'b0;
    endcase
  end

  // Commands and responses

  task automatic wait_response(output byte unsigned response [$]);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(posedge clk_link);
      waited++;
      if (waited > 4000) begin
        fail("no response to a command");
        response = '{};
        return;
      end
    end
    response = responses.pop_front();
    response_start = response_starts.pop_front();
  endtask

  task automatic check_response(input logic [15:0] address, input byte unsigned kind,
                                input logic [31:0] value, input bit check_value);
    byte unsigned response [$];
    wait_response(response);
    check_packet(response, address, kind, value, check_value);
  endtask

  task automatic check_packet(input byte unsigned response [$], input logic [15:0] address,
                              input byte unsigned kind, input logic [31:0] value, input bit check_value);
    if (response.size() == 0) return;
    if (response[0] != kind || response[1] != address[15:8] || response[2] != address[7:0]) begin
      fail($sformatf("response %02h for %04h, expected %02h (error code %0d)", response[0],
                     {response[1], response[2]}, kind, response.size() > 3 ? response[3] : 0));
      return;
    end
    if (kind == 8'h82 && check_value && {response[3], response[4], response[5], response[6]} !== value)
      fail($sformatf("read %04h gave %08h, expected %08h", address,
                     {response[3], response[4], response[5], response[6]}, value));
    if (kind == 8'h8F && check_value && response[3] != value[7:0])
      fail($sformatf("error code %0d for %04h, expected %0d", response[3], address, value[7:0]));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    push_write(address, data);
    check_response(address, 8'h81, 32'h0, 1'b0);
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data, input int code);
    push_write(address, data);
    check_response(address, 8'h8F, code, 1'b1);
  endtask

  task automatic read_reg(input logic [15:0] address, input logic [31:0] value);
    push_read(address);
    check_response(address, 8'h82, value, 1'b1);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    byte unsigned response [$];
    push_read(address);
    wait_response(response);
    value = 32'hx;
    if (response.size() == 7 && response[0] == 8'h82) value = {response[3], response[4], response[5], response[6]};
    else fail($sformatf("no read data for %04h", address));
  endtask

  task automatic read_refused(input logic [15:0] address, input int code);
    push_read(address);
    check_response(address, 8'h8F, code, 1'b1);
  endtask

  task automatic load_memories();
    $display("loading sine table and code memory by broadcast");
    for (int a = 0; a < 256; a++) push_write(16'hF100 + 16'(a), sine_words[a]);
    for (int a = 0; a < 256; a++) check_response(16'hF100 + 16'(a), 8'h81, 32'h0, 1'b0);
    for (int a = 0; a < 8; a++) push_write(16'hF200 + 16'(a), {16'h0, code_words[a]});
    for (int a = 248; a < 256; a++) push_write(16'hF200 + 16'(a), {16'h0, code_words[a]});
    for (int a = 0; a < 16; a++) check_response(16'hF200 + 16'(a < 8 ? a : a + 240), 8'h81, 32'h0, 1'b0);
    read_reg(16'h3140, sine_words[64]);
  endtask

  task automatic configure_loops();
    for (int k = 0; k < 8; k++) write_reg(workload_config[k][47:32], workload_config[k][31:0]);
  endtask

  // West pins

  bit playing = 1'b0;
  int play_index = 0;
  bit play_half = 1'b0;
  int play_count = 0;
  longint start_cycle = -1;
  bit slip_now = 1'b0;

  bit frames_only = 1'b0;
  logic [13:0] held_sample = '0;
  longint reset_release_cycle = 0;

  always @(negedge clk_core) begin
    if (frames_only) begin
      for (int q = 0; q < 4; q++) adc_ch[q] <= held_sample;
      adc_frame <= !adc_frame;
    end else if (playing) begin
      for (int q = 0; q < 4; q++) adc_ch[q] <= samples[play_index][14 * q +: 14];
      adc_frame <= slip_now ? play_half : !play_half;
      if (play_half) begin
        play_index <= play_index + 1;
        if (play_index + 1 >= play_count) playing <= 1'b0;
      end
      play_half <= !play_half;
    end else begin
      for (int q = 0; q < 4; q++) adc_ch[q] <= '0;
      adc_frame <= 1'b0;
    end
  end

  task automatic start_samples(input int count, input bit odd = 1'b0);
    @(posedge clk_core);
    #0.1;
    while (odd && (cycle - reset_release_cycle) % 2 == 1) begin
      @(posedge clk_core);
      #0.1;
    end
    play_index = 0;
    play_half = 1'b0;
    play_count = count;
    playing = 1'b1;
    start_cycle = cycle;
  endtask

  // East pins

  typedef enum int {COMPARE_OFF, COMPARE_ALL, COMPARE_WITHOUT_Q2, COMPARE_RULES} compare_mode_t;
  compare_mode_t compare_mode = COMPARE_OFF;
  int compared = 0;
  int lock_count = 0;
  longint first_lock_cycle = -1;
  longint last_lock_cycle = -1;
  bit switched = 1'b0;
  bit expect_quiet = 1'b1;
  bit check_held_error = 1'b0;
  logic [15:0] held_error = '0;
  logic [32:0] observed [2 * SAMPLES + 40];

  always @(negedge clk_core) begin
    longint offset;
    offset = cycle - start_cycle;
    if (rst_core_n && start_cycle >= 0 && offset >= 0 && offset < 2 * SAMPLES + 40)
      observed[offset] = {lock_valid, lock_error, 16'h0};
    if (lock_valid) begin
      if (expect_quiet) fail("lock_valid before the loops run on aligned samples");
      if (first_lock_cycle < 0) first_lock_cycle = cycle;
      last_lock_cycle = cycle;
      lock_count++;
    end
    if (!lock_valid && lock_error !== 16'h0) fail($sformatf("lock_error %04h without lock_valid", lock_error));
    if (check_held_error && lock_valid && lock_error !== held_error)
      fail($sformatf("lock_error %04h on a held sample, expected %04h", lock_error, held_error));
    if (compare_mode != COMPARE_OFF && start_cycle >= 0 && offset >= 10 && offset < 10 + 2 * play_count) begin
      int n;
      n = int'((offset - 10) / 2);
      if ((offset - 10) % 2 == 1) begin
        if (lock_valid) fail($sformatf("lock_valid in the pilot cycle after sample %0d", n));
      end else if (compare_mode == COMPARE_ALL) begin
        if ({lock_valid, lock_error} !== lock_words[n][32:16])
          fail($sformatf("sample %0d lock word %0b/%04h, expected %0b/%04h", n, lock_valid, lock_error,
                         lock_words[n][32], lock_words[n][31:16]));
        compared++;
      end else if (compare_mode == COMPARE_WITHOUT_Q2) begin
        // Four quadrants until the stop reaches the sum, three from then on
        if (!switched && lock_valid && lock_error === lock_words[n][31:16]) begin
          compared++;
        end else if (lock_valid && lock_error === lock_words[n][15:0]) begin
          switched = 1'b1;
          compared++;
        end else begin
          fail($sformatf("sample %0d lock word %04h, expected %04h or without quadrant 2 %04h", n,
                         lock_error, lock_words[n][31:16], lock_words[n][15:0]));
        end
      end else if (!lock_valid) begin
        fail($sformatf("lock_valid low for sample %0d with the loops running", n));
      end
    end
  end

  task automatic run_traffic(input compare_mode_t mode, input int count);
    compare_mode = mode;
    compared = 0;
    start_samples(count);
    wait (!playing);
    repeat (20) @(negedge clk_core);
    compare_mode = COMPARE_OFF;
  endtask

  task automatic measure_latency();
    int latency;
    latency = -1;
    for (int shift = 6; shift <= 16 && latency < 0; shift++) begin
      bit match;
      match = 1'b1;
      for (int n = 0; n < 64; n++)
        if (observed[shift + 2 * n][32:16] !== lock_words[n][32:16]) match = 1'b0;
      if (match) latency = shift;
    end
    $display("FIGURE lock_latency_cycles %0d", latency);
    if (latency != 10) fail($sformatf("lock latency %0d cycles, expected 10", latency));
  endtask

  // Resets

  task automatic reset_core_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    if (lock_valid) fail("lock_valid during core reset");
    rst_core_n = 1'b1;
    reset_release_cycle = cycle;
    last_counter = -1;
  endtask

  task automatic start_up();
    repeat (4) @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (10) @(negedge clk_link);
  endtask

  task automatic wait_frames(input int count);
    int target;
    int waited;
    target = frames + count;
    waited = 0;
    while (frames < target) begin
      @(posedge clk_link);
      waited++;
      if (waited > 40000 * count) begin
        fail($sformatf("only %0d of %0d frames arrived", frames - target + count, count));
        return;
      end
    end
  endtask

  // Runs

  task automatic workload();
    real rate;
    load_memories();
    configure_loops();
    write_reg(16'h0001, 32'h0000_010F);
    read_reg(16'h0000, 32'h4B50_0001);
    read_reg(16'h0002, 32'h7);

    $display("traffic: beat and pilot tones, telemetry on, R = 128");
    expect_quiet = 1'b0;
    fork
      run_traffic(COMPARE_ALL, SAMPLES);
      begin
        repeat (1500) @(negedge clk_core);
        read_reg(16'h1000, 32'h3);
        write_refused(16'h1105, 32'h0, 2);
        read_refused(16'hF000, 1);
      end
    join
    measure_latency();
    rate = (lock_count - 1) / ((last_lock_cycle - first_lock_cycle) * period_ns / 1000.0);
    $display("FIGURE lock_rate_msps %0.2f", rate);
    if (compared != SAMPLES) fail($sformatf("%0d of %0d lock words compared", compared, SAMPLES));
    wait_frames(2);
    $display("%0d frames received", frames);
  endtask

  task automatic reset_core_run();
    load_memories();
    configure_loops();
    write_reg(16'h0001, 32'h0000_010F);
    expect_quiet = 1'b0;
    fork
      run_traffic(COMPARE_ALL, SAMPLES);
      begin
        wait_frames(1);
        // Reset in mid-frame, with the rest of a write held on the link
        wait (in_packet && packet_body.size() > 20);
        allow_cut = 1'b1;
        push_write(16'h0003, 32'h1111_2222);
        wait (rx_index == rx_stream.size() - 6);
      end
    join_any
    compare_mode = COMPARE_OFF;
    expect_quiet = 1'b1;
    $display("core reset in mid-traffic and mid-packet");
    reset_core_pulse();
    push_read(16'h0001);
    wait (!playing);
    begin
      byte unsigned response [$];
      wait_response(response);
      if (response.size() > 0 && response[0] == 8'h81)
        fail("write cut by the core reset was executed");
      else if (response.size() != 7 || response[0] != 8'h82 || {response[3], response[4], response[5], response[6]} != 32'h0000_000F)
        fail("read after core reset not answered with CONTROL at its reset value");
    end
    read_reg(16'h0003, 32'h0);
    read_reg(16'h1000, 32'h0);
    read_reg(16'h2140, sine_words[64]);
    allow_cut = 1'b0;

    // Start again from a reset with quiet west pins, so that alignment waits for the first frame
    reset_core_pulse();
    $display("traffic after core reset");
    configure_loops();
    write_reg(16'h0001, 32'h0000_010F);
    expect_quiet = 1'b0;
    first_lock_cycle = -1;
    run_traffic(COMPARE_ALL, 1500);
    if (compared != 1500) fail($sformatf("%0d lock words compared after reset", compared));
    wait_frames(2);
  endtask

  task automatic reset_link_run();
    int frames_before;
    load_memories();
    configure_loops();
    write_reg(16'h0001, 32'h0000_010F);
    expect_quiet = 1'b0;
    fork
      run_traffic(COMPARE_ALL, SAMPLES);
      begin
        wait_frames(1);
        wait (in_packet && packet_body.size() > 30);
        allow_cut = 1'b1;
        push_write(16'h0003, 32'h3333_4444);
        wait (rx_index == rx_stream.size() - 5);
        $display("link reset in mid-frame and mid-packet");
        @(negedge clk_link);
        rst_link_n = 1'b0;
        repeat (3) @(negedge clk_link);
        if (link_rx_ready || link_tx_valid) fail("link ready or valid during link reset");
        rst_link_n = 1'b1;
        rx_index = rx_stream.size();
        push_read(16'h0003);
        check_response(16'h0003, 8'h82, 32'h0, 1'b1);
        frames_before = frames;
        wait_frames(2);
        allow_cut = 1'b0;
        write_reg(16'h0003, 32'h0000_0055);
        read_reg(16'h0003, 32'h0000_0055);
      end
    join
    if (compared != SAMPLES) fail($sformatf("%0d of %0d lock words compared", compared, SAMPLES));
    if (responses.size() != 0) fail("responses left over after the link reset");
  endtask

  // The escaped response (14 bytes) is longer than the transmit FIFO and the
  // output byte together, so with link_tx_ready low it is still waiting in
  // the core when the link reset comes
  task automatic reset_response_run();
    write_reg(16'h0003, 32'h7E7E_7E7E);

    $display("link reset with a read response held back");
    ready_mode = READY_LOW;
    @(posedge clk_link);
    push_read(16'h0003);
    for (int waited = 0; rx_index < rx_stream.size() && waited < 1000; waited++) @(negedge clk_link);
    if (rx_index < rx_stream.size()) fail("read command not taken with link_tx_ready low");
    repeat (100) @(negedge clk_link);
    if (!link_tx_valid) fail("read response not presented while link_tx_ready is low");
    rst_link_n = 1'b0;
    repeat (3) @(negedge clk_link);
    if (link_rx_ready || link_tx_valid) fail("link ready or valid during link reset");
    rst_link_n = 1'b1;
    ready_mode = READY_HIGH;

    // Nothing may follow the reset, not even the rest of the cut response
    repeat (400) @(negedge clk_link);
    if (responses.size() != 0)
      fail($sformatf("%0d response(s) sent after the link reset cut them", responses.size()));
    responses.delete();
    response_starts.delete();

    $display("commands after the reset");
    read_reg(16'h0003, 32'h7E7E_7E7E);
    read_reg(16'h0000, 32'h4B50_0001);
    repeat (100) @(negedge clk_link);
    if (responses.size() != 0) fail("responses left over after the link reset");
  endtask

  task automatic config_run();
    logic [31:0] status;
    load_memories();
    configure_loops();

    $display("register rules and refused requests");
    read_reg(16'h0000, 32'h4B50_0001);
    write_refused(16'h0002, 32'h6, 3);
    write_refused(16'h0002, 32'h11, 3);
    read_reg(16'h0002, 32'h7);
    write_refused(16'h0100, 32'h1234, 4);
    write_reg(16'h0120, 32'h0BAD_CAFE);
    read_reg(16'h0120, 32'h0BAD_CAFE);

    // A read response is longer than its command, so the later commands wait
    // in the receive FIFO while each response is sent
    $display("reads queued back to back");
    for (int k = 0; k < 8; k++) push_read(k % 2 ? 16'h0120 : 16'h0000);
    for (int k = 0; k < 8; k++)
      check_response(k % 2 ? 16'h0120 : 16'h0000, 8'h82, k % 2 ? 32'h0BAD_CAFE : 32'h4B50_0001, 1'b1);
    read_refused(16'h0800, 1);
    read_refused(16'h5000, 1);
    read_refused(16'hF001, 1);
    write_refused(16'h1105, 32'h0, 2);

    $display("malformed, bad-CRC and cut packets");
    rx_stream.push_back(8'h55);
    rx_stream.push_back(8'h7E);
    rx_stream.push_back(8'h01);
    rx_stream.push_back(8'h00);
    push_packet('{8'h05, 8'h00, 8'h00});
    push_packet('{8'h02, 8'h00, 8'h00});
    rx_stream[rx_stream.size() - 1] ^= 8'h01;
    rx_gaps = 1'b1;
    write_reg(16'h0003, 32'h7E7D_7E7D);
    read_reg(16'h0003, 32'h7E7D_7E7D);
    rx_gaps = 1'b0;
    read_value(16'h0007, status);
    if (status[15:8] != 8'd3) fail($sformatf("rx_errors %0d, expected 3", status[15:8]));
    if (status[1] != 1'b0) fail("aligned before any adc_frame");

    $display("loops held until the first adc_frame");
    expect_quiet = 1'b0;
    fork
      run_traffic(COMPARE_WITHOUT_Q2, SAMPLES);
      begin
        repeat (2000) @(negedge clk_core);
        $display("quadrant 2 stopped for a sine-table reload");
        write_reg(16'h3000, 32'h0);
        write_reg(16'h3105, 32'h0);
        read_reg(16'h3105, 32'h0);
        write_reg(16'h3105, sine_words[5]);
        read_reg(16'h3105, sine_words[5]);
        write_reg(16'h2201, {16'h0, code_words[1]});
        read_reg(16'h2201, {16'h0, code_words[1]});
        read_value(16'h0007, status);
        if (status[0]) fail("frame_slip set with a clean adc_frame");
        if (!status[1]) fail("not aligned after adc_frame");
      end
    join
    if (!switched) fail("sum never dropped the stopped quadrant");

    $display("saturation flags: both contexts stopped at err_shift 0");
    write_reg(16'hF000, 32'h0);
    saturate_run(32'h0000_0002, 32'h0000_0002, 2'b00, 4'b0000);

    $display("saturation flags: beat running at err_shift 0, pilot stopped at err_shift 0");
    saturate_run(32'h0000_0002, 32'h0000_0002, 2'b01, 4'b0100);

    $display("saturation flags: pilot running at err_shift 0, beat running at err_shift 15");
    saturate_run(32'h0000_0F02, 32'h0000_0002, 2'b11, 4'b1000);
  endtask

  // Play samples with the given gains and run bits, then stop the loops and check the flags.
  // A stopped context keeps its phase at 0, so err_shift 0 saturates its error as well.
  task automatic saturate_run(input logic [31:0] beat_gains, input logic [31:0] pilot_gains,
                              input logic [1:0] run, input logic [3:0] flags);
    logic [31:0] status;
    write_reg(16'hF005, beat_gains);
    write_reg(16'hF006, pilot_gains);
    write_reg(16'hF008, 32'h0);
    expect_quiet = !run[0];
    write_reg(16'hF000, {30'h0, run});
    start_samples(300);
    wait (!playing);
    write_reg(16'hF000, 32'h0);
    for (int q = 0; q < 4; q++) begin
      read_value(16'h1008 + 16'(q) * 16'h1000, status);
      if (status[5:0] !== {2'b00, flags})
        fail($sformatf("quadrant %0d STATUS %02h, expected %02h", q, status[5:0], {2'b00, flags}));
    end
    read_value(16'h0007, status);
    if (status[27:24] !== {4{|flags}})
      fail($sformatf("top STATUS saturation %01h, expected %01h", status[27:24], {4{|flags}}));
  endtask

  task automatic backpressure_run();
    int dropped;
    int frames_before;
    load_memories();
    configure_loops();
    write_reg(16'h0001, 32'h0000_010F);
    expect_quiet = 1'b0;
    start_samples(SAMPLES);
    wait_frames(1);
    $display("link_tx_ready toggled every cycle");
    ready_mode = READY_TOGGLE;
    wait_frames(2);
    read_reg(16'h0002, 32'h7);
    $display("link_tx_ready held low until the frame buffer overflows");
    @(posedge clk_link);
    while (in_packet) @(posedge clk_link);
    ready_mode = READY_LOW;
    repeat (int'(25 * 2048 * period_ns / LINK_PERIOD)) @(posedge clk_link);
    ready_mode = READY_HIGH;
    frames_before = frames;
    wait_frames(20);
    dropped = 0;
    for (int f = frames_before; f < frames; f++) dropped += frame_dropped[f];
    $display("%0d frames dropped while the link was held", dropped);
    if (dropped == 0) fail("no dropped frames reported after the frame buffer filled");
  endtask

  task automatic ratio_run();
    int first;
    int unflagged;
    load_memories();
    for (int k = 0; k < 22; k++) write_reg(telemetry_config[k][47:32], telemetry_config[k][31:0]);
    for (int k = 0; k < 32; k++) write_reg(coefficients[k][47:32], coefficients[k][31:0]);
    write_reg(16'h0006, 32'h1);
    write_reg(16'h0001, 32'h0000_010F);
    expect_quiet = 1'b0;
    frames_only = 1'b1;
    show_frames = 1'b1;

    $display("frames after reset and bank switch");
    first = frames;
    wait_frames(6);
    read_reg(16'h0006, 32'h3);
    for (int f = first; f < first + 4; f++)
      if (!frame_flags[f][0]) fail($sformatf("frame %0d after reset not flagged", f - first + 1));

    $display("ratio change to R = 256");
    write_reg(16'h0002, 32'h8);
    wait_frames(1);
    while (frame_ratio[frames - 1] != 8'd8) wait_frames(1);

    // The frame sent at the boundary where the change takes effect comes before the first four
    if (!frame_flags[frames - 1][0]) fail("frame at the ratio boundary not flagged");
    first = frames;
    wait_frames(5);
    for (int f = first; f < first + 4; f++)
      if (!frame_flags[f][0]) fail($sformatf("frame %0d after the ratio change not flagged", f - first + 1));
    if (frame_flags[first + 4][0]) fail("fifth frame after the ratio change still flagged");
    unflagged = first + 4;
    while (frame_flags[unflagged][0]) begin
      if (unflagged + 1 >= frames) wait_frames(1);
      unflagged++;
    end
    $display("first unflagged frame after the change: %0d", unflagged - first + 1);
    for (int w = 1; w < FRAME_WORDS; w++)
      if (frame_words[unflagged][w] !== telemetry_expect[RESULT_WORDS + w - 1])
        fail($sformatf("frame word %0d %016h, expected %016h", w, frame_words[unflagged][w],
                       telemetry_expect[RESULT_WORDS + w - 1]));
    for (int w = 1; w < FRAME_WORDS; w++)
      if (frame_words[first - 2][w] !== telemetry_expect[w - 1])
        fail($sformatf("frame word %0d at R = 128 %016h, expected %016h", w, frame_words[first - 2][w],
                       telemetry_expect[w - 1]));
  endtask

  // Open loops on one held sample: a centre of 0 and shifts of 63 keep every
  // phase at 0, so each context mixes the sample with table word 0
  task automatic open_loop_run();
    logic [31:0] status;
    load_memories();
    for (int address = 1; address <= 4; address++) write_reg(16'hF000 + 16'(address), 32'h0);
    write_reg(16'hF005, 32'h3F3F_0000);
    write_reg(16'hF006, 32'h3F3F_0F00);
    write_reg(16'h0001, 32'h0000_0001);
    write_reg(16'hF000, 32'h3);

    $display("held sample 4097: beat error saturated low, pilot in lock");
    held_sample = 14'd4097;
    held_error = 16'h8000;
    expect_quiet = 1'b0;
    frames_only = 1'b1;
    repeat (200) @(negedge clk_core);
    check_held_error = 1'b1;
    repeat (800) @(negedge clk_core);
    if (lock_count == 0) fail("no lock word from quadrant 0");
    for (int q = 0; q < 4; q++) begin
      read_value(16'h1008 + 16'(q) * 16'h1000, status);
      if (status[5:0] !== 6'h36)
        fail($sformatf("quadrant %0d STATUS %02h, expected 36", q, status[5:0]));
    end

    $display("held sample -4097: beat error saturated high");
    check_held_error = 1'b0;
    held_sample = -14'sd4097;
    held_error = 16'h7FFF;
    repeat (200) @(negedge clk_core);
    check_held_error = 1'b1;
    repeat (400) @(negedge clk_core);
    check_held_error = 1'b0;
    read_value(16'h0007, status);
    if (status[27:24] !== 4'hF) fail($sformatf("top STATUS saturation %01h, expected f", status[27:24]));

    // The in-phase level of a negative sample stays negative at any lpf_shift
    $display("held sample -1 at lpf_shift 8: no lock on a negative level");
    write_reg(16'hF005, 32'h3F3F_0008);
    write_reg(16'hF006, 32'h3F3F_0008);
    held_sample = -14'sd1;
    for (int poll = 0; poll < 10; poll++) begin
      repeat (800) @(negedge clk_core);
      for (int q = 0; q < 4; q++) begin
        read_value(16'h1008 + 16'(q) * 16'h1000, status);
        if (status[1:0] !== 2'b00)
          fail($sformatf("quadrant %0d lock bits %02b on a negative level", q, status[1:0]));
      end
    end
  endtask

  // Open loops on a held sample with CODE_FREQ 0. Quadrant 0 runs on a
  // centre with low bits set, so its readout is a constant word that fills
  // every 16-bit step of the FIR. The other quadrants stay at phase 0 and
  // correlate a constant product with chips 4095, 0 and 1, which are set to
  // 1, 1 and 0 so that early and late differ.
  task automatic frame_data_run();
    logic [53:0] centre;
    logic [63:0] readout;
    logic signed [63:0] tap_sum;
    logic signed [127:0] filtered;
    logic signed [31:0] product;
    logic [31:0] early;
    logic [31:0] prompt;
    logic [31:0] late;
    logic [63:0] want [1:16];
    bit known [1:16];
    int first;
    load_memories();

    $display("frame contents: constant readouts, FIR on every step, correlations");
    centre = 54'h15_2B3C_4D5E_6F71;
    readout = {centre, 10'd0};
    for (int address = 1; address <= 7; address++) write_reg(16'hF000 + 16'(address), 32'h0);
    write_reg(16'h1001, centre[31:0]);
    write_reg(16'h1002, 32'(centre[53:32]));
    write_reg(16'hF005, 32'h3F3F_0000);
    write_reg(16'hF006, 32'h3F3F_0000);
    for (int k = 0; k < 32; k++) write_reg(coefficients[k][47:32], coefficients[k][31:0]);
    write_reg(16'h0006, 32'h1);
    write_reg(16'hF200, {16'h0, FRAME_CODE_FIRST});
    write_reg(16'hF2FF, {16'h0, FRAME_CODE_LAST});
    write_reg(16'h0001, 32'h0000_010F);
    write_reg(16'hF000, 32'h3);

    // Expected words from the specification's formulas
    tap_sum = 0;
    for (int k = 0; k < 32; k++) tap_sum += 64'(signed'(coefficients[k][31:0]));
    filtered = 128'(signed'(readout)) * 128'(tap_sum);
    product = 32'(signed'(FRAME_SAMPLE) * signed'(sine_words[0][31:16]));
    prompt = FRAME_CODE_FIRST[0] ? product : -product;
    early = FRAME_CODE_FIRST[1] ? product : -product;
    late = FRAME_CODE_LAST[15] ? product : -product;
    for (int w = 1; w <= 16; w++) begin
      want[w] = 64'h0;
      known[w] = 1'b1;
    end
    want[1] = 64'(filtered >>> 31);
    known[5] = 1'b0;
    known[6] = 1'b0;
    want[11] = readout;
    want[12] = readout;
    known[13] = 1'b0;
    for (int w = 14; w <= 16; w++) want[w] = {prompt, early - late};

    held_sample = FRAME_SAMPLE;
    expect_quiet = 1'b0;
    frames_only = 1'b1;
    wait_frames(6);
    read_reg(16'h0006, 32'h3);
    first = frames;
    wait_frames(2);
    for (int f = first; f < first + 2; f++) begin
      if (frame_flags[f][0]) fail($sformatf("frame %0d still flagged refill", f));
      for (int w = 1; w <= 16; w++)
        if (known[w] && frame_words[f][w] !== want[w])
          fail($sformatf("frame %0d word %0d %016h, expected %016h", f, w, frame_words[f][w], want[w]));
    end
    $display("%0d frames checked: FIR channel 0 %016h, correlation words %016h", 2, want[1], want[14]);
  endtask

  // Quadrant 3 runs its code at one chip per beat sample, a fetch every 32
  // cycles, on a code that repeats every 8 words (128 chips, one readout
  // interval at R = 128). Every interval then sums the same chips at any
  // alignment, and a word taken from a read's address instead of the fetched
  // one changes the sum. The reads are not timed to the fetches, and only the
  // readout at each telemetry boundary reaches a frame, so 40 frames are checked.
  task automatic code_reads_run();
    logic [15:0] pattern [8];
    logic signed [47:0] chip_sum;
    logic signed [47:0] product;
    logic [63:0] want;
    bit reading;
    int reads;
    int first;
    int checked = 40;

    $display("code memory of quadrant 3: period of 8 words");
    for (int k = 0; k < 8; k++) pattern[k] = 16'((32'h1 << (2 * k)) - 1);
    write_reg(16'hF100, sine_words[0]);
    for (int a = 0; a < 256; a++) push_write(16'h4200 + 16'(a), {16'h0, pattern[a % 8]});
    for (int a = 0; a < 256; a++) check_response(16'h4200 + 16'(a), 8'h81, 32'h0, 1'b0);
    for (int address = 1; address <= 7; address++) write_reg(16'hF000 + 16'(address), 32'h0);
    write_reg(16'hF005, 32'h3F3F_0000);
    write_reg(16'hF006, 32'h3F3F_0000);
    write_reg(16'h4007, 32'h0010_0000);
    write_reg(16'h0001, 32'h0000_010F);
    write_reg(16'hF000, 32'h3);

    // Expected word 16 from the chip sum of one period
    chip_sum = 0;
    for (int k = 0; k < 8; k++) chip_sum += 2 * $countones(pattern[k]) - 16;
    product = 48'(signed'(FRAME_SAMPLE) * signed'(sine_words[0][31:16]));
    want = {32'(signed'(product * chip_sum) >>> 7), 32'h0};

    held_sample = FRAME_SAMPLE;
    expect_quiet = 1'b0;
    frames_only = 1'b1;
    wait_frames(2);

    $display("reads of the running code memory, 16 at a time");
    first = frames;
    reading = 1'b1;
    reads = 0;
    fork
      while (reading) begin
        for (int j = 0; j < 16; j++) push_read(16'h4200 + 16'((3 * (reads + j)) % 256));
        for (int j = 0; j < 16; j++)
          check_response(16'h4200 + 16'((3 * (reads + j)) % 256), 8'h82,
                         {16'h0, pattern[(3 * (reads + j)) % 8]}, 1'b1);
        reads += 16;
      end
      begin
        wait_frames(checked);
        reading = 1'b0;
      end
    join
    for (int f = first; f < first + checked; f++)
      if (frame_words[f][16] !== want)
        fail($sformatf("frame %0d quadrant 3 correlations %016h, expected %016h", f, frame_words[f][16], want));
    $display("%0d code reads during %0d frames, quadrant 3 correlations %016h", reads, checked, want);
  endtask

  task automatic frame_align_run();
    logic [31:0] status;
    load_memories();
    configure_loops();
    $display("first adc_frame an odd number of cycles after reset");
    expect_quiet = 1'b0;
    compare_mode = COMPARE_ALL;
    compared = 0;
    start_samples(2000, 1'b1);
    $display("first adc_frame captured %0d cycles after reset", start_cycle + 1 - reset_release_cycle);
    repeat (1000) @(negedge clk_core);
    read_value(16'h0007, status);
    if (status[0]) fail("frame_slip before any slip");
    if (!status[1]) fail("not aligned after the first adc_frame");
    wait (!playing);
    repeat (20) @(negedge clk_core);
    compare_mode = COMPARE_OFF;
    if (compared != 2000) fail($sformatf("%0d lock words compared", compared));
    $display("adc_frame slip by one cycle");
    slip_now = 1'b1;
    start_samples(200);
    wait (!playing);
    slip_now = 1'b0;
    read_value(16'h0007, status);
    if (!status[0]) fail("frame_slip not set after an adc_frame slip");
    write_reg(16'h0007, 32'h0);
    read_value(16'h0007, status);
  endtask

  // Wide registers

  logic [63:0] ref_written [$];
  logic [31:0] scale_written [$];
  longint ref_shown_at [$];
  longint scale_shown_at [$];
  int ref_shown = 0;
  int scale_shown = 0;
  int wide_frames = 0;
  logic [53:0] beat_centre [4];
  logic [53:0] pilot_centre [4];

  // Readouts of channels 6 to 9 and 11 (frame words 7 to 10 and 12)
  logic [63:0] readout_from [5];
  logic [63:0] readout_to [5];
  int readouts_between [5];

  function automatic int readout_word(input int channel);
    return channel < 4 ? 7 + channel : 12;
  endfunction

  function automatic logic [63:0] corrected_readout(input int q, input logic [63:0] pilot_ref,
                                                    input logic [31:0] scale);
    logic [63:0] difference;
    logic signed [63:0] deviation;
    logic signed [31:0] factor;
    logic signed [95:0] product;
    difference = {pilot_centre[q], 10'd0} - pilot_ref;
    deviation = difference;
    factor = scale;
    product = deviation * factor;
    return {beat_centre[q], 10'd0} - product[94:31];
  endfunction

  // Bank 1 has h[0] = 0.5 alone, so FIR output q is corr_q >>> 1
  function automatic bit corrected_match(input logic [63:0] words [$], input int q, input int r, input int s);
    logic [63:0] value;
    value = corrected_readout(q, ref_written[r], scale_written[s]);
    return words[1 + q] === {value[63], value[63:1]};
  endfunction

  task automatic report_quadrants(input logic [63:0] words [$]);
    for (int q = 0; q < 4; q++) begin
      string found;
      found = "no written pair";
      for (int r = ref_shown; r < ref_written.size(); r++)
        for (int s = scale_shown; s < scale_written.size(); s++)
          if (corrected_match(words, q, r, s))
            found = $sformatf("PILOT_REF %016h, PILOT_SCALE %08h", ref_written[r], scale_written[s]);
      $display("  quadrant %0d FIR word %016h: %s", q, words[1 + q], found);
    end
    $display("  newest PILOT_REF %016h, PILOT_SCALE %08h, in the last frame %016h, %08h",
             ref_written[ref_written.size() - 1], scale_written[scale_written.size() - 1],
             ref_written[ref_shown], scale_written[scale_shown]);
  endtask

  // Check that one written PILOT_REF and PILOT_SCALE correct all four quadrants
  task automatic check_wide_frame(input logic [63:0] words [$]);
    int found_ref;
    int found_scale;
    wide_frames++;
    if (wide_mode == WIDE_READOUTS) begin
      for (int c = 0; c < 5; c++) begin
        logic [63:0] word;
        logic [63:0] low;
        logic [63:0] high;
        word = words[readout_word(c)];
        low = readout_from[c] < readout_to[c] ? readout_from[c] : readout_to[c];
        high = readout_from[c] < readout_to[c] ? readout_to[c] : readout_from[c];
        if (word < low || word > high)
          fail($sformatf("frame %0d word %0d %016h outside %016h to %016h", frames, readout_word(c), word, low,
                         high));
        else if (word != readout_from[c] && word != readout_to[c])
          readouts_between[c]++;
      end
      return;
    end

    for (int q = 0; q < 4; q++)
      if (words[7 + q] !== {pilot_centre[q], 10'd0})
        fail($sformatf("frame %0d pilot readout %0d %016h, expected %016h", frames, q, words[7 + q],
                       {pilot_centre[q], 10'd0}));
    if (words[12] !== {beat_centre[0], 10'd0})
      fail($sformatf("frame %0d beat readout 0 %016h, expected %016h", frames, words[12], {beat_centre[0], 10'd0}));

    found_ref = -1;
    found_scale = -1;
    for (int r = ref_shown; r < ref_written.size() && found_ref < 0; r++)
      for (int s = scale_shown; s < scale_written.size() && found_ref < 0; s++) begin
        logic [63:0] total;
        bit same;
        total = '0;
        same = 1'b1;
        for (int q = 0; q < 4; q++) begin
          total += corrected_readout(q, ref_written[r], scale_written[s]);
          if (!corrected_match(words, q, r, s)) same = 1'b0;
        end
        if (same && words[11] === total) begin
          found_ref = r;
          found_scale = s;
        end
      end
    if (found_ref < 0) begin
      fail($sformatf("frame %0d: corrected readouts match no written PILOT_REF and PILOT_SCALE (sum %016h)",
                     frames, words[11]));
      if (failures <= 40) report_quadrants(words);
      return;
    end
    for (int r = ref_shown + 1; r <= found_ref; r++) if (ref_shown_at[r] < 0) ref_shown_at[r] = cycle;
    for (int s = scale_shown + 1; s <= found_scale; s++) if (scale_shown_at[s] < 0) scale_shown_at[s] = cycle;
    ref_shown = found_ref;
    scale_shown = found_scale;
  endtask

  // Alternate PILOT_REF across a carry into bit 32
  function automatic logic [63:0] pilot_ref_value(input int index);
    if (index % 2) return {32'h5C0F_FF01, 32'h0000_0010 + 32'(index % 64)};
    return {32'h5C0F_FF00, 32'hFFFF_FFF0 - 32'(index % 64)};
  endfunction

  task automatic clear_residues();
    for (int k = 0; k < KEYS; k++)
      for (int r = 0; r < INTERVAL; r++) begin
        residue_wanted[k][r] = 1'b0;
        residue_used[k][r] = 1'b0;
      end
  endtask

  task automatic want_residues(input int key, input longint first, input longint last);
    for (longint r = first; r <= last; r++) residue_wanted[key][int'(((r % INTERVAL) + INTERVAL) % INTERVAL)] = 1'b1;
  endtask

  function automatic int open_residues();
    int count;
    count = 0;
    for (int k = 0; k < KEYS; k++)
      for (int r = 0; r < INTERVAL; r++) if (residue_wanted[k][r] && !residue_used[k][r]) count++;
    return count;
  endfunction

  // Release staged packets, then check their responses
  task automatic release_staged(input logic [15:0] address [$], output longint fired);
    stage_armed = 1'b1;
    for (int waited = 0; stage_armed && waited < 8 * INTERVAL; waited++) @(negedge clk_core);
    fired = -1;
    if (stage_armed) begin
      stage_armed = 1'b0;
      staged_bytes.delete();
      fail("no link edge on a wanted residue");
      return;
    end
    fired = stage_key_cycle[1];
    for (int k = 0; k < KEYS; k++) residue_used[k][stage_residue[k]] = 1'b1;
    foreach (address[i]) check_response(address[i], 8'h81, 32'h0, 1'b0);
  endtask

  // Stage PILOT_REF_LO, PILOT_REF_HI and PILOT_SCALE writes back to back
  task automatic wide_trial(output longint fired);
    int index;
    logic [63:0] pilot_ref;
    logic [31:0] scale;
    index = ref_written.size();
    pilot_ref = pilot_ref_value(index);
    scale = 32'h4000_0000 + 32'(index) * 32'h0000_1000;
    push_write(16'h0004, pilot_ref[31:0], 1'b1);
    stage_last_byte[0] = staged_bytes.size() - 1;
    push_write(16'h0005, pilot_ref[63:32], 1'b1);
    stage_last_byte[1] = staged_bytes.size() - 1;
    push_write(16'h0003, scale, 1'b1);
    stage_last_byte[2] = staged_bytes.size() - 1;
    ref_written.push_back(pilot_ref);
    ref_shown_at.push_back(-1);
    scale_written.push_back(scale);
    scale_shown_at.push_back(-1);
    release_staged('{16'h0004, 16'h0005, 16'h0003}, fired);
  endtask

  // Measure the delay from a PILOT_REF_HI key to the first frame with its value
  task automatic wide_measure(input longint first, input longint last, output longint fired, output longint delay);
    int index;
    clear_residues();
    want_residues(1, first, last);
    index = ref_written.size();
    wide_trial(fired);
    delay = -1;
    if (fired < 0) return;
    for (int waited = 0; ref_shown < index && waited < 4 * INTERVAL; waited++) @(negedge clk_core);
    if (ref_shown < index) fail($sformatf("PILOT_REF %016h never reached a frame", ref_written[index]));
    else delay = ref_shown_at[index] - fired;
  endtask

  // Find the last PILOT_REF_HI residue that reaches the next boundary's
  // correction. The delay to the frame falls a cycle per residue and jumps by
  // an interval past that residue, so bisect on the jump.
  task automatic wide_locate(output longint threshold, output longint span, output longint threshold_delay);
    longint low;
    longint low_delay;
    longint fired;
    longint delay;
    longint middle;
    longint placed;
    wide_measure(0, 3, fired, low_delay);
    low = fired % INTERVAL;
    span = INTERVAL;
    while (span > 1 && low_delay >= 0) begin
      middle = low + span / 2;
      wide_measure(middle, span > 16 ? middle + 3 : middle, fired, delay);
      if (delay < 0) break;
      placed = low + (((fired - low) % INTERVAL) + INTERVAL) % INTERVAL;
      $display("PILOT_REF_HI key at residue %0d: first frame with the value after %0d cycles",
               placed % INTERVAL, delay);
      if (delay > low_delay - (placed - low) + INTERVAL / 2) begin
        span = placed - low;
      end else begin
        span -= placed - low;
        low = placed;
        low_delay = delay;
      end
    end
    threshold = low;
    threshold_delay = low_delay;
  endtask

  // Sweep each key over every residue around the correction. The correction
  // then starts in every cycle from before the low write to after the scale
  // write.
  task automatic wide_sweep(input longint threshold, input longint span);
    longint fired;
    int gap;
    int trials;
    int open;
    gap = int'($ceil(12 * LINK_PERIOD / period_ns));
    clear_residues();
    want_residues(0, threshold - gap - 8, threshold + span + 25);
    want_residues(1, threshold - 8, threshold + span + 25);
    want_residues(2, threshold - 8, threshold + span + 25);
    open = open_residues();
    $display("sweep of %0d key residues from %0d to %0d", open, (threshold - gap - 8) % INTERVAL,
             (threshold + span + 25) % INTERVAL);
    trials = 0;
    while (open > 0 && trials < 300) begin
      wide_trial(fired);
      trials++;
      open = open_residues();
      if (trials % 25 == 0) $display("%0d trials, %0d residues open, %0d frames checked", trials, open, wide_frames);
    end
    if (open > 0) fail($sformatf("%0d key residues not reached in %0d trials", open, trials));
    $display("%0d trials cover every key residue", trials);
  endtask

  // Check that a write inside the correction is kept for the next boundary
  task automatic wide_kept(input int key, input longint threshold, input longint threshold_delay);
    longint fired;
    int index;
    longint shown;
    for (int step = 1; step <= 17; step += 4) begin
      clear_residues();
      want_residues(key, threshold + step, threshold + step);
      index = ref_written.size();
      wide_trial(fired);
      if (fired < 0) return;
      for (int waited = 0; (key == 1 ? ref_shown : scale_shown) < index && waited < 5 * INTERVAL; waited++)
        @(negedge clk_core);
      shown = key == 1 ? ref_shown_at[index] : scale_shown_at[index];
      if ((key == 1 ? ref_shown : scale_shown) < index) begin
        fail($sformatf("%s write %0d cycles into the correction was lost", key == 1 ? "PILOT_REF_HI" : "PILOT_SCALE",
                       step));
      end else begin
        longint late;
        late = (shown - stage_key_cycle[key]) - (threshold_delay - step);
        $display("%s write %0d cycles into the correction: in the frame %0d cycles after the next",
                 key == 1 ? "PILOT_REF_HI" : "PILOT_SCALE", step, late - INTERVAL);
        if (late < INTERVAL - 64 || late > INTERVAL + 64)
          fail($sformatf("%s write %0d cycles into the correction reached a frame %0d cycles off the next boundary's",
                         key == 1 ? "PILOT_REF_HI" : "PILOT_SCALE", step, late - INTERVAL));
      end
      repeat (INTERVAL) @(negedge clk_core);
    end
  endtask

  // Change two quadrant centres across bit 32 ahead of a boundary
  task automatic quadrant_trial(input longint residue, input int index, input logic [21:0] beat_high,
                                input logic [21:0] pilot_high);
    logic [53:0] beat;
    logic [53:0] pilot;
    longint fired;
    beat = index % 2 ? {beat_high + 22'd1, 32'h0000_0010 + 32'(index)} : {beat_high, 32'hFFFF_FFF0 - 32'(index)};
    pilot = index % 2 ? {pilot_high + 22'd1, 32'h0000_0020 + 32'(index)} : {pilot_high, 32'hFFFF_FFE0 - 32'(index)};
    readout_from[4] = {beat_centre[0], 10'd0};
    readout_to[4] = {beat, 10'd0};
    readout_from[1] = {pilot_centre[1], 10'd0};
    readout_to[1] = {pilot, 10'd0};
    push_write(16'h1001, beat[31:0], 1'b1);
    stage_last_byte[0] = staged_bytes.size() - 1;
    push_write(16'h1002, 32'(beat[53:32]), 1'b1);
    stage_last_byte[1] = staged_bytes.size() - 1;
    push_write(16'h2003, pilot[31:0], 1'b1);
    push_write(16'h2004, 32'(pilot[53:32]), 1'b1);
    stage_last_byte[2] = staged_bytes.size() - 1;
    clear_residues();
    want_residues(0, residue, residue + 3);
    release_staged('{16'h1001, 16'h1002, 16'h2003, 16'h2004}, fired);
    beat_centre[0] = beat;
    pilot_centre[1] = pilot;
    wait_frames(3);
    readout_from[4] = readout_to[4];
    readout_from[1] = readout_to[1];
  endtask

  task automatic wide_registers_run();
    longint threshold;
    longint span;
    longint threshold_delay;
    logic [63:0] pilot_ref;
    logic [31:0] value;
    logic [21:0] beat_high;
    logic [21:0] pilot_high;
    load_memories();

    $display("open loops on constant centres, FIR bank 1 with h[0] = 0.5 alone");
    for (int q = 0; q < 4; q++) begin
      logic [15:0] base;
      base = 16'h1000 * 16'(q + 1);
      beat_centre[q] = (54'h1A3 << 42) + 54'(q * 3 + 1) * (54'h1 << 47);
      pilot_centre[q] = (54'h5C1 << 42) + 54'(q) * (54'h1 << 45);
      write_reg(base | 16'h001, beat_centre[q][31:0]);
      write_reg(base | 16'h002, 32'(beat_centre[q][53:32]));
      write_reg(base | 16'h003, pilot_centre[q][31:0]);
      write_reg(base | 16'h004, 32'(pilot_centre[q][53:32]));
    end
    write_reg(16'hF005, 32'h3F3F_0000);
    write_reg(16'hF006, 32'h3F3F_0000);
    write_reg(16'h0120, 32'h4000_0000);
    for (int k = 1; k < 32; k++) write_reg(16'h0120 + 16'(k), 32'h0);
    write_reg(16'h0006, 32'h1);
    ref_written.push_back(pilot_ref_value(0));
    ref_shown_at.push_back(0);
    scale_written.push_back(32'h4000_0000);
    scale_shown_at.push_back(0);
    write_reg(16'h0003, scale_written[0]);
    write_reg(16'h0004, ref_written[0][31:0]);
    write_reg(16'h0005, ref_written[0][63:32]);
    write_reg(16'h0001, 32'h0000_010F);
    write_reg(16'hF000, 32'h3);
    held_sample = '0;
    expect_quiet = 1'b0;
    frames_only = 1'b1;
    wait_frames(5);
    read_reg(16'h0006, 32'h3);
    wait_frames(1);
    wide_mode = WIDE_CORRECTED;
    wait_frames(2);

    $display("PILOT_REF across bit 32 and PILOT_SCALE: find the boundary's correction");
    wide_locate(threshold, span, threshold_delay);
    $display("last PILOT_REF_HI key residue before the correction: %0d", threshold % INTERVAL);
    if (span != 1) fail("correction of the telemetry boundary not found");
    wide_sweep(threshold, span);

    $display("writes kept during the correction");
    wide_kept(1, threshold, threshold_delay);
    wide_kept(2, threshold, threshold_delay);
    wait_frames(2);
    if (ref_shown != ref_written.size() - 1 || scale_shown != scale_written.size() - 1)
      fail("the last PILOT_REF or PILOT_SCALE write never reached a frame");
    pilot_ref = ref_written[ref_written.size() - 1];
    read_reg(16'h0004, pilot_ref[31:0]);
    read_reg(16'h0005, pilot_ref[63:32]);
    read_reg(16'h0003, scale_written[scale_written.size() - 1]);
    $display("%0d frames checked, %0d PILOT_REF values, placement checked on %0d bytes", wide_frames,
             ref_written.size(), key_checks);

    $display("quadrant centres across bit 32 through the link");
    wide_mode = WIDE_READOUTS;
    for (int c = 0; c < 5; c++) begin
      readout_from[c] = c < 4 ? {pilot_centre[c], 10'd0} : {beat_centre[0], 10'd0};
      readout_to[c] = readout_from[c];
      readouts_between[c] = 0;
    end
    beat_high = beat_centre[0][53:32];
    pilot_high = pilot_centre[1][53:32];
    for (int k = 0; k < 6; k++) quadrant_trial(threshold - 200 - 100 * k, k, beat_high, pilot_high);
    $display("boundary readouts during the change: beat %0d, pilot %0d", readouts_between[4], readouts_between[1]);
    if (readouts_between[4] < 3 || readouts_between[1] < 3) fail("too few boundary readouts during a centre change");
    wide_mode = WIDE_CORRECTED;
    wait_frames(1);

    $display("link reset with PILOT_REF_LO held and a PILOT_REF_HI write cut short, read first");
    allow_cut = 1'b1;
    pilot_ref = pilot_ref_value(ref_written.size());
    write_reg(16'h0004, pilot_ref[31:0]);
    read_reg(16'h0004, ref_written[ref_written.size() - 1][31:0]);
    push_write(16'h0005, pilot_ref[63:32]);
    wait (rx_index == rx_stream.size() - 5);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (3) @(negedge clk_link);
    rst_link_n = 1'b1;
    rx_index = rx_stream.size();
    read_reg(16'h0004, ref_written[ref_written.size() - 1][31:0]);
    read_reg(16'h0005, ref_written[ref_written.size() - 1][63:32]);
    ref_written.push_back(pilot_ref);
    ref_shown_at.push_back(-1);
    write_reg(16'h0005, pilot_ref[63:32]);
    read_reg(16'h0004, pilot_ref[31:0]);
    read_reg(16'h0005, pilot_ref[63:32]);
    wait_frames(2);
    if (ref_shown != ref_written.size() - 1) fail("PILOT_REF after the link reset never reached a frame");

    $display("link reset with a quadrant centre's low half held, high write first");
    wide_mode = WIDE_READOUTS;
    for (int c = 0; c < 5; c++) readouts_between[c] = 0;
    readout_to[4] = {beat_centre[0][53:32] + 22'd1, 32'h0000_0044, 10'd0};
    write_reg(16'h1001, 32'h0000_0044);
    read_reg(16'h1001, beat_centre[0][31:0]);
    pilot_ref = pilot_ref_value(ref_written.size());
    write_reg(16'h0004, pilot_ref[31:0]);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (3) @(negedge clk_link);
    rst_link_n = 1'b1;
    push_write(16'h1002, 32'(beat_centre[0][53:32] + 22'd1));
    check_response(16'h1002, 8'h81, 32'h0, 1'b0);
    beat_centre[0] = readout_to[4][63:10];
    read_reg(16'h1001, 32'h0000_0044);
    read_reg(16'h1002, 32'(beat_centre[0][53:32]));
    write_reg(16'h0005, pilot_ref[63:32]);
    read_reg(16'h0004, pilot_ref[31:0]);
    read_reg(16'h0005, pilot_ref[63:32]);
    wait_frames(3);
    if (frame_words[frames - 1][12] !== readout_to[4]) fail("beat readout not on the new centre after the link reset");
    allow_cut = 1'b0;

    $display("held low halves in every quadrant, with other writes before the high writes");
    wide_mode = WIDE_OFF;
    write_reg(16'h0001, 32'h0000_000F);
    for (int q = 0; q < 4; q++) begin
      logic [15:0] base;
      base = 16'h1000 * 16'(q + 1);
      write_reg(base | 16'h001, 32'h0A0B_0C00 + 32'(q));
      write_reg(base | 16'h003, 32'h0D0E_0F00 + 32'(q));
      write_reg(base | 16'h007, 32'h0);
      read_reg(base | 16'h001, beat_centre[q][31:0]);
      read_reg(base | 16'h003, pilot_centre[q][31:0]);
      write_reg(base | 16'h002, 32'(beat_centre[q][53:32]));
      read_reg(base | 16'h001, 32'h0A0B_0C00 + 32'(q));
      read_reg(base | 16'h003, pilot_centre[q][31:0]);
      write_reg(base | 16'h004, 32'(pilot_centre[q][53:32]));
      read_reg(base | 16'h003, 32'h0D0E_0F00 + 32'(q));
      read_reg(base | 16'h002, 32'(beat_centre[q][53:32]));
      read_reg(base | 16'h004, 32'(pilot_centre[q][53:32]));
      beat_centre[q][31:0] = 32'h0A0B_0C00 + 32'(q);
      pilot_centre[q][31:0] = 32'h0D0E_0F00 + 32'(q);
    end

    $display("core reset with held low halves, read first");
    repeat (2 * INTERVAL) @(negedge clk_core);
    wait (!in_packet);
    value = pilot_ref[31:0];
    write_reg(16'h0004, 32'h1234_5678);
    read_reg(16'h0004, value);
    write_reg(16'h1003, 32'h8765_4321);
    read_reg(16'h1003, pilot_centre[0][31:0]);
    reset_core_pulse();
    expect_quiet = 1'b1;
    read_reg(16'h0004, 32'h0);
    write_reg(16'h0005, 32'h0000_1111);
    read_reg(16'h0004, 32'h0);
    read_reg(16'h0005, 32'h0000_1111);
    write_reg(16'h1004, 32'h0000_2222);
    read_reg(16'h1003, 32'h0);
    read_reg(16'h1004, 32'h0000_2222);

    $display("core reset with held low halves, high write first");
    write_reg(16'h0004, 32'h3333_4444);
    read_reg(16'h0004, 32'h0);
    write_reg(16'h2001, 32'h5555_6666);
    read_reg(16'h2001, 32'h0);
    reset_core_pulse();
    write_reg(16'h0005, 32'h0000_7777);
    read_reg(16'h0004, 32'h0);
    read_reg(16'h0005, 32'h0000_7777);
    write_reg(16'h2002, 32'h0000_0888);
    read_reg(16'h2001, 32'h0);
    read_reg(16'h2002, 32'h0000_0888);
  endtask

  // Record the link cycle of every packet start on link_tx, by type
  bit     tx_after_start = 1'b0;
  longint tx_start_link = 0;
  longint frame_start_links [$];
  longint response_start_links [$];

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      tx_after_start = 1'b0;
    end else if (link_tx_valid && link_tx_ready) begin
      if (tx_after_start && link_tx_data == 8'hA0) frame_start_links.push_back(tx_start_link);
      else if (tx_after_start) response_start_links.push_back(tx_start_link);
      tx_after_start = (link_tx_data == 8'h7E);
      if (tx_after_start) tx_start_link = link_cycle;
    end
  end

  // Record the link cycle in which the last byte of a command is taken
  int     command_last_index = -1;
  longint command_end_link = -1;
  longint command_end_core = -1;

  always @(posedge clk_link) begin
    if (rst_link_n && link_rx_valid && link_rx_ready && rx_index - 1 == command_last_index) begin
      command_end_link = link_cycle;
      command_end_core = cycle;
    end
  end

  // Send one read, wait for its response within the window and count the
  // frames that start between the command's last byte and the response
  task automatic bounded_read(input logic [15:0] address, input logic [31:0] value, input int window,
                              output bit answered, output int between);
    byte unsigned response [$];
    longint issued;
    int starts;
    answered = 1'b0;
    between = 0;
    starts = response_start_links.size();
    command_end_link = -1;
    push_read(address);
    command_last_index = rx_stream.size() - 1;
    issued = cycle;
    while (responses.size() == 0 && cycle - issued < window) @(posedge clk_core);
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of %04h within %0d core cycles, %0d frames started meanwhile, frame_counter at %0d",
                     address, window, frames_at(command_end_link), last_counter));
      return;
    end
    answered = 1'b1;
    wait_response(response);
    check_packet(response, address, 8'h82, value, 1'b1);
    if (response_start_links.size() != starts + 1 || command_end_link < 0) begin
      fail($sformatf("response start or command end of the read of %04h not seen", address));
      return;
    end
    between = frames_at(command_end_link) - frames_at(response_start_links[starts]);
    $display("  read %04h: command end cycle %0d, response start +%0d cycles, %0d frame(s) started between",
             address, command_end_core, response_start - command_end_core, between);
    if (between > 1)
      fail($sformatf("%0d frames started between the read of %04h and its response, at most 1 allowed", between,
                     address));
  endtask

  // Count the frames that started at or after a link cycle
  function automatic int frames_at(input longint link);
    int count;
    count = 0;
    if (link < 0) return 0;
    foreach (frame_start_links[i]) if (frame_start_links[i] >= link) count++;
    return count;
  endfunction

  // Frames back up on a link that takes one byte in twenty, so a read sent
  // during the first frame finds the next one complete at the packet boundary
  task automatic response_wait_run();
    int window;
    int waited;
    bit answered;
    int between;
    int frame_starts;
    longint answered_link;
    frames_only = 1'b1;
    held_sample = FRAME_SAMPLE;

    $display("telemetry on at n = 7, link_tx_ready high in one link cycle of twenty");
    write_reg(16'h0001, 32'h0000_010F);
    throttle_period = 20;
    throttle = 1'b1;
    ready_mode = READY_THROTTLED;

    // Wait for the first frame to start on the link
    waited = 0;
    while (!(in_packet && packet_body.size() > 0 && packet_body[0] == 8'hA0) && waited < 3 * INTERVAL) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited == 3 * INTERVAL) begin
      fail("no frame started within three telemetry intervals");
      return;
    end

    // The rest of one frame of at most 279 bytes and the response fit well
    // within one and a half frame times
    window = int'($ceil(1.5 * 279 * throttle_period * LINK_PERIOD / period_ns));
    $display("first frame started at cycle %0d, read of ID with a window of %0d core cycles", packet_start, window);
    bounded_read(16'h0000, 32'h4B50_0001, window, answered, between);
    if (!answered) return;

    // Check that a frame was waiting behind the response
    frame_starts = frame_start_links.size();
    answered_link = link_cycle;
    while (frame_start_links.size() == frame_starts && link_cycle - answered_link < 4 * throttle_period + 4)
      @(posedge clk_link);
    if (frame_start_links.size() == frame_starts)
      fail("no frame started right after the response, so no frame was waiting at its boundary");
    else
      $display("next frame started %0d link cycles after the response, %0d frames received by cycle %0d",
               frame_start_links[frame_starts] - answered_link, frames, cycle);
  endtask

`ifdef ANSWER_PINS
  // The answer time limit runs force the quadrants' answer pins, so they
  // are built only into a bench of their own
  `include "phasemeter_answer.svh"
`endif

`ifdef RTL_PROBES
  // The fault runs reach into the RTL, so they cannot run on a netlist
  `include "phasemeter_fault.svh"
`endif

  // Run one test by name
  task automatic run_test(input string name);
    case (name)
      "workload": workload();
      "reset_core": reset_core_run();
      "reset_link": reset_link_run();
      "reset_response": reset_response_run();
      "config": config_run();
      "backpressure": backpressure_run();
      "ratio": ratio_run();
      "frame_align": frame_align_run();
      "open_loop": open_loop_run();
      "frame_data": frame_data_run();
      "code_reads": code_reads_run();
      "wide_registers": wide_registers_run();
      "response_wait": response_wait_run();
`ifdef ANSWER_PINS
      "answer_silent": answer_silent_run();
      "answer_limit": answer_limit_run();
      "answer_broadcast": answer_broadcast_run();
      "answer_late": answer_late_run();
      "answer_reset": answer_reset_run();
`endif
`ifdef RTL_PROBES
      "response_bound": response_bound_run();
      "reset_coefficient_write": reset_coefficient_write_run();
      "reset_sine_write": reset_sine_write_run();
      "reset_code_write": reset_code_write_run();
      "reset_refused_write": reset_refused_write_run();
`endif
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/sine_table.hex", sine_words);
    $readmemh("tests/cases/code_memory.hex", code_words);
    $readmemh("tests/cases/phasemeter_samples.hex", samples);
    $readmemh("tests/cases/phasemeter_lock.hex", lock_words);
    $readmemh("tests/cases/phasemeter_config.hex", workload_config);
    $readmemh("tests/cases/telemetry_config.hex", telemetry_config);
    $readmemh("tests/cases/telemetry_coefficients.hex", coefficients);
    $readmemh("tests/cases/telemetry_expect.hex", telemetry_expect);
    for (int q = 0; q < 4; q++) adc_ch[q] = '0;
    $display("phasemeter_tb: test %s, clk_core period %0.3f ns", test_name, period_ns);
`ifdef ANSWER_PINS
    link_spread = int'($ceil(LINK_PERIOD / period_ns));
`endif
    start_up();

    // A comma-separated list runs its tests in order in one simulation
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    repeat (20) @(negedge clk_core);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  // Watchdog, longer for the wide-register sweep
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "wide_registers") #(6.0e6);
    else #(3.0e6);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
