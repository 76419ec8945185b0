// Frame buffer reader

module frame_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic [8:0]  write_commit,
  output logic [8:0]  read_head,
  output logic        frame_available,

  input  logic        begin_frame,
  input  logic        word_take,
  output logic        word_valid,
  output logic [63:0] word_data,

  output logic        buffer_read,
  output logic [7:0]  buffer_address,
  input  logic        buffer_grant,
  input  logic [63:0] buffer_rdata
);

  localparam int FRAME_WORDS = 17;

  logic [4:0] fetch_left;
  logic       read_issued;
  logic       fetch_clk;
  logic       data_clk;

  assign frame_available = (read_head != write_commit);

  // Prefetch one word while the packer sends the previous one
  assign buffer_read = (fetch_left != 5'd0) && !word_valid && !read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      read_issued <= buffer_read && buffer_grant;

      if (read_issued) begin
        word_valid <= 1'b1;
      end

      if (word_take) begin
        word_valid <= 1'b0;
      end

      if (begin_frame) begin
        word_valid <= 1'b0;
      end

      if (restart) begin
        word_valid  <= 1'b0;
        read_issued <= 1'b0;
      end
    end
  end

  // Advance the pointers only on a read, a new frame or a restart
  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (((buffer_read && buffer_grant) || begin_frame || restart) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head      <= '0;
      buffer_address <= '0;
      fetch_left     <= '0;
    end else begin
      if (buffer_read && buffer_grant) begin
        buffer_address <= buffer_address + 8'd1;
        fetch_left     <= fetch_left - 5'd1;
        read_head      <= read_head + 9'd1;
      end

      if (begin_frame) begin
        buffer_address <= read_head[7:0];
        fetch_left     <= 5'(FRAME_WORDS);
      end

      // Free the unread rest of a frame that a link reset cut short
      if (restart) begin
        read_head  <= read_head + {4'd0, fetch_left};
        fetch_left <= '0;
      end
    end
  end

  // Capture read data in the cycle after each read. The macro holds it
  // between reads, and word_valid is set only by such a cycle.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= buffer_rdata;
  end

endmodule
