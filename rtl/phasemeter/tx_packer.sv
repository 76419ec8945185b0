// Transmit packer

module tx_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [7:0]  fifo_data,

  input  logic        frame_available,
  output logic        begin_frame,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_take,

  input  logic        response_pending,
  input  logic [55:0] response_body,
  input  logic [2:0]  response_length,
  output logic        response_done
);

  localparam int FRAME_WORDS = 17;
  localparam logic [7:0] START = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;
  localparam logic [7:0] TYPE_FRAME = 8'hA0;

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    BODY,
    CRC_HIGH,
    CRC_LOW
  } state_t;

  state_t      state;
  logic        sending_frame;
  logic        response_waited;
  logic        take_frame;
  logic [63:0] shift;
  logic [3:0]  byte_count;
  logic [4:0]  words_left;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        escape_pending;
  logic [7:0]  current;
  logic        needs_escape;
  logic        have_byte;
  logic        push;
  logic        advance;
  logic        packet_load;
  logic        packet_clk;

  // Select the byte to send
  always_comb begin
    case (state)
      CRC_HIGH: current = crc[15:8];
      CRC_LOW:  current = crc[7:0];
      default:  current = shift[63:56];
    endcase
  end

  assign needs_escape = (current == START) || (current == ESCAPE);
  assign have_byte = (state == HEAD) || (state == CRC_HIGH) || (state == CRC_LOW)
                     || (state == BODY && byte_count != 4'd0);
  assign push = have_byte && !fifo_full && !restart;
  assign advance = push && (state != HEAD) && (escape_pending || !needs_escape);

  assign fifo_write = push;

  always_comb begin
    if (state == HEAD) begin
      fifo_data = START;
    end else if (escape_pending) begin
      fifo_data = current ^ 8'h20;
    end else if (needs_escape) begin
      fifo_data = ESCAPE;
    end else begin
      fifo_data = current;
    end
  end

  crc16_update u_crc (
    .crc      (crc),
    .data     (current),
    .crc_next (crc_next)
  );

  // Take a complete frame before a response, unless the response has
  // already waited through a frame. A response then waits for one frame
  // at most, however slowly the processor takes bytes.
  assign take_frame = frame_available && !(response_pending && response_waited);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_waited <= 1'b0;
    end else if (restart || state == IDLE) begin
      response_waited <= 1'b0;
    end else if (sending_frame && response_pending) begin
      response_waited <= 1'b1;
    end
  end

  // Hand-shakes with the frame reader and the response register
  assign begin_frame = (state == IDLE) && !restart && take_frame;
  assign word_take = (state == BODY) && !restart && (byte_count == 4'd0)
                     && (words_left != 5'd0) && word_valid;
  assign response_done = (state == CRC_LOW) && !restart && advance && !sending_frame;

  // Send start byte, body and CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      escape_pending <= 1'b0;
    end else if (restart) begin
      state          <= IDLE;
      escape_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          escape_pending <= 1'b0;
          if (frame_available || response_pending) begin
            state <= HEAD;
          end
        end

        HEAD: begin
          if (push) begin
            state <= BODY;
          end
        end

        BODY: begin
          if (byte_count == 4'd0) begin
            if (words_left == 5'd0) begin
              state <= CRC_HIGH;
            end
          end else if (push) begin
            escape_pending <= !advance;
          end
        end

        CRC_HIGH: begin
          if (push) begin
            escape_pending <= !advance;
            if (advance) begin
              state <= CRC_LOW;
            end
          end
        end

        CRC_LOW: begin
          if (push) begin
            escape_pending <= !advance;
            if (advance) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the packet registers when a packet starts, a word is taken or a
  // byte is sent. The CRC is used only after the start byte, and it is
  // preset as a packet starts rather than in every idle cycle.
  assign packet_load = !restart
                       && ((state == IDLE && (frame_available || response_pending))
                           || (state == BODY && byte_count == 4'd0 && words_left != 5'd0 && word_valid)
                           || (state == BODY && advance));

  clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (packet_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_frame <= 1'b0;
      shift         <= '0;
      byte_count    <= '0;
      words_left    <= '0;
      crc           <= 16'hFFFF;
    end else if (state == IDLE) begin
      crc           <= 16'hFFFF;
      sending_frame <= take_frame;
      if (take_frame) begin
        shift      <= {TYPE_FRAME, 56'd0};
        byte_count <= 4'd1;
        words_left <= 5'(FRAME_WORDS);
      end else begin
        shift      <= {response_body, 8'd0};
        byte_count <= {1'b0, response_length};
        words_left <= '0;
      end
    end else if (byte_count == 4'd0) begin
      shift      <= word_data;
      byte_count <= 4'd8;
      words_left <= words_left - 5'd1;
    end else begin
      crc        <= crc_next;
      shift      <= {shift[55:0], 8'd0};
      byte_count <= byte_count - 4'd1;
    end
  end

endmodule
