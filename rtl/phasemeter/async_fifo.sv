// Asynchronous FIFO, eight words

module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] storage [8];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;

  logic push;
  logic pop;
  logic storage_clk;

  // Write side
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign push = write_enable && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store words without reset, since only words behind the write pointer are read
  clock_gate u_storage_gate (
    .clk       (write_clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_binary[2:0]] <= write_data;
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // Read side
  assign empty = (read_gray == write_gray_sync);
  assign pop = read_enable && !empty;
  assign read_binary_next = read_binary + 4'd1;
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

endmodule
