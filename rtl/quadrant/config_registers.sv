// Configuration registers

module config_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_write,
  input  logic        request_read,
  input  logic        request_present,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [5:0]  status,
  input  logic [31:0] table_word,
  input  logic [15:0] code_data,
  output logic        beat_run,
  output logic        pilot_run,
  output logic [53:0] beat_centre,
  output logic [53:0] pilot_centre,
  output logic [19:0] beat_gains,
  output logic [19:0] pilot_gains,
  output logic [31:0] code_frequency,
  output logic        clear_sticky,
  output logic        sine_select,
  output logic        sine_write,
  output logic        code_access,
  output logic        code_select,
  output logic        code_write,
  output logic        response_ready,
  output logic        response_error,
  output logic [31:0] response_data
);

  localparam logic [9:0] CONTROL         = 10'h000;
  localparam logic [9:0] BEAT_CENTRE_LO  = 10'h001;
  localparam logic [9:0] BEAT_CENTRE_HI  = 10'h002;
  localparam logic [9:0] PILOT_CENTRE_LO = 10'h003;
  localparam logic [9:0] PILOT_CENTRE_HI = 10'h004;
  localparam logic [9:0] BEAT_GAINS      = 10'h005;
  localparam logic [9:0] PILOT_GAINS     = 10'h006;
  localparam logic [9:0] CODE_FREQ       = 10'h007;
  localparam logic [9:0] STATUS          = 10'h008;

  logic [31:0] beat_centre_low;
  logic [21:0] beat_centre_high;
  logic [31:0] pilot_centre_low;
  logic [21:0] pilot_centre_high;
  logic [31:0] beat_centre_hold;
  logic [31:0] pilot_centre_hold;
  logic        request;
  logic        register_space;
  logic        sine_space;
  logic        code_space;
  logic        refused;
  logic        sine_access;
  logic        table_busy;
  logic [31:0] register_value;
  logic        control_clk;
  logic        beat_centre_clk;
  logic        pilot_centre_clk;
  logic        beat_gains_clk;
  logic        pilot_gains_clk;
  logic        beat_centre_hold_clk;
  logic        pilot_centre_hold_clk;
  logic        code_frequency_clk;
  logic        response_clk;
  logic        pending_valid;
  logic        pending_error;
  logic        pending_sine;
  logic        pending_code;
  logic        loaded_valid;
  logic        loaded_error;
  logic        loaded_sine;
  logic        loaded_code;
  logic        response_load;
  logic [31:0] response_next;

  // Decode the request
  assign request        = request_write || request_read;
  assign register_space = (request_address <= STATUS);
  assign sine_space     = (request_address[9:8] == 2'd1);
  assign code_space     = (request_address[9:8] == 2'd2);
  assign refused        = !(register_space || sine_space || code_space) || (sine_space && table_busy);

  assign sine_access  = request && sine_space && !refused;
  assign sine_write   = sine_access && request_write;
  assign code_access  = request && code_space;
  assign code_write   = code_access && request_write;
  assign clear_sticky = request_write && (request_address == STATUS);

  // Select the memories' request address from a copy of the request that
  // the reset does not clear, so that a reset drops only the write enables
  assign sine_select  = request_present && sine_space && !refused;
  assign code_select  = request_present && code_space;

  assign beat_centre  = {beat_centre_high, beat_centre_low};
  assign pilot_centre = {pilot_centre_high, pilot_centre_low};

  // Write the registers. A centre's low half is held until its high half is
  // written, and both halves then change in the same cycle.
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    ((request_write && (request_address == CONTROL)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_beat_centre_hold_gate (
    .clk       (clk),
    .enable    (request_write && (request_address == BEAT_CENTRE_LO)),
    .scan_en   (scan_en),
    .gated_clk (beat_centre_hold_clk)
  );

  clock_gate u_beat_centre_gate (
    .clk       (clk),
    .enable    ((request_write && (request_address == BEAT_CENTRE_HI)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_centre_clk)
  );

  clock_gate u_pilot_centre_hold_gate (
    .clk       (clk),
    .enable    (request_write && (request_address == PILOT_CENTRE_LO)),
    .scan_en   (scan_en),
    .gated_clk (pilot_centre_hold_clk)
  );

  clock_gate u_pilot_centre_gate (
    .clk       (clk),
    .enable    ((request_write && (request_address == PILOT_CENTRE_HI)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pilot_centre_clk)
  );

  clock_gate u_beat_gains_gate (
    .clk       (clk),
    .enable    ((request_write && (request_address == BEAT_GAINS)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_gains_clk)
  );

  clock_gate u_pilot_gains_gate (
    .clk       (clk),
    .enable    ((request_write && (request_address == PILOT_GAINS)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pilot_gains_clk)
  );

  clock_gate u_code_frequency_gate (
    .clk       (clk),
    .enable    (request_write && (request_address == CODE_FREQ)),
    .scan_en   (scan_en),
    .gated_clk (code_frequency_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_run  <= 1'b0;
      pilot_run <= 1'b0;
    end else begin
      beat_run  <= request_data[0];
      pilot_run <= request_data[1];
    end
  end

  // Refuse table writes on a copy of the run bits that the reset clears
  // only at a clock edge. A run bit cleared between edges would otherwise
  // lift the refusal of a write still presented to the table.
  always_ff @(posedge control_clk) begin
    table_busy <= rst_n && (request_data[0] || request_data[1]);
  end

  always_ff @(posedge beat_centre_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_centre_hold <= 32'd0;
    end else begin
      beat_centre_hold <= request_data;
    end
  end

  always_ff @(posedge pilot_centre_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_centre_hold <= 32'd0;
    end else begin
      pilot_centre_hold <= request_data;
    end
  end

  always_ff @(posedge beat_centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_centre_low  <= 32'd0;
      beat_centre_high <= 22'd0;
    end else begin
      beat_centre_low  <= beat_centre_hold;
      beat_centre_high <= request_data[21:0];
    end
  end

  always_ff @(posedge pilot_centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_centre_low  <= 32'd0;
      pilot_centre_high <= 22'd0;
    end else begin
      pilot_centre_low  <= pilot_centre_hold;
      pilot_centre_high <= request_data[21:0];
    end
  end

  always_ff @(posedge beat_gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_gains <= 20'd0;
    end else begin
      beat_gains <= {request_data[29:24], request_data[21:16], request_data[11:8], request_data[3:0]};
    end
  end

  always_ff @(posedge pilot_gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_gains <= 20'd0;
    end else begin
      pilot_gains <= {request_data[29:24], request_data[21:16], request_data[11:8], request_data[3:0]};
    end
  end

  always_ff @(posedge code_frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_frequency <= 32'd0;
    end else begin
      code_frequency <= request_data;
    end
  end

  // Read the registers
  always_comb begin
    case (request_address[3:0])
      4'h0:    register_value = {30'd0, pilot_run, beat_run};
      4'h1:    register_value = beat_centre[31:0];
      4'h2:    register_value = {10'd0, beat_centre[53:32]};
      4'h3:    register_value = pilot_centre[31:0];
      4'h4:    register_value = {10'd0, pilot_centre[53:32]};
      4'h5:    register_value = {2'd0, beat_gains[19:14], 2'd0, beat_gains[13:8], 4'd0, beat_gains[7:4], 4'd0, beat_gains[3:0]};
      4'h6:    register_value = {2'd0, pilot_gains[19:14], 2'd0, pilot_gains[13:8], 4'd0, pilot_gains[7:4], 4'd0, pilot_gains[3:0]};
      4'h7:    register_value = code_frequency;
      default: register_value = {26'd0, status};
    endcase
  end

  // Follow the request for two cycles, then answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_error  <= 1'b0;
      pending_sine   <= 1'b0;
      pending_code   <= 1'b0;
      loaded_valid   <= 1'b0;
      loaded_error   <= 1'b0;
      loaded_sine    <= 1'b0;
      loaded_code    <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      pending_valid  <= request;
      pending_error  <= request && refused;
      pending_sine   <= request_read && sine_access;
      pending_code   <= request_read && code_access;
      loaded_valid   <= pending_valid;
      loaded_error   <= pending_error;
      loaded_sine    <= pending_sine;
      loaded_code    <= pending_code;
      response_ready <= loaded_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (loaded_valid) begin
      response_error <= loaded_error;
    end
  end

  // Load register data with the request and memory data two cycles later
  assign response_load = request || loaded_sine || loaded_code;

  always_comb begin
    if (loaded_sine) begin
      response_next = table_word;
    end else if (loaded_code) begin
      response_next = {16'd0, code_data};
    end else if (request_read && register_space) begin
      response_next = register_value;
    end else begin
      response_next = 32'd0;
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 32'd0;
    end else begin
      response_data <= response_next;
    end
  end

endmodule
