// Readout burst and response port

module readout_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic [63:0] beat_readout,
  input  logic [63:0] pilot_readout,
  input  logic [31:0] early,
  input  logic [31:0] prompt,
  input  logic [31:0] late,
  input  logic        response_ready,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic [3:0]  step,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        cfg_done,
  output logic        cfg_error
);

  logic        burst_word;
  logic [31:0] word;
  logic        response_waiting;
  logic        response_due;
  logic        data_load;
  logic        data_clk;

  // Count the steps after a strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (strobe) begin
      step <= 4'd1;
    end else if ((step == 4'd0) || (step == 4'd12)) begin
      step <= 4'd0;
    end else begin
      step <= step + 4'd1;
    end
  end

  // Select the burst word, steps 6 to 12 load words 0 to 6
  assign burst_word = (step >= 4'd6) && (step <= 4'd12);

  always_comb begin
    case (step)
      4'd6:    word = beat_readout[31:0];
      4'd7:    word = beat_readout[63:32];
      4'd8:    word = pilot_readout[31:0];
      4'd9:    word = pilot_readout[63:32];
      4'd10:   word = early;
      4'd11:   word = prompt;
      default: word = late;
    endcase
  end

  // Hold a response back while a burst runs
  assign response_due = response_waiting || response_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_waiting <= 1'b0;
    end else begin
      response_waiting <= response_due && burst_word;
    end
  end

  // Drive the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      cfg_done      <= 1'b0;
      cfg_error     <= 1'b0;
    end else if (burst_word) begin
      readout_valid <= 1'b1;
      cfg_done      <= 1'b0;
      cfg_error     <= 1'b0;
    end else if (response_due) begin
      readout_valid <= 1'b0;
      cfg_done      <= 1'b1;
      cfg_error     <= response_error;
    end else begin
      readout_valid <= 1'b0;
      cfg_done      <= 1'b0;
      cfg_error     <= 1'b0;
    end
  end

  // Clock the data only for a word or to return it to zero
  assign data_load = burst_word || response_due || (readout_data != 32'd0);

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_data <= 32'd0;
    end else if (burst_word) begin
      readout_data <= word;
    end else if (response_due) begin
      readout_data <= response_data;
    end else begin
      readout_data <= 32'd0;
    end
  end

endmodule
