// CRC-16 byte update

module crc16_update (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] crc_next
);

  // Shift one byte through the CCITT polynomial, most significant bit first
  always_comb begin
    crc_next = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      crc_next = crc_next[15] ? ({crc_next[14:0], 1'b0} ^ 16'h1021) : {crc_next[14:0], 1'b0};
    end
  end

endmodule
