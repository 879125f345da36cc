// Credit return to the client framer. Each client has an owed counter in the
// core domain that collects freed words and grants; a scanner sends one
// credit a cycle, staying on a client while it is owed more, into an 8-entry
// two-clock FIFO that the client side drains into cli_cr_valid pulses. After
// a reset a walker loads every enabled client's full credit, and only then
// does the client side release cli_cr_reset.

module oduxc_credit_return #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         cfg_strobe,

  input  logic [CLIENT_COUNT-1:0]      cli_enable,
  input  logic [CLIENT_COUNT-1:0]      cli_drop,
  input  logic [CLIENT_COUNT-1:0][6:0] cli_slots,

  input  logic                         free_valid,
  input  logic [6:0]                   free_client,
  input  logic                         late_free_valid,
  input  logic [6:0]                   late_free_client,

  input  logic                         clear_request,
  input  logic [6:0]                   clear_client,
  output logic                         clear_ack,
  input  logic                         grant_request,
  input  logic [6:0]                   grant_client,
  input  logic [8:0]                   grant_words,
  output logic                         grant_ack,
  output logic                         ready,

  input  logic                         cli_clk,
  input  logic                         cli_reset,
  output logic                         cli_cr_valid,
  output logic [6:0]                   cli_cr_tag,
  output logic                         cli_cr_clear,
  output logic                         cli_cr_reset
);

  logic [8:0]              owed [CLIENT_COUNT];
  logic [CLIENT_COUNT-1:0] owed_any;
  logic [CLIENT_COUNT-1:0] owed_more;

  logic                    walk_active;
  logic [6:0]              walk_client;
  logic [6:0]              walk_next;
  logic                    walk_load;
  logic [6:0]              walk_load_client;
  logic [8:0]              walk_load_words;
  logic [6:0]              walk_slots;

  logic                    load_valid;
  logic [6:0]              load_client;
  logic [8:0]              load_words;
  logic                    clear_fire;
  logic                    grant_fire;

  logic [CLIENT_COUNT-1:0] scan_select;
  logic [6:0]              scan_client;
  logic                    scan_any;
  logic                    scan_more;
  logic                    send;
  logic                    advance;

  logic                    push;
  logic [7:0]              push_token;
  logic [7:0]              tokens [8];
  logic [3:0]              write_count;
  logic [3:0]              write_count_next;
  logic [3:0]              write_gray;
  logic [3:0]              read_gray_core;
  logic                    room;

  logic [3:0]              read_count;
  logic [3:0]              read_count_next;
  logic [3:0]              read_gray;
  logic [3:0]              write_gray_cli;
  logic                    ready_cli;
  logic                    pop;
  logic [7:0]              pop_token;

  // Walker after reset
  // The walker skips a client that is being flushed, since the flush grants
  // that client's credit itself when it ends. The slot count is looked up a
  // cycle ahead, to keep the lookup and the multiply in separate cycles. It
  // cannot change in between without a flush, which the walker sees.
  assign walk_next = walk_client + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      walk_active <= 1'b1;
      walk_client <= '0;
      walk_slots <= cli_slots[0];
      walk_load <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (walk_client == 7'(CLIENT_COUNT - 1)) begin
        walk_active <= 1'b0;
      end else if (walk_active) begin
        walk_client <= walk_next;
        walk_slots <= cli_slots[walk_next];
      end
      walk_load <= walk_active;
      ready <= !walk_active && !walk_load;
    end
    walk_load_client <= walk_client;
    if (cli_enable[walk_client] && !cli_drop[walk_client]) begin
      walk_load_words <= {walk_slots, 2'b00} + {1'b0, walk_slots, 1'b0};
    end else begin
      walk_load_words <= '0;
    end
  end

  // Grants and clears from configuration
  // Requests are cfg_clk levels. We act on one in a core cycle that does not
  // end on a cfg_clk edge and answer with an acknowledge flop that changes
  // only at such edges, so the cfg side never samples it as it changes. A
  // clear during reset is acknowledged at once, as the reset clears every
  // counter anyway.
  assign grant_fire = grant_request && !grant_ack && !cfg_strobe && ready && !core_reset;
  assign clear_fire = clear_request && !clear_ack && !cfg_strobe && room && !core_reset;

  always_ff @(posedge core_clk) begin
    if (!cfg_strobe) begin
      grant_ack <= grant_request && (grant_ack || grant_fire);
      clear_ack <= clear_request && (clear_ack || clear_fire || core_reset);
    end
  end

  assign load_valid = walk_load || grant_fire;
  assign load_client = walk_load ? walk_load_client : grant_client;
  assign load_words = walk_load ? walk_load_words : grant_words;

  // Owed counters
  // A free and a late free in one cycle are always for different clients.
  for (genvar c = 0; c < CLIENT_COUNT; c++) begin : g_owed
    logic increment;
    logic decrement;

    assign increment = (free_valid && free_client == 7'(c) || late_free_valid && late_free_client == 7'(c))
                       && !cli_drop[c];
    assign decrement = send && scan_select[c];
    assign owed_any[c] = owed[c] != 9'd0;
    assign owed_more[c] = owed[c][8:1] != 8'd0;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        owed[c] <= '0;
      end else if (load_valid && load_client == 7'(c)) begin
        owed[c] <= load_words;
      end else if (clear_fire && clear_client == 7'(c)) begin
        owed[c] <= '0;
      end else if (increment && !decrement) begin
        owed[c] <= owed[c] + 9'd1;
      end else if (decrement && !increment) begin
        owed[c] <= owed[c] - 9'd1;
      end
    end
  end

  // Scanner
  // A one-hot select keeps the path from the counters through the send
  // decision and back to the counters short. A clear takes the FIFO first.
  assign scan_any = |(owed_any & scan_select);
  assign scan_more = |(owed_more & scan_select);
  assign send = scan_any && room && !clear_fire && !core_reset;
  assign advance = !scan_any || (send && !scan_more);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scan_select <= CLIENT_COUNT'(1);
      scan_client <= '0;
    end else if (advance) begin
      scan_select <= {scan_select[CLIENT_COUNT-2:0], scan_select[CLIENT_COUNT-1]};
      scan_client <= (scan_client == 7'(CLIENT_COUNT - 1)) ? 7'd0 : scan_client + 7'd1;
    end
  end

  // Token FIFO, core side
  assign push = send || clear_fire;
  assign push_token = clear_fire ? {1'b1, clear_client} : {1'b0, scan_client};
  assign write_count_next = write_count + 4'd1;

  oduxc_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  assign room = write_gray != {~read_gray_core[3:2], read_gray_core[1:0]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      tokens[write_count[2:0]] <= push_token;
    end
  end

  // Token FIFO, client side
  oduxc_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (cli_clk),
    .d   (write_gray),
    .q   (write_gray_cli)
  );

  oduxc_sync u_ready_sync (
    .clk (cli_clk),
    .d   (ready),
    .q   (ready_cli)
  );

  assign pop = read_gray != write_gray_cli && !cli_cr_reset && !cli_reset;
  assign pop_token = tokens[read_count[2:0]];
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge cli_clk) begin
    if (cli_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Credit port
  always_ff @(posedge cli_clk) begin
    if (cli_reset) begin
      cli_cr_valid <= 1'b0;
      cli_cr_reset <= 1'b1;
    end else begin
      cli_cr_valid <= pop;
      if (ready_cli) begin
        cli_cr_reset <= 1'b0;
      end
    end
    if (pop) begin
      cli_cr_tag <= pop_token[6:0];
    end
    cli_cr_clear <= pop && pop_token[7];
  end

endmodule
