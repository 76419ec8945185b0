// Command execution and configuration bus

module config_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic         command_write,
  input  logic [15:0]  command_address,
  input  logic [31:0]  command_wdata,
  output logic         command_done,

  output logic [3:0]   q_cfg_write,
  output logic [3:0]   q_cfg_read,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   q_cfg_done,
  input  logic [3:0]   q_cfg_error,
  input  logic [127:0] q_readout_data,

  output logic         coef_write,
  output logic         coef_read,
  input  logic         coef_done,
  input  logic         coef_error,
  input  logic [31:0]  coef_rdata,

  output logic         register_write,
  input  logic [31:0]  register_rdata,
  input  logic [2:0]   register_error,

  output logic         response_load,
  output logic [1:0]   response_kind,
  output logic [31:0]  response_data,
  input  logic         response_pending,
  input  logic         write_kept
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_QUADRANT,
    WAIT_COEFFICIENT,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  target;
  logic        write;
  logic        bus_clk;
  logic        sequence_clk;
  logic        answer_clk;
  logic        start;
  logic        sequencing;
  logic [1:0]  quadrant;
  logic [3:0]  pending;
  logic [3:0]  done_flags;
  logic [3:0]  error_flags;
  logic        quadrant_failed;
  logic [31:0] quadrant_rdata;
  logic [7:0]  quadrant_code;
  logic        reserved_bits;
  logic        top_register;
  logic        top_coefficient;

  // Wait while a register write is kept for the end of a pilot correction
  assign start = (state == IDLE) && command_valid && !command_done && !write_kept;

  // Load the command through a gated clock
  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      target    <= '0;
      write     <= 1'b0;
      quadrant  <= '0;
    end else begin
      cfg_addr  <= command_address[9:0];
      cfg_wdata <= command_wdata;
      target    <= command_address[15:12];
      write     <= command_write;
      quadrant  <= command_address[13:12] - 2'd1;
    end
  end

  // Clock the sequencer from a start to the cycle after its response. In
  // IDLE every request pulse is already 0, and the partition flags are
  // reloaded in DECODE before WAIT_QUADRANT reads them.
  assign sequencing = start || (state != IDLE) || command_done;

  clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequencing || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  // Register partition responses at the boundary
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flags  <= '0;
      error_flags <= '0;
    end else begin
      done_flags  <= q_cfg_done;
      error_flags <= q_cfg_error;
    end
  end

  // A request that a quadrant leaves unanswered for ANSWER_LIMIT cycles ends
  // with error code 5. The wait is counted in bits 6 to 3 of the response
  // word, which is 0 from DECODE until the answer, and which a write
  // response does not send.
  localparam logic [3:0] ANSWER_LIMIT = 4'd15;

  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (q_cfg_done[quadrant]),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    quadrant_rdata <= q_readout_data[quadrant*32 +: 32];
  end

  // Decode the target
  assign reserved_bits = (command_address[11:10] != 2'b00);
  assign top_register = (cfg_addr[9:3] == 7'd0);
  assign top_coefficient = (cfg_addr[9:6] == 4'b0100);
  assign quadrant_code = (cfg_addr[9:8] == 2'b01) ? 8'd2 : 8'd1;

  // Sequence one command at a time
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      pending         <= '0;
      quadrant_failed <= 1'b0;
      q_cfg_write     <= '0;
      q_cfg_read      <= '0;
      coef_write      <= 1'b0;
      coef_read       <= 1'b0;
      register_write  <= 1'b0;
      command_done    <= 1'b0;
      response_load   <= 1'b0;
      response_kind   <= KIND_WRITE;
      response_data   <= '0;
    end else begin
      q_cfg_write    <= '0;
      q_cfg_read     <= '0;
      coef_write     <= 1'b0;
      coef_read      <= 1'b0;
      register_write <= 1'b0;
      command_done   <= 1'b0;
      response_load  <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          response_kind   <= write ? KIND_WRITE : KIND_READ;
          response_data   <= '0;
          quadrant_failed <= 1'b0;
          state           <= RESPOND;

          if (reserved_bits) begin
            response_kind <= KIND_ERROR;
            response_data <= 32'd1;
          end else if (target == 4'h0 && top_register) begin
            if (write && register_error != 3'd0) begin
              response_kind <= KIND_ERROR;
              response_data <= {29'd0, register_error};
            end else begin
              register_write <= write;
              response_data  <= write ? 32'd0 : register_rdata;
            end
          end else if (target == 4'h0 && top_coefficient) begin
            coef_write <= write;
            coef_read  <= !write;
            state      <= WAIT_COEFFICIENT;
          end else if (target >= 4'h1 && target <= 4'h4) begin
            q_cfg_write <= write ? (4'b0001 << quadrant) : 4'b0000;
            q_cfg_read  <= write ? 4'b0000 : (4'b0001 << quadrant);
            pending     <= 4'b0001 << quadrant;
            state       <= WAIT_QUADRANT;
          end else if (target == 4'hF && write) begin
            q_cfg_write <= 4'b1111;
            pending     <= 4'b1111;
            state       <= WAIT_QUADRANT;
          end else begin
            response_kind <= KIND_ERROR;
            response_data <= 32'd1;
          end
        end

        WAIT_QUADRANT: begin
          pending         <= pending & ~done_flags;
          quadrant_failed <= quadrant_failed || |(done_flags & error_flags & pending);
          if ((pending & ~done_flags) == 4'b0000) begin
            state <= RESPOND;
            if (quadrant_failed || |(done_flags & error_flags & pending)) begin
              response_kind <= KIND_ERROR;
              response_data <= {24'd0, quadrant_code};
            end else if (!write) begin
              response_data <= quadrant_rdata;
            end
          end else begin
            response_data[6:3] <= response_data[6:3] + 4'd1;
            if (response_data[6:3] == ANSWER_LIMIT) begin
              state            <= RESPOND;
              response_kind    <= KIND_ERROR;
              response_data[2] <= 1'b1;
              response_data[0] <= 1'b1;
            end
          end
        end

        WAIT_COEFFICIENT: begin
          if (coef_done) begin
            state <= RESPOND;
            if (coef_error) begin
              response_kind <= KIND_ERROR;
              response_data <= 32'd4;
            end else if (!write) begin
              response_data <= coef_rdata;
            end
          end
        end

        RESPOND: begin
          if (!response_pending) begin
            response_load <= 1'b1;
            command_done  <= 1'b1;
            state         <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
