// Early, prompt and late despreader

module despreader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enabled,
  input  logic               beat_sample,
  input  logic signed [29:0] product,
  input  logic [31:0]        code_frequency,
  input  logic [4:0]         ratio,
  input  logic               snapshot,
  input  logic [15:0]        code_read_data,
  input  logic               code_access,
  input  logic               code_write,
  input  logic [7:0]         code_address,
  output logic               fetch_request,
  output logic [7:0]         fetch_address,
  output logic [15:0]        code_data,
  output logic [31:0]        early,
  output logic [31:0]        prompt,
  output logic [31:0]        late
);

  logic [31:0]        code_phase;
  logic [15:0]        window_previous;
  logic [15:0]        window_current;
  logic [15:0]        window_next;
  logic [7:0]         window_base;
  logic [1:0]         refresh_slot;
  logic               fetch_pending;
  logic [1:0]         fetch_slot;
  logic [2:0]         window_stale;
  logic [2:0]         window_written;
  logic [2:0]         window_read;
  logic [2:0]         refresh_select;
  logic               refresh_due;
  logic               inflight;
  logic [1:0]         inflight_slot;
  logic               landing;
  logic [1:0]         landing_slot;
  logic               advance_window;
  logic [15:0]        landed_previous;
  logic [15:0]        landed_current;
  logic [15:0]        landed_next;
  logic [47:0]        window_bits;
  logic [3:0]         chip_offset;
  logic               chip_early;
  logic               chip_prompt;
  logic               chip_late;
  logic signed [47:0] product_wide;
  logic signed [47:0] early_accumulator;
  logic signed [47:0] prompt_accumulator;
  logic signed [47:0] late_accumulator;
  logic signed [47:0] early_sum;
  logic signed [47:0] prompt_sum;
  logic signed [47:0] late_sum;
  logic               window_load;
  logic               window_clk;
  logic               window_base_clk;
  logic               code_phase_clk;
  logic               accumulator_clk;
  logic               snapshot_clk;

  // Request a word for the window. While stopped, a slot is read only when
  // its word may differ from the memory, because a read would otherwise
  // bring back the word that the slot already holds.
  assign refresh_select = 3'b001 << refresh_slot;
  assign refresh_due    = |(window_stale & refresh_select);
  assign fetch_request  = !code_access && (enabled ? fetch_pending : refresh_due);
  assign fetch_slot     = enabled ? 2'd2 : refresh_slot;
  assign fetch_address  = window_base + {6'd0, fetch_slot} - 8'd1;
  assign advance_window = enabled && (code_phase[31:24] != window_base);

  // Track reads through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight      <= 1'b0;
      inflight_slot <= 2'd0;
      landing       <= 1'b0;
      landing_slot  <= 2'd0;
      code_data     <= 16'd0;
    end else begin
      inflight      <= fetch_request;
      inflight_slot <= fetch_slot;
      landing       <= inflight;
      landing_slot  <= inflight_slot;
      code_data     <= code_read_data;
    end
  end

  // Mark the slots that need a read. Running or a window away from word 0
  // marks all three, and a configuration write marks the slot of its word.
  assign window_written[0] = code_write && (code_address == 8'd255);
  assign window_written[1] = code_write && (code_address == 8'd0);
  assign window_written[2] = code_write && (code_address == 8'd1);
  assign window_read       = (fetch_request && !enabled) ? refresh_select : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stale <= 3'b111;
    end else if (enabled || (window_base != 8'd0)) begin
      window_stale <= 3'b111;
    end else begin
      window_stale <= window_written | (window_stale & ~window_read);
    end
  end

  // Place the landed word, then slide the window
  always_comb begin
    landed_previous = window_previous;
    landed_current  = window_current;
    landed_next     = window_next;
    if (landing) begin
      case (landing_slot)
        2'd0:    landed_previous = code_data;
        2'd1:    landed_current  = code_data;
        default: landed_next     = code_data;
      endcase
    end
  end

  assign window_load = advance_window || landing;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_previous <= 16'd0;
      window_current  <= 16'd0;
      window_next     <= 16'd0;
    end else if (advance_window) begin
      window_previous <= landed_current;
      window_current  <= landed_next;
      window_next     <= landed_next;
    end else begin
      window_previous <= landed_previous;
      window_current  <= landed_current;
      window_next     <= landed_next;
    end
  end

  // Return the window to word 0 while stopped, slide it when running
  clock_gate u_window_base_gate (
    .clk       (clk),
    .enable    ((!enabled || advance_window) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_base_clk)
  );

  always_ff @(posedge window_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= 8'd0;
    end else if (!enabled) begin
      window_base <= 8'd0;
    end else begin
      window_base <= window_base + 8'd1;
    end
  end

  // Turn through the slots while stopped, read or not, and fetch the next
  // word when running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_slot  <= 2'd0;
      fetch_pending <= 1'b0;
    end else if (!enabled) begin
      fetch_pending <= 1'b0;
      if (!code_access) begin
        refresh_slot <= (refresh_slot == 2'd2) ? 2'd0 : refresh_slot + 2'd1;
      end
    end else begin
      refresh_slot <= 2'd0;
      if (advance_window) begin
        fetch_pending <= 1'b1;
      end else if (fetch_request) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // Advance the code phase once per beat sample
  clock_gate u_code_phase_gate (
    .clk       (clk),
    .enable    ((!enabled || beat_sample) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (code_phase_clk)
  );

  always_ff @(posedge code_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= 32'd0;
    end else if (!enabled) begin
      code_phase <= 32'd0;
    end else begin
      code_phase <= code_phase + code_frequency;
    end
  end

  // Pick the three chips
  assign window_bits  = {window_next, window_current, window_previous};
  assign chip_offset  = code_phase[23:20];
  assign chip_prompt  = window_bits[6'd16 + {2'd0, chip_offset}];
  assign chip_early   = window_bits[6'd17 + {2'd0, chip_offset}];
  assign chip_late    = window_bits[6'd15 + {2'd0, chip_offset}];
  assign product_wide = {{18{product[29]}}, product};

  assign early_sum  = early_accumulator + (chip_early ? product_wide : -product_wide);
  assign prompt_sum = prompt_accumulator + (chip_prompt ? product_wide : -product_wide);
  assign late_sum   = late_accumulator + (chip_late ? product_wide : -product_wide);

  // Correlate, the snapshot cycle starts the new interval from zero
  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    ((!enabled || snapshot || beat_sample) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_accumulator  <= 48'sd0;
      prompt_accumulator <= 48'sd0;
      late_accumulator   <= 48'sd0;
    end else if (!enabled || snapshot) begin
      early_accumulator  <= 48'sd0;
      prompt_accumulator <= 48'sd0;
      late_accumulator   <= 48'sd0;
    end else begin
      early_accumulator  <= early_sum;
      prompt_accumulator <= prompt_sum;
      late_accumulator   <= late_sum;
    end
  end

  // Hold the scaled correlations for the readout burst
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      early  <= 32'd0;
      prompt <= 32'd0;
      late   <= 32'd0;
    end else begin
      early  <= 32'(early_accumulator >>> ratio);
      prompt <= 32'(prompt_accumulator >>> ratio);
      late   <= 32'(late_accumulator >>> ratio);
    end
  end

endmodule
