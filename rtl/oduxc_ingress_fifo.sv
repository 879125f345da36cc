// Two-clock FIFO that brings client words and their tags into the core. The
// client side writes every accepted word, and the core side pops one word a
// cycle whenever it is not empty. Words sit in two 64 x 64 macros and tags in
// flip-flops beside them, both addressed by Gray-coded pointers.

module oduxc_ingress_fifo (
  input  logic         cli_clk,
  input  logic         cli_reset,
  input  logic         cli_accept,
  input  logic         cli_in_valid,
  input  logic [6:0]   cli_in_tag,
  input  logic [127:0] cli_in_data,

  input  logic         core_clk,
  input  logic         core_reset,
  output logic         word_valid,
  output logic [6:0]   word_tag,
  output logic [127:0] word_data
);

  logic         in_valid;
  logic [6:0]   in_tag;
  logic [127:0] in_data;

  logic [6:0]   write_count;
  logic [6:0]   write_gray;
  logic [6:0]   write_count_next;
  logic [6:0]   read_gray_cli;
  logic         full;
  logic         push;
  logic [6:0]   tags [64];

  logic [6:0]   read_count;
  logic [6:0]   read_gray;
  logic [6:0]   read_count_next;
  logic [6:0]   write_gray_core;
  logic         empty;
  logic         pop;

  // Client port register
  always_ff @(posedge cli_clk) begin
    if (cli_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cli_in_valid && cli_accept;
    end
    in_tag <= cli_in_tag;
    in_data <= cli_in_data;
  end

  // Write side
  // The core side pops faster than the client clock can push, so the FIFO
  // only fills when the core side is held, and a word is then dropped.
  oduxc_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (cli_clk),
    .d   (read_gray),
    .q   (read_gray_cli)
  );

  assign full = write_gray == {~read_gray_cli[6:5], read_gray_cli[4:0]};
  assign push = in_valid && !full;
  assign write_count_next = write_count + 7'd1;

  always_ff @(posedge cli_clk) begin
    if (cli_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge cli_clk) begin
    if (push) begin
      tags[write_count[5:0]] <= in_tag;
    end
  end

  // Word macros
  for (genvar half = 0; half < 2; half++) begin : g_half
    oduxc_sram_2clk u_sram (
      .rclk  (core_clk),
      .ren   (pop),
      .raddr (read_count[5:0]),
      .rdata (word_data[64*half +: 64]),
      .wclk  (cli_clk),
      .wen   (push),
      .waddr (write_count[5:0]),
      .wdata (in_data[64*half +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // Read side
  oduxc_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign pop = !empty && !core_reset;
  assign read_count_next = read_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Popped word
  // The macro data goes straight to the buffer's input register, and the
  // valid and tag are registered to match it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop;
    end
    if (pop) begin
      word_tag <= tags[read_count[5:0]];
    end
  end

endmodule
