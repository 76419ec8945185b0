// Scan steps of the mode change testbenches

  localparam int EXTRA_BITS = 96;
  localparam int SHOWN_BITS = 5;

  typedef enum {FROM_TRAFFIC, CAPTURED, RESET_CAPTURED} unload_t;

  int    chain_length [CHAINS];
  bit    chain_invert [CHAINS];
  int    longest = 0;
  string reset_bits [string];
  logic [GATES-1:0] gates_closed = '0;
  logic [GATES-1:0] closed_at_entry = '0;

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

  // Note the gates that their latch holds closed just before scan_en rises
  function automatic void note_closed_gates();
    gates_closed = closed_gates();
    closed_at_entry |= gates_closed;
  endfunction

  // List the gates that no entry found closed
  function automatic void report_gates();
    $display("modes: %0d of %0d clock gates closed at an entry", $countones(closed_at_entry), GATES);
    for (int index = 0; index < GATES; index++)
      if (!closed_at_entry[index]) $display("modes: %s open at every entry", gate_name(index));
  endfunction

  // Raise scan_en of dut_test in the low phase, or in the high phase after
  // the next rising edge, take the state and return in the low phase before
  // the first shift edge
  task automatic enter_shift(input bit high);
    if (high) begin
      if (!clk_core) @(posedge clk_core);
      #1 note_closed_gates();
      scan_en_test = 1'b1;
      take_entry_state();
      @(negedge clk_core);
    end else begin
      if (clk_core) @(negedge clk_core);
      #1 note_closed_gates();
      scan_en_test = 1'b1;
      take_entry_state();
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
  // must be the state as scan_en rose, with no unknown bit after a capture
  // and the cleared bits at their reset value after a reset capture, and
  // the rest the random bits shifted in. Call this in the low phase before
  // the first shift edge.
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
    $display("modes: %s, %0d of %0d clock gates closed as scan_en rose", step, $countones(gates_closed), GATES);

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
          expected = entry_state[chain][cycle];
          bad = value !== expected;
          if (unload != FROM_TRAFFIC) bad |= $isunknown(value);
          if (unload == RESET_CAPTURED && expected_reset[chain][cycle] inside {"0", "1"}) begin
            expected = expected_reset[chain][cycle] == "1";
            bad |= value !== expected;
            cleared++;
          end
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
                   unload != FROM_TRAFFIC && $isunknown(expected) ? "0 or 1" : $sformatf("%b", expected));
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

  // After a reset, scan_out carries the Q of each chain's last flop. Where
  // no reset pin clears that flop, both instances hold their own values in
  // it until it loads, so its scan_out bit is compared from the first cycle
  // in which the instances agree on it; a bit that never agrees is a
  // mismatch. Every other scan_out bit is compared from the reset on.
  logic [CHAINS-1:0] tail_reset = '0;
  logic [CHAINS-1:0] scan_out_waiting = '0;
  int                scan_out_from [CHAINS];

  function automatic void find_tail_resets();
    string key;
    int    chain;
    string name;
    tail_reset = '0;
    if (reset_bits.first(key))
      do begin
        if ($sscanf(key, "%s %d", name, chain) != 2) $fatal(1, "modes: bad reset key %s", key);
        if (reset_bits[key][0] inside {"0", "1"}) tail_reset[chain] = 1'b1;
      end while (reset_bits.next(key));
  endfunction

  function automatic void start_scan_out_compare();
    find_tail_resets();
    scan_out_waiting = ~tail_reset;
    for (int chain = 0; chain < CHAINS; chain++) scan_out_from[chain] = 0;
  endfunction

  function automatic void compare_scan_out(input logic [CHAINS-1:0] reference, input logic [CHAINS-1:0] test,
                                           input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out_waiting[chain] && test[chain] === reference[chain]) begin
        scan_out_waiting[chain] = 1'b0;
        scan_out_from[chain] = cycle;
      end
      if (!scan_out_waiting[chain])
        compare_port($sformatf("scan_out[%0d]", chain), reference[chain], test[chain]);
    end
  endfunction

  // Report the bits compared late and return how many never agreed
  function automatic int report_scan_out_compare(input string step);
    int never = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (!tail_reset[chain]) begin
        if (scan_out_waiting[chain]) begin
          $display("modes: %s, scan_out[%0d] (last flop %s, no reset) never agreed", step, chain,
                   tail_flop(chain));
          never++;
        end else
          $display("modes: %s, scan_out[%0d] (last flop %s, no reset) compared from cycle %0d", step, chain,
                   tail_flop(chain), scan_out_from[chain]);
      end
    return never;
  endfunction
