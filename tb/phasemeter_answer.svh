// Answer time limit runs of the phasemeter testbench

  // Quadrant answers

  // Force cfg_done and cfg_error at the top to make a quadrant silent, since
  // no command at the ports can stop a quadrant from answering. The quadrant
  // still executes what it gets, and its bursts reach the top as before.
  logic [3:0]  silenced = '0;
  logic [3:0]  answer_done = '0;
  logic [3:0]  answer_error = '0;
  logic [31:0] answer_data [4];

  for (genvar q = 0; q < 4; q++) begin : g_answer_pins
    always @(silenced[q] or answer_done[q] or answer_error[q] or answer_data[q]) begin
      if (silenced[q]) begin
        force dut.q_cfg_done[q] = answer_done[q];
        force dut.q_cfg_error[q] = answer_error[q];
      end else begin
        release dut.q_cfg_done[q];
        release dut.q_cfg_error[q];
      end
      if (answer_done[q]) force dut.q_readout_data[32 * q +: 32] = answer_data[q];
      else release dut.q_readout_data[32 * q +: 32];
    end
  end

  // Find cycle r and the first answer at the quadrant pins
  longint request_cycle = -1;
  longint answer_cycle = -1;
  int requests = 0;

  always @(negedge clk_core)
    if (|(dut.q_cfg_write | dut.q_cfg_read)) begin
      request_cycle = cycle;
      answer_cycle = -1;
      requests++;
    end

  always @(posedge clk_core)
    if (|dut.q_cfg_done && answer_cycle < 0 && request_cycle >= 0) answer_cycle = cycle;

  // Link cycle in core cycles
  int link_spread = 0;

  // Drive an answer of quadrant q in cycle r + offset of the next request.
  // A cycle inside a readout burst is left out, because cfg_done and
  // readout_valid are never high together.
  task automatic answer_at(input int q, input int issued, input int offset, input logic [31:0] data,
                           input bit error, output bit placed);
    placed = 1'b0;
    for (int waited = 0; requests <= issued && waited < 20000; waited++) begin
      @(negedge clk_core);
      #0.1;
    end
    if (requests <= issued) return;
    while (cycle < request_cycle + offset) begin
      @(negedge clk_core);
      #0.1;
    end
    if (dut.q_readout_valid[q]) return;
    placed = 1'b1;
    answer_data[q] = data;
    answer_error[q] = error;
    answer_done[q] = 1'b1;
    @(negedge clk_core);
    #0.1;
    answer_done[q] = 1'b0;
    answer_error[q] = 1'b0;
  endtask

  // Drive an answer of quadrant q now, outside any request
  task automatic stray_answer(input int q, input logic [31:0] data, input bit error);
    @(negedge clk_core);
    #0.1;
    while (dut.q_readout_valid[q]) begin
      @(negedge clk_core);
      #0.1;
    end
    answer_data[q] = data;
    answer_error[q] = error;
    answer_done[q] = 1'b1;
    @(negedge clk_core);
    #0.1;
    answer_done[q] = 1'b0;
    answer_error[q] = 1'b0;
  endtask

  // Send one command with an answer from quadrant q in cycle r + offset, or
  // none for a negative offset, and return its response. A command whose
  // answer cycle fell inside a burst is sent again.
  task automatic answered(input bit write, input logic [15:0] address, input logic [31:0] wdata, input int q,
                          input int offset, input logic [31:0] data, input bit error,
                          output byte unsigned response [$], output longint latency);
    bit placed;
    string kind;
    kind = write ? "write" : "read";
    latency = -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int issued;
      issued = requests;
      if (write) push_write(address, wdata);
      else push_read(address);
      placed = 1'b1;
      if (offset >= 0) answer_at(q, issued, offset, data, error, placed);
      if (offset < 0 || requests > issued) wait_response(response);
      if (requests <= issued) begin
        fail($sformatf("command to %04h never reached the quadrant pins", address));
        return;
      end
      if (response.size() == 0) return;
      latency = response_start - request_cycle;
      if (placed) begin
        $display("  %s %04h: r = %0d, first answer %s, response start r+%0d", kind, address,
                 request_cycle, answer_cycle < 0 ? "none" : $sformatf("r+%0d", answer_cycle - request_cycle),
                 latency);
        return;
      end
      $display("  answer cycle r+%0d inside a readout burst, command sent again", offset);
    end
    fail($sformatf("no answer cycle r+%0d outside a readout burst for %04h", offset, address));
  endtask

  task automatic expect_answered(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                 input int q, input int offset, input logic [31:0] data, input bit error,
                                 input byte unsigned kind, input logic [31:0] value, output longint latency);
    byte unsigned response [$];
    answered(write, address, wdata, q, offset, data, error, response, latency);
    check_packet(response, address, kind, value, 1'b1);
  endtask

  // Check a start-time gap between two responses against the gap of their
  // request ends, give or take the link crossing
  task automatic check_gap(input string what, input longint later, input longint earlier, input int cycles);
    $display("  %s: response start %0d cycles later, ends %0d cycles apart", what, later - earlier, cycles);
    if (later < 0 || earlier < 0 || later - earlier < cycles - link_spread || later - earlier > cycles + link_spread)
      fail($sformatf("%s: response %0d cycles later, expected %0d within %0d", what, later - earlier, cycles,
                     link_spread));
  endtask

  task automatic expect_no_response(input int link_cycles);
    repeat (link_cycles) @(negedge clk_link);
    while (responses.size() > 0) begin
      byte unsigned response [$];
      wait_response(response);
      fail($sformatf("unexpected response %02h for %04h", response[0], {response[1], response[2]}));
    end
  endtask

  task automatic link_reset_pulse(input int link_cycles);
    rst_link_n = 1'b0;
    repeat (link_cycles) @(negedge clk_link);
    rst_link_n = 1'b1;
  endtask

  task automatic wait_request_cycle(input int issued, input int offset);
    for (int waited = 0; requests <= issued && waited < 20000; waited++) @(negedge clk_core);
    if (requests <= issued) fail("command never reached the quadrant pins");
    while (cycle < request_cycle + offset) @(negedge clk_core);
  endtask

  // Answer time limit runs

  task automatic answer_silent_run();
    logic [53:0] centre;
    logic [31:0] value;
    longint normal;
    longint silent;
    byte unsigned response [$];

    $display("quadrant 2 set up while it answers");
    centre = 54'h0D_1E2F_3A4B_5C6D;
    write_reg(16'h3003, centre[31:0]);
    write_reg(16'h3004, 32'(centre[53:32]));
    write_reg(16'h3006, 32'h3F3F_0000);
    write_reg(16'h3007, 32'h0000_1234);
    write_reg(16'h3000, 32'h2);
    read_reg(16'h3007, 32'h0000_1234);

    $display("quadrant 2 silent: write and read end with code 5");
    silenced[2] = 1'b1;
    expect_answered(1'b0, 16'h3007, 32'h0, 2, 5, 32'h0000_1234, 1'b0, 8'h82, 32'h0000_1234, normal);
    expect_answered(1'b1, 16'h3007, 32'h0000_5678, 2, -1, 32'h0, 1'b0, 8'h8F, 32'd5, silent);
    check_gap("silent write against an answer in r+5", silent, normal, 9);
    expect_answered(1'b0, 16'h3007, 32'h0, 2, -1, 32'h0, 1'b0, 8'h8F, 32'd5, silent);
    check_gap("silent read against an answer in r+5", silent, normal, 9);
    expect_answered(1'b1, 16'h3003, 32'h0, 2, -1, 32'h0, 1'b0, 8'h8F, 32'd5, silent);

    $display("top registers, coefficients and other quadrants still answer");
    read_reg(16'h0000, 32'h4B50_0001);
    write_reg(16'h0003, 32'h1357_9BDF);
    read_reg(16'h0003, 32'h1357_9BDF);
    write_reg(16'h0121, 32'h0246_8ACE);
    read_reg(16'h0121, 32'h0246_8ACE);
    write_refused(16'h0002, 32'h5, 3);
    read_refused(16'hF000, 1);
    for (int q = 0; q < 4; q++) begin
      if (q == 2) continue;
      write_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0A00 + 32'(q));
      read_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0A00 + 32'(q));
    end

    $display("quadrant 2 still silent, and timed afresh on each command");
    expect_answered(1'b0, 16'h3006, 32'h0, 2, -1, 32'h0, 1'b0, 8'h8F, 32'd5, silent);
    check_gap("silent read after other commands", silent, normal, 9);
    expect_answered(1'b0, 16'h3006, 32'h0, 2, 14, 32'h3F3F_0000, 1'b0, 8'h82, 32'h3F3F_0000, silent);

    $display("readout bursts of the silent quadrant still reach the frames");
    write_reg(16'h0001, 32'h0000_010F);
    held_sample = '0;
    frames_only = 1'b1;
    wait_frames(4);
    if (frame_words[frames - 1][9] !== {centre, 10'd0})
      fail($sformatf("pilot readout of quadrant 2 %016h, expected %016h", frame_words[frames - 1][9],
                     {centre, 10'd0}));
    write_reg(16'h0001, 32'h0000_000F);
    wait (!in_packet);

    $display("quadrant 2 answering again: not reset, no record kept");
    silenced[2] = 1'b0;
    read_reg(16'h3003, centre[31:0]);
    read_reg(16'h3004, 32'(centre[53:32]));
    read_reg(16'h3000, 32'h2);
    read_value(16'h3007, value);
    if (value != 32'h0000_1234 && value != 32'h0000_5678) fail($sformatf("CODE_FREQ of quadrant 2 %08h", value));
    $display("  silent write to CODE_FREQ %s executed", value == 32'h0000_5678 ? "was" : "was not");
    write_reg(16'h3007, 32'h0000_4321);
    read_reg(16'h3007, 32'h0000_4321);
  endtask

  task automatic answer_limit_run();
    longint early;
    longint last;
    longint after;
    write_reg(16'h2007, 32'h0000_0ABC);
    silenced[1] = 1'b1;

    $display("quadrant 1 answers forced at r+5, r+14 and r+15");
    expect_answered(1'b0, 16'h2007, 32'h0, 1, 5, 32'h5A5A_0005, 1'b0, 8'h82, 32'h5A5A_0005, early);
    expect_answered(1'b0, 16'h2007, 32'h0, 1, 14, 32'h5A5A_000E, 1'b0, 8'h82, 32'h5A5A_000E, last);
    check_gap("read answered in r+14 against r+5", last, early, 9);
    expect_answered(1'b1, 16'h2007, 32'h0000_0DEF, 1, 14, 32'h0, 1'b0, 8'h81, 32'h0, last);
    expect_answered(1'b1, 16'h2105, 32'h0, 1, 14, 32'h0, 1'b1, 8'h8F, 32'd2, last);
    expect_answered(1'b0, 16'h2007, 32'h0, 1, 15, 32'h5A5A_000F, 1'b0, 8'h8F, 32'd5, after);
    check_gap("read answered in r+15 against r+14", after, last, 0);
    expect_answered(1'b1, 16'h2007, 32'h0000_0FED, 1, 15, 32'h0, 1'b0, 8'h8F, 32'd5, after);
    expect_answered(1'b1, 16'h2105, 32'h0, 1, 15, 32'h0, 1'b1, 8'h8F, 32'd5, after);
    expect_no_response(100);

    $display("limit after a command to another quadrant");
    write_reg(16'h1007, 32'h0000_0111);
    expect_answered(1'b0, 16'h2007, 32'h0, 1, 14, 32'h5A5A_001E, 1'b0, 8'h82, 32'h5A5A_001E, last);
    read_reg(16'h1007, 32'h0000_0111);
    expect_answered(1'b0, 16'h2007, 32'h0, 1, 15, 32'h5A5A_001F, 1'b0, 8'h8F, 32'd5, after);
    silenced[1] = 1'b0;
    read_reg(16'h0000, 32'h4B50_0001);

    // Vary the gap between reads, because back-to-back reads lock on to the
    // end of a burst, where the extra cycle of a held answer cancels their drift
    $display("answers held back by readout bursts, up to r+12");
    frames_only = 1'b1;
    begin
      int latest;
      int reads;
      latest = 0;
      for (reads = 0; reads < 1500 && latest < 12; reads++) begin
        repeat ((reads * 5) % 11) @(negedge clk_link);
        read_reg(16'h2007, 32'h0000_0FED);
        if (answer_cycle - request_cycle > latest) latest = int'(answer_cycle - request_cycle);
      end
      $display("  %0d reads, latest answer r+%0d", reads, latest);
      if (latest != 12) fail($sformatf("latest answer r+%0d, expected r+12", latest));
    end
    frames_only = 1'b0;
  endtask

  task automatic answer_broadcast_run();
    longint latency;
    write_reg(16'hF105, 32'h1111_2222);
    silenced[3] = 1'b1;

    $display("broadcast write with quadrant 3 silent");
    expect_answered(1'b1, 16'hF007, 32'h0000_0777, 3, -1, 32'h0, 1'b0, 8'h8F, 32'd5, latency);
    for (int q = 0; q < 3; q++) read_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0777);

    $display("broadcast write with quadrant 3 answering in r+14 and r+15");
    expect_answered(1'b1, 16'hF007, 32'h0000_0888, 3, 14, 32'h0, 1'b0, 8'h81, 32'h0, latency);
    for (int q = 0; q < 3; q++) read_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0888);
    expect_answered(1'b1, 16'hF007, 32'h0000_0999, 3, 15, 32'h0, 1'b0, 8'h8F, 32'd5, latency);
    for (int q = 0; q < 3; q++) read_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0999);

    $display("broadcast sine-table write refused by quadrant 0, quadrant 3 silent");
    write_reg(16'h1000, 32'h1);
    expect_answered(1'b1, 16'hF105, 32'h3333_4444, 3, -1, 32'h0, 1'b0, 8'h8F, 32'd5, latency);
    read_reg(16'h2105, 32'h3333_4444);
    read_reg(16'h3105, 32'h3333_4444);
    read_refused(16'h1105, 2);
    write_reg(16'h1000, 32'h0);
    read_reg(16'h1105, 32'h1111_2222);

    $display("broadcast refused by quadrant 3 in r+14");
    expect_answered(1'b1, 16'hF105, 32'h5555_6666, 3, 14, 32'h0, 1'b1, 8'h8F, 32'd2, latency);
    for (int q = 0; q < 3; q++) read_reg(16'h1105 + 16'h1000 * 16'(q), 32'h5555_6666);
    silenced[3] = 1'b0;
    read_reg(16'h4000, 32'h0);
  endtask

  task automatic answer_late_run();
    longint latency;
    byte unsigned response [$];
    write_reg(16'h1007, 32'h0000_1111);
    write_reg(16'h2007, 32'h0000_2222);
    silenced[0] = 1'b1;

    $display("late answers of quadrant 0 while no command to it waits are dropped");
    expect_answered(1'b0, 16'h1007, 32'h0, 0, -1, 32'h0, 1'b0, 8'h8F, 32'd5, latency);
    stray_answer(0, 32'hBAD0_0001, 1'b0);
    repeat (20) @(negedge clk_core);
    stray_answer(0, 32'hBAD0_0002, 1'b1);
    expect_answered(1'b0, 16'h2007, 32'h0, 0, 1, 32'hBAD0_0003, 1'b0, 8'h82, 32'h0000_2222, latency);
    expect_answered(1'b1, 16'h2007, 32'h0000_2323, 0, 2, 32'h0, 1'b1, 8'h81, 32'h0, latency);
    read_reg(16'h2007, 32'h0000_2323);
    read_reg(16'h0000, 32'h4B50_0001);
    expect_no_response(100);

    $display("late answers of quadrant 0 meet the next command to it");
    expect_answered(1'b0, 16'h1007, 32'h0, 0, 2, 32'h5EED_0001, 1'b0, 8'h82, 32'h5EED_0001, latency);
    expect_answered(1'b0, 16'h1007, 32'h0, 0, 0, 32'h5EED_0002, 1'b0, 8'h82, 32'h5EED_0002, latency);
    expect_answered(1'b0, 16'h1007, 32'h0, 0, 3, 32'h0, 1'b0, 8'h82, 32'h0, latency);
    expect_answered(1'b1, 16'h1007, 32'h0000_7777, 0, 1, 32'h5EED_0003, 1'b0, 8'h81, 32'h0, latency);
    answered(1'b0, 16'h1007, 32'h0, 0, 4, 32'h0, 1'b1, response, latency);
    if (response.size() != 4 || response[0] != 8'h8F || (response[3] != 8'd1 && response[3] != 8'd2))
      fail("late refusal not answered with code 1 or 2");
    else
      $display("  late refusal meeting a read of %04h gave code %0d", 16'h1007, response[3]);
    expect_answered(1'b1, 16'h1105, 32'h0, 0, 2, 32'h0, 1'b1, 8'h8F, 32'd2, latency);

    $display("late answer of quadrant 0 meets a broadcast write");
    expect_answered(1'b1, 16'hF007, 32'h0000_0999, 0, 3, 32'h0, 1'b0, 8'h81, 32'h0, latency);
    for (int q = 1; q < 4; q++) read_reg(16'h1007 + 16'h1000 * 16'(q), 32'h0000_0999);
    expect_no_response(100);
    silenced[0] = 1'b0;
    read_reg(16'h1007, 32'h0000_0999);
  endtask

  task automatic answer_reset_run();
    int issued;
    longint latency;
    allow_cut = 1'b1;
    write_reg(16'h2007, 32'h0000_0ABC);
    silenced[1] = 1'b1;

    for (int offset = 14; offset <= 15; offset++) begin
      $display("core reset in r+8 of a read of silent quadrant 1, then a read answered in r+%0d", offset);
      issued = requests;
      push_read(16'h2007);
      wait_request_cycle(issued, 8);
      reset_core_pulse();
      if (offset == 14) expect_answered(1'b0, 16'h2007, 32'h0, 1, 14, 32'hC0DE_000E, 1'b0, 8'h82, 32'hC0DE_000E, latency);
      else expect_answered(1'b0, 16'h2007, 32'h0, 1, 15, 32'hC0DE_000F, 1'b0, 8'h8F, 32'd5, latency);
      expect_no_response(100);
    end
    read_reg(16'h0001, 32'h0000_000F);

    for (int offset = 14; offset <= 15; offset++) begin
      $display("link reset of one link cycle in r+1, the read answered in r+%0d", offset);
      answered_reset(offset, 1, 1'b1);
    end

    for (int offset = 14; offset <= 15; offset++) begin
      $display("link reset over the response, then a read answered in r+%0d", offset);
      answered_reset(-1, 12, 1'b0);
      if (offset == 14) expect_answered(1'b0, 16'h2007, 32'h0, 1, 14, 32'hF00D_000E, 1'b0, 8'h82, 32'hF00D_000E, latency);
      else expect_answered(1'b0, 16'h2007, 32'h0, 1, 15, 32'hF00D_000F, 1'b0, 8'h8F, 32'd5, latency);
      expect_no_response(100);
    end
    silenced[1] = 1'b0;
    read_reg(16'h2007, 32'h0);
    allow_cut = 1'b0;
  endtask

  // Read silent quadrant 1 with a link reset from r+1 and an answer in
  // r + offset. A short reset is over before the response is queued in
  // r+17. A long one is still on then, so that response is lost, and the
  // task returns at once to let the next command arrive in the first link
  // cycle after the reset.
  task automatic answered_reset(input int offset, input int link_cycles, input bit sent);
    byte unsigned response [$];
    bit placed;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int issued;
      issued = requests;
      push_read(16'h2007);
      wait_request_cycle(issued, 1);
      placed = 1'b1;
      fork
        link_reset_pulse(link_cycles);
        if (offset >= 0) answer_at(1, issued, offset, 32'h1DEA_0000 + 32'(offset), 1'b0, placed);
      join
      if (!sent) begin
        $display("  read of %04h in the link reset, r = %0d", 16'h2007, request_cycle);
        return;
      end
      wait_response(response);
      if (placed) begin
        $display("  read %04h: r = %0d, answer r+%0d, response start r+%0d", 16'h2007, request_cycle, offset,
                 response_start - request_cycle);
        if (offset <= 14) check_packet(response, 16'h2007, 8'h82, 32'h1DEA_0000 + 32'(offset), 1'b1);
        else check_packet(response, 16'h2007, 8'h8F, 32'd5, 1'b1);
        return;
      end
    end
    fail("no answer cycle outside a readout burst during the link reset");
  endtask
