// Third-order CIC decimator for both frequency words

module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [53:0] frequency,
  input  logic        integrate,
  input  logic        strobe,
  input  logic [4:0]  ratio_code,
  input  logic [3:0]  step,
  output logic [4:0]  ratio,
  output logic [63:0] beat_readout,
  output logic [63:0] pilot_readout
);

  logic         parity;
  logic [101:0] integrator1_even;
  logic [101:0] integrator1_odd;
  logic [101:0] integrator2_even;
  logic [101:0] integrator2_odd;
  logic [101:0] integrator3_even;
  logic [101:0] integrator3_odd;
  logic [101:0] integrator1_other;
  logic [101:0] integrator2_other;
  logic [101:0] integrator3_other;
  logic [101:0] integrator3;
  logic [101:0] integrator1_next;
  logic [101:0] integrator2_next;
  logic [101:0] integrator3_next;
  logic         comb_clear;
  logic [6:0]   readout_shift;
  logic [101:0] comb_work;
  logic [101:0] beat_integrator_delay;
  logic [101:0] beat_first_delay;
  logic [101:0] beat_second_delay;
  logic [101:0] pilot_integrator_delay;
  logic [101:0] pilot_first_delay;
  logic [101:0] pilot_second_delay;
  logic [101:0] minuend;
  logic [101:0] delayed;
  logic [101:0] subtrahend;
  logic         comb_step;
  logic         even_clk;
  logic         odd_clk;
  logic         ratio_clk;
  logic         work_clk;
  logic         beat_integrator_clk;
  logic         beat_first_clk;
  logic         beat_second_clk;
  logic         pilot_integrator_clk;
  logic         pilot_first_clk;
  logic         pilot_second_clk;
  logic         beat_readout_clk;
  logic         pilot_readout_clk;

  // Toggle the bank select in every cycle, whatever the slot does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Read the banks, the one of this parity was written two cycles ago
  assign integrator1_other = parity ? integrator1_odd : integrator1_even;
  assign integrator2_other = parity ? integrator2_odd : integrator2_even;
  assign integrator3_other = parity ? integrator3_odd : integrator3_even;
  assign integrator3       = parity ? integrator3_even : integrator3_odd;

  // Integrate, a stopped context loads zero
  assign integrator1_next = integrate ? integrator1_other + {48'd0, frequency} : 102'd0;
  assign integrator2_next = integrate ? integrator2_other + integrator1_other : 102'd0;
  assign integrator3_next = integrate ? integrator3_other + integrator2_other : 102'd0;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (!parity || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (parity || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_even <= 102'd0;
      integrator2_even <= 102'd0;
      integrator3_even <= 102'd0;
    end else begin
      integrator1_even <= integrator1_next;
      integrator2_even <= integrator2_next;
      integrator3_even <= integrator3_next;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_odd <= 102'd0;
      integrator2_odd <= 102'd0;
      integrator3_odd <= 102'd0;
    end else begin
      integrator1_odd <= integrator1_next;
      integrator2_odd <= integrator2_next;
      integrator3_odd <= integrator3_next;
    end
  end

  // Take the ratio with the strobe, a changed ratio restarts the combs
  clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    (strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio      <= 5'd0;
      comb_clear <= 1'b0;
    end else begin
      ratio      <= ratio_code;
      comb_clear <= (ratio_code != ratio);
    end
  end

  assign readout_shift = 7'(3 * ratio) - 7'd10;

  // Run the combs through one subtractor, beat on steps 1 to 3, pilot on 4 to 6
  always_comb begin
    case (step)
      4'd1:    delayed = beat_integrator_delay;
      4'd2:    delayed = beat_first_delay;
      4'd3:    delayed = beat_second_delay;
      4'd4:    delayed = pilot_integrator_delay;
      4'd5:    delayed = pilot_first_delay;
      default: delayed = pilot_second_delay;
    endcase
  end

  assign comb_step  = (step >= 4'd1) && (step <= 4'd6);
  assign minuend    = ((step == 4'd1) || (step == 4'd4)) ? integrator3 : comb_work;
  assign subtrahend = comb_clear ? 102'd0 : delayed;

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (comb_step),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_work <= 102'd0;
    end else begin
      comb_work <= minuend - subtrahend;
    end
  end

  // Keep each comb input for the next interval
  clock_gate u_beat_integrator_gate (
    .clk       (clk),
    .enable    (step == 4'd1),
    .scan_en   (scan_en),
    .gated_clk (beat_integrator_clk)
  );

  clock_gate u_beat_first_gate (
    .clk       (clk),
    .enable    (step == 4'd2),
    .scan_en   (scan_en),
    .gated_clk (beat_first_clk)
  );

  clock_gate u_beat_second_gate (
    .clk       (clk),
    .enable    (step == 4'd3),
    .scan_en   (scan_en),
    .gated_clk (beat_second_clk)
  );

  clock_gate u_pilot_integrator_gate (
    .clk       (clk),
    .enable    (step == 4'd4),
    .scan_en   (scan_en),
    .gated_clk (pilot_integrator_clk)
  );

  clock_gate u_pilot_first_gate (
    .clk       (clk),
    .enable    (step == 4'd5),
    .scan_en   (scan_en),
    .gated_clk (pilot_first_clk)
  );

  clock_gate u_pilot_second_gate (
    .clk       (clk),
    .enable    (step == 4'd6),
    .scan_en   (scan_en),
    .gated_clk (pilot_second_clk)
  );

  always_ff @(posedge beat_integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_integrator_delay <= 102'd0;
    end else begin
      beat_integrator_delay <= minuend;
    end
  end

  always_ff @(posedge beat_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first_delay <= 102'd0;
    end else begin
      beat_first_delay <= minuend;
    end
  end

  always_ff @(posedge beat_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_second_delay <= 102'd0;
    end else begin
      beat_second_delay <= minuend;
    end
  end

  always_ff @(posedge pilot_integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_integrator_delay <= 102'd0;
    end else begin
      pilot_integrator_delay <= minuend;
    end
  end

  always_ff @(posedge pilot_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_first_delay <= 102'd0;
    end else begin
      pilot_first_delay <= minuend;
    end
  end

  always_ff @(posedge pilot_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_second_delay <= 102'd0;
    end else begin
      pilot_second_delay <= minuend;
    end
  end

  // Scale the third difference to the 64-bit readout
  clock_gate u_beat_readout_gate (
    .clk       (clk),
    .enable    (step == 4'd4),
    .scan_en   (scan_en),
    .gated_clk (beat_readout_clk)
  );

  clock_gate u_pilot_readout_gate (
    .clk       (clk),
    .enable    (step == 4'd7),
    .scan_en   (scan_en),
    .gated_clk (pilot_readout_clk)
  );

  always_ff @(posedge beat_readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_readout <= 64'd0;
    end else begin
      beat_readout <= 64'(comb_work >> readout_shift);
    end
  end

  always_ff @(posedge pilot_readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_readout <= 64'd0;
    end else begin
      pilot_readout <= 64'(comb_work >> readout_shift);
    end
  end

endmodule
