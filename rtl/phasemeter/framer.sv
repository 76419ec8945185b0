// Telemetry framer

module framer #(
  parameter int FIR_MACS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        telemetry_enable,
  input  logic        result_start,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic [7:0]  result_flags,
  input  logic [4:0]  result_ratio,

  input  logic [8:0]  read_head,
  output logic [8:0]  write_commit,
  output logic        frame_dropped,

  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_wdata
);

  localparam int FRAME_WORDS = 17;
  localparam logic [8:0] FIT_LIMIT = 9'(256 - FRAME_WORDS);
  localparam logic [7:0] CHANNELS = 8'(2 * FIR_MACS);

  logic        header_clk;
  logic        word_clk;
  logic        count_clk;
  logic        frame_start;
  logic        word_write;
  logic        frame_end;
  logic [63:0] header;
  logic [63:0] word;
  logic        word_valid;
  logic [15:0] frame_counter;
  logic [7:0]  dropped;
  logic        active;
  logic        header_pending;
  logic [4:0]  words_left;
  logic [8:0]  write_pointer;
  logic [8:0]  used;
  logic        fits;

  // Reserve room for the whole frame when its interval starts
  assign used = write_commit - read_head;
  assign fits = (used <= FIT_LIMIT);

  // Capture the header on a gated clock
  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (result_start),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= {frame_counter, result_flags, dropped, CHANNELS, 3'd0, result_ratio, 16'h0000};
    end
  end

  // Register each result word on a gated clock
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= result_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= result_valid;
    end
  end

  // Accept or drop, then write words as they come and the header in a free cycle
  assign frame_start = result_start && telemetry_enable && !active;
  assign word_write  = active && word_valid && words_left != 5'd0;
  assign frame_end   = active && words_left == 5'd0 && !header_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      header_pending <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      frame_dropped <= 1'b0;

      if (frame_start) begin
        if (fits) begin
          active         <= 1'b1;
          header_pending <= 1'b1;
        end else begin
          frame_dropped <= 1'b1;
        end
      end

      if (header_pending && !word_write) begin
        header_pending <= 1'b0;
      end

      if (frame_end) begin
        active <= 1'b0;
      end
    end
  end

  // Clock the counts and pointers only when a frame starts, a word is written
  // or a frame ends
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((frame_start || word_write || frame_end) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter <= '0;
      dropped       <= '0;
      words_left    <= '0;
      write_pointer <= '0;
      write_commit  <= '0;
    end else begin
      if (frame_start) begin
        frame_counter <= frame_counter + 16'd1;
        if (fits) begin
          words_left    <= 5'(FRAME_WORDS - 1);
          write_pointer <= write_commit + 9'd1;
          dropped       <= '0;
        end else if (dropped != 8'hFF) begin
          dropped <= dropped + 8'd1;
        end
      end

      if (word_write) begin
        write_pointer <= write_pointer + 9'd1;
        words_left    <= words_left - 5'd1;
      end

      if (frame_end) begin
        write_commit <= write_commit + 9'(FRAME_WORDS);
      end
    end
  end

  // Drive the write port
  always_comb begin
    buffer_write   = 1'b0;
    buffer_address = write_commit[7:0];
    buffer_wdata   = header;
    if (word_write) begin
      buffer_write   = 1'b1;
      buffer_address = write_pointer[7:0];
      buffer_wdata   = word;
    end else if (header_pending) begin
      buffer_write = 1'b1;
    end
  end

endmodule
