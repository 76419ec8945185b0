// Top configuration registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [2:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic [2:0]  write_error,

  output logic [3:0]  sum_mask,
  output logic        telemetry_enable,
  output logic [4:0]  ratio_request,
  output logic [31:0] pilot_scale,
  output logic [63:0] pilot_ref,
  output logic        bank_request,
  input  logic        bank_active,
  input  logic        correction_busy,
  output logic        write_kept,

  input  logic        frame_slip,
  output logic        frame_slip_clear,
  input  logic        aligned,
  input  logic [23:0] q_status,

  input  logic        rx_error,
  input  logic        frame_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_0001;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_CONTROL = 3'd1;
  localparam logic [2:0] ADDRESS_CIC_RATIO = 3'd2;
  localparam logic [2:0] ADDRESS_PILOT_SCALE = 3'd3;
  localparam logic [2:0] ADDRESS_PILOT_REF_LO = 3'd4;
  localparam logic [2:0] ADDRESS_PILOT_REF_HI = 3'd5;
  localparam logic [2:0] ADDRESS_FIR_BANK = 3'd6;
  localparam logic [2:0] ADDRESS_STATUS = 3'd7;

  logic        control_clk;
  logic        count_clk;
  logic        scale_clk;
  logic        ref_low_clk;
  logic        ref_high_clk;
  logic        ref_hold_clk;
  logic [31:0] ref_hold;
  logic        kept_write;
  logic        scale_apply;
  logic        ref_apply;
  logic        status_clear;
  logic [7:0]  rx_errors;
  logic [7:0]  dropped_frames;
  logic [3:0]  saturation;
  logic [31:0] pilot_ref_low;
  logic [31:0] pilot_ref_high;

  // Refuse writes to the ID and ratios outside 7 to 16
  always_comb begin
    write_error = 3'd0;
    if (address == ADDRESS_ID) begin
      write_error = 3'd1;
    end
    if (address == ADDRESS_CIC_RATIO && (wdata < 32'd7 || wdata > 32'd16)) begin
      write_error = 3'd3;
    end
  end

  // Small registers, on one gated clock. The gate also opens in reset, so
  // that a simulator whose reset is low from time 0, and so makes no edge,
  // still loads the reset values of 0xF and 7.
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_mask         <= 4'hF;
      telemetry_enable <= 1'b0;
      ratio_request    <= 5'd7;
      bank_request     <= 1'b0;
    end else if (write) begin
      if (address == ADDRESS_CONTROL) begin
        sum_mask         <= wdata[3:0];
        telemetry_enable <= wdata[8];
      end
      if (address == ADDRESS_CIC_RATIO) begin
        ratio_request <= wdata[4:0];
      end
      if (address == ADDRESS_FIR_BANK) begin
        bank_request <= wdata[0];
      end
    end
  end

  // PILOT_SCALE and PILOT_REF change only between pilot corrections, so
  // that one correction uses one value. A write during a correction is
  // kept, and the command path waits until it is applied, so that wdata and
  // address still hold it then.
  assign kept_write  = (write || write_kept) && (address == ADDRESS_PILOT_SCALE || address == ADDRESS_PILOT_REF_HI);
  assign scale_apply = kept_write && (address == ADDRESS_PILOT_SCALE) && !correction_busy;
  assign ref_apply   = kept_write && (address == ADDRESS_PILOT_REF_HI) && !correction_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_kept <= 1'b0;
    end else begin
      write_kept <= kept_write && correction_busy;
    end
  end

  // Wide registers on gated clocks
  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_apply),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_scale <= '0;
    end else begin
      pilot_scale <= wdata;
    end
  end

  // Hold the low half of PILOT_REF until the high half is written
  clock_gate u_ref_hold_gate (
    .clk       (clk),
    .enable    (write && address == ADDRESS_PILOT_REF_LO),
    .scan_en   (scan_en),
    .gated_clk (ref_hold_clk)
  );

  always_ff @(posedge ref_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_hold <= '0;
    end else begin
      ref_hold <= wdata;
    end
  end

  clock_gate u_ref_low_gate (
    .clk       (clk),
    .enable    (ref_apply),
    .scan_en   (scan_en),
    .gated_clk (ref_low_clk)
  );

  always_ff @(posedge ref_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_ref_low <= '0;
    end else begin
      pilot_ref_low <= ref_hold;
    end
  end

  clock_gate u_ref_high_gate (
    .clk       (clk),
    .enable    (ref_apply),
    .scan_en   (scan_en),
    .gated_clk (ref_high_clk)
  );

  always_ff @(posedge ref_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_ref_high <= '0;
    end else begin
      pilot_ref_high <= wdata;
    end
  end

  assign pilot_ref = {pilot_ref_high, pilot_ref_low};

  // Count link and frame errors. An event in the clearing cycle is kept.
  assign status_clear = write && (address == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_slip_clear <= 1'b0;
    else
      frame_slip_clear <= status_clear;
  end

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((status_clear || rx_error || frame_dropped) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_errors      <= '0;
      dropped_frames <= '0;
    end else begin
      if (status_clear) begin
        rx_errors <= {7'd0, rx_error};
      end else if (rx_error && rx_errors != 8'hFF) begin
        rx_errors <= rx_errors + 8'd1;
      end

      if (status_clear) begin
        dropped_frames <= {7'd0, frame_dropped};
      end else if (frame_dropped && dropped_frames != 8'hFF) begin
        dropped_frames <= dropped_frames + 8'd1;
      end
    end
  end

  // Combine each partition's two saturation flags
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      saturation[q] = q_status[q*6 + 2] || q_status[q*6 + 3];
    end
  end

  // Read back
  always_comb begin
    case (address)
      ADDRESS_ID:           rdata = ID_VALUE;
      ADDRESS_CONTROL:      rdata = {23'd0, telemetry_enable, 4'd0, sum_mask};
      ADDRESS_CIC_RATIO:    rdata = {27'd0, ratio_request};
      ADDRESS_PILOT_SCALE:  rdata = pilot_scale;
      ADDRESS_PILOT_REF_LO: rdata = pilot_ref[31:0];
      ADDRESS_PILOT_REF_HI: rdata = pilot_ref[63:32];
      ADDRESS_FIR_BANK:     rdata = {30'd0, bank_active, bank_request};
      default:              rdata = {4'd0, saturation, dropped_frames, rx_errors, 6'd0, aligned, frame_slip};
    endcase
  end

endmodule
