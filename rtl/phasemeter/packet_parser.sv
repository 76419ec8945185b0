// Command packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        fifo_empty,
  input  logic [7:0]  fifo_data,
  output logic        fifo_read,

  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_wdata,
  input  logic        command_done,

  output logic        rx_error
);

  localparam logic [7:0] START = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;

  typedef enum logic [1:0] {
    HUNT,
    BODY,
    HOLD
  } state_t;

  state_t      state;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        consume;
  logic        escape;
  logic [3:0]  index;
  logic [3:0]  last_index;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  value;
  logic        is_start;
  logic        is_escape;
  logic        pop;
  logic        field_load;
  logic        byte_clk;
  logic        field_clk;

  // Register each byte from the FIFO before decoding it
  assign consume = byte_valid && (state != HOLD);
  assign fifo_read = !byte_valid || consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else if (clear) begin
      byte_valid <= 1'b0;
    end else if (fifo_read) begin
      byte_valid <= !fifo_empty;
    end
  end

  // Take a byte only when the FIFO gives one. The decode reads byte_data
  // only while byte_valid is set, and only a taken byte sets it.
  assign pop = fifo_read && !fifo_empty;

  clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    byte_data <= fifo_data;
  end

  // Decode the byte
  assign is_start = (byte_data == START);
  assign is_escape = (byte_data == ESCAPE);
  assign value = escape ? (byte_data ^ 8'h20) : byte_data;
  assign last_index = command_write ? 4'd8 : 4'd4;

  crc16_update u_crc (
    .crc      (crc),
    .data     (value),
    .crc_next (crc_next)
  );

  // Track the packet. A held command survives a link reset, because the
  // executor may already own it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HUNT;
      escape        <= 1'b0;
      command_valid <= 1'b0;
      rx_error      <= 1'b0;
    end else begin
      rx_error <= 1'b0;

      if (state == HOLD) begin
        if (command_done) begin
          command_valid <= 1'b0;
          state         <= HUNT;
        end
      end else if (clear) begin
        state  <= HUNT;
        escape <= 1'b0;
      end else if (consume) begin
        if (is_start) begin
          rx_error <= (state == BODY) && (index != 4'd0);
          state    <= BODY;
          escape   <= 1'b0;
        end else if (state == BODY) begin
          if (is_escape && !escape) begin
            escape <= 1'b1;
          end else begin
            escape <= 1'b0;

            if (index == 4'd0 && value != TYPE_WRITE && value != TYPE_READ) begin
              rx_error <= 1'b1;
              state    <= HUNT;
            end

            if (index != 4'd0 && index == last_index) begin
              if (crc_next == 16'h0000) begin
                command_valid <= 1'b1;
                state         <= HOLD;
              end else begin
                rx_error <= 1'b1;
                state    <= HUNT;
              end
            end
          end
        end
      end
    end
  end

  // Clock the count, the CRC and the fields only with a start or a data byte
  assign field_load = consume && (is_start || (state == BODY && !(is_escape && !escape)));

  clock_gate u_field_gate (
    .clk       (clk),
    .enable    (field_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 4'd0;
      crc   <= 16'hFFFF;
    end else if (!clear) begin
      if (is_start) begin
        index <= 4'd0;
        crc   <= 16'hFFFF;
      end else begin
        index <= index + 4'd1;
        crc   <= crc_next;
      end
    end
  end

  // Collect the command fields, qualified by command_valid
  always_ff @(posedge field_clk) begin
    if (!is_start) begin
      if (index == 4'd0) begin
        command_write <= (value == TYPE_WRITE);
      end
      if (index == 4'd1 || index == 4'd2) begin
        command_address <= {command_address[7:0], value};
      end
      if (index >= 4'd3 && index <= 4'd6) begin
        command_wdata <= {command_wdata[23:0], value};
      end
    end
  end

endmodule
