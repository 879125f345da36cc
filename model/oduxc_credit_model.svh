// Client framer: credits per client, words sent only with credit
class oduxc_credit_model;

  int client_count;
  int slots[128];
  bit enabled[128];
  bit source_on[128];
  // held back by the bench for an exact count
  bit hold[128];
  real rate[128];
  real backlog[128];

  int held[128];
  longint words_sent[128];
  longint sent_since_grant[128];
  longint credits_since_grant[128];
  // first word of the ring since the last clear or reset, and a count of those
  longint words_at_grant[128];
  int grant_epoch[128];
  int clears[128];
  int late_sent[128];
  bit in_reset;
  // credit windows are judged only while set
  bit strict;
  int late_words[128];
  longint late_until[128];
  int late_allowed;
  longint cycle;
  int grants_after_reset[128];
  int next_client;

  int errors;
  int printed;

  function new(int count);
    client_count = count;
    for (int c = 0; c < 128; c++) begin
      slots[c] = 0;
      enabled[c] = 0;
      source_on[c] = 0;
      rate[c] = 0.0;
      backlog[c] = 0.0;
    end
  endfunction

  function void error(string message);
    errors++;
    if (printed < 25) begin
      printed++;
      $display("%t CREDIT ERROR %s", $realtime, message);
    end
  endfunction

  function int ring_words(int c);
    return 6 * slots[c];
  endfunction

  // Credit outputs of one cli_clk cycle
  function void credit_cycle(bit cr_reset, bit cr_valid, int tag, bit clear);
    if (cr_reset) begin
      if (!in_reset) begin
        for (int c = 0; c < 128; c++) begin
          grants_after_reset[c] = 0;
          held[c] = 0;
          sent_since_grant[c] = 0;
          credits_since_grant[c] = 0;
          grant_epoch[c]++;
        end
      end
      in_reset = 1;
      if (cr_valid)
        error($sformatf("credit for client %0d while cli_cr_reset is high", tag));
      return;
    end
    in_reset = 0;
    if (!cr_valid)
      return;

    if (tag >= client_count) begin
      error($sformatf("credit for client %0d, beyond the client count", tag));
      return;
    end

    if (clear) begin
      $display("%t credit clear for client %0d", $realtime, tag);
      held[tag] = 0;
      clears[tag]++;
      late_words[tag] = late_allowed;
      late_until[tag] = cycle + 40;
      sent_since_grant[tag] = 0;
      credits_since_grant[tag] = 0;
      grant_epoch[tag]++;
      return;
    end

    if (slots[tag] == 0)
      error($sformatf("credit for client %0d, which was never provisioned", tag));
    held[tag]++;
    if (credits_since_grant[tag] == 0)
      words_at_grant[tag] = words_sent[tag];
    credits_since_grant[tag]++;
    grants_after_reset[tag]++;
    if (held[tag] > ring_words(tag))
      error($sformatf("client %0d holds %0d credits for a ring of %0d words", tag, held[tag], ring_words(tag)));
  endfunction

  // Client data arriving at the framer
  function void source_cycle();
    cycle++;
    for (int c = 0; c < client_count; c++) begin
      if (source_on[c]) begin
        backlog[c] += rate[c];
      end
    end
  endfunction

  // Client to send this cycle, or -1
  function int pick();
    if (in_reset)
      return -1;
    for (int i = 0; i < client_count; i++) begin
      int c;
      c = (next_client + i) % client_count;
      if ((held[c] > 0 || late_words[c] > 0 && cycle < late_until[c]) && backlog[c] >= 16.0 && !hold[c]) begin
        next_client = (c + 1) % client_count;
        return c;
      end
    end
    return -1;
  endfunction

  function bit [127:0] take_word(int c);
    bit [127:0] word;
    word = oduxc_client_pattern::client_word(c, 0, words_sent[c]);
    words_sent[c]++;
    if (held[c] <= 0) begin
      late_words[c]--;
      late_sent[c]++;
    end
    else begin
      sent_since_grant[c]++;
      held[c]--;
    end
    backlog[c] -= 16.0;
    return word;
  endfunction

  // Credits since the grant against words freed, as the line output shows them, over a window of length L:
  // no credit comes back before its word is freed, and every freed word's credit is back within L
  function void check_window(int c, longint credits_then, longint credits_now, longint bytes_then, longint bytes_now);
    longint freed_then;
    longint freed_now;
    freed_then = (bytes_then - 16 * words_at_grant[c]) / 16;
    freed_now = (bytes_now - 16 * words_at_grant[c]) / 16;
    if (credits_then > ring_words(c) + freed_now)
      error($sformatf("client %0d had %0d credits since its grant, %0d words freed even later", c, credits_then,
                      freed_now));
    if (credits_now < ring_words(c) + freed_then)
      error($sformatf("client %0d has %0d credits since its grant, %0d words were freed long before", c,
                      credits_now, freed_then));
  endfunction

endclass
