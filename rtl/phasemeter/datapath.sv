// Top-level signal path

module datapath #(
  parameter int FIR_MACS = 4
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [13:0]  adc_ch0,
  input  logic [13:0]  adc_ch1,
  input  logic [13:0]  adc_ch2,
  input  logic [13:0]  adc_ch3,
  input  logic         adc_frame,
  output logic [15:0]  lock_error,
  output logic         lock_valid,
  output logic [55:0]  q_sample,
  output logic [3:0]   q_slot,
  output logic [3:0]   q_sample_valid,
  output logic [3:0]   q_readout_strobe,
  output logic [19:0]  q_ratio_code,
  input  logic [63:0]  q_error,
  input  logic [3:0]   q_beat_valid,
  input  logic [3:0]   q_beat_run,
  input  logic [127:0] q_phase,
  input  logic [127:0] q_readout_data,
  input  logic [3:0]   q_readout_valid,
  input  logic [23:0]  q_status,
  input  logic [3:0]   sum_mask,
  input  logic [4:0]   ratio_request,
  input  logic [31:0]  pilot_scale,
  input  logic [63:0]  pilot_ref,
  input  logic         bank_request,
  output logic         bank_active,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [5:0]   coef_address,
  input  logic [31:0]  coef_wdata,
  output logic         coef_done,
  output logic         coef_error,
  output logic [31:0]  coef_rdata,
  output logic         frame_slip,
  input  logic         frame_slip_clear,
  output logic         aligned,
  output logic         result_start,
  output logic         result_valid,
  output logic [63:0]  result_data,
  output logic [7:0]   result_flags,
  output logic [4:0]   result_ratio,
  output logic         correction_busy
);

  localparam int CHANNELS   = 12;
  localparam int FILTERED   = 2 * FIR_MACS;
  localparam int RAW_WORDS  = CHANNELS - FILTERED;
  localparam int TAIL_WORDS = RAW_WORDS + 4;

  logic         capture_valid;
  logic         strobe;
  logic [4:0]   ratio_code;
  logic         boundary;
  logic         ratio_change;
  logic         interval_end;
  logic         refill;
  logic [4:0]   interval_ratio;
  logic [63:0]  horizontal;
  logic [63:0]  vertical;
  logic         readout_ready;
  logic [255:0] beat;
  logic [255:0] pilot;
  logic [127:0] early;
  logic [127:0] prompt;
  logic [127:0] late;
  logic [255:0] corrected;
  logic [63:0]  corrected_sum;
  logic         correction_done;
  logic         boundary_pending;
  logic         readout_boundary;
  logic [767:0] channel_word;
  logic         fir_start;
  logic         fir_valid;
  logic [63:0]  fir_data;
  logic         fir_done;
  logic         raw_load;
  logic         correlation_load;
  logic         tail_active;
  logic [3:0]   tail_index;
  logic [63:0]  tail [TAIL_WORDS];
  logic         raw_clk;
  logic         correlation_clk;
  logic         flags_clk;
  logic         result_clk;

  // Stages 1 and 2
  sample_input u_sample_input (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .adc_ch0          (adc_ch0),
    .adc_ch1          (adc_ch1),
    .adc_ch2          (adc_ch2),
    .adc_ch3          (adc_ch3),
    .adc_frame        (adc_frame),
    .readout_strobe   (strobe),
    .ratio_code       (ratio_code),
    .frame_slip_clear (frame_slip_clear),
    .capture_valid    (capture_valid),
    .aligned          (aligned),
    .frame_slip       (frame_slip),
    .q_sample         (q_sample),
    .q_slot           (q_slot),
    .q_sample_valid   (q_sample_valid),
    .q_readout_strobe (q_readout_strobe),
    .q_ratio_code     (q_ratio_code)
  );

  readout_timer u_readout_timer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture_valid  (capture_valid),
    .aligned        (aligned),
    .ratio_request  (ratio_request),
    .strobe         (strobe),
    .ratio_code     (ratio_code),
    .boundary       (boundary),
    .ratio_change   (ratio_change),
    .interval_end   (interval_end),
    .refill         (refill),
    .interval_ratio (interval_ratio)
  );

  // Stages 8 to 10
  lock_sum u_lock_sum (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .q_error      (q_error),
    .q_beat_valid (q_beat_valid),
    .q_beat_run   (q_beat_run),
    .sum_mask     (sum_mask),
    .lock_error   (lock_error),
    .lock_valid   (lock_valid)
  );

  wavefront u_wavefront (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .q_phase        (q_phase),
    .q_beat_valid   (q_beat_valid),
    .readout_strobe (q_readout_strobe[0]),
    .horizontal     (horizontal),
    .vertical       (vertical)
  );

  // Readouts and pilot correction
  readout_collect u_readout_collect (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .q_readout_data  (q_readout_data),
    .q_readout_valid (q_readout_valid),
    .ready           (readout_ready),
    .beat            (beat),
    .pilot           (pilot),
    .early           (early),
    .prompt          (prompt),
    .late            (late)
  );

  pilot_correction u_pilot_correction (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (readout_ready),
    .beat          (beat),
    .pilot         (pilot),
    .pilot_ref     (pilot_ref),
    .pilot_scale   (pilot_scale),
    .corrected     (corrected),
    .corrected_sum (corrected_sum),
    .done          (correction_done),
    .busy_out      (correction_busy)
  );

  // Mark the readout of a boundary strobe
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      boundary_pending <= 1'b0;
      readout_boundary <= 1'b0;
    end else begin
      if (boundary)
        boundary_pending <= 1'b1;
      else if (readout_ready)
        boundary_pending <= 1'b0;
      if (readout_ready)
        readout_boundary <= boundary_pending;
    end
  end

  // Channel words, all twelve at every FIR_MACS
  assign channel_word[255:0]   = corrected;
  assign channel_word[319:256] = horizontal;
  assign channel_word[383:320] = vertical;
  assign channel_word[639:384] = pilot;
  assign channel_word[703:640] = corrected_sum;
  assign channel_word[767:704] = beat[63:0];

  fir #(
    .FIR_MACS (FIR_MACS)
  ) u_fir (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .channel_data     (channel_word[FILTERED*64-1:0]),
    .channel_load     (correction_done),
    .channel_boundary (readout_boundary),
    .fill_restart     (ratio_change),
    .bank_switch      (boundary),
    .bank_request     (bank_request),
    .bank_active      (bank_active),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .result_start     (fir_start),
    .result_valid     (fir_valid),
    .result_data      (fir_data),
    .pass_done        (fir_done)
  );

  // Interval flags, held until the next boundary. The gate also opens in
  // reset, for the ratio's reset value of 7.
  clock_gate u_flags_gate (
    .clk       (clk_core),
    .enable    (interval_end || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_flags <= '0;
      result_ratio <= 5'd7;
    end else if (interval_end) begin
      result_flags <= {q_status[18], q_status[12], q_status[6], q_status[0], 1'b0,
                       |{q_status[21:20], q_status[15:14], q_status[9:8], q_status[3:2]},
                       frame_slip, refill};
      result_ratio <= interval_ratio;
    end
  end

  // Unfiltered words and correlations of the boundary readout
  assign raw_load         = correction_done & readout_boundary;
  assign correlation_load = readout_ready & boundary_pending;

  // The tail is a shift register, so the result mux stays one word wide.
  // Raw words are taken with the FIR history write of the same readout.
  clock_gate u_correlation_gate (
    .clk       (clk_core),
    .enable    (correlation_load | tail_active),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  if (RAW_WORDS > 0) begin : g_raw_gate
    clock_gate u_raw_gate (
      .clk       (clk_core),
      .enable    (raw_load | tail_active),
      .scan_en   (scan_en),
      .gated_clk (raw_clk)
    );
  end else begin : g_no_raw
    assign raw_clk = 1'b0;
  end

  for (genvar word = 0; word < TAIL_WORDS; word++) begin : g_tail
    logic        word_clk;
    logic [63:0] load_data;
    logic [63:0] next_word;
    logic [63:0] value;

    if (word < RAW_WORDS) begin : g_raw
      assign word_clk  = raw_clk;
      assign load_data = channel_word[(FILTERED + word)*64 +: 64];
    end else begin : g_correlation
      localparam int Q = word - RAW_WORDS;
      assign word_clk  = correlation_clk;
      assign load_data = {prompt[Q*32 +: 32], early[Q*32 +: 32] - late[Q*32 +: 32]};
    end

    if (word < TAIL_WORDS - 1) begin : g_next
      assign next_word = tail[word + 1];
    end else begin : g_last
      assign next_word = '0;
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= tail_active ? next_word : load_data;
    end

    assign tail[word] = value;
  end

  // Result words: FIR outputs, then the tail
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_start <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_start <= fir_start;
      result_valid <= fir_valid || tail_active;
    end
  end

  // Hold the word and the tail count between results
  clock_gate u_result_gate (
    .clk       (clk_core),
    .enable    ((fir_valid || fir_done || tail_active) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
      tail_active <= 1'b0;
      tail_index  <= '0;
    end else begin
      if (fir_valid)
        result_data <= fir_data;
      else if (tail_active)
        result_data <= tail[0];

      if (fir_done) begin
        tail_active <= 1'b1;
        tail_index  <= '0;
      end else if (tail_active) begin
        tail_index <= tail_index + 4'd1;
        if (tail_index == 4'(TAIL_WORDS - 1))
          tail_active <= 1'b0;
      end
    end
  end

endmodule
