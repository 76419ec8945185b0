// Scan shift checker

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter real PERIOD = 40.0,
  parameter int EXTRA_BITS = 96
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int flipped;
    int longest;
    int cycles;
    bit expected;
    bit failed;

    // Read the chain table that the netlist trace wrote
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, flipped) != 3 || chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan: bad line %0d in %s", line + 1, path);
      end
      length[chain] = flops;
      invert[chain] = flipped[0];
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      longest = (length[index] > longest) ? length[index] : longest;
    end
    cycles = longest + EXTRA_BITS;
    $display("scan: shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Shift random bits in and compare each chain's far end
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = $urandom_range(0, 1);
        sent[index].push_back(scan_in[index]);
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 4);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index] - 1) begin
          expected = sent[index][cycle - length[index] + 1] ^ invert[index];
          compared[index]++;
          if ($isunknown(scan_out[index])) begin
            unknown[index]++;
          end
          if (scan_out[index] !== expected) begin
            wrong[index]++;
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 4);
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 1'b0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong (%0d unknown)",
               index, length[index], compared[index], wrong[index], unknown[index]);
      failed |= (wrong[index] != 0);
    end
    if (failed) begin
      $error("scan: bits were lost or changed");
    end
    $display("scan: shift done");
    $finish;
  end

endmodule
