// ADC capture and slot alignment

module sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_ch0,
  input  logic [13:0] adc_ch1,
  input  logic [13:0] adc_ch2,
  input  logic [13:0] adc_ch3,
  input  logic        adc_frame,
  input  logic        readout_strobe,
  input  logic [4:0]  ratio_code,
  input  logic        frame_slip_clear,
  output logic        capture_valid,
  output logic        aligned,
  output logic        frame_slip,
  output logic [55:0] q_sample,
  output logic [3:0]  q_slot,
  output logic [3:0]  q_sample_valid,
  output logic [3:0]  q_readout_strobe,
  output logic [19:0] q_ratio_code
);

  logic [13:0] capture_sample [4];
  logic        capture_frame;
  logic        slot_toggle;
  logic        capture_slot;

  // Capture at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_sample[0] <= '0;
      capture_sample[1] <= '0;
      capture_sample[2] <= '0;
      capture_sample[3] <= '0;
      capture_frame     <= 1'b0;
    end else begin
      capture_sample[0] <= adc_ch0;
      capture_sample[1] <= adc_ch1;
      capture_sample[2] <= adc_ch2;
      capture_sample[3] <= adc_ch3;
      capture_frame     <= adc_frame;
    end
  end

  // Slot of the captured sample
  assign capture_valid = aligned | capture_frame;
  assign capture_slot  = aligned & slot_toggle;

  // Align on the first frame, then run free and check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      slot_toggle <= 1'b0;
      frame_slip  <= 1'b0;
    end else begin
      if (!aligned) begin
        if (capture_frame) begin
          aligned     <= 1'b1;
          slot_toggle <= 1'b1;
        end
      end else begin
        slot_toggle <= ~slot_toggle;
      end

      // A slip found in the cycle of a clear is kept.
      if (aligned && (capture_frame == slot_toggle))
        frame_slip <= 1'b1;
      else if (frame_slip_clear)
        frame_slip <= 1'b0;
    end
  end

  // Distribution, one register set under each partition
  sample_distribution u_distribution0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_sample (capture_sample[0]),
    .capture_slot   (capture_slot),
    .capture_valid  (capture_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .sample         (q_sample[13:0]),
    .slot           (q_slot[0]),
    .sample_valid   (q_sample_valid[0]),
    .strobe         (q_readout_strobe[0]),
    .ratio          (q_ratio_code[4:0])
  );

  sample_distribution u_distribution1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_sample (capture_sample[1]),
    .capture_slot   (capture_slot),
    .capture_valid  (capture_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .sample         (q_sample[27:14]),
    .slot           (q_slot[1]),
    .sample_valid   (q_sample_valid[1]),
    .strobe         (q_readout_strobe[1]),
    .ratio          (q_ratio_code[9:5])
  );

  sample_distribution u_distribution2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_sample (capture_sample[2]),
    .capture_slot   (capture_slot),
    .capture_valid  (capture_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .sample         (q_sample[41:28]),
    .slot           (q_slot[2]),
    .sample_valid   (q_sample_valid[2]),
    .strobe         (q_readout_strobe[2]),
    .ratio          (q_ratio_code[14:10])
  );

  sample_distribution u_distribution3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_sample (capture_sample[3]),
    .capture_slot   (capture_slot),
    .capture_valid  (capture_valid),
    .readout_strobe (readout_strobe),
    .ratio_code     (ratio_code),
    .sample         (q_sample[55:42]),
    .slot           (q_slot[3]),
    .sample_valid   (q_sample_valid[3]),
    .strobe         (q_readout_strobe[3]),
    .ratio          (q_ratio_code[19:15])
  );

endmodule
