// GMP data and stuff positions, justification control bytes and their CRCs
class oduxc_gmp_reference;

  static function int payload_positions(int slots);
    return 128 * slots - 6;
  endfunction

  // Position i of a slot-word carries data when the running quotient steps
  static function bit is_data(int accumulator, int position, int cm, int p);
    longint low;
    longint high;
    low = (longint'(accumulator) + longint'(position) * cm) / p;
    high = (longint'(accumulator) + longint'(position + 1) * cm) / p;
    return high > low;
  endfunction

  static function int next_accumulator(int accumulator, int positions, int cm, int p);
    return int'((longint'(accumulator) + longint'(positions) * cm) % p);
  endfunction

  static function int data_count(int accumulator, int positions, int cm, int p);
    return int'((longint'(accumulator) + longint'(positions) * cm) / p);
  endfunction

  static function bit [7:0] crc8(bit [15:0] message);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h0D;
    end
    return crc;
  endfunction

  static function bit [4:0] crc5(bit [7:0] message);
    bit [4:0] crc;
    bit feedback;
    crc = 5'h00;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[4] ^ message[i];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'h03;
    end
    return crc;
  endfunction

  // JC1..JC6 in bytes 0..5 of the JC slot-word
  static function bit [47:0] jc_bytes(int cm, bit [7:0] remainder);
    bit [7:0] jc1;
    bit [7:0] jc2;
    bit [7:0] jc3;
    bit [7:0] jc5;
    jc1 = {2'b00, 6'(cm >> 8)};
    jc2 = 8'(cm);
    jc3 = crc8({jc1, jc2});
    jc5 = {3'b000, crc5(remainder)};
    return {8'h00, jc5, remainder, jc3, jc2, jc1};
  endfunction

  // Returns an empty string when the JC bytes are well formed
  static function string jc_error(bit [47:0] jc, int p, output int cm, output bit [7:0] remainder);
    bit [7:0] jc1;
    bit [7:0] jc2;
    bit [7:0] jc3;
    bit [7:0] jc5;
    bit [7:0] jc6;
    jc1 = jc[7:0];
    jc2 = jc[15:8];
    jc3 = jc[23:16];
    remainder = jc[31:24];
    jc5 = jc[39:32];
    jc6 = jc[47:40];
    cm = {jc1[5:0], jc2};
    if (jc1[7:6] != 2'b00)
      return $sformatf("JC1 high bits set (%02h)", jc1);
    if (jc3 != crc8({jc1, jc2}))
      return $sformatf("CRC-8 %02h, expected %02h for Cm %0d", jc3, crc8({jc1, jc2}), cm);
    if (jc5 != {3'b000, crc5(remainder)})
      return $sformatf("JC5 %02h, expected %02h for remainder %02h", jc5, {3'b000, crc5(remainder)}, remainder);
    if (jc6 != 8'h00)
      return $sformatf("JC6 %02h, expected 00", jc6);
    if (cm > p)
      return $sformatf("Cm %0d above P %0d", cm, p);
    return "";
  endfunction

  // One sweep of the measurement filter, cm_filt in 14.8 fixed point
  static function int filter_step(int cm_filt, int bytes);
    return cm_filt + ((bytes * 256 - cm_filt) >>> 3);
  endfunction

  // Measured Cm from the filter and the ring fill, held to 0..P
  static function int measured_cm(int cm_filt, int fill, int slots);
    int target;
    target = (cm_filt >> 8) + ((fill - 48 * slots) >>> 3);
    if (target < 0)
      return 0;
    if (target > payload_positions(slots))
      return payload_positions(slots);
    return target;
  endfunction

  // Builds a slot-word from up to 16 client bytes, as the mapper must
  static function bit [127:0] slot_word(bit jc_word, bit [47:0] jc, int accumulator, int cm, int p,
                                        bit [7:0] client_bytes[16], output int used);
    bit [127:0] word;
    int first;
    int positions;
    word = '0;
    used = 0;
    first = jc_word ? 6 : 0;
    positions = 16 - first;
    if (jc_word)
      word[47:0] = jc;
    for (int i = 0; i < positions; i++) begin
      if (is_data(accumulator, i, cm, p)) begin
        word[8 * (first + i) +: 8] = client_bytes[used];
        used++;
      end
    end
    return word;
  endfunction

endclass
