// Client byte streams and express slot-words that name their own position
class oduxc_client_pattern;

  static function int unsigned mix(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Never zero, so that a stuff byte can't pass for data
  static function bit [7:0] client_byte(int client, int epoch, longint index);
    int unsigned h;
    h = mix(int'(index) ^ (client << 24) ^ (epoch << 16) ^ 32'h5A17_0000);
    h = mix(h ^ int'(index >> 32));
    return 8'(1 + (h % 255));
  endfunction

  static function bit [127:0] client_word(int client, int epoch, longint word_index);
    bit [127:0] word;
    for (int i = 0; i < 16; i++)
      word[8 * i +: 8] = client_byte(client, epoch, 16 * word_index + i);
    return word;
  endfunction

  // Serial, slot and page number in the top bits, a hash of them below
  static function bit [127:0] express_word(int unsigned serial, int slot);
    bit [127:0] word;
    word[127:96] = serial;
    word[95:88] = 8'(slot);
    word[87:80] = 8'(serial % 8);
    word[79:64] = 16'hE5E5;
    word[63:32] = mix(serial * 80 + slot);
    word[31:0] = mix(word[63:32] ^ 32'hC0DE);
    return word;
  endfunction

endclass
