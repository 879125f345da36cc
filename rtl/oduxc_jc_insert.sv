// Justification-control bytes and their CRCs in the JC slot-word

module oduxc_jc_insert (
  input  logic         jc,
  input  logic [13:0]  cm,
  input  logic [7:0]   remainder,
  input  logic [127:0] payload,
  output logic [127:0] slot_word
);

  // CRC-8, x^8 + x^3 + x^2 + 1, first bit in is the most significant
  function automatic logic [7:0] crc8(input logic [15:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[7] ^ data[b];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  // CRC-5, x^5 + x + 1
  function automatic logic [4:0] crc5(input logic [7:0] data);
    logic [4:0] crc;
    logic feedback;
    crc = '0;
    for (int b = 7; b >= 0; b--) begin
      feedback = crc[4] ^ data[b];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'h03;
      end
    end
    return crc;
  endfunction

  logic [7:0]  jc1;
  logic [7:0]  jc2;
  logic [7:0]  jc3;
  logic [7:0]  jc4;
  logic [7:0]  jc5;
  logic [47:0] overhead;

  assign jc1 = {2'b00, cm[13:8]};
  assign jc2 = cm[7:0];
  assign jc3 = crc8({jc1, jc2});
  assign jc4 = remainder;
  assign jc5 = {3'b000, crc5(jc4)};
  assign overhead = {8'h00, jc5, jc4, jc3, jc2, jc1};

  // JC bytes take bytes 0 to 5, payload positions 0 to 9 follow
  assign slot_word = jc ? {payload[79:0], overhead} : payload;

endmodule
