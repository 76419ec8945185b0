// Response bound and reset-during-write runs of the phasemeter testbench

  // Response bound

  // Start up as the integration notes give it, steps 1 to 9
  task automatic integration_start_up();
    logic [31:0] value;
    frames_only = 1'b1;
    held_sample = FRAME_SAMPLE;
    repeat (100) @(negedge clk_core);

    $display("start-up 1: ID and aligned");
    read_reg(16'h0000, 32'h4B50_0001);
    read_value(16'h0007, value);
    if (!value[1]) fail("STATUS.aligned not set with ADC frames arriving");

    $display("start-up 2 and 3: sine table, ranging code and CODE_FREQ");
    for (int a = 0; a < 256; a++) write_reg(16'hF100 + 16'(a), sine_words[a]);
    for (int a = 0; a < 256; a++) write_reg(16'hF200 + 16'(a), {16'h0, code_words[a]});
    write_reg(16'hF007, 32'h0000_3000);

    $display("start-up 4: FIR taps into bank 1");
    for (int k = 0; k < 32; k++) write_reg(coefficients[k][47:32], coefficients[k][31:0]);
    write_reg(16'h0006, 32'h1);
    value = '0;
    for (int reads = 0; reads < 200 && !value[1]; reads++) read_value(16'h0006, value);
    if (!value[1]) fail("FIR_BANK never showed bank 1 active");

    $display("start-up 5 to 7: centres, gains, pilot settings, flags, loops started");
    for (int k = 0; k < 22; k++)
      if (telemetry_config[k][47:32] != 16'hF000) write_reg(telemetry_config[k][47:32], telemetry_config[k][31:0]);
    write_reg(16'hF008, 32'h0);
    write_reg(16'h0007, 32'h0);
    expect_quiet = 1'b0;
    write_reg(16'hF000, 32'h3);

    // CIC_RATIO keeps n = 7, so no refill marks the first frames
    $display("start-up 8 and 9: CIC_RATIO at 7, 80R cycles, then telemetry");
    write_reg(16'h0002, 32'h7);
    repeat (80 * 128) @(negedge clk_core);
    write_reg(16'h0001, 32'h0000_010F);
  endtask

  task automatic response_bound_run();
    logic [15:0] addresses [8];
    logic [31:0] values [8];
    int window;
    int frames_before;
    int dropped;
    int met;
    bit answered;
    int between;
    integration_start_up();
    wait_frames(2);

    // The longest frame packet is 279 bytes, so a frame time on the slowed
    // link is at most 279 * 6 link cycles
    window = int'($ceil(3 * 279 * 6 * LINK_PERIOD / period_ns));
    $display("link_tx_ready high in one link cycle of six, response window %0d core cycles", window);
    ready_mode = READY_LOW;
    throttle = 1'b1;
    force link_tx_ready = throttled_ready;

    $display("waiting for the frame buffer to fill");
    frames_before = frames;
    while (frames - frames_before < 80 && (frames == frames_before || frame_dropped[frames - 1] == 0)) wait_frames(1);
    if (frame_dropped[frames - 1] == 0) fail("no frames dropped on the slowed link");
    $display("  first drop after %0d frames, frame_counter %0d", frames - frames_before, last_counter);

    // Place each read's last byte later towards the end of a frame on the
    // link, so that some reads arrive before the next frame has started
    addresses = '{16'h0000, 16'h0002, 16'h0001, 16'h0006, 16'h1000, 16'h3005, 16'h0121, 16'h4006};
    values = '{32'h4B50_0001, 32'h7, 32'h0000_010F, 32'h3, 32'h3, 32'h1A21_0C02, coefficients[1][31:0],
               32'h1A21_0C02};
    frames_before = frames;
    met = 0;
    for (int r = 0; r < 8; r++) begin
      while (!(in_packet && packet_body.size() > 0 && packet_body[0] == 8'hA0
               && FRAME_BODY - packet_body.size() <= 16 - 2 * r))
        @(posedge clk_link);
      bounded_read(addresses[r], values[r], window, answered, between);
      if (!answered) break;
      if (between == 1) met++;
    end

    dropped = 0;
    for (int f = frames_before; f < frames; f++) dropped += frame_dropped[f];
    $display("%0d frames during the reads, frame_counter %0d, %0d dropped, %0d of 8 reads met a frame start",
             frames - frames_before, last_counter, dropped, met);
    if (answered && met == 0) fail("no read met a frame start before its response, so the bound went unchecked");
  endtask

  // Memory writes cut by a core reset

  // Taps on the macros: 0 is the coefficient memory, 1 to 4 the quadrants'
  // sine tables and 5 to 8 their code memories
  localparam int MEMORIES = 9;

  logic [MEMORIES-1:0]       memory_enable;
  logic [MEMORIES-1:0]       memory_write;
  logic [MEMORIES-1:0][39:0] memory_pins;
  logic [3:0]                table_refused;
  logic [3:0]                table_request;

  assign memory_enable[0] = dut.u_datapath.u_fir.u_coefficients.u_macro.A_MEN;
  assign memory_write[0]  = dut.u_datapath.u_fir.u_coefficients.u_macro.A_WEN;
  assign memory_pins[0]   = {dut.u_datapath.u_fir.u_coefficients.u_macro.A_ADDR,
                             dut.u_datapath.u_fir.u_coefficients.u_macro.A_DIN};

`define FAULT_QUADRANT_TAPS(q) \
  assign memory_enable[1 + q] = dut.u_quadrant``q.u_sine_table.u_macro.A_MEN; \
  assign memory_write[1 + q]  = dut.u_quadrant``q.u_sine_table.u_macro.A_WEN; \
  assign memory_pins[1 + q]   = {dut.u_quadrant``q.u_sine_table.u_macro.A_ADDR, \
                                 dut.u_quadrant``q.u_sine_table.u_macro.A_DIN}; \
  assign memory_enable[5 + q] = dut.u_quadrant``q.u_code_memory.u_macro.A_MEN; \
  assign memory_write[5 + q]  = dut.u_quadrant``q.u_code_memory.u_macro.A_WEN; \
  assign memory_pins[5 + q]   = {dut.u_quadrant``q.u_code_memory.u_macro.A_ADDR, 16'h0, \
                                 dut.u_quadrant``q.u_code_memory.u_macro.A_DIN}; \
  assign table_refused[q]     = dut.u_quadrant``q.u_config_registers.refused; \
  assign table_request[q]     = dut.u_quadrant``q.u_config_registers.request_write \
                                && dut.u_quadrant``q.u_config_registers.sine_space;

  `FAULT_QUADRANT_TAPS(0)
  `FAULT_QUADRANT_TAPS(1)
  `FAULT_QUADRANT_TAPS(2)
  `FAULT_QUADRANT_TAPS(3)
`undef FAULT_QUADRANT_TAPS

  function automatic string memory_name(input int m);
    if (m == 0) return "coefficient memory";
    if (m <= 4) return $sformatf("quadrant %0d sine table", m - 1);
    return $sformatf("quadrant %0d code memory", m - 5);
  endfunction

  // Watch the address and write data of every macro with a write at its
  // pins, and the refusal of every table write that reaches a quadrant, from
  // the reset's assertion to the next rising edge. The table's select is seen
  // through its address, since the runs write words that no stopped loop or
  // code fetch reads.
  bit                        watching = 1'b0;
  realtime                   watch_start = 0.0;
  realtime                   watch_end = 0.0;
  logic [MEMORIES-1:0]       pins_watched;
  logic [MEMORIES-1:0]       pins_reported;
  logic [MEMORIES-1:0][39:0] pins_held;
  logic [3:0]                decision_watched;
  logic [3:0]                decision_reported;
  logic [3:0]                decision_held;

  task automatic compare_watched();
    for (int m = 0; m < MEMORIES; m++)
      if (pins_watched[m] && !pins_reported[m] && memory_pins[m] !== pins_held[m]) begin
        pins_reported[m] = 1'b1;
        fail($sformatf("%s address %02h, write data %08h became %02h, %08h %0.3f ns after the reset's assertion, before the next rising edge",
                       memory_name(m), pins_held[m][39:32], pins_held[m][31:0], memory_pins[m][39:32],
                       memory_pins[m][31:0], $realtime - watch_start));
      end
    for (int q = 0; q < 4; q++)
      if (decision_watched[q] && !decision_reported[q] && table_refused[q] !== decision_held[q]) begin
        decision_reported[q] = 1'b1;
        fail($sformatf("quadrant %0d sine table refused %b became %b %0.3f ns after the reset's assertion, before the next rising edge",
                       q, decision_held[q], table_refused[q], $realtime - watch_start));
      end
  endtask

  always @(memory_pins or table_refused)
    if (watching && $realtime < watch_end) compare_watched();

  typedef enum int {CUT_COEFFICIENT, CUT_SINE, CUT_CODE, CUT_REFUSED} cut_kind_t;

  function automatic bit write_presented(input cut_kind_t kind);
    case (kind)
      CUT_COEFFICIENT: return memory_enable[0] && memory_write[0];
      CUT_SINE: return |(memory_enable[4:1] & memory_write[4:1]);
      CUT_CODE: return |(memory_enable[8:5] & memory_write[8:5]);
      default: begin
        for (int q = 0; q < 4; q++) if (table_request[q] && table_refused[q]) return 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  // Assert rst_core_n a fraction of a period after the rising edge that
  // presents the write, hold it for four cycles and wait for the link to
  // take commands again
  task automatic reset_in_write(input cut_kind_t kind, input real fraction);
    string watched;
    bit found;
    found = 1'b0;
    allow_cut = 1'b1;
    for (int waited = 0; waited < 20000 && !found; waited++) begin
      @(posedge clk_core);
      #(period_ns * fraction);
      found = write_presented(kind);
    end
    if (!found) begin
      fail($sformatf("no %s write presented to its memory", kind.name()));
      return;
    end

    pins_watched = memory_enable & memory_write;
    decision_watched = table_request | pins_watched[4:1];
    pins_held = memory_pins;
    decision_held = table_refused;
    pins_reported = '0;
    decision_reported = '0;
    watch_start = $realtime;
    watch_end = core_edge_time + core_period_seen;
    watched = "";
    for (int m = 0; m < MEMORIES; m++) if (pins_watched[m]) watched = {watched, " ", memory_name(m), ","};
    for (int q = 0; q < 4; q++)
      if (decision_watched[q]) watched = {watched, $sformatf(" quadrant %0d refusal,", q)};
    $display("  rst_core_n falls %0.3f ns after the rising edge of cycle %0d, watching%s", watch_start - core_edge_time,
             cycle, watched.substr(0, watched.len() - 2));
    watching = 1'b1;
    rst_core_n = 1'b0;
    #(watch_end - $realtime - 0.002);
    compare_watched();
    @(posedge clk_core);
    watching = 1'b0;
    if ($realtime - watch_end > 0.001 || watch_end - $realtime > 0.001) fail($sformatf("watch ended at %0.3f ns, expected %0.3f ns", $realtime, watch_end));
    repeat (4) @(negedge clk_core);
    if (lock_valid) fail("lock_valid during core reset");
    rst_core_n = 1'b1;
    reset_release_cycle = cycle;
    last_counter = -1;

    // Drop a response that the reset may have cut or left
    for (int waited = 0; !link_rx_ready && waited < 1000; waited++) @(negedge clk_link);
    if (!link_rx_ready) fail("link_rx_ready low after the core reset");
    repeat (200) @(negedge clk_link);
    responses.delete();
    response_starts.delete();
    allow_cut = 1'b0;
  endtask

  // Expect either the value before the write or the written one
  task automatic read_either(input logic [15:0] address, input logic [31:0] earlier, input logic [31:0] written);
    logic [31:0] value;
    read_value(address, value);
    if (value !== earlier && value !== written)
      fail($sformatf("%04h reads %08h after the cut write, expected %08h or %08h", address, value, earlier, written));
    else
      $display("  %04h holds the %s value", address, value === written ? "written" : "earlier");
  endtask

  // Cut each write once with clk_core high and once with it low, where the
  // latches of the clock gates are open
  real cut_points [2] = '{0.25, 0.75};

  task automatic reset_coefficient_write_run();
    logic [31:0] tap;
    read_value(16'h0100, tap);
    write_reg(16'h0120, 32'h0BAD_0120);
    foreach (cut_points[p]) begin
      $display("coefficient write to bank 1 cut by a core reset");
      write_reg(16'h0125, 32'h1111_0125 + 32'(p));
      push_write(16'h0125, 32'h2222_0125 + 32'(p));
      reset_in_write(CUT_COEFFICIENT, cut_points[p]);
      read_either(16'h0125, 32'h1111_0125 + 32'(p), 32'h2222_0125 + 32'(p));
      read_reg(16'h0120, 32'h0BAD_0120);
      read_reg(16'h0100, tap);
    end
  endtask

  task automatic reset_sine_write_run();
    write_reg(16'hF100, 32'h0100_0100);
    foreach (cut_points[p]) begin
      $display("broadcast sine-table write cut by a core reset");
      write_reg(16'hF137, 32'h1111_0137 + 32'(p));
      push_write(16'hF137, 32'h2222_0137 + 32'(p));
      reset_in_write(CUT_SINE, cut_points[p]);
      for (int q = 0; q < 4; q++) begin
        read_either(16'h1137 + 16'h1000 * 16'(q), 32'h1111_0137 + 32'(p), 32'h2222_0137 + 32'(p));
        read_reg(16'h1100 + 16'h1000 * 16'(q), 32'h0100_0100);
      end
    end
  endtask

  task automatic reset_code_write_run();
    write_reg(16'hF200, 32'h0000_0200);
    foreach (cut_points[p]) begin
      $display("broadcast code-memory write cut by a core reset");
      write_reg(16'hF237, 32'h0000_1237 + 32'(p));
      push_write(16'hF237, 32'h0000_2237 + 32'(p));
      reset_in_write(CUT_CODE, cut_points[p]);
      for (int q = 0; q < 4; q++) begin
        read_either(16'h1237 + 16'h1000 * 16'(q), 32'h0000_1237 + 32'(p), 32'h0000_2237 + 32'(p));
        read_reg(16'h1200 + 16'h1000 * 16'(q), 32'h0000_0200);
      end
    end
  endtask

  task automatic reset_refused_write_run();
    write_reg(16'h1100, 32'h0100_0100);
    write_reg(16'h1137, 32'h1111_0137);
    expect_quiet = 1'b0;
    foreach (cut_points[p]) begin
      $display("sine-table write refused by a running loop, cut by a core reset");
      write_reg(16'h1000, 32'h1);
      write_refused(16'h1137, 32'h3333_0137, 2);
      push_write(16'h1137, 32'h2222_0137);
      reset_in_write(CUT_REFUSED, cut_points[p]);
      read_reg(16'h1137, 32'h1111_0137);
      read_reg(16'h1100, 32'h0100_0100);
    end
  endtask
