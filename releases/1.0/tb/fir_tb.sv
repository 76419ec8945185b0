// FIR unit testbench

`timescale 1ns/10ps

module fir_tb;

  parameter int FIR_MACS = 2;

  localparam int CHANNELS        = 2 * FIR_MACS;
  localparam int TAPS            = 32;
  localparam int READOUTS        = 56;
  localparam int BOUNDARIES      = READOUTS / 8;
  localparam int READOUT_PERIOD  = 256;
  localparam int LOAD_DELAY      = 40;
  localparam int RESTART_READOUT = 47;
  localparam int BANK0_READOUT   = 16;
  localparam int BANK0_BOUNDARY  = 23;
  localparam int READOUT_BASE    = 2 * TAPS;
  localparam int EXPECT_BASE     = READOUT_BASE + READOUTS * CHANNELS;
  localparam int WORDS           = EXPECT_BASE + BOUNDARIES * CHANNELS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [FIR_MACS*128-1:0] channel_data = '0;
  logic        channel_load = 1'b0;
  logic        channel_boundary = 1'b0;
  logic        fill_restart = 1'b0;
  logic        bank_switch = 1'b0;
  logic        bank_request = 1'b0;
  logic        bank_active;
  logic        coef_write = 1'b0;
  logic        coef_read = 1'b0;
  logic [5:0]  coef_address = '0;
  logic [31:0] coef_wdata = '0;
  logic        coef_done;
  logic        coef_error;
  logic [31:0] coef_rdata;
  logic        result_start;
  logic        result_valid;
  logic [63:0] result_data;
  logic        pass_done;

  logic [63:0] vectors [WORDS];
  string       vector_file;
  int          errors = 0;
  int          boundaries_checked = 0;
  int          collided_writes = 0;

  always #3.675 clk = ~clk;

  fir #(
    .FIR_MACS (FIR_MACS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .channel_data     (channel_data),
    .channel_load     (channel_load),
    .channel_boundary (channel_boundary),
    .fill_restart     (fill_restart),
    .bank_switch      (bank_switch),
    .bank_request     (bank_request),
    .bank_active      (bank_active),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .result_start     (result_start),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .pass_done        (pass_done)
  );

  // Coefficient request tasks, the bench is the only requester
  task automatic coefficient_write(input logic [5:0] address, input logic [31:0] value,
                                   output logic refused, output int latency);
    @(negedge clk);
    coef_write   = 1'b1;
    coef_address = address;
    coef_wdata   = value;
    @(negedge clk);
    coef_write = 1'b0;
    latency = 1;
    while (!coef_done) begin
      @(negedge clk);
      latency++;
    end
    refused = coef_error;
  endtask

  task automatic coefficient_read(input logic [5:0] address, output logic [31:0] value);
    @(negedge clk);
    coef_read    = 1'b1;
    coef_address = address;
    @(negedge clk);
    coef_read = 1'b0;
    while (!coef_done) @(negedge clk);
    value = coef_rdata;
  endtask

  // Load bank 0 while a pass reads bank 1, the first write timed into a read slot
  task automatic load_bank0();
    logic refused;
    int   latency;
    logic [31:0] value;

    wait (dut.running);
    @(negedge clk);
    while (!dut.coef_issue) @(negedge clk);
    repeat (2) @(negedge clk);
    $display("[%0t] coefficient write into a FIR read cycle", $time);
    coefficient_write(6'd0, vectors[TAPS][31:0], refused, latency);
    if (refused || latency != 3) begin
      $display("ERROR: colliding write refused=%0b latency=%0d, expected 0 and 3", refused, latency);
      errors++;
    end else begin
      collided_writes++;
    end

    for (int tap = 1; tap < TAPS; tap++) begin
      coefficient_write(6'(tap), vectors[TAPS + tap][31:0], refused, latency);
      if (refused) begin
        $display("ERROR: write of bank 0 tap %0d refused", tap);
        errors++;
      end
      if (latency == 3)
        collided_writes++;
    end

    coefficient_write(6'd32 + 6'd7, 32'h1234_5678, refused, latency);
    if (!refused) begin
      $display("ERROR: write to the bank in use accepted");
      errors++;
    end

    coefficient_read(6'd5, value);
    if (value !== vectors[TAPS + 5][31:0]) begin
      $display("ERROR: bank 0 tap 5 read %08h, expected %08h", value, vectors[TAPS + 5][31:0]);
      errors++;
    end
    $display("[%0t] bank 0 loaded, %0d writes met a FIR read", $time, collided_writes);
    bank_request = 1'b0;
  endtask

  // Check each pass against the model
  initial begin : result_check
    int word;
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      @(posedge clk iff result_start);
      word = 0;
      while (word < CHANNELS) begin
        @(posedge clk);
        if (result_valid) begin
          if (result_data !== vectors[EXPECT_BASE + boundary * CHANNELS + word]) begin
            $display("ERROR: boundary %0d channel %0d got %016h expected %016h", boundary, word,
                     result_data, vectors[EXPECT_BASE + boundary * CHANNELS + word]);
            errors++;
          end
          word++;
        end
      end
      boundaries_checked++;
      $display("[%0t] boundary %0d: %0d channels checked, bank %0d", $time, boundary, CHANNELS,
               bank_active);
    end
  end

  initial begin
    logic refused;
    int   latency;

    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = $sformatf("tests/cases/fir_macs%0d.hex", FIR_MACS);
    $readmemh(vector_file, vectors);
    $display("fir_tb: FIR_MACS = %0d, vectors %s", FIR_MACS, vector_file);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Bank 0 is in use after reset: load bank 1 and ask for it
    coefficient_write(6'd3, 32'h0, refused, latency);
    if (!refused) begin
      $display("ERROR: write to bank 0 in use accepted after reset");
      errors++;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      coefficient_write(6'd32 + 6'(tap), vectors[tap][31:0], refused, latency);
      if (refused) begin
        $display("ERROR: write of bank 1 tap %0d refused", tap);
        errors++;
      end
    end
    bank_request = 1'b1;
    $display("[%0t] bank 1 loaded", $time);

    // One readout every 2R cycles at R = 128
    for (int readout = 0; readout < READOUTS; readout++) begin
      @(negedge clk);
      if (readout % 8 == 7) begin
        bank_switch  = 1'b1;
        fill_restart = readout == RESTART_READOUT;
        if (readout == BANK0_BOUNDARY && bank_request) begin
          $display("ERROR: bank 0 not requested before boundary %0d", readout);
          errors++;
        end
      end
      if (readout == BANK0_READOUT)
        fork
          load_bank0();
        join_none
      @(negedge clk);
      bank_switch  = 1'b0;
      fill_restart = 1'b0;

      repeat (LOAD_DELAY - 1) @(negedge clk);
      for (int channel = 0; channel < CHANNELS; channel++)
        channel_data[channel*64 +: 64] = vectors[READOUT_BASE + readout * CHANNELS + channel];
      channel_boundary = readout % 8 == 7;
      channel_load     = 1'b1;
      @(negedge clk);
      channel_load     = 1'b0;
      channel_boundary = 1'b0;
      repeat (READOUT_PERIOD - LOAD_DELAY - 2) @(negedge clk);
    end

    repeat (400) @(negedge clk);
    if (boundaries_checked != BOUNDARIES) begin
      $display("ERROR: %0d of %0d boundaries gave results", boundaries_checked, BOUNDARIES);
      errors++;
    end
    if (collided_writes == 0) begin
      $display("ERROR: no coefficient write met a FIR read");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung pass or handshake
  initial begin
    #(7.35 * 100000);
    $display("ERROR: watchdog expired at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
