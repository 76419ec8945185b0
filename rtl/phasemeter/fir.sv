// Decimating FIR filter

module fir #(
  parameter int FIR_MACS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [FIR_MACS*128-1:0]  channel_data,
  input  logic                     channel_load,
  input  logic                     channel_boundary,
  input  logic                     fill_restart,
  input  logic                     bank_switch,
  input  logic                     bank_request,
  output logic                     bank_active,
  input  logic                     coef_write,
  input  logic                     coef_read,
  input  logic [5:0]               coef_address,
  input  logic [31:0]              coef_wdata,
  output logic                     coef_done,
  output logic                     coef_error,
  output logic [31:0]              coef_rdata,
  output logic                     result_start,
  output logic                     result_valid,
  output logic [63:0]              result_data,
  output logic                     pass_done
);

  localparam int CHANNELS  = 2 * FIR_MACS;
  localparam int RING      = 40;
  localparam int DRAIN     = 136;
  localparam int HALF_LAST = DRAIN + FIR_MACS - 1;

  // History ring state
  logic [5:0]  write_position;
  logic [5:0]  fill;
  logic [5:0]  fill_next;
  logic        write_busy;
  logic [3:0]  write_channel;
  logic        write_boundary;
  logic        write_side;
  logic [7:0]  write_base;
  logic [63:0] write_word;
  logic        write_issue;
  logic        write_last;

  // Pass state
  logic        pass_pending;
  logic [5:0]  pass_newest;
  logic [5:0]  pass_fill;
  logic        pass_bank;
  logic        running;
  logic        half;
  logic [7:0]  pass_cycle;
  logic [5:0]  tap_position;
  logic [5:0]  tap_first_position;
  logic        issue_window;
  logic [1:0]  issue_group;
  logic [4:0]  issue_tap;
  logic [4:0]  issue_k;
  logic [1:0]  read_issue;
  logic        coef_issue;
  logic [7:0]  read_address;

  // Memory request registers and read captures
  logic        history_enable [2];
  logic        history_write [2];
  logic [7:0]  history_address [2];
  logic [63:0] history_wdata;
  logic [63:0] history_rdata [2];
  logic [63:0] history_capture [2];
  logic [1:0]  history_read;
  logic        coef_enable;
  logic        coef_write_enable;
  logic [7:0]  coef_sram_address;
  logic [31:0] coef_sram_wdata;
  logic [31:0] coef_sram_rdata;
  logic [31:0] coef_capture;

  // Coefficient request buffer
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        request_issue;
  logic        switch_pending;
  logic [2:0]  read_token;

  // MAC control, group 0, later groups delayed by one cycle each
  logic [2:0]  issue_token;
  logic [2:0]  issue_first;
  logic [2:0]  issue_masked;
  logic        multiply;
  logic [1:0]  multiply_step;
  logic        multiply_first;
  logic        multiply_masked;
  logic        accumulate;
  logic [1:0]  accumulate_step;
  logic        accumulate_first;
  logic        accumulate_masked;
  logic [8:0]  control [3];
  logic [31:0] coefficient [3];
  logic [63:0] unit_result [FIR_MACS];
  logic        result_clk;

  logic        request_load;
  logic        coefficient_load;

  // Gated clocks of the register groups
  logic        ring_clk;
  logic        pass_clk;
  logic        address_clk;
  logic        wdata_clk;
  logic        capture_clk;
  logic        coef_capture_clk;
  logic        request_clk;
  logic        coef_request_clk;
  logic        coefficient_clk;

  // Channel to memory side and ring base: unit u = ch mod FIR_MACS
  // filters channels u and u + FIR_MACS, and its rings sit in SRAM u mod 2.
  always_comb begin
    write_side = 1'b0;
    write_base = '0;
    write_word = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (write_channel == 4'(ch)) begin
        write_side = 1'((ch % FIR_MACS) % 2);
        write_base = 8'((((ch % FIR_MACS) / 2) * 2 + ch / FIR_MACS) * RING);
        write_word = channel_data[ch*64 +: 64];
      end
    end
  end

  // Pass schedule: slot of 4 cycles per tap, group g reads in cycle g
  assign issue_window = running && pass_cycle < 8'd128;
  assign issue_group  = pass_cycle[1:0];
  assign issue_tap    = pass_cycle[6:2];
  assign issue_k      = ~issue_tap;
  assign coef_issue   = issue_window && issue_group == 2'd0;

  always_comb begin
    for (int side = 0; side < 2; side++)
      read_issue[side] = issue_window && (32'(issue_group) * 2 + side < FIR_MACS);
  end

  assign read_address = 8'((32'(issue_group) * 2 + 32'(half)) * RING) + 8'(tap_position);

  // Oldest tap first: position newest - 31 modulo the ring
  assign tap_first_position = (pass_newest >= 6'd31) ? pass_newest - 6'd31 : pass_newest + 6'd9;

  assign write_issue = write_busy && !read_issue[write_side];
  assign write_last  = write_channel == 4'(CHANNELS - 1);
  assign fill_next   = (fill == 6'd32) ? fill : fill + 6'd1;

  // History writes, one channel per free cycle of its memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy   <= 1'b0;
      pass_pending <= 1'b0;
    end else begin
      if (channel_load) begin
        write_busy <= 1'b1;
      end else if (write_issue && write_last) begin
        write_busy <= 1'b0;
        if (write_boundary)
          pass_pending <= 1'b1;
      end

      if (running)
        pass_pending <= 1'b0;
    end
  end

  // Ring state changes only with a readout, a history write or a restart
  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    ((channel_load || write_issue || fill_restart) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_channel  <= '0;
      write_boundary <= 1'b0;
      write_position <= '0;
      fill           <= '0;
      pass_newest    <= '0;
      pass_fill      <= '0;
    end else begin
      if (channel_load) begin
        write_channel  <= '0;
        write_boundary <= channel_boundary;
      end else if (write_issue) begin
        write_channel <= write_channel + 4'd1;
        if (write_last) begin
          write_position <= (write_position == 6'(RING - 1)) ? 6'd0 : write_position + 6'd1;
          if (write_boundary) begin
            pass_newest <= write_position;
            pass_fill   <= fill_restart ? 6'd0 : fill_next;
          end
        end
      end

      if (fill_restart)
        fill <= '0;
      else if (write_issue && write_last)
        fill <= fill_next;
    end
  end

  // Pass sequencing: two halves, then the drain of each half
  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    ((running || (pass_pending && !switch_pending)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      half         <= 1'b0;
      pass_cycle   <= '0;
      pass_bank    <= 1'b0;
      tap_position <= '0;
    end else if (!running) begin
      if (pass_pending && !switch_pending) begin
        running      <= 1'b1;
        half         <= 1'b0;
        pass_cycle   <= '0;
        pass_bank    <= bank_active;
        tap_position <= tap_first_position;
      end
    end else begin
      if (pass_cycle == 8'(HALF_LAST)) begin
        pass_cycle   <= '0;
        half         <= 1'b1;
        tap_position <= tap_first_position;
        if (half)
          running <= 1'b0;
      end else begin
        pass_cycle <= pass_cycle + 8'd1;
      end
      if (issue_window && issue_group == 2'd3)
        tap_position <= (tap_position == 6'(RING - 1)) ? 6'd0 : tap_position + 6'd1;
    end
  end

  // History memory requests, reads of the pass have priority
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++) begin
        history_enable[side] <= 1'b0;
        history_write[side]  <= 1'b0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (read_issue[side]) begin
          history_enable[side] <= 1'b1;
          history_write[side]  <= 1'b0;
        end else if (write_issue && write_side == 1'(side)) begin
          history_enable[side] <= 1'b1;
          history_write[side]  <= 1'b1;
        end else begin
          history_enable[side] <= 1'b0;
          history_write[side]  <= 1'b0;
        end
      end
    end
  end

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((|read_issue || write_issue) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++)
        history_address[side] <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (read_issue[side])
          history_address[side] <= read_address;
        else if (write_issue && write_side == 1'(side))
          history_address[side] <= write_base + 8'(write_position);
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n)
      history_wdata <= '0;
    else
      history_wdata <= write_word;
  end

  sram_256x64 u_history0 (
    .clk        (clk),
    .enable     (history_enable[0]),
    .write      (history_write[0]),
    .address    (history_address[0]),
    .write_data (history_wdata),
    .read_data  (history_rdata[0])
  );

  sram_256x64 u_history1 (
    .clk        (clk),
    .enable     (history_enable[1]),
    .write      (history_write[1]),
    .address    (history_address[1]),
    .write_data (history_wdata),
    .read_data  (history_rdata[1])
  );

  // Capture read data with no logic in front, in the cycle after each read.
  // Between reads the macros hold their data, and the captures hold too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read <= '0;
    end else begin
      for (int side = 0; side < 2; side++)
        history_read[side] <= history_enable[side] && !history_write[side];
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    ((|history_read) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_capture[0] <= '0;
      history_capture[1] <= '0;
    end else begin
      for (int side = 0; side < 2; side++)
        if (history_read[side])
          history_capture[side] <= history_rdata[side];
    end
  end

  // Capture a coefficient after each read, for the pass or a command
  clock_gate u_coef_capture_gate (
    .clk       (clk),
    .enable    ((issue_token[1] || read_token[1]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coef_capture_clk)
  );

  always_ff @(posedge coef_capture_clk or negedge rst_n) begin
    if (!rst_n)
      coef_capture <= '0;
    else
      coef_capture <= coef_sram_rdata;
  end

  // Coefficient requests: refuse the bank in use, hold the rest for a free cycle
  assign request_issue = request_valid && !coef_issue;
  assign request_load  = (coef_write && coef_address[5] != bank_active) || coef_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      coef_done     <= 1'b0;
      coef_error    <= 1'b0;
      read_token    <= '0;
    end else begin
      coef_done  <= (coef_write && coef_address[5] == bank_active)
                  || (request_issue && request_write)
                  || read_token[1];
      coef_error <= coef_write && coef_address[5] == bank_active;
      read_token <= {read_token[1:0], request_issue && !request_write};

      if (request_load)
        request_valid <= 1'b1;
      else if (request_issue)
        request_valid <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_write   <= coef_write;
      request_address <= coef_address;
      request_data    <= coef_wdata;
    end
  end

  assign coef_rdata = coef_capture;

  // Bank switch at the boundary, after any held request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active    <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      if (bank_switch)
        switch_pending <= 1'b1;
      else if (switch_pending && !request_valid && !coef_write && !coef_read) begin
        bank_active    <= bank_request;
        switch_pending <= 1'b0;
      end
    end
  end

  // Coefficient memory requests, the pass first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable       <= 1'b0;
      coef_write_enable <= 1'b0;
    end else if (coef_issue) begin
      coef_enable       <= 1'b1;
      coef_write_enable <= 1'b0;
    end else if (request_issue) begin
      coef_enable       <= 1'b1;
      coef_write_enable <= request_write;
    end else begin
      coef_enable       <= 1'b0;
      coef_write_enable <= 1'b0;
    end
  end

  clock_gate u_coef_request_gate (
    .clk       (clk),
    .enable    ((coef_issue || request_issue) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coef_request_clk)
  );

  // Keep the macro's address and write data free of the reset, so that a
  // reset asserted between clock edges can only drop the enables. The
  // gate opens in reset, so they hold known values after its first edge.
  always_ff @(posedge coef_request_clk) begin
    if (coef_issue) begin
      coef_sram_address <= {2'b00, pass_bank, issue_k};
    end else begin
      coef_sram_address <= {2'b00, request_address};
      coef_sram_wdata   <= request_data;
    end
  end

  sram_256x32 u_coefficients (
    .clk        (clk),
    .enable     (coef_enable),
    .write      (coef_write_enable),
    .address    (coef_sram_address),
    .write_data (coef_sram_wdata),
    .read_data  (coef_sram_rdata)
  );

  // Group 0 control: operand load 3 cycles after issue, then 4 steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_token       <= '0;
      issue_first       <= '0;
      issue_masked      <= '0;
      multiply          <= 1'b0;
      multiply_step     <= '0;
      multiply_first    <= 1'b0;
      multiply_masked   <= 1'b0;
      accumulate        <= 1'b0;
      accumulate_step   <= '0;
      accumulate_first  <= 1'b0;
      accumulate_masked <= 1'b0;
    end else begin
      issue_token  <= {issue_token[1:0], coef_issue};
      issue_first  <= {issue_first[1:0], issue_tap == 5'd0};
      issue_masked <= {issue_masked[1:0], {1'b0, issue_k} >= pass_fill};

      if (issue_token[2]) begin
        multiply        <= 1'b1;
        multiply_step   <= '0;
        multiply_first  <= issue_first[2];
        multiply_masked <= issue_masked[2];
      end else if (multiply) begin
        multiply_step <= multiply_step + 2'd1;
        if (multiply_step == 2'd3)
          multiply <= 1'b0;
      end

      accumulate        <= multiply;
      accumulate_step   <= multiply_step;
      accumulate_first  <= multiply_first && multiply_step == 2'd0;
      accumulate_masked <= multiply_masked;
    end
  end

  assign control[0] = {issue_token[2], multiply, multiply_step,
                       accumulate, accumulate_step, accumulate_first, accumulate_masked};

  // Shared coefficient, delayed with the control of each group. A later
  // group's copy changes only one cycle after the copy ahead of it, in the
  // cycle that the group's operand load bit marks.
  assign coefficient_load = issue_token[2]
                          || (FIR_MACS > 2 && control[1][8])
                          || (FIR_MACS > 4 && control[2][8]);

  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (coefficient_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient[0] <= '0;
      coefficient[1] <= '0;
      coefficient[2] <= '0;
    end else begin
      if (issue_token[2])
        coefficient[0] <= coef_capture;
      coefficient[1] <= coefficient[0];
      coefficient[2] <= coefficient[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control[1] <= '0;
      control[2] <= '0;
    end else begin
      control[1] <= control[0];
      control[2] <= control[1];
    end
  end

  for (genvar unit = 0; unit < FIR_MACS; unit++) begin : g_unit
    fir_mac u_mac (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .history_word      (history_capture[unit % 2]),
      .coefficient       (coefficient[unit / 2]),
      .load              (control[unit / 2][8]),
      .multiply          (control[unit / 2][7]),
      .multiply_step     (control[unit / 2][6:5]),
      .accumulate        (control[unit / 2][4]),
      .accumulate_step   (control[unit / 2][3:2]),
      .accumulate_first  (control[unit / 2][1]),
      .accumulate_masked (control[unit / 2][0]),
      .result            (unit_result[unit])
    );
  end

  // Drain one unit a cycle after each half
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (running | result_valid | pass_done),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_start <= 1'b0;
      result_valid <= 1'b0;
      result_data  <= '0;
      pass_done    <= 1'b0;
    end else begin
      result_start <= !half && pass_cycle == 8'(DRAIN - 1);
      result_valid <= 1'b0;
      for (int unit = 0; unit < FIR_MACS; unit++) begin
        if (pass_cycle == 8'(DRAIN + unit)) begin
          result_valid <= 1'b1;
          result_data  <= unit_result[unit];
        end
      end
      pass_done <= half && pass_cycle == 8'(HALF_LAST);
    end
  end

endmodule
