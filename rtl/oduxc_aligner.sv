// Byte aligner from two ring words to 16 client bytes

module oduxc_aligner (
  input  logic         clk,
  input  logic [127:0] word_even,
  input  logic [127:0] word_odd,
  input  logic         odd_first,
  input  logic [3:0]   offset,
  output logic [127:0] aligned
);

  logic [255:0] window;

  assign window = odd_first ? {word_even, word_odd} : {word_odd, word_even};

  always_ff @(posedge clk) begin
    aligned <= window[{1'b0, offset, 3'b000} +: 128];
  end

endmodule
