// Runs of the slice testbench

  function automatic int full_rate(int slots);
    return oduxc_gmp_reference::payload_positions(slots) - 2;
  endfunction

  function automatic int nominal_odu0();
    return 118;
  endfunction

  // Plan pieces
  function automatic int clients_used(bit busy_only = 0);
    int count;
    count = 0;
    for (int c = 0; c < CLIENTS; c++)
      count += client_used[c] && !(busy_only && client_idle[c]);
    return count;
  endfunction

  function automatic real power_on_ns();
    return 100.0 + axi_ns(1);
  endfunction

  // Calendar, nominal Cm and map writes, and a commit that waits up to a page for the swap
  function automatic real provision_ns();
    return axi_ns(163 + clients_used()) + pages_ns(1);
  endfunction

  function automatic real start_traffic_ns();
    return provision_ns() + axi_ns(2 + clients_used()) + pages_ns(24);
  endfunction

  function automatic real exact_start_ns();
    return axi_ns(3 * clients_used()) + cycles_ns(400);
  endfunction

  function automatic real ceiling_ns();
    return clients_used(1) * (cycles_ns(60) + axi_ns(1));
  endfunction

  // A live client's flush: its clear through the credit path, the drain and the clear of its state
  function automatic real flushes_ns(int clients);
    return clients * cycles_ns(140) + axi_ns(2);
  endfunction

  function automatic real slips_ns();
    return axi_ns(1) + pages_ns(5);
  endfunction

  // cli_cr_reset falls once the credit walker has visited every client
  function automatic real credit_reset_ns();
    return RESET_NS + cycles_ns(CLIENTS + 20);
  endfunction

  // The register check after a core reset, whose MAP reads wait up to a reader page for the map port
  function automatic real reset_values_ns();
    return axi_ns(4 * clients_used() + 83) + 16 * (axi_ns(1) + cycles_ns(80));
  endfunction

  function automatic real core_restart_ns(bit check_registers);
    return pages_ns(3) + axi_ns(2) + (check_registers ? reset_values_ns() : 0.0) + provision_ns() + exact_start_ns();
  endfunction

  // Slips seen by the checker before and after a status read, to bound the counts in it
  int discards_seen_read;
  int repeats_seen_read;
  int discards_seen_late;
  int repeats_seen_late;

  task automatic clear_slips();
    int discards;
    int repeats;
    read_slips(discards, repeats);
    discards_seen_read = express.discards;
    repeats_seen_read = express.repeats;
    wait_pages(5);
    discards_seen_late = express.discards;
    repeats_seen_late = express.repeats;
  endtask

  // The status counts lie between what the output showed at the two reads and five pages after each
  task automatic compare_slips(string when, output int discards, output int repeats);
    int discards_now;
    int repeats_now;
    read_slips(discards, repeats);
    discards_now = express.discards;
    repeats_now = express.repeats;
    wait_pages(5);
    check(discards >= discards_now - discards_seen_late && discards <= express.discards - discards_seen_read,
          $sformatf("%s: %0d discards counted, the output showed %0d to %0d", when, discards,
                    discards_now - discards_seen_late, express.discards - discards_seen_read));
    check(repeats >= repeats_now - repeats_seen_late && repeats <= express.repeats - repeats_seen_read,
          $sformatf("%s: %0d repeats counted, the output showed %0d to %0d", when, repeats,
                    repeats_now - repeats_seen_late, express.repeats - repeats_seen_read));
    discards_seen_read = discards_now;
    repeats_seen_read = repeats_now;
    discards_seen_late = express.discards;
    repeats_seen_late = express.repeats;
    $display("%t %s: %0d express pages discarded, %0d repeated", $realtime, when, discards, repeats);
  endtask

  // The switch counts one page per 80 output slot-words
  task automatic check_page_counter(int pages);
    logic [31:0] first;
    logic [31:0] last;
    longint words;
    int counted;
    read_ok(PAGES, first);
    words = line_words;
    wait_pages(pages);
    read_ok(PAGES, last);
    words = line_words - words;
    counted = int'(last[15:0] - first[15:0]) & 16'hFFFF;
    check(counted >= words / 80 - 2 && counted <= words / 80 + 2,
          $sformatf("PAGES advanced by %0d while %0d slot-words left", counted, words));
  endtask

  task automatic start_express();
    express_rate = matched_express_rate();
    express_on = 1;
  endtask

  // Sustained traffic on all 80 slots from clients and express, at nominal rates
  task automatic run_workload();
    int discards;
    int repeats;
    real largest_backlog;
    for (int c = 0; c < 30; c++)
      add_client(c, 2 + c, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(30, 79, 3, 1, 370, 370);
    add_client(31, 32, 8, 1, 1000, 1000);
    add_client(CLIENTS - 2, 40, 8, 2, 1000, 1000);
    add_client(CLIENTS - 1, 41, 8, 2, 990, 990);
    map_mixed(1);
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(260) + 2 * slips_ns() + axi_ns(4) + ceiling_ns());
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(40);
    expect_no_errors("workload start");
    clear_slips();
    check_page_counter(100);
    wait_pages(120);
    compare_slips("workload", discards, repeats);
    check(discards == 0, "express pages discarded at matched rates");
    expect_tracking("workload end");

    // Cm follows each client's rate, so no framer falls behind
    largest_backlog = 0.0;
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c]) begin
        largest_backlog = framer.backlog[c] > largest_backlog ? framer.backlog[c] : largest_backlog;
        check(framer.backlog[c] < 48.0 * client_slots[c],
              $sformatf("workload end: client %0d framer backlog %.0f bytes, Cm %p", c, framer.backlog[c],
                        demapper.cm_log[c][$ - 4:$]));
      end
    $display("workload end: largest framer backlog %.0f bytes", largest_backlog);
    check_credit_ceiling("workload end");
    expect_no_errors("workload end");
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // A slot-word reaches the line port within the egress FIFO loop of its map read, so each edge of the
  // window moves the count by less than the reads of one loop.
  localparam real EGRESS_LOOP_NS = 11.7;

  // Line faster than the core, so the mapper and switch set the rate
  task automatic run_capacity();
    longint words;
    longint cycles;
    int figure;
    int edge_words;
    slot_ns = core_period;
    for (int c = 0; c < 24; c++)
      add_client(c, c, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(24, 24, 16, 1, 2000, 2000);
    add_client(25, 40, 10, 2, 1250, 1250);
    map_mixed(3);
    // the last output slots of a page repeat mapped rows, so that a page started early is still being read there
    for (int k = 72; k < 80; k++) begin
      map_express[k] = 0;
      map_row[k] = k - 72;
    end
    plan_run(power_on_ns() + start_traffic_ns() + cycles_ns(15000) + 8 * (pages_ns(1) + RESET_NS + 100.0 * line_period)
             + pages_ns(43) + axi_ns(2));
    power_on();
    start_express();
    express_rate = 1.0;
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    core_wait(3000);
    line_words_at_mark = line_words;
    core_cycles_at_mark = core_cycles;
    while (line_words - line_words_at_mark < 12000)
      core_wait(100);
    words = line_words - line_words_at_mark;
    cycles = core_cycles - core_cycles_at_mark;
    figure = int'(1000.0 * real'(words) / real'(cycles));
    $display("capacity: %0d slot-words in %0d core cycles", words, cycles);
    $display("FIGURE slot_words_per_kcycle %0d", figure);

    // one slot-word per core cycle
    edge_words = int'($ceil(EGRESS_LOOP_NS / core_period));
    check(words >= cycles - edge_words && words <= cycles + edge_words,
          $sformatf("capacity: %0d slot-words in %0d core cycles, %0d per 1,000, where one per cycle within %0d words is due",
                    words, cycles, figure, edge_words));

    // Line resets near the end of a reader page, where the mapper has started early into that page. The
    // reads left in it must still go before the mapper's writes, even though the reset takes the room.
    line_disruption_window(1);
    for (int i = 0; i < 8; i++) begin
      wait_output_slot(62 + 2 * i);
      line_reset(RESET_NS);
      line_wait(100);
    end
    wait_pages(3);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    line_disruption_window(0);
    wait_pages(40);
    expect_tracking("capacity end");
    expect_no_errors("capacity end");
  endtask

  task automatic wait_output_slot(int slot);
    int guard;
    guard = 0;
    do begin
      @(negedge line_clk);
      guard++;
    end while (!(line_out_valid === 1'b1 && line_ready && line_out_slot == 7'(slot)) && guard < 1000);
    check(guard < 1000, $sformatf("output slot %0d not seen", slot));
  endtask

  // Clients on consecutive slots, two apart, and across the page wrap
  task automatic run_adjacent();
    int discards;
    int repeats;
    set_line_duty(0.95);
    add_client(0, 2, 7, 1, full_rate(7), full_rate(7));
    add_client(1, 10, 8, 2, 1010, 1010);
    add_client(2, 11, 8, 2, 1000, 1000);
    add_client(3, 77, 3, 2, 370, 370);
    add_client(4, 78, 2, 2, 248, 248);
    add_client(5, 26, 2, 1, 248, 248);
    add_client(6, 28, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(7, 30, 1, 1, nominal_odu0(), nominal_odu0());
    map_mixed(7);
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(256) + 2 * slips_ns() + axi_ns(4));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(150);
    expect_tracking("adjacent, before the slips");
    expect_no_errors("adjacent, before the slips");

    // express slips with clients running
    clear_slips();
    express_rate = matched_express_rate() * 1.04;
    wait_pages(40);
    express_rate = matched_express_rate() * 0.97;
    wait_pages(8);
    express_rate = matched_express_rate() * 0.96;
    wait_pages(40);
    express_rate = matched_express_rate() * 1.03;
    wait_pages(8);
    express_rate = matched_express_rate();
    wait_pages(10);
    compare_slips("adjacent slips", discards, repeats);
    check(discards > 0 && repeats > 0, $sformatf("%0d express pages discarded and %0d repeated", discards, repeats));
    expect_tracking("adjacent end");
    expect_no_errors("adjacent end");
    $display("case 4: express slips keep each tributary on its own page number: %0d discarded, %0d repeated, %0d express slot-words and %0d client bytes checked",
             discards, repeats, express.words_checked, demapper.bytes_checked);
    for (int c = 0; c < 8; c++)
      $display("client %0d on %0d slots: %0d periods checked, last Cm %0d", c, client_slots[c], demapper.periods[c],
               demapper.last_cm[c]);
  endtask

  // One ODUflex on all 80 slots at full rate, mapped traffic only
  task automatic run_flex80();
    logic [31:0] status;
    add_client(0, 0, 80, 1, 10200, 10200);
    map_mixed(1);
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(130) + axi_ns(3));
    power_on();
    start_express();
    start_traffic(0);
    wait_pages(130);
    read_ok(STATUS, status);
    check(status[4] == 0, "a stopped source is flagged with every map entry on the mapper");
    expect_tracking("flex80 end");
    expect_no_errors("flex80 end");
    $display("client 0 on 80 slots: %0d periods checked, last Cm %0d", demapper.periods[0], demapper.last_cm[0]);
  endtask

  // Express only, at matched, fast and slow rates, with a map commit and a flagged entry, a SLIPS read held
  // while the source is held back and map reads beside map writes, then the G3 restarts after a fresh power-on
  task automatic run_express();
    int discards;
    int repeats;
    int matched_discards;
    longint pages_before;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] refused_response;
    for (int k = 0; k < 80; k++) begin
      map_valid[k] = 1;
      map_express[k] = 1;
      map_row[k] = (k * 7) % 80;
    end
    plan_run(2 * power_on_ns() + provision_ns() + axi_ns(1) + pages_ns(12) + slips_ns() + 4 * (pages_ns(12) + slips_ns())
             + 120.0 * slot_ns + 2 * (pages_ns(68) + slips_ns()) + axi_ns(500) + pages_ns(19) + slips_ns()
             + pages_ns(3) + held_slips_ns() + slips_ns() + overlaps_ns(16) + g3_restarts_ns());
    power_on();
    demapper.mapped_stopped = 1;
    provision();
    start_express();
    set_ctrl(0, 0, 1);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    wait_pages(12);
    clear_slips();

    // matched rates at four phases
    pages_before = express.words_checked / 80;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        express_on = 0;
        #(real'(20 * phase) * slot_ns);
        express_on = 1;
      end
      wait_pages(12);
      compare_slips($sformatf("matched, phase %0d", phase), discards, repeats);
      check(discards == 0, $sformatf("%0d express pages discarded at matched rates, phase %0d", discards, phase));
      matched_discards += discards;
    end
    $display("case 1: express at matched rates, no page lost: %0d pages at four phases, %0d discarded",
             express.words_checked / 80 - pages_before, matched_discards);

    // faster than the line
    express_rate = matched_express_rate() * 1.04;
    wait_pages(50);
    express_rate = matched_express_rate() * 0.97;
    wait_pages(8);
    express_rate = matched_express_rate();
    wait_pages(10);
    compare_slips("express fast", discards, repeats);
    check(discards > 0, "no express page discarded while express ran faster than the line");

    // slower than the line
    express_rate = matched_express_rate() * 0.96;
    wait_pages(50);
    express_rate = matched_express_rate() * 1.03;
    wait_pages(8);
    express_rate = matched_express_rate();
    wait_pages(10);
    compare_slips("express slow", discards, repeats);
    check(repeats > 0, "no express page repeated while express ran slower than the line");

    // SLIPS held with rready low while the express source is held back
    check_held_slips();
    clear_slips();

    // new map read back, then writes while pending
    for (int k = 0; k < 80; k++) begin
      map_row[k] = (k * 3 + 1) % 80;
      write_ok(map_address(k), map_entry(k) | 32'h3FFF_FF80);
      express.set_next_map(k, 1, 1, map_row[k]);
    end
    for (int k = 0; k < 80; k++) begin
      read_ok(map_address(k), value);
      check(value == map_entry(k), $sformatf("map entry %0d reads %08h, expected %08h", k, value, map_entry(k)));
    end
    write_ok(MAP_COMMIT, 32'h1);
    axi_write(map_address(4), 32'hC000_0000 | 32'd9, response);
    check(response == 2'b10, $sformatf("map write during a pending commit answered %0d", response));
    refused_response = response;
    axi_read(map_address(4), value, response);
    check(value == map_entry(4), $sformatf("map entry 4 reads %08h after a refused write, expected %08h", value,
                                          map_entry(4)));
    read_ok(STATUS, value);
    check(value[0] == 1, "commit not pending right after MAP_COMMIT");
    axi_write(MAP_COMMIT, 32'h1, response);
    check(response == 2'b00, $sformatf("MAP_COMMIT during a pending commit answered %0d", response));
    do
      read_ok(STATUS, value);
    while (value[0]);
    for (int k = 0; k < 80; k++) begin
      read_ok(map_active_address(k), value);
      check(value == map_entry(k), $sformatf("active map entry %0d reads %08h, expected %08h", k, value,
                                             map_entry(k)));
    end
    write_ok(map_address(4), 32'hC000_0000 | 32'd9);
    wait_pages(8);
    check(express.map_swaps == 1, $sformatf("%0d map swaps seen at the output", express.map_swaps));
    $display("case 5: map write after a commit and before the swap: response %0d, entry unchanged, %0d swap",
             refused_response, express.map_swaps);

    // an entry naming the stopped mapper, written into the other half with the unnamed bits set
    read_ok(STATUS, value);
    check(value[1] == 0, $sformatf("active map half %0d before the third commit", value[1]));
    map_express[5] = 0;
    map_row[5] = 5;
    for (int k = 0; k < 80; k++)
      write_ok(map_address(k), map_entry(k) | 32'h3FFF_FF80);
    for (int k = 0; k < 80; k++) begin
      read_ok(map_address(k), value);
      check(value == map_entry(k), $sformatf("map entry %0d of half 1 reads %08h, expected %08h", k, value,
                                             map_entry(k)));
    end
    for (int k = 0; k < 80; k++)
      express.set_next_map(k, map_valid[k], map_express[k], map_row[k]);
    commit_map();
    wait_pages(2);
    demapper.set_map(5, 1, 0, 5);
    check(express.map_swaps == 2, $sformatf("%0d map swaps seen at the output", express.map_swaps));
    wait_pages(2);
    read_ok(STATUS, value);
    check(value[4] == 1, "an entry naming the stopped mapper is not flagged");

    // MAP writes with reads in flight, into the edited half while no commit is pending
    check_overlaps("MAP", map_address(21), map_active_address(21), 32'hC000_0033, 32'hC000_004C);
    wait_pages(4);
    compare_slips("express end", discards, repeats);
    expect_no_errors("express end");

    $display("%t express checks: %0d express slot-words checked, %0d express errors", $realtime,
             express.words_checked, express.errors);
    failures += express.errors;

    // The G3 restarts begin from a fresh power-on with a new express checker and the reset map, so that the
    // map swaps and slips above leave nothing in the state that they are checked against. The new checker
    // meets the output in mid-page, so it starts inside the disruption window.
    express = new();
    express_on = 0;
    line_disruption_window(1);
    power_on();
    for (int k = 0; k < 80; k++)
      demapper.set_map(k, 0, 0, 0);
    wait_pages(3);
    line_disruption_window(0);
    express.source = oduxc_express_checker::STOPPED;
    g3_restarts();
  endtask

  task automatic express_slot_wait(int slot);
    while (express_slot != slot)
      @(negedge core_clk);
  endtask

  // The waits for an express slot take half a page on average.
  function automatic real g3_restarts_ns();
    return provision_ns() + axi_ns(2) + pages_ns(12) + 40 * (pages_ns(9) + axi_ns(2) + cycles_ns(4));
  endfunction

  // G3 stopped at each cycle around an incoming slot-0 word and started again in mid-page. The first express
  // page read after each start must be one whole page that began after the start.
  task automatic g3_restarts();
    for (int k = 0; k < 80; k++) begin
      map_valid[k] = 1;
      map_express[k] = 1;
      map_row[k] = k;
    end
    demapper.mapped_stopped = 1;
    provision();
    start_express();
    set_ctrl(0, 0, 1);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    wait_pages(12);
    for (int i = 0; i < 40; i++) begin
      express.source = oduxc_express_checker::CHANGING;
      express_slot_wait(79 - i / 8);
      core_wait(i % 8);
      set_ctrl(0, 0, 0);
      wait_pages(2);
      express.restart();
      express.source = oduxc_express_checker::RUNNING;
      express_slot_wait(37);
      set_ctrl(0, 0, 1);
      wait_pages(6);
    end
    $display("G3 restarts: 40 stops around a slot-0 word, %0d express errors", express.errors);
    expect_no_errors("G3 restarts");
  endtask

  task automatic run_g3_restart();
    plan_run(power_on_ns() + g3_restarts_ns());
    power_on();
    g3_restarts();
  endtask

  // Page numbers of a mapped output slot after G2 starts again. While G2 is stopped the slot keeps the number
  // of the last mapped page read, which PAGES shows. The mapper's count then goes on from where it stopped.
  // It may have finished one page and started another early before the stop, and neither is read after the
  // start, so the first new number is one to three on, and the pages after it follow in order. After a core
  // reset the count starts again at page 0, which reads as the held 0, so the first new number is 1.
  task automatic check_page_restart(string when, int mark, int last, bit from_reset);
    int first;
    int wrong;
    first = -1;
    for (int i = mark; i < page_log.size(); i++)
      if (page_log[i] != last) begin
        first = i;
        break;
      end
    if (first < 0 || page_log.size() - first < 3) begin
      fail($sformatf("%s: fewer than three pages with a new number after G2 started, page numbers %p", when,
                     page_log[mark:$]));
      return;
    end
    if (from_reset)
      check(page_log[first] == 1, $sformatf("%s: page numbers %p after G2 started, expected the count from page 0",
                                            when, page_log[mark:$]));
    else
      check((page_log[first] - last + 8) % 8 >= 1 && (page_log[first] - last + 8) % 8 <= 3,
            $sformatf("%s: page numbers %p after G2 started, the last page read before was %0d", when,
                      page_log[mark:$], last));
    wrong = 0;
    for (int i = first + 1; i < page_log.size(); i++)
      wrong += page_log[i] != (page_log[i - 1] + 1) % 8;
    check(wrong == 0, $sformatf("%s: page numbers %p after G2 started", when, page_log[mark:$]));
  endtask

  task automatic read_last_page(output int last);
    logic [31:0] value;
    read_ok(PAGES, value);
    last = value[18:16];
  endtask

  task automatic disable_clients(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c]) begin
        demapper.stop(c);
        framer.enabled[c] = 0;
        write_ok(client_address(c, 0), client_config(c, 0));
      end
    wait_flushes(when);
  endtask

  function automatic void expect_empty_slot_words();
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c])
        demapper.disabled[c] = 1;
  endfunction

  localparam int G2_STOPS = 16;
  localparam int G1_STOPS = 24;

  // The scan-mode part at the end takes up to 400 scan_clk cycles.
  function automatic real gating_ns();
    return power_on_ns() + start_traffic_ns() + pages_ns(30) + axi_ns(3)
           + cycles_ns(320) + axi_ns(clients_used() + 3) + flushes_ns(clients_used()) + pages_ns(8)
           + G2_STOPS * (pages_ns(8) + axi_ns(3))
           + G1_STOPS * (axi_ns(9) + cycles_ns(150)) + axi_ns(8) + cycles_ns(100)
           + axi_ns(4) + cycles_ns(560) + credit_reset_ns() + pages_ns(75) + axi_ns(3) + exact_start_ns()
           + axi_ns(clients_used()) + flushes_ns(clients_used()) + pages_ns(4) + axi_ns(3) + RESET_NS
           + pages_ns(3) + axi_ns(1) + reset_values_ns() + provision_ns() + pages_ns(65) + axi_ns(3) + exact_start_ns()
           + pages_ns(13) + axi_ns(2) + 400 * 10.0;
  endfunction

  // Mapped traffic with express stopped. Each region is then stopped and started again around its traffic,
  // alone and through each reset that clears it, and the run ends in scan mode.
  task automatic run_gating();
    logic [31:0] value;
    logic [1:0] response;
    int overflows;
    int underflows;
    int guard;
    int last;
    int mark;
    int counted_early;
    for (int c = 0; c < 4; c++)
      add_client(c, 10 * c, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(4, 50, 4, 1, 490, 490);
    add_client(5, 60, 2, 3, 248, 248);
    for (int k = 0; k < 80; k++) begin
      map_valid[k] = 1;
      map_express[k] = 0;
      map_row[k] = (k + 40) % 80;
    end
    map_express[75] = 1;
    map_row[75] = 75;
    plan_run(gating_ns());
    page_log_slot = 0;
    power_on();
    start_express();
    start_traffic(0);
    wait_pages(30);
    read_ok(STATUS, value);
    check(value[4] == 1, "the entry naming the stopped express input is not flagged");
    expect_tracking("mapped traffic with express stopped");
    expect_no_errors("mapped traffic with express stopped");

    // The line is held, so that the reader stops inside a page and the mapper keeps a finished page of client
    // data, which must never be read once G2 has stopped.
    line_ready_duty = 0.0;
    core_wait(300);
    framer.late_allowed = 2;
    disable_clients("disable of every client");
    read_errors(overflows, underflows);
    $display("%t after the flushes: %0d overflows, %0d underflows, %0d words sent after a clear", $realtime,
             overflows, underflows, framer.late_sent.sum());
    check(overflows >= framer.late_sent.sum(), "words sent after a clear were not all counted as overflows");
    set_ctrl(0, 0, 0);
    core_wait(20);
    line_ready_duty = 1.0;
    wait_pages(3);
    expect_empty_slot_words();
    read_last_page(last);
    mark = page_log.size();
    set_ctrl(1, 1, 0);
    wait_pages(5);
    check_page_restart("G2 start after the held page", mark, last, 0);

    // G2 stopped and started around the reader's page swap and the mapper's page start and end, which the
    // line shows at about output slots 13 to 19
    for (int i = 0; i < G2_STOPS; i++) begin
      wait_output_slot(6 + i);
      set_ctrl(1, 0, 0);
      wait_pages(2);
      read_last_page(last);
      mark = page_log.size();
      wait_output_slot(6 + (5 * i) % G2_STOPS);
      set_ctrl(1, 1, 0);
      wait_pages(5);
      check_page_restart($sformatf("G2 start %0d", i), mark, last, 0);
    end

    // G1 stopped and started with stray words for disabled clients crossing the ingress. The CTRL write moves
    // a core cycle at a time across each word's way into the region, and the word a seventh of a core cycle,
    // since the write only takes effect at a cfg_clk edge. Every word is counted once: before the stop, or
    // after the start if it was caught in the stopped region or arrived while G1 was stopped.
    read_errors(overflows, underflows);
    counted_early = 0;
    for (int i = 0; i < G1_STOPS; i++) begin
      int tag;
      int stopped_early;
      int started_late;
      tag = 6 + (3 * i) % 36;
      fork
        begin
          cli_wait(i % 8);
          send_stray(tag);
        end
        begin
          core_wait(i / 2);
          set_ctrl(0, 1, 0);
        end
      join
      core_wait(40);
      read_errors(stopped_early, underflows);
      send_stray(tag + 1);
      core_wait(40);
      read_errors(overflows, underflows);
      check(overflows == 0, $sformatf("G1 stop %0d: %0d overflows counted while G1 was stopped", i, overflows));
      fork
        begin
          cli_wait(i % 8);
          send_stray(tag + 2);
        end
        begin
          core_wait(i / 2);
          set_ctrl(1, 1, 0);
        end
      join
      core_wait(60);
      read_errors(started_late, underflows);
      check(stopped_early + started_late == 3 && underflows == 0,
            $sformatf("G1 stop %0d: %0d overflows before the stop and %0d after the start for three words, %0d underflows",
                      i, stopped_early, started_late, underflows));
      counted_early += stopped_early;
      for (int j = 0; j < 3; j++) begin
        read_ok(client_address(tag + j, 12), value);
        check(value[18] == 1, $sformatf("G1 stop %0d: client %0d overflow bit not set", i, tag + j));
      end
    end
    $display("%t G1 stops: %0d of %0d words sent around a stop were counted before it", $realtime, counted_early,
             G1_STOPS);

    // A sticky bit read while G1 is stopped clears as at any other time
    send_stray(45);
    core_wait(60);
    read_errors(overflows, underflows);
    set_ctrl(0, 1, 0);
    core_wait(20);
    read_ok(client_address(45, 12), value);
    check(value[18] == 1, $sformatf("CLI_STAT[45] reads %08h with G1 stopped, the overflow bit set before is missing",
                                    value));
    read_ok(client_address(45, 12), value);
    check(value[18] == 0, $sformatf("CLI_STAT[45] reads %08h at its second read with G1 stopped, the first read did not clear the overflow bit",
                                    value));
    set_ctrl(1, 1, 0);
    core_wait(20);
    read_ok(client_address(45, 12), value);
    check(value[18] == 0, $sformatf("CLI_STAT[45] reads %08h after G1 started again, the overflow bit was never cleared",
                                    value));

    // Client reset with G1 and G2 stopped and words waiting in the ingress. The words are lost with the reset,
    // a word in its first cycle is dropped, and the mapper keeps its page count.
    set_ctrl(0, 0, 0);
    core_wait(200);
    send_stray(42);
    send_stray(43);
    send_stray(44);
    core_wait(60);
    read_errors(overflows, underflows);
    check(overflows == 0, $sformatf("%0d overflows counted for words sent while G1 was stopped", overflows));
    read_last_page(last);
    mark = page_log.size();
    cli_reset(RESET_NS);
    stray_tag = 0;
    stray_word = 1;
    @(negedge cli_clk);
    check(cli_cr_reset === 1'b1, "cli_cr_reset low in the first cycle after cli_rst_n");
    wait_credit_reset_low();
    core_wait(300);

    // restart with traffic
    set_ctrl(1, 1, 0);
    wait_pages(5);
    check_page_restart("G2 start after cli_rst_n", mark, last, 0);
    expect_no_errors("G1 start after cli_rst_n, with words waiting through it");
    exact_start("after cli_rst_n with the ingress stopped");
    expect_no_errors("after cli_rst_n with the ingress stopped");
    wait_pages(70);
    expect_tracking("after cli_rst_n with the ingress stopped");
    expect_no_errors("after cli_rst_n with the ingress stopped");

    // Core reset with every region stopped by provisioning. It clears the words waiting in the ingress, a
    // sticky bit and the mapper's page count, which is taken between 2 and 5 so that a count left standing
    // can't pass for one from page 0.
    disable_clients("disable before the core reset");
    send_stray(2);
    guard = 0;
    do begin
      read_last_page(last);
      guard++;
    end while ((last < 2 || last > 5) && guard < 200);
    // G2 runs on until the mapper has written the page it started
    set_ctrl(0, 0, 0);
    send_stray(46);
    send_stray(47);
    send_stray(3);
    wait_pages(2);
    line_disruption_window(1);
    core_reset(RESET_NS);
    axi_read(ID, value, response);
    check(value == 32'h0DC0_0100 && response == 2'b00,
          $sformatf("first read after core_rst_n with every region stopped: ID %08h, response %0d", value, response));
    wait_pages(3);
    line_disruption_window(0);
    express.source = oduxc_express_checker::STOPPED;
    read_ok(CTRL, value);
    check(value[2:0] == 3'b000, $sformatf("CTRL reads %08h after core_rst_n", value));
    check_reset_values("after core_rst_n with every region stopped");
    provision();
    mark = page_log.size();
    set_ctrl(1, 1, 0);
    wait_pages(5);
    check_page_restart("G2 start after core_rst_n", mark, 0, 1);
    expect_no_errors("G1 start after core_rst_n, with words waiting through it");
    exact_start("after core_rst_n with every region stopped");
    wait_pages(60);
    expect_tracking("after core_rst_n with every region stopped");
    expect_no_errors("after core_rst_n with every region stopped");

    // G3, stopped through the core reset, started in the middle of an incoming page
    express.source = oduxc_express_checker::RUNNING;
    express_slot_wait(37);
    set_ctrl(1, 1, 1);
    wait_pages(12);
    check(express.words_checked > 0, "no express slot-word checked after G3 started");
    expect_no_errors("after G3 started");
    check_scan_capture();
  endtask

  // Scan mode with the functional clocks stopped: scan_clk alone must carry every tree through a reset,
  // after which the reader sends empty pages and cli_cr_reset falls
  task automatic check_scan_capture();
    int words;
    int wrong;
    int slot;
    int guard;
    framer_paused = 1;
    framer.strict = 0;
    express_on = 0;
    line_disruption_window(1);
    powered = 0;
    functional_clocks = 0;
    #(2.0 * line_period);
    @(negedge scan_clk);
    scan_mode = 1;
    line_ready = 1;
    core_rst_n = 0;
    cli_rst_n = 0;
    line_rst_n = 0;
    repeat (10) @(negedge scan_clk);
    core_rst_n = 1;
    cli_rst_n = 1;
    line_rst_n = 1;
    repeat (20) @(negedge scan_clk);
    check(axi_awready === 1'b1 && axi_arready === 1'b1,
          $sformatf("scan mode: awready %b and arready %b after the reset", axi_awready, axi_arready));

    // the credit walker visits every client before cli_cr_reset falls
    guard = 0;
    while (cli_cr_reset !== 1'b0 && guard < 200) begin
      @(negedge scan_clk);
      guard++;
    end
    check(cli_cr_reset === 1'b0 && cli_cr_valid === 1'b0,
          $sformatf("scan mode: cli_cr_reset %b and cli_cr_valid %b 200 scan_clk cycles after the reset", cli_cr_reset,
                    cli_cr_valid));

    // one empty slot-word per scan_clk cycle, in slot order
    words = 0;
    wrong = 0;
    slot = -1;
    repeat (160) begin
      @(negedge scan_clk);
      if (line_out_valid === 1'b1) begin
        if ((slot >= 0 && line_out_slot !== 7'((slot + 1) % 80)) || line_out_data !== '0 || line_out_page !== 3'd0)
          wrong++;
        slot = int'(line_out_slot);
        words++;
      end
    end
    check(words >= 150 && wrong == 0,
          $sformatf("scan mode: %0d slot-words in 160 scan_clk cycles, %0d of them out of order or not empty", words,
                    wrong));
    $display("%t scan mode: cli_cr_reset fell %0d scan_clk cycles after the awready check, then %0d empty slot-words in 160 cycles",
             $realtime, guard, words);
  endtask

  function automatic void all_clients_search();
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c] && !client_idle[c])
        demapper.start_search(c, client_slots[c]);
  endfunction

  // Restart after a core reset: provision, then count the grant before anything leaves the rings
  task automatic restart_after_core_reset(string when, bit check_registers = 0);
    logic [31:0] value;
    logic [1:0] response;
    for (int c = 0; c < CLIENTS; c++) begin
      demapper.stop(c);
      framer.enabled[c] = 0;
    end
    express.source = oduxc_express_checker::CHANGING;
    wait_pages(3);
    for (int c = 0; c < CLIENTS; c++)
      demapper.disabled[c] = 1;
    axi_read(CTRL, value, response);
    check(value[2:0] == 3'b000, $sformatf("%s: CTRL reads %08h", when, value));
    if (check_registers)
      check_reset_values(when);
    provision();
    set_ctrl(1, 1, 1);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    exact_start(when);
  endtask

  task automatic reset_traffic_plan();
    for (int c = 0; c < 6; c++)
      add_client(c, 3 * c, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(6, 20, 4, 1, 490, 490);
    add_client(7, 30, 3, 2, 370, 370);
    add_client(8, 40, 2, 1, 0, 0);
    client_idle[8] = 1;
    map_mixed(1);
  endtask

  // The other clients idle as well, so that every client's ring goes through the resets
  function automatic void idle_clients_plan();
    for (int c = 9; c < CLIENTS; c++) begin
      add_client(c, c == CLIENTS - 1 ? 1 : 33 + c, 1, 1, 0, 0);
      client_idle[c] = 1;
    end
    map_mixed(1);
  endfunction

  task automatic line_disruption_window(bit on);
    line_disruption = on;
    demapper.disruption_allowed = on;
    express.disruption_allowed = on;
    if (on)
      express.source = oduxc_express_checker::CHANGING;
  endtask

  // Each reset alone in mid-traffic, an access in the first cycle after it, then all together
  task automatic run_resets();
    logic [31:0] value;
    logic [1:0] response;
    int overflows;
    int underflows;
    reset_traffic_plan();
    idle_clients_plan();
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(30) + axi_ns(2) + cycles_ns(200) + axi_ns(2 * clients_used())
             + 4 * 100.0 * line_period + credit_reset_ns() + 400.0 * cli_period + pages_ns(50) + axi_ns(2) + ceiling_ns()
             + RESET_NS + pages_ns(38) + axi_ns(1) + 2 * (RESET_NS + axi_ns(2) + pages_ns(60)) + core_restart_ns(1)
             + core_restart_ns(0));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(30);
    expect_tracking("before the resets");
    expect_no_errors("before the resets");
    check_credit_balance("idle client in traffic", 1);

    // client side alone, with a word in the first cycle after it
    line_wait($urandom_range(200));
    framer.strict = 0;
    demapper.stale_allowed = 1;
    cli_reset(RESET_NS);
    stray_tag = 0;
    stray_word = 1;
    @(negedge cli_clk);
    check(cli_cr_reset === 1'b1, "cli_cr_reset low in the first cycle after cli_rst_n");
    all_clients_search();
    wait_credit_reset_low();
    for (int c = 0; c < CLIENTS; c++)
      if (client_idle[c])
        framer.backlog[c] = 16.0;
    cli_wait(400);
    check_credit_balance("idle client after cli_rst_n in traffic", 1);

    // the idle clients now fill their rings, so their Cm rises and their first byte after the reset is known
    for (int c = 0; c < CLIENTS; c++) begin
      if (!client_used[c])
        continue;
      check(framer.grants_after_reset[c] >= 6 * client_slots[c],
            $sformatf("client %0d got %0d credits after cli_rst_n, ring of %0d", c, framer.grants_after_reset[c],
                      6 * client_slots[c]));
      if (!client_idle[c])
        continue;
      check(framer.grants_after_reset[c] == 6 * client_slots[c],
            $sformatf("idle client %0d got %0d credits after cli_rst_n, ring of %0d", c, framer.grants_after_reset[c],
                      6 * client_slots[c]));
      client_idle[c] = 0;
      client_rate[c] = 60.0;
      framer.rate[c] = bytes_per_cli_cycle(60.0);
      framer.backlog[c] = 96.0 * client_slots[c];
      demapper.start_at(c, client_slots[c], 16 * framer.words_at_grant[c]);
    end
    wait_pages(20);
    demapper.stale_allowed = 0;
    read_errors(overflows, underflows);
    $display("%t after cli_rst_n: %0d overflows, %0d underflows", $realtime, overflows, underflows);
    framer.strict = 1;
    wait_pages(30);
    expect_tracking("after cli_rst_n");
    check_credit_ceiling("after cli_rst_n");
    expect_no_errors("after cli_rst_n");

    // line side alone
    line_wait($urandom_range(200));
    line_disruption_window(1);
    line_reset(RESET_NS);
    wait_pages(3);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    line_disruption_window(0);
    wait_pages(35);
    expect_tracking("after line_rst_n");
    expect_no_errors("after line_rst_n");

    // core side alone, with a read in the first cycle after it
    line_wait($urandom_range(200));
    line_disruption_window(1);
    core_reset(RESET_NS);
    axi_read(ID, value, response);
    check(value == 32'h0DC0_0100 && response == 2'b00,
          $sformatf("first read after core_rst_n: ID %08h, response %0d", value, response));
    restart_after_core_reset("after core_rst_n", 1);
    line_disruption_window(0);
    wait_pages(60);
    expect_tracking("after core_rst_n");
    expect_no_errors("after core_rst_n");

    // all three together
    line_wait($urandom_range(200));
    line_disruption_window(1);
    fork
      core_reset(RESET_NS);
      cli_reset(RESET_NS);
      line_reset(RESET_NS);
    join
    axi_read(ID, value, response);
    check(value == 32'h0DC0_0100 && response == 2'b00,
          $sformatf("first read after all resets: ID %08h, response %0d", value, response));
    restart_after_core_reset("after all resets");
    line_disruption_window(0);
    wait_pages(60);
    expect_tracking("after all resets");
    expect_no_errors("after all resets");
  endtask

  localparam int SETTLE_PAGES = 200;
  localparam real HELD_RESET_NS = 300.0;

  // A client that sends nothing is never started and its ring stays empty, so each sweep only takes an
  // eighth off its cm_filt, and its measured Cm tells how many sweeps ran
  localparam int SILENT = 9;

  int silent_strobes;
  int silent_doubt;

  function automatic void add_silent_client(int first);
    calendar[first] = SILENT;
    calendar[first + 1] = SILENT;
    client_slots[SILENT] = 2;
    client_base[SILENT] = next_block;
    next_block += 2;
    client_nominal[SILENT] = oduxc_gmp_reference::payload_positions(2);
  endfunction

  task automatic enable_silent_client();
    @(posedge line_mfs);
    core_wait(100);
    write_ok(client_address(SILENT, 4), 32'(client_nominal[SILENT]));
    framer.slots[SILENT] = client_slots[SILENT];
    framer.enabled[SILENT] = 1;
    write_ok(client_address(SILENT, 0), client_config(SILENT, 1));
    silent_strobes = strobes_sent;
    silent_doubt = strobes_in_doubt;
  endtask

  // The first sweep after the enable sets cm_filt to the nominal Cm and leaves Cm_meas at it
  task automatic check_silent_client(string when);
    logic [31:0] value;
    int strobes;
    int doubt;
    int cm_filt;
    int expected;
    bit matched;
    string allowed;
    @(posedge line_mfs);
    core_wait(100);
    read_ok(client_address(SILENT, 8), value);
    strobes = strobes_sent - silent_strobes;
    doubt = strobes_in_doubt - silent_doubt;
    cm_filt = client_nominal[SILENT] << 8;
    matched = 0;
    allowed = "";
    for (int sweeps = 1; sweeps <= strobes; sweeps++) begin
      if (sweeps > 1)
        cm_filt = oduxc_gmp_reference::filter_step(cm_filt, 0);
      expected = sweeps > 1 ? oduxc_gmp_reference::measured_cm(cm_filt, 0, client_slots[SILENT])
                            : client_nominal[SILENT];
      if (sweeps >= strobes - doubt) begin
        matched |= value[29:16] == expected;
        allowed = $sformatf("%s %0d", allowed, expected);
      end
    end
    check(matched, $sformatf("%s: silent client %0d measures Cm %0d after %0d strobes (%0d in doubt), expected one of%s",
                             when, SILENT, value[29:16], strobes, doubt, allowed));
    $display("%t %s: silent client measures Cm %0d after %0d strobes, %0d in doubt", $realtime, when, value[29:16],
             strobes, doubt);
  endtask

  // The idle client is flushed and enabled again, and the client reset comes with the first credit of its
  // new grant, while the rest still waits in the core. Those credits are lost with the reset, and the grant
  // that follows it must again be exactly the ring.
  task automatic cut_grant_with_reset(int c);
    int guard;
    framer.enabled[c] = 0;
    write_ok(client_address(c, 0), client_config(c, 0));
    wait_flushes("idle client disabled before the cut grant");
    framer.enabled[c] = 1;
    write_ok(client_address(c, 0), client_config(c, 1));
    guard = 0;
    while (framer.credits_since_grant[c] == 0 && guard < 2000) begin
      @(negedge cli_clk);
      guard++;
    end
    check(guard < 2000, $sformatf("client %0d got no credit after its enable", c));
    $display("%t client %0d: client reset after %0d of its %0d credits", $realtime, c, framer.credits_since_grant[c],
             6 * client_slots[c]);
    cli_reset(RESET_NS);
    all_clients_search();
    wait_credit_reset_low();
    cli_wait(300);
    check(framer.grants_after_reset[c] == 6 * client_slots[c],
          $sformatf("client %0d got %0d credits after a client reset that cut its grant, ring of %0d", c,
                    framer.grants_after_reset[c], 6 * client_slots[c]));
  endtask

  // Resets at their minimum length in each cycle of the crossings, alone and together
  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [1:0] response;
    real offset;
    int overflows;
    int underflows;
    reset_traffic_plan();
    if (test_name == "reset_sweep_all")
      idle_clients_plan();
    else begin
      add_silent_client(50);
      map_mixed(1);
    end
    // after a restart from Cm 0 the next credit leaves a period or two later
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(20) + 12 * (credit_reset_ns() + 250.0 * cli_period)
             + (test_name == "reset_sweep" ? axi_ns(4) + flushes_ns(1) + credit_reset_ns() + 300.0 * cli_period : 0.0)
             + HELD_RESET_NS + credit_reset_ns() + 200.0 * cli_period
             + (test_name == "reset_sweep" ? pages_ns(8) + cycles_ns(200) + axi_ns(3) : 0.0)
             + 12 * (RESET_NS + 150.0 * line_period) + pages_ns(3 + SETTLE_PAGES + 30) + axi_ns(3)
             + cycles_ns(100) + axi_ns(clients_used() - clients_used(1)) + ceiling_ns()
             + 4 * (RESET_NS + axi_ns(1) + core_restart_ns(0) + pages_ns(6)) + 3 * pages_ns(12) + pages_ns(30) + axi_ns(1));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(20);

    // client words crossing into the core
    framer.strict = 0;
    for (int i = 0; i < 12; i++) begin
      @(posedge cli_in_valid);
      offset = real'(i) * cli_period / 3.0;
      #(offset);
      cli_reset(RESET_NS);
      all_clients_search();
      @(negedge cli_clk);
      check(cli_cr_reset === 1'b1, $sformatf("cli_cr_reset low after cli_rst_n at offset %.3f ns", offset));
      wait_credit_reset_low();
      cli_wait(100 + $urandom_range(300));
    end

    // client reset while a grant crosses to the framer
    if (test_name == "reset_sweep")
      cut_grant_with_reset(8);

    // held client reset, rings read empty
    fork
      cli_reset(HELD_RESET_NS);
      begin
        #60;
        read_ok(STATUS, value);
        check(value[2] == 1, "STATUS shows no credit reset while cli_rst_n is held");
        for (int c = 0; c < CLIENTS; c++)
          if (client_used[c] && (!client_idle[c] || c % 4 == 1)) begin
            read_ok(client_address(c, 12), value);
            check(value[12:0] == 0 || cli_rst_n,
                  $sformatf("client %0d fill reads %0d while cli_rst_n is held", c, value[12:0]));
          end
      end
    join
    all_clients_search();
    wait_credit_reset_low();
    cli_wait(200);
    if (test_name == "reset_sweep")
      enable_silent_client();

    // slot-words crossing to the line
    line_disruption_window(1);
    for (int i = 0; i < 12; i++) begin
      @(negedge line_clk);
      offset = real'(i) * line_period / 3.0;
      #(offset);
      line_reset(RESET_NS);
      line_wait(50 + $urandom_range(200));
    end
    wait_pages(3);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    line_disruption_window(0);
    all_clients_search();
    if (test_name == "reset_sweep")
      check_silent_client("after the line sweep");

    // The framers' backlog from the resets comes in bursts that raise cm_filt, and the Cm loop then takes
    // several periods to settle. An underflow in that time leaves stale ring bytes in a stream.
    demapper.stale_allowed = 1;
    wait_pages(SETTLE_PAGES);
    demapper.stale_allowed = 0;
    read_errors(overflows, underflows);
    $display("%t after the client and line sweeps: %0d overflows, %0d underflows, %0d streams found again", $realtime,
             overflows, underflows, demapper.stale_resyncs);
    framer.strict = 1;
    wait_pages(30);
    expect_tracking("after the client and line sweeps");
    check_credit_balance("idle client after the client and line sweeps", 1);
    check_credit_ceiling("after the client and line sweeps");
    expect_no_errors("after the client and line sweeps");

    // core resets while credits cross to the client side, alone and with the others
    for (int i = 0; i < 4; i++) begin
      @(posedge cli_cr_valid);
      offset = real'(i) * core_period / 2.0 + real'($urandom_range(1000)) / 1000.0;
      #(offset);
      line_disruption_window(1);
      fork
        core_reset(RESET_NS);
        if (i >= 2) begin
          #(real'($urandom_range(20)));
          cli_reset(RESET_NS);
        end
        if (i == 3) begin
          #(real'($urandom_range(20)));
          line_reset(RESET_NS);
        end
      join
      $display("%t core reset %0d released", $realtime, i);
      axi_read(ID, value, response);
      check(value == 32'h0DC0_0100 && response == 2'b00,
            $sformatf("first read after reset %0d: ID %08h, response %0d", i, value, response));
      $display("%t core reset %0d: first read done", $realtime, i);
      restart_after_core_reset($sformatf("after core reset %0d", i));
      line_disruption_window(0);
      wait_pages(6);
    end
    wait_pages(30);
    expect_tracking("after the core sweep");
    expect_no_errors("after the core sweep");
  endtask

  // Fast and slow clients from nominal, and clients from Cm = 0
  task automatic run_cm_tracking();
    int fill;
    real backlog_mid[8];
    add_client(0, 0, 1, 1, 110, 116);
    add_client(1, 1, 1, 1, 110, 104);
    add_client(2, 2, 2, 1, 226, 236);
    add_client(3, 6, 4, 1, 480, 462);
    add_client(4, 10, 1, 1, 0, 24);
    add_client(5, 11, 4, 1, 0, 120);
    add_client(6, 20, 1, 1, 62, 62);
    map_mixed(1);
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(280) + axi_ns(8));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(180);
    for (int c = 0; c < 7; c++)
      backlog_mid[c] = framer.backlog[c];
    wait_pages(100);
    for (int c = 0; c < 7; c++) begin
      int recent;
      int early;
      int count;
      read_fill(c, fill);
      recent = 0;
      early = 0;
      count = demapper.cm_log[c].size();
      for (int i = count - 8; i < count; i++)
        recent += i >= 0 ? demapper.cm_log[c][i] : 0;
      for (int i = 2; i < 10 && i < count; i++)
        early += demapper.cm_log[c][i];
      $display("client %0d on %0d slots, rate %.0f from nominal %0d: Cm over the periods %p, fill %0d, framer backlog %.0f",
               c, client_slots[c], client_rate[c], client_nominal[c], demapper.cm_log[c], fill, framer.backlog[c]);
      $display("client %0d: %0d bytes sent, %0d bytes mapped, %0d periods checked", c, 16 * framer.words_sent[c],
               demapper.consumed[c], demapper.periods[c]);
      check(count >= 30, $sformatf("client %0d: only %0d JC slot-words seen", c, count));
      // A fast client must reach its rate and drain its backlog; a slow one must come down to its rate
      if (client_nominal[c] > 0 && client_rate[c] > client_nominal[c]) begin
        check(recent >= int'(8.0 * 0.97 * client_rate[c]),
              $sformatf("client %0d Cm averages %0d/8 over its last periods, below its rate %.0f", c, recent,
                        client_rate[c]));
        check(framer.backlog[c] <= backlog_mid[c] + 16.0,
              $sformatf("client %0d framer backlog grew from %.0f to %.0f bytes over the last hundred pages", c,
                        backlog_mid[c], framer.backlog[c]));
      end
      else if (client_nominal[c] > 0) begin
        check(recent <= int'(8.0 * (1.03 * client_rate[c] + 1.0)),
              $sformatf("client %0d Cm averages %0d/8 over its last periods, above its rate %.0f", c, recent,
                        client_rate[c]));
        check(framer.backlog[c] < 32.0,
              $sformatf("client %0d framer backlog %.0f bytes at a rate below Cm", c, framer.backlog[c]));
      end
      else begin
        check(recent >= early + 8 * 3,
              $sformatf("client %0d from Cm 0 moved from %0d/8 to %0d/8 only, rate %.0f", c, early, recent,
                        client_rate[c]));
      end
    end
    check(demapper.cm_changes >= 20, $sformatf("only %0d periods with a new Cm", demapper.cm_changes));
    $display("case 2: Cm in use equals the Cm sent before: %0d periods checked, %0d with a new Cm, a sweep in each",
             demapper.period_total, demapper.cm_changes);
    expect_tracking("cm_tracking end");
    expect_no_errors("cm_tracking end");
  endtask

  // Two reads with arvalid held from the first address to the second and rready low for a while.
  // The block takes one read at a time, so the second address waits for the first response.
  task automatic read_back_to_back(logic [11:0] first, logic [11:0] second, output logic [31:0] first_data,
                                   output logic [31:0] second_data);
    int guard;
    int early;
    axi_lock();
    @(negedge core_clk);
    axi_arvalid = 1;
    axi_araddr = first;
    axi_rready = 0;
    guard = 0;
    while (!(cfg_edge_next() && axi_arready === 1'b1) && guard < 4000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 4000, $sformatf("read of %03h not accepted", first));
    @(negedge core_clk);
    axi_araddr = second;

    // no second address while the first read is open
    early = 0;
    repeat (40) begin
      if (cfg_edge_next() && axi_arready === 1'b1)
        early++;
      @(negedge core_clk);
    end
    guard = 0;
    while (!(cfg_edge_next() && axi_rvalid === 1'b1) && guard < 4000) begin
      if (cfg_edge_next() && axi_arready === 1'b1)
        early++;
      @(negedge core_clk);
      guard++;
    end
    check(early == 0, $sformatf("read of %03h accepted %0d times while the read of %03h was open", second, early,
                                first));
    first_data = axi_rdata;
    axi_rready = 1;
    @(negedge core_clk);
    axi_rready = 0;

    // second read
    guard = 0;
    while (!(cfg_edge_next() && axi_arready === 1'b1) && guard < 4000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 4000, $sformatf("read of %03h not accepted after the read of %03h", second, first));
    @(negedge core_clk);
    axi_arvalid = 0;
    guard = 0;
    while (!(cfg_edge_next() && axi_rvalid === 1'b1) && guard < 4000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 4000, $sformatf("read of %03h got no response", second));
    second_data = axi_rdata;
    axi_rready = 1;
    @(negedge core_clk);
    axi_rready = 0;
    axi_busy = 0;
  endtask

  // Split write timing: the part sent first is taken alone, the response waits for both
  localparam int SPLIT_LEADS[3] = '{1, 3, 6};

  function automatic real split_writes_ns();
    return axi_ns(10) + 8 * cycles_ns(16);
  endfunction

  task automatic check_split_writes(int scratch);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    longint address_cycle;
    longint data_cycle;
    longint response_cycle;
    int lead;
    bit address_first;
    string order;
    for (int i = 0; i < 6; i++) begin
      lead = SPLIT_LEADS[i / 2];
      address_first = i % 2 == 0;
      order = address_first ? "address" : "data";
      data = 32'hA5A5_0000 | 32'(14'h0E1D * (i + 1));
      axi_lock();
      write_timed(client_address(scratch, 4), data, address_first ? 0 : lead, address_first ? lead : 0, 0, 1,
                  response, address_cycle, data_cycle, response_cycle);
      axi_busy = 0;
      check(response == 2'b00,
            $sformatf("write to CLI_NOM[%0d] with the %s %0d cfg_clk cycles ahead answered %0d, expected 0", scratch,
                      order, lead, response));
      // A ready may follow its valid by a cycle, so a one-cycle lead can still be taken together
      if (lead >= 3)
        check(address_first ? address_cycle < data_cycle : data_cycle < address_cycle,
              $sformatf("write to CLI_NOM[%0d] with the %s %0d cfg_clk cycles ahead: address taken in core cycle %0d, data in %0d, expected the %s alone first",
                        scratch, order, lead, address_cycle, data_cycle, order));
      read_ok(client_address(scratch, 4), value);
      check(value == {18'd0, data[13:0]},
            $sformatf("CLI_NOM[%0d] reads %08h after a write of %08h with the %s %0d cfg_clk cycles ahead, expected %08h",
                      scratch, value, data, order, lead, {18'd0, data[13:0]}));
      $display("%t split write, %s %0d cfg_clk cycles ahead: address in core cycle %0d, data in %0d, response in %0d",
               $realtime, order, lead, address_cycle, data_cycle, response_cycle);
    end

    // refused writes with split timing
    axi_lock();
    write_timed(ID, 32'h1234_5678, 4, 0, 0, 1, response, address_cycle, data_cycle, response_cycle);
    axi_busy = 0;
    check(response == 2'b10, $sformatf("write to ID with the data 4 cfg_clk cycles ahead answered %0d, expected 2",
                                       response));
    axi_lock();
    write_timed(map_active_address(7), 32'h8000_0011, 0, 4, 0, 1, response, address_cycle, data_cycle,
                response_cycle);
    axi_busy = 0;
    check(response == 2'b10,
          $sformatf("write to MAP_ACTIVE[7] with the address 4 cfg_clk cycles ahead answered %0d, expected 2",
                    response));
    read_ok(ID, value);
    check(value == 32'h0DC0_0100, $sformatf("ID reads %08h after a refused split write, expected 0DC00100", value));
    read_ok(map_active_address(7), value);
    check(value == map_entry(7), $sformatf("MAP_ACTIVE[7] reads %08h after a refused split write, expected %08h",
                                           value, map_entry(7)));
  endtask

  // Two writes, the second sent while bready holds back the response of the first. The block takes the
  // second only from the first's B handshake on, and answers in order.
  function automatic real held_write_pairs_ns();
    return 4 * (axi_ns(5) + cycles_ns(40));
  endfunction

  task automatic write_pair_held(logic [11:0] first_address, logic [31:0] first_data, logic [1:0] first_expected,
                                 logic [11:0] second_address, logic [31:0] second_data,
                                 logic [1:0] second_expected, int hold);
    logic [1:0] first_response;
    logic [1:0] second_response;
    longint first_address_cycle;
    longint first_data_cycle;
    longint first_response_cycle;
    longint second_address_cycle;
    longint second_data_cycle;
    longint second_response_cycle;
    bit pending;
    string pair;
    pair = $sformatf("write to %03h with bready held %0d cfg_clk cycles, then a write to %03h", first_address, hold,
                     second_address);
    axi_lock();
    timed_response_seen = 0;
    fork
      write_timed(first_address, first_data, 0, 0, hold, 1, first_response, first_address_cycle, first_data_cycle,
                  first_response_cycle);
      begin
        wait (timed_response_seen);
        pending = axi_bvalid === 1'b1 && axi_bready === 1'b0;
        write_timed(second_address, second_data, 0, 0, 0, 0, second_response, second_address_cycle,
                    second_data_cycle, second_response_cycle);
      end
    join
    axi_busy = 0;
    check(pending, $sformatf("%s: the first response was not pending when the second write started", pair));
    check(second_address_cycle >= first_response_cycle && second_data_cycle >= first_response_cycle,
          $sformatf("%s: second address taken in core cycle %0d and data in %0d, before the first B handshake in %0d",
                    pair, second_address_cycle, second_data_cycle, first_response_cycle));
    check(second_response_cycle > first_response_cycle,
          $sformatf("%s: second response in core cycle %0d, first in %0d", pair, second_response_cycle,
                    first_response_cycle));
    check(first_response == first_expected && second_response == second_expected,
          $sformatf("%s: responses %0d and %0d, expected %0d and %0d", pair, first_response, second_response,
                    first_expected, second_expected));
    $display("%t %s: first B handshake in core cycle %0d, second address in %0d, responses %0d and %0d", $realtime,
             pair, first_response_cycle, second_address_cycle, first_response, second_response);
  endtask

  task automatic check_held_write_responses(int scratch);
    logic [31:0] value;
    write_pair_held(client_address(scratch, 4), 32'h0000_1357, 2'b00, ID, 32'hFFFF_FFFF, 2'b10, 8);
    read_ok(client_address(scratch, 4), value);
    check(value == 32'h1357, $sformatf("CLI_NOM[%0d] reads %08h after the held pair, expected 00001357", scratch,
                                       value));
    read_ok(ID, value);
    check(value == 32'h0DC0_0100, $sformatf("ID reads %08h after the held pair, expected 0DC00100", value));

    write_pair_held(map_active_address(3), 32'h8000_0000, 2'b10, client_address(scratch, 4), 32'h0000_2468, 2'b00, 4);
    read_ok(client_address(scratch, 4), value);
    check(value == 32'h2468, $sformatf("CLI_NOM[%0d] reads %08h after a write held behind a refused one, expected 00002468",
                                       scratch, value));
    read_ok(map_active_address(3), value);
    check(value == map_entry(3), $sformatf("MAP_ACTIVE[3] reads %08h after the held pair, expected %08h", value,
                                           map_entry(3)));

    write_pair_held(client_address(scratch + 1, 4), 32'h0000_0ACE, 2'b00, client_address(scratch + 1, 4),
                    32'h0000_3BD0, 2'b00, 8);
    read_ok(client_address(scratch + 1, 4), value);
    check(value == 32'h3BD0, $sformatf("CLI_NOM[%0d] reads %08h after two held writes to it, expected the second, 00003BD0",
                                       scratch + 1, value));

    write_pair_held(client_address(scratch, 4), 32'h0000_0777, 2'b00, client_address(scratch + 1, 4), 32'h0000_0999,
                    2'b00, 6);
    read_ok(client_address(scratch, 4), value);
    check(value == 32'h0777, $sformatf("CLI_NOM[%0d] reads %08h after a held pair, expected 00000777", scratch, value));
    read_ok(client_address(scratch + 1, 4), value);
    check(value == 32'h0999, $sformatf("CLI_NOM[%0d] reads %08h after a held pair, expected 00000999", scratch + 1,
                                       value));
  endtask

  // Reads that clear, with rready held low while new events arrive. The value is taken and the register
  // cleared before rvalid rises, so the events are left for the next read.
  localparam int CLEAR_HOLD = 100;
  localparam int SWEEP_LEAD = 40;
  localparam int SWEEP_SPAN = 56;

  function automatic real held_clears_ns();
    return 2 * (cycles_ns(300 + 2 * CLEAR_HOLD) + 10.0 * cli_period + axi_ns(5));
  endfunction

  function automatic real clear_sweeps_ns();
    return 2 * SWEEP_SPAN * (cycles_ns(SWEEP_LEAD + 120) + axi_ns(2)) + axi_ns(2);
  endfunction

  task automatic held_clear_read(logic [11:0] address, int tag, int words, output logic [31:0] data);
    logic [1:0] response;
    longint address_cycle;
    longint response_cycle;
    axi_lock();
    timed_read_valid = 0;
    fork
      read_timed(address, CLEAR_HOLD, data, response, address_cycle, response_cycle);
      begin
        wait (timed_read_valid);
        for (int i = 0; i < words; i++)
          send_stray(tag);
      end
    join
    axi_busy = 0;
    check(response == 2'b00, $sformatf("read of %03h with rready held answered %0d", address, response));
    $display("%t read of %03h held: address taken in core cycle %0d, R handshake in %0d, words dropped meanwhile %0d",
             $realtime, address, address_cycle, response_cycle, words);
  endtask

  task automatic check_held_clears(int client);
    logic [31:0] value;
    int overflows;
    int underflows;

    // ERRORS
    read_errors(overflows, underflows);
    send_stray(100);
    send_stray(120);
    send_stray(127);
    core_wait(100);
    held_clear_read(ERRORS, 101, 2, value);
    check(value[15:0] == 3,
          $sformatf("ERRORS read with rready held %0d cfg_clk cycles gave %08h, %0d overflows, expected the 3 from before the read",
                    CLEAR_HOLD, value, value[15:0]));
    read_ok(ERRORS, value);
    check(value[15:0] == 2,
          $sformatf("ERRORS read after the held read gave %08h, %0d overflows, expected the 2 that arrived while rvalid waited",
                    value, value[15:0]));
    read_ok(ERRORS, value);
    check(value[15:0] == 0, $sformatf("ERRORS read a third time gave %08h, %0d overflows, expected 0", value,
                                      value[15:0]));

    // CLI_STAT overflow bit
    send_stray(client);
    core_wait(100);
    held_clear_read(client_address(client, 12), client, 1, value);
    check(value[18] == 1,
          $sformatf("CLI_STAT[%0d] read with rready held gave %08h, expected the overflow bit set before the read",
                    client, value));
    read_ok(client_address(client, 12), value);
    check(value[18] == 1,
          $sformatf("CLI_STAT[%0d] read after the held read gave %08h, expected the overflow bit of the word that arrived while rvalid waited",
                    client, value));
    read_ok(client_address(client, 12), value);
    check(value[18] == 0, $sformatf("CLI_STAT[%0d] read a third time gave %08h, expected the overflow bit clear",
                                    client, value));
    read_errors(overflows, underflows);
    check(overflows == 2, $sformatf("%0d overflows counted for the two words to client %0d, expected 2", overflows,
                                    client));
  endtask

  // One dropped word at each core cycle from SWEEP_LEAD before the start of a held read that clears to a few
  // after it, so that its count meets the clear in some cycle. It must show in exactly one of the two reads.
  task automatic sweep_clear_read(string name, logic [11:0] address, int tag, bit sticky);
    logic [31:0] first;
    logic [31:0] second;
    logic [1:0] response;
    longint address_cycle;
    longint response_cycle;
    int first_count;
    int second_count;
    int counted_before;
    int counted_after;
    counted_before = 0;
    counted_after = 0;
    for (int offset = 0; offset < SWEEP_SPAN; offset++) begin
      axi_lock();
      fork
        begin
          core_wait(offset);
          send_stray(tag);
        end
        begin
          core_wait(SWEEP_LEAD);
          read_timed(address, 4, first, response, address_cycle, response_cycle);
        end
      join
      axi_busy = 0;
      core_wait(100);
      read_ok(address, second);
      first_count = sticky ? int'(first[18]) : int'(first[15:0]);
      second_count = sticky ? int'(second[18]) : int'(second[15:0]);
      check(first_count + second_count == 1,
            $sformatf("%s: a word sent %0d core cycles before a held read (address taken in core cycle %0d) shows %0d times in that read (%08h) and %0d times in the next (%08h), expected once",
                      name, SWEEP_LEAD - offset, address_cycle, first_count, first, second_count, second));
      counted_before += first_count == 1 && second_count == 0;
      counted_after += first_count == 0 && second_count == 1;
    end
    check(counted_before > 0 && counted_after > 0,
          $sformatf("%s: the sweep did not cross the clear, %0d words counted before it and %0d after", name,
                    counted_before, counted_after));
    $display("%t %s: %0d words counted before the clear, %0d after", $realtime, name, counted_before, counted_after);
  endtask

  task automatic check_clear_sweeps(int client);
    int overflows;
    int underflows;
    read_errors(overflows, underflows);
    sweep_clear_read("ERRORS against a dropped word", ERRORS, 110, 0);
    sweep_clear_read($sformatf("CLI_STAT[%0d] against a dropped word", client), client_address(client, 12), client, 1);
    read_errors(overflows, underflows);
    check(overflows == SWEEP_SPAN, $sformatf("%0d overflows counted for the %0d words of the CLI_STAT sweep",
                                             overflows, SWEEP_SPAN));
  endtask

  // A read and a write in flight together, on two registers and on one
  localparam int OVERLAP_FIRST = -6;
  localparam int OVERLAP_LAST = 14;

  // read_wait is the wait of a read for its register's port, beyond the AXI access
  function automatic real overlaps_ns(int read_wait);
    return 2 * (OVERLAP_LAST - OVERLAP_FIRST + 2) * (axi_ns(2) + cycles_ns(2 * read_wait + 12)) + axi_ns(2);
  endfunction

  // The read starts read_offset core cycles after the write, or right after the write's B handshake
  task automatic overlap_access(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                                int read_offset, bit read_after_response, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output bit together, output bit read_after);
    longint write_address_cycle;
    longint write_data_cycle;
    longint write_response_cycle;
    longint read_address_cycle;
    longint read_response_cycle;
    axi_lock();
    timed_write_done = 0;
    fork
      begin
        if (read_offset < 0)
          core_wait(-read_offset);
        write_timed(write_address, write_data, 0, 0, 0, 1, write_response, write_address_cycle, write_data_cycle,
                    write_response_cycle);
      end
      begin
        if (read_after_response)
          wait (timed_write_done);
        else if (read_offset > 0)
          core_wait(read_offset);
        read_timed(read_address, 0, read_data, read_response, read_address_cycle, read_response_cycle);
      end
    join
    axi_busy = 0;
    together = read_address_cycle <= write_response_cycle && write_address_cycle <= read_response_cycle
               && write_data_cycle <= read_response_cycle;
    read_after = read_address_cycle > write_response_cycle;
  endtask

  task automatic check_overlaps(string name, logic [11:0] target, logic [11:0] other, logic [31:0] first_value,
                                logic [31:0] second_value);
    logic [31:0] other_value;
    logic [31:0] current;
    logic [31:0] next;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit together;
    bit read_after;
    int together_count;
    int after_count;
    int old_count;
    int new_count;
    together_count = 0;
    after_count = 0;
    old_count = 0;
    new_count = 0;
    read_ok(other, other_value);
    read_ok(target, current);

    // different registers
    for (int offset = OVERLAP_FIRST; offset <= OVERLAP_LAST; offset++) begin
      next = current == first_value ? second_value : first_value;
      overlap_access(target, next, other, offset, 0, write_response, read_data, read_response, together, read_after);
      together_count += together;
      check(write_response == 2'b00 && read_response == 2'b00 && read_data == other_value,
            $sformatf("%s: write of %08h to %03h beside a read of %03h %0d core cycles later: write answered %0d, read gave %08h with %0d, expected %08h with 0",
                      name, next, target, other, offset, write_response, read_data, read_response, other_value));
      read_ok(target, value);
      check(value == next, $sformatf("%s: %03h reads %08h after a write of %08h beside a read of %03h, offset %0d",
                                     name, target, value, next, other, offset));
      current = next;
    end

    // one register, and a read right after the B handshake
    for (int offset = OVERLAP_FIRST; offset <= OVERLAP_LAST + 1; offset++) begin
      next = current == first_value ? second_value : first_value;
      overlap_access(target, next, target, offset, offset > OVERLAP_LAST, write_response, read_data, read_response,
                     together, read_after);
      together_count += together;
      after_count += read_after;
      check(write_response == 2'b00 && read_response == 2'b00,
            $sformatf("%s: write of %08h to %03h with a read of it, offset %0d: responses %0d and %0d", name, next,
                      target, offset, write_response, read_response));
      if (read_after)
        check(read_data == next,
              $sformatf("%s: read of %03h whose address was taken after the B handshake of a write of %08h gave %08h",
                        name, target, next, read_data));
      else
        check(read_data == current || read_data == next,
              $sformatf("%s: read of %03h in flight with a write of %08h over %08h, offset %0d, gave %08h", name,
                        target, next, current, offset, read_data));
      old_count += read_data == current && current != next;
      new_count += read_data == next;
      read_ok(target, value);
      check(value == next, $sformatf("%s: %03h reads %08h after a write of %08h beside a read of it, offset %0d",
                                     name, target, value, next, offset));
      current = next;
    end
    check(together_count > 0 && after_count > 0,
          $sformatf("%s: %0d accesses with the read and the write in flight together, %0d reads after the write's response",
                    name, together_count, after_count));
    $display("%t %s: %0d accesses in flight together, on one register %0d reads gave the old value, %0d the new, %0d came after the response",
             $realtime, name, together_count, old_count, new_count, after_count);
  endtask

  // SLIPS with the express source held back, so that every reader page repeats the last express page. A
  // read counts the pages since the read before, a held read leaves the pages of its wait to the next, and
  // the reads add up to what the output showed.
  localparam int SLIP_HOLD = 400;
  localparam int SLIP_SWEEP = 47;

  function automatic real held_slips_ns();
    return pages_ns(5 + 2 + 9 + 1 + SLIP_SWEEP + 1 + 10 + 5 + 5) + axi_ns(SLIP_SWEEP + 6) + cycles_ns(2 * SLIP_SWEEP);
  endfunction

  // Page ends in an interval of the output, with a page either side for the sampling
  task automatic check_page_count(string when, int counted, longint words);
    int low;
    int high;
    low = int'(words / 80) - 1;
    high = int'((words + 79) / 80) + 1;
    check(counted >= low && counted <= high,
          $sformatf("%s: SLIPS counts %0d repeats, the output moved %0d slot-words, expected %0d to %0d", when,
                    counted, words, low, high));
  endtask

  task automatic check_held_slips();
    logic [31:0] value;
    logic [1:0] response;
    longint address_cycle;
    longint response_cycle;
    longint words_before;
    longint words_taken;
    int repeats_base;
    int discards_base;
    int repeats_sum;
    int discards_sum;
    int repeats_quiet;
    read_ok(SLIPS, value);
    repeats_base = express.repeats;
    discards_base = express.discards;
    repeats_sum = 0;
    discards_sum = 0;
    express_on = 0;
    wait_pages(5);
    read_ok(SLIPS, value);
    repeats_sum += value[31:16];
    discards_sum += value[15:0];
    words_before = line_words;
    wait_pages(2);

    // held read
    axi_lock();
    timed_read_valid = 0;
    fork
      read_timed(SLIPS, SLIP_HOLD, value, response, address_cycle, response_cycle);
      begin
        wait (timed_read_valid);
        words_taken = line_words;
      end
    join
    axi_busy = 0;
    repeats_sum += value[31:16];
    discards_sum += value[15:0];
    check_page_count($sformatf("SLIPS read with rready held %0d cfg_clk cycles", SLIP_HOLD), value[31:16],
                     words_taken - words_before);
    read_ok(SLIPS, value);
    repeats_sum += value[31:16];
    discards_sum += value[15:0];
    check_page_count("SLIPS read after the held read", value[31:16], line_words - words_taken);
    $display("%t SLIPS after a read held for %0d slot-words: %0d repeats", $realtime, line_words - words_taken,
             value[31:16]);

    // reads at each cfg_clk phase of a page
    words_before = line_words;
    for (int i = 0; i < SLIP_SWEEP; i++) begin
      wait_output_slot(40);
      core_wait(2 * i);
      read_ok(SLIPS, value);
      repeats_sum += value[31:16];
      discards_sum += value[15:0];
      check_page_count($sformatf("SLIPS read %0d core cycles after output slot 40", 2 * i), value[31:16],
                       line_words - words_before);
      words_before = line_words;
    end

    // the source runs again, and the reads add up once it is quiet
    express_on = 1;
    wait_pages(10);
    read_ok(SLIPS, value);
    repeats_sum += value[31:16];
    discards_sum += value[15:0];
    repeats_quiet = express.repeats;
    wait_pages(5);
    read_ok(SLIPS, value);
    repeats_sum += value[31:16];
    discards_sum += value[15:0];
    wait_pages(5);
    check(express.repeats == repeats_quiet,
          $sformatf("SLIPS sum: the express output repeated %0d pages in the last ten, the sum below may be off",
                    express.repeats - repeats_quiet));
    check(repeats_sum == express.repeats - repeats_base && discards_sum == express.discards - discards_base,
          $sformatf("SLIPS reads add up to %0d repeats and %0d discards, the express output showed %0d and %0d",
                    repeats_sum, discards_sum, express.repeats - repeats_base, express.discards - discards_base));
    $display("%t SLIPS with the express source held back: %0d repeats over %0d reads", $realtime, repeats_sum,
             SLIP_SWEEP + 5);
  endtask

  // Overflow and underflow counters, sticky bits and register responses, with split, held and overlapping
  // AXI transfers
  task automatic run_errors();
    int overflows;
    int underflows;
    logic [31:0] value;
    logic [31:0] second_value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit together;
    bit read_after;
    int dropped;
    string wrong_bits;
    for (int c = 0; c < 4; c++)
      add_client(c, 20 * c, 1, 1, c == 1 ? nominal_odu0() : 0, nominal_odu0());
    add_client(4, 50, 3, 1, 0, 370);
    add_client(41, 70, 1, 1, 0, nominal_odu0());
    map_mixed(1);
    // the stray words take two cli_clk cycles each, one to every tag
    plan_run(power_on_ns() + provision_ns() + axi_ns(1 + clients_used()) + cycles_ns(700) + 2 * 128 * cli_period
             + axi_ns(4 + 2 * CLIENTS + 20 + 6 * (128 - CLIENTS)) + split_writes_ns() + held_write_pairs_ns()
             + held_clears_ns() + clear_sweeps_ns() + overlaps_ns(0) + 4 * (axi_ns(1) + cycles_ns(12)) + axi_ns(2)
             + cycles_ns(80) + pages_ns(120) + axi_ns(6));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    provision();
    set_ctrl(1, 1, 1);
    framer.strict = 0;
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c])
        framer.backlog[c] += 96.0 * client_slots[c];
    enable_clients();
    core_wait(300);
    read_errors(overflows, underflows);

    // a bad tag, a disabled client and full rings, while Cm 0 keeps the rings full
    send_stray(100);
    send_stray(127);
    send_stray(45);
    send_stray(2);
    send_stray(4);
    send_stray(4);
    core_wait(100);
    read_errors(overflows, underflows);
    check(overflows == 6, $sformatf("%0d overflows counted for six dropped words", overflows));
    read_ok(client_address(4, 12), value);
    check(value[18] == 1, "client 4 overflow bit not set");
    read_ok(client_address(4, 12), value);
    check(value[18] == 0, "client 4 overflow bit not cleared by its read");
    read_ok(client_address(3, 12), value);
    check(value[18] == 0, "client 3 overflow bit set");
    for (int c = 0; c < CLIENTS; c++) begin
      int fill;
      if (!client_used[c] || client_nominal[c] != 0)
        continue;
      read_fill(c, fill);
      check(fill == 96 * client_slots[c] && framer.held[c] == 0,
            $sformatf("client %0d fill %0d with %0d credits held, ring of %0d bytes", c, fill, framer.held[c],
                      96 * client_slots[c]));
    end

    // a word for a full ring or a disabled client sets that client's overflow bit
    for (int c = 0; c < CLIENTS; c++)
      if (!client_used[c] || client_nominal[c] == 0)
        send_stray(c);
    core_wait(100);
    dropped = 0;
    wrong_bits = "";
    for (int c = 0; c < CLIENTS; c++) begin
      bit expected;
      expected = !client_used[c] || client_nominal[c] == 0;
      dropped += expected;
      read_ok(client_address(c, 12), value);
      if (value[18] != expected)
        wrong_bits = $sformatf("%s %0d:%0d", wrong_bits, c, value[18]);
    end
    check(wrong_bits == "", $sformatf("after a word to each full or disabled client, overflow bits of clients%s",
                                      wrong_bits));
    read_errors(overflows, underflows);
    check(overflows == dropped, $sformatf("%0d overflows counted for %0d words to full or disabled clients", overflows,
                                          dropped));

    // register responses
    axi_write(ID, 32'h1234_5678, response);
    check(response == 2'b10, $sformatf("write to ID answered %0d", response));
    axi_write(12'h0F0, 32'h1, response);
    check(response == 2'b10, $sformatf("write to an unmapped address answered %0d", response));
    axi_write(map_active_address(3), 32'h1, response);
    check(response == 2'b10, $sformatf("write to MAP_ACTIVE answered %0d", response));
    axi_read(12'h0F0, value, response);
    check(response == 2'b00 && value == 32'h0, $sformatf("unmapped read gave %08h, response %0d", value, response));
    axi_read(MAP_COMMIT, value, response);
    check(response == 2'b00 && value == 32'h0, $sformatf("MAP_COMMIT read gave %08h, response %0d", value, response));
    axi_read(ID, value, response);
    check(response == 2'b00 && value == 32'h0DC0_0100, $sformatf("ID read %08h after a write to it", value));

    // back-to-back reads
    read_back_to_back(ID, client_address(0, 0), value, second_value);
    check(value == 32'h0DC0_0100 && second_value == client_config(0, 1),
          $sformatf("back-to-back reads of ID and CLI_CFG[0] gave %08h and %08h", value, second_value));

    // tags beyond the client count
    for (int tag = CLIENTS; tag < 128; tag++)
      send_stray(tag);
    core_wait(100);
    read_errors(overflows, underflows);
    check(overflows == 128 - CLIENTS, $sformatf("%0d overflows counted for %0d words with tags %0d to 127", overflows,
                                                128 - CLIENTS, CLIENTS));

    // unmapped client registers
    for (int c = CLIENTS; c < 128; c++) begin
      axi_write(client_address(c, 0), {1'b1, 16'd0, 7'd1, 1'b0, 7'd70}, response);
      check(response == 2'b10, $sformatf("write to CLI_CFG[%0d] answered %0d", c, response));
      axi_write(client_address(c, 4), 32'd200, response);
      check(response == 2'b10, $sformatf("write to CLI_NOM[%0d] answered %0d", c, response));
      for (int offset = 0; offset < 16; offset += 4) begin
        axi_read(client_address(c, offset), value, response);
        check(response == 2'b00 && value == 32'h0, $sformatf("client %0d register %0d reads %08h, response %0d", c,
                                                              offset / 4, value, response));
      end
    end
    for (int c = 0; c < CLIENTS; c++) begin
      read_ok(client_address(c, 0), value);
      check(value == (client_used[c] ? client_config(c, 1) : 32'h0),
            $sformatf("CLI_CFG[%0d] reads %08h after writes beyond the client count", c, value));
      check(framer.clears[c] == 0, $sformatf("client %0d got a credit clear from a write beyond the client count", c));
    end

    // unnamed bits and write strobes
    axi_write(CTRL, 32'hFFFF_FFF8 | 32'(ctrl_bits), response, 4'b0001);
    check(response == 2'b00, $sformatf("CTRL write with other bits set answered %0d", response));
    read_ok(CTRL, value);
    check(value == 32'(ctrl_bits), $sformatf("CTRL reads %08h", value));
    axi_write(client_address(0, 4), 32'hFFFF_EA5A, response, 4'b0010);
    read_ok(client_address(0, 4), value);
    check(value == 32'h2A5A, $sformatf("CLI_NOM[0] reads %08h after a write of FFFFEA5A with strobes 0010", value));
    axi_write(client_address(0, 4), 32'h0, response, 4'b1000);
    read_ok(client_address(0, 4), value);
    check(value == 32'h0, $sformatf("CLI_NOM[0] reads %08h after a write of 0 with strobes 1000", value));
    axi_write(cal_address(79), 32'hFFFF_FF00, response, 4'b0100);
    read_ok(cal_address(79), value);
    check(value == 32'h0, $sformatf("CAL[79] reads %08h after a write of FFFFFF00", value));

    // split and held writes, held reads that clear and overlapping accesses, on the CLI_NOM of clients that
    // are not provisioned and the overflow bit of a disabled one
    check_split_writes(30);
    check_held_write_responses(30);
    check_held_clears(44);
    check_clear_sweeps(44);
    check_overlaps("CLI_NOM", client_address(30, 4), client_address(31, 4), 32'h0000_1A2B, 32'h0000_25D4);
    read_ok(client_address(31, 4), second_value);
    for (int offset = -2; offset <= 4; offset += 2) begin
      overlap_access(ID, 32'hFFFF_FFFF, client_address(31, 4), offset, 0, response, value, read_response, together,
                     read_after);
      check(response == 2'b10 && read_response == 2'b00 && value == second_value,
            $sformatf("write to ID beside a read of CLI_NOM[31] %0d core cycles later: write answered %0d, read gave %08h with %0d, expected 2, then %08h with 0",
                      offset, response, value, read_response, second_value));
    end
    write_ok(client_address(30, 4), 32'h0);
    write_ok(client_address(31, 4), 32'h0);

    // steady traffic, then client 1 runs dry; the clients from Cm 0 need a few periods to show data
    wait_pages(60);
    read_errors(overflows, underflows);
    framer.strict = 1;
    wait_pages(20);
    expect_tracking("errors, before the underflow");
    expect_no_errors("errors, before the underflow");
    framer.strict = 0;
    framer.source_on[1] = 0;
    framer.backlog[1] = 0.0;
    demapper.stop(1);
    wait_pages(40);
    read_errors(overflows, underflows);
    check(underflows > 0 && overflows == 0,
          $sformatf("%0d underflows and %0d overflows counted while client 1 had no data", underflows, overflows));
    read_ok(client_address(1, 12), value);
    check(value[17] == 1, "client 1 underflow bit not set");
    check(value[12:0] == 0, $sformatf("client 1 fill reads %0d after running dry", value[12:0]));
    read_ok(client_address(0, 12), value);
    check(value[17] == 0, "client 0 underflow bit set");
    client_used[1] = 0;
    expect_tracking("errors end");
  endtask

  task automatic wait_flushes(string when);
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      read_ok(STATUS, status);
      guard++;
    end while (status[3] && guard < 2000);
    check(!status[3], $sformatf("%s: flushes never ended", when));
  endtask

  // Credits on disable, resize and enable, with words outstanding
  task automatic run_provisioning();
    logic [31:0] value;
    int exact;
    int slot;
    int overflows;
    int underflows;
    int guard;
    for (int c = 0; c < 4; c++)
      add_client(c, 10 * c, 1, 1, nominal_odu0(), nominal_odu0());
    add_client(4, 40, 2, 1, 248, 248);
    slot = 43;
    for (int c = 5; c < CLIENTS; c++) begin
      while (calendar[slot % 80] >= 0 || slot % 80 == 42)
        slot++;
      add_client(c, slot % 80, 1, 1, nominal_odu0(), nominal_odu0());
    end
    map_mixed(1);
    // a client enabled from Cm 0 waits for two strobes, a period and a half on average
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(20) + axi_ns(1) + flushes_ns(2) + pages_ns(3) + axi_ns(88)
             + pages_ns(1) + 300.0 * cli_period + axi_ns(3) + pages_ns(12) + cycles_ns(250) + pages_ns(44) + axi_ns(6)
             + cycles_ns(500) + axi_ns(5) + credit_reset_ns() + 600.0 * cli_period + pages_ns(SETTLE_PAGES + 30)
             + axi_ns(2) + ceiling_ns() + axi_ns(3 * CLIENTS) + flushes_ns(CLIENTS) + cycles_ns(10 * CLIENTS)
             + 300.0 * cli_period + pages_ns(60) + ceiling_ns() + axi_ns(3));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(20);
    expect_no_errors("before the flushes");

    // disable client 1 with credits outstanding; the framer sends two words after the clear
    framer.late_allowed = 2;
    demapper.stop(1);
    framer.strict = 0;
    write_ok(client_address(1, 0), client_config(1, 0));
    framer.enabled[1] = 0;
    guard = 0;
    do begin
      read_ok(client_address(1, 12), value);
      guard++;
    end while (value[16] && guard < 500);
    check(!value[16], "client 1 flush never ended");
    check(framer.clears[1] == 1, $sformatf("client 1 got %0d credit clears on disable", framer.clears[1]));
    check(framer.held[1] == 0, $sformatf("client 1 holds %0d credits after its clear", framer.held[1]));
    read_errors(overflows, underflows);
    check(overflows >= framer.late_sent[1],
          $sformatf("%0d overflows counted, %0d words were sent after the clear", overflows, framer.late_sent[1]));
    wait_pages(3);
    demapper.disabled[1] = 1;
    check(framer.held[1] == 0, "client 1 got credit while disabled");

    // resize client 4 from 2 to 3 slots: disable, calendar, enable while the flush may still run
    demapper.stop(4);
    write_ok(client_address(4, 0), client_config(4, 0));
    calendar[42] = 4;
    write_ok(cal_address(42), {24'd0, 1'b1, 7'd4});
    demapper.set_calendar(42, 4);
    client_slots[4] = 3;
    client_base[4] = next_block;
    next_block += 3;
    client_rate[4] = 370.0;
    client_nominal[4] = 0;
    write_ok(client_address(4, 4), 32'h0);
    read_ok(client_address(4, 12), value);
    $display("%t client 4 flush busy %0d before its new CLI_CFG", $realtime, value[16]);
    framer.slots[4] = 3;
    write_ok(client_address(4, 0), client_config(4, 1));
    map_express[42] = 0;
    map_row[42] = 42;
    for (int k = 0; k < 80; k++)
      express.set_next_map(k, map_valid[k], map_express[k], map_row[k]);
    write_map();
    commit_map();
    guard = 0;
    do begin
      read_ok(client_address(4, 12), value);
      guard++;
    end while (value[16] && guard < 500);
    read_ok(client_address(4, 0), value);
    check(value == client_config(4, 1), $sformatf("CLI_CFG[4] reads %08h after the resize", value));
    cli_wait(300);
    check(framer.clears[4] == 1, $sformatf("client 4 got %0d credit clears on resize", framer.clears[4]));
    check(framer.credits_since_grant[4] == 18,
          $sformatf("client 4 got %0d credits after its resize to 18 words", framer.credits_since_grant[4]));
    $display("case 3: client 4 resized from 2 to 3 slots with credits outstanding: %0d clear, %0d credits for its new ring of 18",
             framer.clears[4], framer.credits_since_grant[4]);
    demapper.start_at(4, 3, 16 * framer.words_at_grant[4]);
    framer.rate[4] = bytes_per_cli_cycle(370.0);
    framer.backlog[4] += 96.0 * 3;

    // enable client 1 again from Cm 0 just after a strobe, so that its ring is full at the next sweep
    client_nominal[1] = 0;
    write_ok(client_address(1, 4), 32'h0);
    framer.backlog[1] += 96.0;
    @(posedge line_mfs);
    core_wait(100);
    enable_client(1);
    @(posedge line_mfs);
    core_wait(150);
    read_ok(client_address(1, 8), value);
    $display("%t client 1 after its first sweep from Cm 0: CLI_CM %08h", $realtime, value);
    check(value[13:0] == 0 && (value[29:16] == 0 || value[29:16] == 18),
          $sformatf("client 1 reads Cm %0d in use and %0d measured after its first sweep from Cm 0 with a full ring",
                    value[13:0], value[29:16]));
    check(framer.credits_since_grant[1] == 6 && framer.clears[1] == 1,
          $sformatf("client 1 enabled again got %0d credits, %0d clears", framer.credits_since_grant[1],
                    framer.clears[1]));
    $display("case 3: client 1 disabled with credits outstanding: %0d clear, %0d words dropped in the drain, then %0d credits when enabled again",
             framer.clears[1], framer.late_sent[1], framer.credits_since_grant[1]);
    wait_pages(24);
    check(demapper.first_jc_seen[1] && demapper.first_jc_cm[1] == 0 && demapper.first_jc_remainder[1] == 0,
          $sformatf("client 1 enabled again from Cm 0 sent Cm %0d and remainder %02h first", demapper.first_jc_cm[1],
                    demapper.first_jc_remainder[1]));
    read_errors(overflows, underflows);
    framer.strict = 1;
    wait_pages(20);
    expect_tracking("after disable, resize and enable");
    expect_no_errors("after disable, resize and enable");

    // client 2 disabled through a client reset, then enabled; client 3 enabled during the reset
    write_ok(client_address(2, 0), client_config(2, 0));
    framer.enabled[2] = 0;
    demapper.stop(2);
    write_ok(client_address(3, 0), client_config(3, 0));
    framer.enabled[3] = 0;
    demapper.stop(3);
    core_wait(500);
    framer.strict = 0;
    demapper.stale_allowed = 1;
    for (int c = 2; c < 4; c++) begin
      client_nominal[c] = 0;
      write_ok(client_address(c, 4), 32'h0);
      framer.backlog[c] += 48.0;
    end
    fork
      cli_reset(RESET_NS);
      begin
        #5;
        enable_client(3);
      end
    join
    all_clients_search();
    demapper.stop(2);
    wait_credit_reset_low();
    cli_wait(300);
    check(framer.grants_after_reset[2] == 0, "disabled client 2 got credit after cli_rst_n");
    check(framer.grants_after_reset[3] == 6, $sformatf("client 3, enabled during cli_rst_n, got %0d credits",
                                                       framer.grants_after_reset[3]));
    enable_client(2);
    cli_wait(300);
    check(framer.grants_after_reset[2] == 6, $sformatf("client 2 got %0d credits on enable after cli_rst_n",
                                                       framer.grants_after_reset[2]));
    $display("case 3: client 3 enabled during a client reset got %0d credits, client 2 enabled after it got %0d",
             framer.grants_after_reset[3], framer.grants_after_reset[2]);
    wait_pages(SETTLE_PAGES);
    demapper.stale_allowed = 0;
    read_errors(overflows, underflows);
    $display("%t after the client reset: %0d underflows while the Cm loop settled, %0d streams found again",
             $realtime, underflows, demapper.stale_resyncs);
    framer.strict = 1;
    wait_pages(30);
    expect_tracking("after the client reset");
    check_credit_ceiling("after the client reset");
    expect_no_errors("after the client reset");

    // all clients flushed and enabled
    for (int c = 0; c < CLIENTS; c++) begin
      demapper.stop(c);
      framer.enabled[c] = 0;
      write_ok(client_address(c, 0), client_config(c, 0));
    end
    wait_flushes("disable of every client");
    framer.strict = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_nominal[c] = 0;
      write_ok(client_address(c, 4), 32'h0);
      framer.backlog[c] += 96.0 * client_slots[c];
    end
    read_errors(overflows, underflows);
    framer.strict = 1;
    enable_clients();
    wait_flushes("enable of every client");
    cli_wait(300);
    exact = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      check(framer.credits_since_grant[c] == 6 * client_slots[c],
            $sformatf("client %0d enabled again got %0d credits, ring of %0d", c, framer.credits_since_grant[c],
                      6 * client_slots[c]));
      exact += framer.credits_since_grant[c] == 6 * client_slots[c];
    end
    $display("case 3: %0d clients flushed and enabled again, %0d of them with exactly their ring's credit", CLIENTS,
             exact);
    wait_pages(60);
    expect_tracking("provisioning end");
    check_credit_ceiling("provisioning end");
    expect_no_errors("provisioning end");
  endtask

  // Bytes mapped for one client from the Cm of its JC slot-words, which the line output shows on output
  // slot 0 in page 0 while the client owns tributary slot 0 and the map is straight
  int deficit_client = -1;
  int deficit_cm[$];
  int deficit_from;
  longint deficit_mapped;

  always @(negedge line_clk) begin
    int cm;
    int k;
    bit [7:0] remainder;
    if (deficit_client >= 0 && powered && line_rst_n && line_out_valid === 1'b1 && line_ready
        && line_out_slot == 7'd0 && line_out_page == 3'd0) begin
      void'(oduxc_gmp_reference::jc_error(line_out_data[47:0],
                                          oduxc_gmp_reference::payload_positions(client_slots[deficit_client]), cm,
                                          remainder));
      deficit_cm.push_back(cm);
      // the period that ends here used the Cm sent one JC slot-word earlier
      k = deficit_cm.size() - 1;
      if (deficit_from >= 0 && k > deficit_from && k >= 2)
        deficit_mapped += deficit_cm[k - 2];
    end
  end

  localparam int DEFICIT_CLIENT = 3;
  // Reach of the 15-bit fill counter below empty
  localparam int DEFICIT_BYTES = 16384;
  localparam int DEFICIT_PAUSE_PAGES = 90;
  localparam real DEFICIT_BEYOND_NS = 3000.0;

  // An ODUflex on all 80 slots whose framer sends on every credit and then stops, while the mapper goes on at
  // its Cm until the ring is further below empty than the fill counter reaches. The framer's count must never
  // pass the grant, CLI_STAT shows no fill while the ring is below empty, and a flush brings the client back
  // with its stream from the first byte sent after it.
  task automatic run_deep_underflow();
    logic [31:0] value;
    int c;
    int ring;
    int overflows;
    int underflows;
    int guard;
    bit underflow_seen;
    int fill_reads;
    int worst_fill;
    real pause_ns;
    real grant_back_ns;
    real passed_ns;
    longint deficit_low;
    longint restart_offset;
    c = DEFICIT_CLIENT;
    add_client(c, 0, 80, 1, oduxc_gmp_reference::payload_positions(80), oduxc_gmp_reference::payload_positions(80));
    map_mixed(1);
    ring = 6 * client_slots[c];
    // the ring passes the counter's reach about 30 pages into the pause
    plan_run(power_on_ns() + provision_ns() + axi_ns(3) + pages_ns(60 + 35 + 40) + DEFICIT_BEYOND_NS + flushes_ns(1)
             + axi_ns(6));
    power_on();
    provision();
    set_ctrl(1, 1, 1);
    framer.strict = 1;
    deficit_client = c;
    deficit_from = -1;

    // from the first byte, at the full rate of the ingress
    demapper.start_at(c, client_slots[c], 0, client_nominal[c]);
    framer.slots[c] = client_slots[c];
    framer.rate[c] = 16.0;
    framer.backlog[c] = 16.0;
    framer.source_on[c] = 1;
    framer.enabled[c] = 1;
    write_ok(client_address(c, 0), client_config(c, 1));
    wait_pages(60);
    expect_tracking("deep underflow, before the pause");
    expect_no_errors("deep underflow, before the pause");

    // the framer stops, and its count comes back to the grant
    framer.hold[c] = 1;
    demapper.stop(c);
    deficit_from = deficit_cm.size();
    pause_ns = $realtime;
    grant_back_ns = -1.0;
    passed_ns = -1.0;
    underflow_seen = 0;
    fill_reads = 0;
    worst_fill = 0;
    while ((passed_ns < 0.0 || $realtime - passed_ns < DEFICIT_BEYOND_NS)
           && $realtime - pause_ns < pages_ns(DEFICIT_PAUSE_PAGES)) begin
      core_wait(200);
      if (grant_back_ns < 0.0 && framer.held[c] == ring)
        grant_back_ns = $realtime;
      deficit_low = deficit_mapped - 16 * ring;
      if (passed_ns < 0.0 && deficit_low > DEFICIT_BYTES) begin
        passed_ns = $realtime;
        $display("%t deep underflow: the ring is more than %0d bytes below empty, %.2f us into the pause", $realtime,
                 DEFICIT_BYTES, (passed_ns - pause_ns) / 1000.0);
      end

      // the fill reads 0 from the read after the first that shows the underflow
      read_ok(client_address(c, 12), value);
      if (underflow_seen) begin
        fill_reads++;
        if (value[12:0] > worst_fill)
          worst_fill = value[12:0];
        check(value[12:0] == 0,
              $sformatf("CLI_STAT[%0d] reads %08h, a fill of %0d bytes, %.2f us into the pause with the ring below empty",
                        c, value, value[12:0], ($realtime - pause_ns) / 1000.0));
      end
      underflow_seen |= value[17];
    end
    check(grant_back_ns >= 0.0, $sformatf("client %0d holds %0d credits in the pause, its grant is %0d", c,
                                          framer.held[c], ring));
    check(passed_ns >= 0.0 && $realtime - passed_ns >= DEFICIT_BEYOND_NS,
          $sformatf("the ring came no further than %0d bytes below empty in %0d pages of the pause, Cm %p", deficit_low,
                    DEFICIT_PAUSE_PAGES, deficit_cm[deficit_from - 1:$]));
    check(fill_reads > 0, "no CLI_STAT read with the ring below empty");
    $display("%t deep underflow: credits back at the grant %.2f us into the pause, %0d bytes below empty at least, %0d fill reads below empty, largest %0d",
             $realtime, (grant_back_ns - pause_ns) / 1000.0, deficit_low, fill_reads, worst_fill);
    $display("deep underflow: Cm sent %p", deficit_cm[deficit_from - 1:$]);

    // flush, and the client again from the next byte sent
    framer.enabled[c] = 0;
    write_ok(client_address(c, 0), client_config(c, 0));
    guard = 0;
    do begin
      read_ok(client_address(c, 12), value);
      guard++;
    end while (value[16] && guard < 500);
    check(!value[16], $sformatf("client %0d flush never ended", c));
    check(framer.clears[c] == 1 && framer.held[c] == 0,
          $sformatf("client %0d got %0d credit clears and holds %0d credits after its flush", c, framer.clears[c],
                    framer.held[c]));
    read_errors(overflows, underflows);
    read_ok(client_address(c, 12), value);
    restart_offset = 16 * framer.words_sent[c];
    demapper.start_at(c, client_slots[c], restart_offset, client_nominal[c]);
    framer.hold[c] = 0;
    framer.enabled[c] = 1;
    write_ok(client_address(c, 0), client_config(c, 1));
    wait_pages(40);
    expect_tracking("deep underflow, after the flush");
    expect_no_errors("deep underflow, after the flush");
    read_ok(client_address(c, 12), value);
    check(value[18] == 0 && value[17] == 0, $sformatf("CLI_STAT[%0d] reads %08h after the flush", c, value));
    check(framer.credits_since_grant[c] >= ring,
          $sformatf("client %0d got %0d credits after its flush, ring of %0d", c, framer.credits_since_grant[c], ring));
    $display("deep underflow: after the flush the stream restarts at byte %0d, %0d bytes checked since", restart_offset,
             demapper.consumed[c] - restart_offset);
    deficit_client = -1;
  endtask

  // Express at exactly the line's rate, its pages moved one core cycle later against the reader's after every
  // PHASE_PAGES pages, through more than a whole page of phases. A page that completes at a reader page end
  // may be repeated, but none may be lost.
  localparam int PHASE_PAGES = 7;

  function automatic int phase_steps();
    return int'($ceil(pages_ns(1) / core_period)) + 2;
  endfunction

  task automatic run_express_phases();
    int discards;
    int repeats;
    int discards_before;
    int repeats_before;
    string repeat_steps;
    for (int k = 0; k < 80; k++) begin
      map_valid[k] = 1;
      map_express[k] = 1;
      map_row[k] = k;
    end
    plan_run(power_on_ns() + provision_ns() + axi_ns(1) + pages_ns(12) + 2 * slips_ns()
             + pages_ns(PHASE_PAGES * phase_steps() + 4) + axi_ns(1));
    power_on();
    demapper.mapped_stopped = 1;
    provision();
    start_express();
    set_ctrl(0, 0, 1);
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    wait_pages(12);
    clear_slips();

    // one core cycle per step
    discards_before = express.discards;
    repeats_before = express.repeats;
    repeat_steps = "";
    express_waits = 0;
    express_wait_every = PHASE_PAGES;
    while (express_waits < phase_steps()) begin
      core_wait(20);
      if (express.repeats != repeats_before) begin
        repeat_steps = $sformatf("%s %0d", repeat_steps, express_waits);
        repeats_before = express.repeats;
      end
      if (express.discards != discards_before) begin
        fail($sformatf("%0d express pages discarded at equal rates, phase step %0d of %0d", express.discards
                       - discards_before, express_waits, phase_steps()));
        discards_before = express.discards;
      end
    end
    express_wait_every = 0;
    wait_pages(4);
    compare_slips("express phase sweep", discards, repeats);
    check(discards == 0, $sformatf("SLIPS counts %0d express pages discarded at equal rates over %0d phase steps",
                                   discards, phase_steps()));
    $display("express phase sweep: %0d steps of one core cycle, %0d pages each, %0d repeats (at steps%s), %0d discards",
             phase_steps(), PHASE_PAGES, repeats, repeat_steps, discards);
    expect_no_errors("express phase sweep");
  endtask

  // Sticky error bits set in several clients, none of them read, when a core reset comes. Clients 0 to 5 run
  // dry and are then disabled, each with a word dropped after its flush. Client 6 runs dry and is still
  // mapped short at the reset. Clients 40 to 47 are never enabled and get a dropped word each. Client 0's
  // status and ERRORS show that the events happened.
  localparam int STICKY_WITNESS = 0;

  function automatic bit sticky_dry(int c);
    return c <= 6;
  endfunction

  function automatic bit sticky_dropped(int c);
    return c <= 5 || c >= 40;
  endfunction

  task automatic run_sticky_reset();
    logic [31:0] value;
    logic [1:0] response;
    int overflows;
    int underflows;
    int dropped;
    string wrong_bits;
    reset_traffic_plan();
    plan_run(power_on_ns() + start_traffic_ns() + pages_ns(8) + axi_ns(2) + pages_ns(24) + axi_ns(7) + flushes_ns(6)
             + axi_ns(2) + 4 * 14 * cli_period + cycles_ns(200) + axi_ns(3) + 200.0 * line_period + RESET_NS
             + axi_ns(CLIENTS + 3) + pages_ns(1) + reset_values_ns() + pages_ns(4));
    power_on();
    start_express();
    express_restart();
    express.source = oduxc_express_checker::RUNNING;
    start_traffic(1);
    wait_pages(8);
    expect_tracking("before the sticky events");
    expect_no_errors("before the sticky events");

    // framers of clients 0 to 6 stop
    framer.strict = 0;
    for (int c = 0; c < CLIENTS; c++)
      if (sticky_dry(c)) begin
        framer.source_on[c] = 0;
        framer.backlog[c] = 0.0;
        demapper.stop(c);
      end
    wait_pages(24);
    read_errors(overflows, underflows);
    check(underflows > 0 && overflows == 0,
          $sformatf("%0d underflows and %0d overflows counted while clients 0 to 6 had no data", underflows, overflows));

    // clients 0 to 5 disabled, then a word each to them and to clients 40 to 47
    for (int c = 0; c < CLIENTS; c++)
      if (sticky_dry(c) && sticky_dropped(c)) begin
        framer.enabled[c] = 0;
        write_ok(client_address(c, 0), client_config(c, 0));
      end
    wait_flushes("sticky clients disabled");
    read_errors(overflows, underflows);
    dropped = 0;
    for (int c = 0; c < CLIENTS; c++)
      if (sticky_dropped(c)) begin
        send_stray(c);
        dropped++;
      end
    core_wait(100);
    read_errors(overflows, underflows);
    check(overflows == dropped && underflows > 0,
          $sformatf("%0d overflows counted for %0d dropped words and %0d underflows while client 6 had no data",
                    overflows, dropped, underflows));
    read_ok(client_address(STICKY_WITNESS, 12), value);
    check(value[18:17] == 2'b11, $sformatf("CLI_STAT[%0d] reads %08h, both sticky bits were due", STICKY_WITNESS,
                                           value));
    $display("%t sticky events: %0d overflows for %0d dropped words, %0d underflows of client 6, CLI_STAT[%0d] %08h",
             $realtime, overflows, dropped, underflows, STICKY_WITNESS, value);

    // ERRORS holds counts at the reset too
    for (int c = 40; c < 44; c++)
      send_stray(c);
    core_wait(100);

    // core reset at its minimum length
    line_wait($urandom_range(200));
    line_disruption_window(1);
    core_reset(RESET_NS);
    for (int c = 0; c < CLIENTS; c++) begin
      demapper.stop(c);
      framer.enabled[c] = 0;
    end
    express.source = oduxc_express_checker::CHANGING;
    wrong_bits = "";
    for (int c = 0; c < CLIENTS; c++) begin
      read_ok(client_address(c, 12), value);
      if (value != 0)
        wrong_bits = $sformatf("%s %0d:%08h", wrong_bits, c, value);
    end
    check(wrong_bits == "", $sformatf("after core_rst_n, CLI_STAT off its reset value in clients%s", wrong_bits));
    wait_pages(1);
    for (int c = 0; c < CLIENTS; c++)
      demapper.disabled[c] = 1;
    axi_read(CTRL, value, response);
    check(value[2:0] == 3'b000, $sformatf("after core_rst_n: CTRL reads %08h", value));
    check_reset_values("after core_rst_n");
    read_ok(SLIPS, value);
    check(value == 0, $sformatf("after core_rst_n: SLIPS reads %08h", value));
    line_disruption_window(0);
    wait_pages(4);
  endtask

  // Clients that are never mapped, so that their count and fill are known exactly and each sweep's Cm_meas
  // can be predicted. Silent clients get no word. The others get a few words once, fewer than half their
  // ring, released just after a strobe so that the next sweep counts them all.
  localparam int FILL_TERM_CLIENTS = 7;
  localparam int FILL_TERM_STEPS = 4;

  int fill_term_id[FILL_TERM_CLIENTS];
  int fill_term_words[FILL_TERM_CLIENTS];
  int fill_term_step[FILL_TERM_CLIENTS];
  int fill_term_expected[FILL_TERM_CLIENTS][FILL_TERM_STEPS + 1];
  int fill_term_position[FILL_TERM_CLIENTS];
  bit fill_term_reported[FILL_TERM_CLIENTS];
  int fill_term_strobes;
  int fill_term_reads;

  // Entry 0 is the nominal Cm, kept through the first sweep, and entry k follows the k-th filter step
  function automatic void add_fill_term_client(int i, int c, int first, int slots, int nominal, int words, int step);
    int cm_filt;
    int fill;
    add_client(c, first, slots, 1, nominal, 0.0);
    fill_term_id[i] = c;
    fill_term_words[i] = words;
    fill_term_step[i] = step;
    fill_term_position[i] = 0;
    cm_filt = nominal << 8;
    fill = 0;
    fill_term_expected[i][0] = nominal;
    for (int k = 1; k <= FILL_TERM_STEPS; k++) begin
      if (k == step)
        fill = 16 * words;
      cm_filt = oduxc_gmp_reference::filter_step(cm_filt, k == step ? 16 * words : 0);
      fill_term_expected[i][k] = oduxc_gmp_reference::measured_cm(cm_filt, fill, slots);
    end
  endfunction

  function automatic string fill_term_sequence(int i);
    string text;
    text = "";
    for (int k = 0; k <= FILL_TERM_STEPS; k++)
      text = $sformatf("%s %0d", text, fill_term_expected[i][k]);
    return text;
  endfunction

  // Each read must match the prediction at the last matched step or a later one, and the last read the
  // final step
  task automatic read_fill_term_cm(bit last);
    logic [31:0] value;
    int c;
    int cm;
    int k;
    for (int i = 0; i < FILL_TERM_CLIENTS; i++) begin
      c = fill_term_id[i];
      read_ok(client_address(c, 8), value);
      fill_term_reads++;
      cm = value[29:16];
      k = fill_term_position[i];
      while (k <= FILL_TERM_STEPS && fill_term_expected[i][k] != cm)
        k++;
      if (last)
        check(cm == fill_term_expected[i][FILL_TERM_STEPS],
              $sformatf("client %0d on %0d slots measures Cm %0d after %0d sweeps, expected %0d (sequence%s)", c,
                        client_slots[c], cm, strobes_sent - fill_term_strobes, fill_term_expected[i][FILL_TERM_STEPS],
                        fill_term_sequence(i)));
      else if (k > FILL_TERM_STEPS) begin
        if (!fill_term_reported[i])
          fail($sformatf("client %0d on %0d slots measures Cm %0d after %0d sweeps, expected one of%s from step %0d on",
                         c, client_slots[c], cm, strobes_sent - fill_term_strobes, fill_term_sequence(i),
                         fill_term_position[i]));
        fill_term_reported[i] = 1;
      end
      else
        fill_term_position[i] = k;
    end
  endtask

  task automatic watch_fill_term(int strobes);
    do
      read_fill_term_cm(0);
    while (strobes_sent - fill_term_strobes < strobes || $realtime - strobe_ns < cycles_ns(100));
  endtask

  // The words go out on credit already held, and must be in the ring before the next strobe
  task automatic release_fill_term_words(int step);
    logic [31:0] value;
    int c;
    for (int i = 0; i < FILL_TERM_CLIENTS; i++) begin
      c = fill_term_id[i];
      if (fill_term_step[i] != step)
        continue;
      check(framer.held[c] == 6 * client_slots[c],
            $sformatf("client %0d holds %0d credits before its words, ring of %0d", c, framer.held[c],
                      6 * client_slots[c]));
      framer.hold[c] = 0;
    end
    core_wait(60);
    for (int i = 0; i < FILL_TERM_CLIENTS; i++) begin
      c = fill_term_id[i];
      if (fill_term_step[i] != step)
        continue;
      read_ok(client_address(c, 12), value);
      check(framer.words_sent[c] == fill_term_words[i] && value[12:0] == 16 * fill_term_words[i],
            $sformatf("client %0d sent %0d of its %0d words and reads a fill of %0d bytes", c, framer.words_sent[c],
                      fill_term_words[i], value[12:0]));
    end
    check(strobes_sent - fill_term_strobes == step,
          $sformatf("strobe %0d came before the words of step %0d were in the rings", strobes_sent - fill_term_strobes,
                    step));
  endtask

  task automatic run_fill_term();
    logic [31:0] value;
    int c;
    add_fill_term_client(0, 47, 0, 48, oduxc_gmp_reference::payload_positions(48), 0, 0);
    add_fill_term_client(1, 5, 48, 16, 1500, 20, 2);
    add_fill_term_client(2, 20, 64, 8, 100, 12, 3);
    add_fill_term_client(3, 33, 72, 4, 400, 0, 0);
    add_fill_term_client(4, 2, 76, 2, 0, 5, 2);
    add_fill_term_client(5, 11, 78, 1, 118, 2, 3);
    add_fill_term_client(6, 40, 79, 1, 60, 0, 0);
    map_mixed(1);
    // a strobe every eight pages, the first one waited for, and reads that run past the last one
    plan_run(power_on_ns() + provision_ns() + axi_ns(1 + FILL_TERM_CLIENTS) + cycles_ns(210)
             + pages_ns(8 * (FILL_TERM_STEPS + 2)) + cycles_ns(2 * 60) + axi_ns(6 * FILL_TERM_CLIENTS + 1));
    power_on();
    provision();
    set_ctrl(1, 1, 0);

    // enables, all within one period
    for (int i = 0; i < FILL_TERM_CLIENTS; i++) begin
      c = fill_term_id[i];
      framer.slots[c] = client_slots[c];
      framer.enabled[c] = 1;
      framer.hold[c] = 1;
      framer.backlog[c] = 16.0 * fill_term_words[i];
    end
    @(posedge line_mfs);
    core_wait(100);
    fill_term_strobes = strobes_sent;
    for (int i = 0; i < FILL_TERM_CLIENTS; i++)
      write_ok(client_address(fill_term_id[i], 0), client_config(fill_term_id[i], 1));
    check(strobes_sent == fill_term_strobes, "a strobe came between the enables");
    core_wait(50);

    // sweep 1 takes the nominal Cm, and words are counted from sweep 3
    watch_fill_term(2);
    release_fill_term_words(2);
    watch_fill_term(3);
    release_fill_term_words(3);
    watch_fill_term(FILL_TERM_STEPS + 1);
    read_fill_term_cm(1);
    check(strobes_sent - fill_term_strobes == FILL_TERM_STEPS + 1,
          $sformatf("strobe %0d came before the last reads", strobes_sent - fill_term_strobes));

    // fills as predicted
    for (int i = 0; i < FILL_TERM_CLIENTS; i++) begin
      c = fill_term_id[i];
      read_ok(client_address(c, 12), value);
      check(value[12:0] == 16 * fill_term_words[i] && value[18:16] == 0,
            $sformatf("CLI_STAT[%0d] reads %08h, expected a fill of %0d bytes", c, value, 16 * fill_term_words[i]));
      $display("fill term: client %0d on %0d slots, nominal %0d, %0d words at step %0d, Cm%s", c, client_slots[c],
               client_nominal[c], fill_term_words[i], fill_term_step[i], fill_term_sequence(i));
    end
    $display("fill term: %0d CLI_CM reads over %0d sweeps", fill_term_reads, strobes_sent - fill_term_strobes);
    expect_no_errors("fill term");
  endtask
