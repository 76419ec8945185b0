// Scan steps of the mode change testbenches

  localparam int EXTRA_BITS = 96;
  localparam int SHOWN_BITS = 5;

  typedef enum {ENTRY_STATE, CAPTURED, RESET_CAPTURED} unload_t;

  int    chain_length [CHAINS];
  bit    chain_invert [CHAINS];
  int    longest = 0;
  string reset_bits [string];
  int    gates_closed = 0;

  // Read the chain table and the bits that each reset pin clears
  task automatic read_scan_tables();
    string path;
    string name;
    string bits;
    int    file;
    int    chain;
    int    flops;
    int    flipped;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "modes: no +chains file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "modes: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, flipped) != 3 || chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "modes: bad line %0d in %s", line + 1, path);
      chain_length[chain] = flops;
      chain_invert[chain] = flipped[0];
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
    if (longest > STATE_BITS) $fatal(1, "modes: chains of %0d flops, state of %0d bits", longest, STATE_BITS);

    if (!$value$plusargs("resets=%s", path)) $fatal(1, "modes: no +resets file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "modes: cannot open %s", path);
    while ($fscanf(file, "%s %d %s", name, chain, bits) == 3) begin
      if (chain < 0 || chain >= CHAINS || bits.len() != chain_length[chain])
        $fatal(1, "modes: %s gives %0d bits for chain %0d", name, bits.len(), chain);
      reset_bits[$sformatf("%s %0d", name, chain)] = bits;
    end
    $fclose(file);
  endtask

  // Raise scan_en of dut_test in the low phase, or in the high phase after
  // the next rising edge, and return in the low phase before the first
  // shift edge
  task automatic enter_shift(input bit high, input bit snapshot);
    if (high) begin
      if (!clk_core) @(posedge clk_core);
      #1 gates_closed = closed_gates();
      scan_en_test = 1'b1;
      if (snapshot) take_entry_state();
      @(negedge clk_core);
    end else begin
      if (clk_core) @(negedge clk_core);
      #1 gates_closed = closed_gates();
      scan_en_test = 1'b1;
      if (snapshot) take_entry_state();
    end
  endtask

  // Drop scan_en in one phase and give the capture edges, return after the
  // last one
  task automatic exit_shift(input bit high, input int captures);
    if (high) @(posedge clk_core);
    #1 scan_en_test = 1'b0;
    repeat (captures) @(posedge clk_core);
  endtask

  // Shift every chain for its length and 96 bits more. The first bits out
  // are the state at entry or after a capture, the rest the random bits
  // shifted in. Call this in the low phase before the first shift edge.
  task automatic shift_chains(input string step, input unload_t unload, input string reset_case = "");
    bit    sent [CHAINS][$];
    int    state_bits [CHAINS];
    int    state_wrong [CHAINS];
    int    unknown [CHAINS];
    int    pattern_bits [CHAINS];
    int    pattern_wrong [CHAINS];
    int    cleared = 0;
    int    shown = 0;
    string expected_reset [CHAINS];
    logic  value;
    logic  expected;
    bit    bad;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state_bits[chain] = 0;
      state_wrong[chain] = 0;
      unknown[chain] = 0;
      pattern_bits[chain] = 0;
      pattern_wrong[chain] = 0;
      if (unload == RESET_CAPTURED) begin
        if (!reset_bits.exists($sformatf("%s %0d", reset_case, chain)))
          $fatal(1, "modes: no bits of %s for chain %0d", reset_case, chain);
        expected_reset[chain] = reset_bits[$sformatf("%s %0d", reset_case, chain)];
      end
    end
    $display("modes: %s, shifting %0d cycles", step, longest + EXTRA_BITS);
    if (unload == ENTRY_STATE)
      $display("modes: %s, %0d of %0d clock gates closed as scan_en rose", step, gates_closed, GATES);

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk_core);
        @(negedge clk_core);
      end

      // Check each far end before the next edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out_test[chain];
        if (cycle < chain_length[chain]) begin
          state_bits[chain]++;
          unknown[chain] += $isunknown(value);
          case (unload)
            ENTRY_STATE: begin
              expected = entry_state[chain][cycle];
              bad = value !== expected;
            end
            CAPTURED: begin
              expected = 1'bx;
              bad = $isunknown(value);
            end
            default: begin
              expected = expected_reset[chain][cycle] inside {"0", "1"} ? expected_reset[chain][cycle] == "1" : 1'bx;
              bad = $isunknown(value) || (!$isunknown(expected) && value !== expected);
              cleared += !$isunknown(expected);
            end
          endcase
          state_wrong[chain] += bad;
        end else begin
          expected = sent[chain][cycle - chain_length[chain]] ^ chain_invert[chain];
          bad = value !== expected;
          pattern_bits[chain]++;
          pattern_wrong[chain] += bad;
        end
        if (bad && shown < SHOWN_BITS) begin
          shown++;
          $display("modes: %s chain %0d, bit %0d of %0d out is %b, expected %s", step, chain, cycle,
                   chain_length[chain], value,
                   unload != ENTRY_STATE && $isunknown(expected) ? "0 or 1" : $sformatf("%b", expected));
        end
      end

      // Drive the next bits in
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_test[chain] = $urandom_range(1, 0);
        sent[chain].push_back(scan_in_test[chain]);
      end
    end

    // Report each chain, then the step
    for (int chain = 0; chain < CHAINS; chain++)
      $display("modes: %s chain %0d: %0d state bits, %0d wrong, %0d unknown; %0d pattern bits, %0d wrong",
               step, chain, state_bits[chain], state_wrong[chain], unknown[chain], pattern_bits[chain],
               pattern_wrong[chain]);
    if (unload == RESET_CAPTURED)
      $display("modes: %s, %0d bits cleared by %s checked", step, cleared, reset_case);
    $display("modes: %s, %0d state bits with %0d wrong, %0d pattern bits with %0d wrong", step,
             state_bits.sum(), state_wrong.sum(), pattern_bits.sum(), pattern_wrong.sum());
  endtask
