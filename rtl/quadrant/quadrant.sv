// Quadrant phasemeter partition

module quadrant (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [13:0] sample,
  input  logic        slot,
  input  logic        sample_valid,
  input  logic        readout_strobe,
  input  logic [4:0]  ratio_code,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [15:0] error,
  output logic        beat_valid,
  output logic        beat_run,
  output logic [31:0] phase,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [5:0]  status,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic signed [13:0] sample_reg;
  logic               slot_reg;
  logic               valid_reg;
  logic               strobe_reg;
  logic [4:0]         ratio_reg;
  logic               request_write;
  logic               request_read;
  logic               request_present;
  logic [9:0]         request_address;
  logic [31:0]        request_data;
  logic [9:4]         context_delay;
  logic [7:4]         run_delay;
  logic               beat_running;
  logic               pilot_running;
  logic               config_beat_run;
  logic               config_pilot_run;
  logic [53:0]        beat_centre;
  logic [53:0]        pilot_centre;
  logic [19:0]        beat_gains;
  logic [19:0]        pilot_gains;
  logic [3:0]         lpf_shift;
  logic [3:0]         err_shift;
  logic [5:0]         kp_shift;
  logic [5:0]         ki_shift;
  logic [31:0]        code_frequency;
  logic               clear_sticky;
  logic               sine_select;
  logic               sine_write;
  logic               code_access;
  logic               code_select;
  logic               code_write;
  logic               response_ready;
  logic               response_error;
  logic [31:0]        response_data;
  logic [53:0]        phase_accumulator;
  logic [7:0]         table_address;
  logic [7:0]         table_held_address;
  logic               table_held;
  logic               table_enable;
  logic [31:0]        table_read_data;
  logic [31:0]        table_word;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [29:0] quadrature;
  logic signed [29:0] in_phase;
  logic signed [31:0] quadrature_filtered;
  logic signed [31:0] in_phase_filtered;
  logic               saturated;
  logic signed [15:0] level;
  logic [53:0]        frequency;
  logic               fetch_request;
  logic [7:0]         fetch_address;
  logic [7:0]         code_address;
  logic [15:0]        code_read_data;
  logic [15:0]        code_data;
  logic [4:0]         ratio;
  logic [3:0]         step;
  logic [63:0]        beat_readout;
  logic [63:0]        pilot_readout;
  logic [31:0]        early;
  logic [31:0]        prompt;
  logic [31:0]        late;
  logic               despread_hold;
  logic               despread_enabled;

  assign scan_out = 4'd0;

  // Register the inputs, the sample register is the stage-3 operand
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_reg      <= 14'sd0;
      slot_reg        <= 1'b0;
      valid_reg       <= 1'b0;
      strobe_reg      <= 1'b0;
      ratio_reg       <= 5'd0;
      request_write   <= 1'b0;
      request_read    <= 1'b0;
    end else begin
      sample_reg      <= sample;
      slot_reg        <= slot;
      valid_reg       <= sample_valid;
      strobe_reg      <= readout_strobe;
      ratio_reg       <= ratio_code;
      request_write   <= cfg_write;
      request_read    <= cfg_read;
    end
  end

  // Keep the request's address, data and presence free of the reset. They
  // select and feed the sine table and the code memory, so a reset asserted
  // between clock edges can then only drop the request's enables.
  always_ff @(posedge clk_core) begin
    request_present <= cfg_write || cfg_read;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata;
  end

  // Carry the context and run flag down the loop
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      context_delay <= 6'd0;
      run_delay     <= 4'd0;
      beat_valid    <= 1'b0;
    end else begin
      context_delay <= {context_delay[8:4], slot_reg};
      run_delay     <= {run_delay[6:4], valid_reg && (slot_reg ? config_pilot_run : config_beat_run)};
      beat_valid    <= !context_delay[6];
    end
  end

  assign beat_run      = run_delay[7];
  assign beat_running  = config_beat_run && valid_reg;
  assign pilot_running = config_pilot_run && valid_reg;

  // Select each stage's gains by its context
  assign lpf_shift = context_delay[5] ? pilot_gains[3:0] : beat_gains[3:0];
  assign err_shift = context_delay[6] ? pilot_gains[7:4] : beat_gains[7:4];
  assign kp_shift  = context_delay[7] ? pilot_gains[13:8] : beat_gains[13:8];
  assign ki_shift  = context_delay[7] ? pilot_gains[19:14] : beat_gains[19:14];

  config_registers u_config_registers (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_write   (request_write),
    .request_read    (request_read),
    .request_present (request_present),
    .request_address (request_address),
    .request_data    (request_data),
    .status          (status),
    .table_word      (table_word),
    .code_data       (code_data),
    .beat_run        (config_beat_run),
    .pilot_run       (config_pilot_run),
    .beat_centre     (beat_centre),
    .pilot_centre    (pilot_centre),
    .beat_gains      (beat_gains),
    .pilot_gains     (pilot_gains),
    .code_frequency  (code_frequency),
    .clear_sticky    (clear_sticky),
    .sine_select     (sine_select),
    .sine_write      (sine_write),
    .code_access     (code_access),
    .code_select     (code_select),
    .code_write      (code_write),
    .response_ready  (response_ready),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // Stage 1, the configuration port borrows the table while both loops are stopped
  assign table_address = sine_select ? request_address[7:0] : phase_accumulator[51:44];

  // Skip a read of the word that the macro already shows. A stopped loop
  // reads word 0 in every cycle, and the output holds until the next read.
  assign table_enable = sine_write || !table_held || (table_address != table_held_address);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_held         <= 1'b0;
      table_held_address <= 8'd0;
    end else begin
      table_held         <= !sine_write;
      table_held_address <= table_address;
    end
  end

  sram_256x32 u_sine_table (
    .clk        (clk_core),
    .enable     (table_enable),
    .write      (sine_write),
    .address    (table_address),
    .write_data (request_data),
    .read_data  (table_read_data)
  );

  sine_lookup u_sine_lookup (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .quadrant   (phase_accumulator[53:52]),
    .table_data (table_read_data),
    .table_word (table_word),
    .sine       (sine),
    .cosine     (cosine)
  );

  mixer u_mixer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .sample     (sample_reg),
    .sine       (sine),
    .cosine     (cosine),
    .quadrature (quadrature),
    .in_phase   (in_phase)
  );

  // Filter both arms, only the Q arm closes the loop
  lowpass_filter u_quadrature_filter (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .product   (quadrature),
    .lpf_shift (lpf_shift),
    .filtered  (quadrature_filtered)
  );

  lowpass_filter u_in_phase_filter (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .product   (in_phase),
    .lpf_shift (lpf_shift),
    .filtered  (in_phase_filtered)
  );

  phase_detector u_phase_detector (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .quadrature (quadrature_filtered),
    .in_phase   (in_phase_filtered),
    .err_shift  (err_shift),
    .error      (error),
    .saturated  (saturated),
    .level      (level)
  );

  loop_filter u_loop_filter (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .error     (error),
    .kp_shift  (kp_shift),
    .ki_shift  (ki_shift),
    .integrate (context_delay[7] ? pilot_running : beat_running),
    .centre    (context_delay[8] ? pilot_centre : beat_centre),
    .frequency (frequency)
  );

  nco u_nco (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frequency         (frequency),
    .advance           (context_delay[9] ? pilot_running : beat_running),
    .phase_accumulator (phase_accumulator),
    .phase_word        (phase)
  );

  lock_detect u_lock_detect (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .error          (error),
    .level          (level),
    .saturated      (saturated),
    .pilot_context  (context_delay[7]),
    .sample_running (run_delay[7]),
    .beat_running   (beat_running),
    .pilot_running  (pilot_running),
    .clear_sticky   (clear_sticky),
    .status         (status)
  );

  // Enable the despreader by the run flag of the beat sample at stage 5,
  // held through the pilot cycles
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      despread_hold <= 1'b0;
    end else if (!context_delay[5]) begin
      despread_hold <= run_delay[5];
    end
  end

  assign despread_enabled = context_delay[5] ? despread_hold : run_delay[5];

  // Code memory, a configuration access wins and the fetch retries
  assign code_address = code_select ? request_address[7:0] : fetch_address;

  sram_256x16 u_code_memory (
    .clk        (clk_core),
    .enable     (code_access || fetch_request),
    .write      (code_write),
    .address    (code_address),
    .write_data (request_data[15:0]),
    .read_data  (code_read_data)
  );

  despreader u_despreader (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enabled        (despread_enabled),
    .beat_sample    (!context_delay[5]),
    .product        (quadrature),
    .code_frequency (code_frequency),
    .ratio          (ratio),
    .snapshot       (step == 4'd1),
    .code_read_data (code_read_data),
    .code_access    (code_access),
    .code_write     (code_write),
    .code_address   (code_address),
    .fetch_request  (fetch_request),
    .fetch_address  (fetch_address),
    .code_data      (code_data),
    .early          (early),
    .prompt         (prompt),
    .late           (late)
  );

  cic_decimator u_cic_decimator (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frequency     (frequency),
    .integrate     (context_delay[9] ? pilot_running : beat_running),
    .strobe        (strobe_reg),
    .ratio_code    (ratio_reg),
    .step          (step),
    .ratio         (ratio),
    .beat_readout  (beat_readout),
    .pilot_readout (pilot_readout)
  );

  readout_port u_readout_port (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .strobe         (strobe_reg),
    .beat_readout   (beat_readout),
    .pilot_readout  (pilot_readout),
    .early          (early),
    .prompt         (prompt),
    .late           (late),
    .response_ready (response_ready),
    .response_error (response_error),
    .response_data  (response_data),
    .step           (step),
    .readout_data   (readout_data),
    .readout_valid  (readout_valid),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error)
  );

endmodule
