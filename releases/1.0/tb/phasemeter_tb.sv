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

  task automatic push_packet(input byte unsigned body [$]);
    logic [15:0] crc;
    crc = crc16(body);
    body.push_back(crc[15:8]);
    body.push_back(crc[7:0]);
    rx_stream.push_back(8'h7E);
    foreach (body[i]) begin
      if (body[i] == 8'h7E || body[i] == 8'h7D) begin
        rx_stream.push_back(8'h7D);
        rx_stream.push_back(body[i] ^ 8'h20);
      end else begin
        rx_stream.push_back(body[i]);
      end
    end
  endtask

  task automatic push_write(input logic [15:0] address, input logic [31:0] data);
    push_packet('{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]});
  endtask

  task automatic push_read(input logic [15:0] address);
    push_packet('{8'h02, address[15:8], address[7:0]});
  endtask

  // Receive side of the core: one byte a link cycle, or every other cycle with gaps
  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_rx_valid <= 1'b0;
    end else if (!link_rx_valid || link_rx_ready) begin
      if (rx_index < rx_stream.size() && !(rx_gaps && link_cycle[0])) begin
        link_rx_data <= rx_stream[rx_index];
        link_rx_valid <= 1'b1;
        rx_index <= rx_index + 1;
      end else begin
        link_rx_valid <= 1'b0;
      end
    end
  end

  // Transmit side: decode packets

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;

  byte unsigned packet_body [$];
  bit in_packet = 1'b0;
  bit escaped = 1'b0;
  bit allow_cut = 1'b0;
  int expected_length = 0;
  byte unsigned responses [$][$];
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
  endtask

  task automatic check_response(input logic [15:0] address, input byte unsigned kind,
                                input logic [31:0] value, input bit check_value);
    byte unsigned response [$];
    wait_response(response);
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
    start_up();

    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk_core);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(3.0e6);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
