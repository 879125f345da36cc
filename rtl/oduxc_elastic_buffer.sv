// Per-client elastic rings in two word banks. Ingress words are checked
// against the client's fill and written at its write pointer, word w of a
// ring on base block b going to bank w mod 2, row 3b + w/2. The fill in bytes
// goes up when a word is written and down by what the mapper consumes, and the
// mapper reads the two words that hold its next 16 bytes in one cycle. Each
// word is freed to the credit return once it is both written and consumed.

module oduxc_elastic_buffer #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [CLIENT_COUNT-1:0]      cli_enable,
  input  logic [CLIENT_COUNT-1:0]      cli_drop,
  input  logic [CLIENT_COUNT-1:0][6:0] cli_slots,
  input  logic [CLIENT_COUNT-1:0][6:0] cli_base,
  input  logic                         client_clear_valid,
  input  logic [6:0]                   client_clear_id,
  input  logic                         ring_clear_all,

  input  logic                         word_valid,
  input  logic [6:0]                   word_tag,
  input  logic [127:0]                 word_data,
  output logic                         accept_valid,
  output logic [6:0]                   accept_client,
  output logic                         overflow_event,

  input  logic                         read_valid,
  input  logic [7:0]                   read_row_even,
  input  logic [7:0]                   read_row_odd,
  output logic [127:0]                 read_data_even,
  output logic [127:0]                 read_data_odd,

  input  logic                         consume_valid,
  input  logic [6:0]                   consume_client,
  input  logic [4:0]                   consume_bytes,
  input  logic                         consume_crossed,
  output logic                         underflow_event,
  output logic [CLIENT_COUNT-1:0]      ring_primed,

  output logic                         free_valid,
  output logic [6:0]                   free_client,
  output logic                         late_free_valid,
  output logic [6:0]                   late_free_client,

  input  logic [6:0]                   meas_client,
  output logic [14:0]                  meas_fill,

  input  logic [6:0]                   stat_client,
  input  logic                         stat_clear,
  output logic [12:0]                  stat_fill,
  output logic                         stat_underflow,
  output logic                         stat_overflow
);

  // Fill is signed: an underflowing client is still mapped at its full rate,
  // so the mapper's pointer can run ahead of the written words until they
  // arrive.
  localparam logic signed [15:0] FILL_FLOOR = -16'sd16384;

  logic signed [14:0] fill [CLIENT_COUNT];
  logic [8:0]         write_word [CLIENT_COUNT];
  logic [CLIENT_COUNT-1:0] sticky_underflow;
  logic [CLIENT_COUNT-1:0] sticky_overflow;

  logic         in_valid;
  logic [6:0]   in_tag;
  logic [127:0] in_data;
  logic [6:0]   in_slots;
  logic [6:0]   in_base;

  logic         check_valid;
  logic         check_bad;
  logic [6:0]   check_client;
  logic [127:0] check_data;
  logic signed [14:0] check_limit;
  logic signed [14:0] check_limit_pending;
  logic [8:0]   check_last_word;
  logic [7:0]   check_base3;
  logic signed [14:0] check_half;

  logic               in_ok;
  logic               pending_same;
  logic               check_clear;
  logic signed [14:0] check_fill;
  logic [8:0]         check_word;
  logic               check_full;
  logic               accept;

  logic         write_valid;
  logic [6:0]   write_client;
  logic         write_odd;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic signed [14:0] write_half;

  logic               same_client;
  logic signed [14:0] write_fill;
  logic signed [14:0] consume_fill;
  logic signed [15:0] write_fill_sum;
  logic signed [15:0] consume_fill_sum;
  logic signed [14:0] write_fill_next;
  logic signed [14:0] consume_fill_next;
  logic signed [14:0] consume_amount;
  logic               underflow;
  logic               consume_free;
  logic               late_free;
  logic               overflow;
  logic               overflow_client_valid;
  logic [6:0]         overflow_client;

  logic [1:0]   read_deep;
  logic [1:0][1:0][1:0][63:0] macro_rdata;

  // Ingress register
  // The ring size and base are looked up here, so that the limits below
  // start from flops. They change only while the client is disabled or
  // dropped, which the next stage checks.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_valid;
    end
    in_tag <= word_tag;
    in_data <= word_data;
    in_slots <= cli_slots[word_tag];
    in_base <= cli_base[word_tag];
  end

  // Client lookup and ring limits
  // A word is taken while the fill is at most 96s - 16 bytes. The second
  // limit is for a word of the same client still one cycle from its fill
  // update.
  assign in_ok = in_tag < 7'(CLIENT_COUNT) && cli_enable[in_tag] && !cli_drop[in_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_bad <= 1'b0;
    end else begin
      check_valid <= in_valid && in_ok && !ring_clear_all;
      check_bad <= in_valid && !in_ok && !ring_clear_all;
    end
    check_client <= in_tag;
    check_data <= in_data;
    check_limit <= 15'(in_slots) * 15'sd96 - 15'sd16;
    check_limit_pending <= 15'(in_slots) * 15'sd96 - 15'sd32;
    check_last_word <= 9'(in_slots) * 9'd6 - 9'd1;
    check_base3 <= 8'(in_base) * 8'd3;
    check_half <= 15'(in_slots) * 15'sd48 - 15'sd16;
  end

  // Fill check and write pointer
  assign pending_same = write_valid && write_client == check_client;
  assign check_clear = client_clear_valid && client_clear_id == check_client;
  assign check_fill = fill[check_client];
  assign check_word = write_word[check_client];
  assign check_full = pending_same ? check_fill > check_limit_pending : check_fill > check_limit;
  assign accept = check_valid && !check_full && !check_clear && !ring_clear_all;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
    write_client <= check_client;
    write_odd <= check_word[0];
    write_row <= check_base3 + 8'(check_word[8:1]);
    write_data <= check_data;
    write_half <= check_half;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset || ring_clear_all || (client_clear_valid && client_clear_id == 7'(c))) begin
        write_word[c] <= '0;
      end else if (accept && check_client == 7'(c)) begin
        write_word[c] <= (check_word == check_last_word) ? 9'd0 : check_word + 9'd1;
      end
    end
  end

  // Fill update
  // The fill counts a word only from the cycle its macro write is done, so a
  // mapper read checked against the fill never meets its own row's write.
  assign same_client = write_valid && consume_valid && write_client == consume_client;
  assign write_fill = fill[write_client];
  assign consume_fill = fill[consume_client];
  assign consume_amount = 15'(consume_bytes);
  assign write_fill_sum = 16'(write_fill) + 16'sd16 - (same_client ? 16'(consume_amount) : 16'sd0);
  assign consume_fill_sum = 16'(consume_fill) - 16'(consume_amount);

  // A deficit beyond the fill's range holds it at its lowest value rather
  // than wrapping it positive. The client is then out of step until it is
  // flushed, but it is never freed a word that the ring does not hold.
  assign write_fill_next = (write_fill_sum < FILL_FLOOR) ? 15'(FILL_FLOOR) : 15'(write_fill_sum);
  assign consume_fill_next = (consume_fill_sum < FILL_FLOOR) ? 15'(FILL_FLOOR) : 15'(consume_fill_sum);
  assign underflow = consume_valid && !ring_clear_all && consume_fill < consume_amount;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset || ring_clear_all || (client_clear_valid && client_clear_id == 7'(c))) begin
        fill[c] <= '0;
      end else if (write_valid && write_client == 7'(c)) begin
        fill[c] <= write_fill_next;
      end else if (consume_valid && consume_client == 7'(c)) begin
        fill[c] <= consume_fill_next;
      end
    end
  end

  // Freed words
  // A word is freed once it has been written and the read pointer has left
  // it. When the pointer leaves a word, that word has been written if the
  // fill before the step, with a write of the same cycle, is above zero. A
  // word written at a fill of -16 or less lies behind the pointer already
  // and is freed at its write. One client never gets both in a cycle.
  assign consume_free = consume_valid && consume_crossed && !ring_clear_all
                        && (same_client ? consume_fill > -15'sd16 : consume_fill > 15'sd0);
  assign late_free = write_valid && !ring_clear_all && write_fill <= -15'sd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      late_free_valid <= 1'b0;
    end else begin
      free_valid <= consume_free;
      late_free_valid <= late_free;
    end
    free_client <= consume_client;
    late_free_client <= write_client;
  end

  // A client is primed once its ring has been half full, and the mapper
  // starts it only then, so that its first period does not underflow. The
  // fill before the write is compared with 48s - 16, which keeps the add off
  // this path. Consumption in the same cycle is left out, since it only
  // happens to a started client, for which the flag no longer matters.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset || ring_clear_all || (client_clear_valid && client_clear_id == 7'(c))) begin
        ring_primed[c] <= 1'b0;
      end else if (write_valid && write_client == 7'(c) && write_fill >= write_half) begin
        ring_primed[c] <= 1'b1;
      end
    end
  end

  // Ring words
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar deep = 0; deep < 2; deep++) begin : g_deep
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [7:0] read_row;

        assign read_row = (bank == 0) ? read_row_even : read_row_odd;

        oduxc_sram_1r1w u_sram (
          .rclk  (clk),
          .ren   (read_valid && read_row[7] == 1'(deep)),
          .raddr (read_row[6:0]),
          .rdata (macro_rdata[bank][deep][half]),
          .wclk  (clk),
          .wen   (write_valid && write_odd == 1'(bank) && write_row[7] == 1'(deep)),
          .waddr (write_row[6:0]),
          .wdata (write_data[64*half +: 64]),
          .wmask ({64{1'b1}})
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_deep <= {read_row_odd[7], read_row_even[7]};
    end
    read_data_even <= macro_rdata[0][read_deep[0]];
    read_data_odd <= macro_rdata[1][read_deep[1]];
  end

  // Events and sticky status
  assign overflow = (check_valid && (check_full || check_clear)) || check_bad;
  assign overflow_client_valid = overflow;
  assign overflow_client = check_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      accept_valid <= write_valid;
      overflow_event <= overflow;
      underflow_event <= underflow;
    end
    accept_client <= write_client;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset) begin
        sticky_underflow[c] <= 1'b0;
        sticky_overflow[c] <= 1'b0;
      end else begin
        if (underflow && consume_client == 7'(c)) begin
          sticky_underflow[c] <= 1'b1;
        end else if (stat_clear && stat_client == 7'(c)) begin
          sticky_underflow[c] <= 1'b0;
        end
        if (overflow_client_valid && overflow_client == 7'(c)) begin
          sticky_overflow[c] <= 1'b1;
        end else if (stat_clear && stat_client == 7'(c)) begin
          sticky_overflow[c] <= 1'b0;
        end
      end
    end
  end

  // Measurement and status reads
  assign meas_fill = fill[meas_client];
  assign stat_fill = fill[stat_client][14] ? 13'd0 : fill[stat_client][12:0];
  assign stat_underflow = sticky_underflow[stat_client];
  assign stat_overflow = sticky_overflow[stat_client];

endmodule
