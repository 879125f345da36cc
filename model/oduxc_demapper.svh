// Recovers each client's byte stream from the line output
class oduxc_demapper;

  typedef enum {IDLE, WAIT_JC, PRIME, SEARCH, TRACK} state_t;

  localparam int SEARCH_BYTES = 12;
  localparam int SEARCH_PERIODS = 6;

  // provisioning as programmed
  int calendar[80];
  bit map_valid[80];
  bit map_express[80];
  int map_row[80];
  int slots[128];
  int first_slot[128];

  // the mapped source is stopped, so every mapped slot-word is empty
  bit mapped_stopped;
  // disabled for long enough that its slot-words are empty
  bit disabled[128];
  // a gap in the output is expected (line reset)
  bit disruption_allowed;
  // an underflow may have put stale ring bytes into the stream, so a wrong byte restarts the search
  bit stale_allowed;
  int stale_resyncs;

  state_t state[128];
  int accumulator[128];
  int cm_current[128];
  int cm_pending[128];
  int expected_page[128];
  int current_page[128];
  longint consumed[128];
  longint verified_floor[128];
  // bytes the framer has sent, an upper bound for the search
  longint stream_end[128];
  longint expected_offset[128];
  int search_attempts[128];
  bit [7:0] search_buffer[128][$];

  int periods[128];
  int last_cm[128];
  int last_cm_current[128];
  int cm_log[128][$];
  // Cm of the first mapped period after a start from a known byte with a nominal Cm, else 0
  int first_cm[128];
  // the first JC bytes after a start
  bit first_jc_seen[128];
  int first_jc_cm[128];
  bit [7:0] first_jc_remainder[128];
  longint bytes_checked;
  int period_total;
  int cm_changes;
  int syncs;
  int errors;
  int printed;

  bit [127:0] page_data[80];
  int page_number[80];
  int next_slot;
  bit page_broken;

  function new();
    for (int k = 0; k < 80; k++) begin
      calendar[k] = -1;
      map_valid[k] = 0;
    end
    for (int c = 0; c < 128; c++) begin
      state[c] = IDLE;
      slots[c] = 0;
      first_slot[c] = -1;
      verified_floor[c] = 0;
      expected_offset[c] = -1;
      disabled[c] = 1;
    end
    page_broken = 1;
    next_slot = 0;
  endfunction

  function void error(string message);
    errors++;
    if (printed < 25) begin
      printed++;
      $display("%t DEMAP ERROR %s", $realtime, message);
    end
  endfunction

  function void set_calendar(int slot, int client);
    calendar[slot] = client;
    first_slot_update();
  endfunction

  function void first_slot_update();
    for (int c = 0; c < 128; c++)
      first_slot[c] = -1;
    for (int k = 79; k >= 0; k--)
      if (calendar[k] >= 0)
        first_slot[calendar[k]] = k;
  endfunction

  function void set_map(int slot, bit valid, bit express, int row);
    map_valid[slot] = valid;
    map_express[slot] = express;
    map_row[slot] = row;
  endfunction

  function int payload(int client);
    return oduxc_gmp_reference::payload_positions(slots[client]);
  endfunction

  // The client joins running traffic, so we find its stream position by search
  function void start_search(int client, int client_slots);
    disabled[client] = 0;
    first_cm[client] = 0;
    first_jc_seen[client] = 0;
    slots[client] = client_slots;
    state[client] = WAIT_JC;
    search_attempts[client] = 0;
    expected_offset[client] = -1;
  endfunction

  // As above, where the first byte mapped is known. A client with a nominal Cm maps its first period with it,
  // and the JC slot-words before that period are all zero.
  function void start_at(int client, int client_slots, longint offset, int nominal = 0);
    start_search(client, client_slots);
    verified_floor[client] = offset;
    expected_offset[client] = offset;
    first_cm[client] = nominal;
  endfunction

  // Checking stops; the client may still be mapped
  function void stop(int client);
    if (state[client] == TRACK || state[client] == SEARCH)
      verified_floor[client] = consumed[client];
    state[client] = IDLE;
  endfunction

  function void resync(int client);
    if (state[client] == IDLE)
      return;
    if (state[client] == TRACK)
      verified_floor[client] = consumed[client];
    state[client] = WAIT_JC;
    search_attempts[client] = 0;
  endfunction

  function void resync_all();
    for (int c = 0; c < 128; c++)
      resync(c);
  endfunction

  function bit tracking(int client);
    return state[client] == TRACK;
  endfunction

  function void accept(int slot, bit [127:0] data, int page);
    if (slot != next_slot)
      page_broken = 1;
    if (slot == 0)
      page_broken = 0;
    page_data[slot] = data;
    page_number[slot] = page;
    next_slot = (slot + 1) % 80;
    if (slot == 79) begin
      if (page_broken) begin
        if (!disruption_allowed)
          error("incomplete output page");
        resync_all();
      end
      else begin
        process_page();
      end
    end
  endfunction

  function void process_page();
    bit [127:0] row_word[80];
    int row_page[80];
    bit row_present[80];
    bit page_seen[128];

    for (int r = 0; r < 80; r++)
      row_present[r] = 0;
    for (int k = 0; k < 80; k++) begin
      if (map_valid[k] && !map_express[k]) begin
        row_present[map_row[k]] = 1;
        row_word[map_row[k]] = page_data[k];
        row_page[map_row[k]] = page_number[k];
        if (mapped_stopped && page_data[k] != '0)
          error($sformatf("output slot %0d carries %032h from a stopped mapper", k, page_data[k]));
      end
      else if (!map_valid[k] && page_data[k] != '0) begin
        error($sformatf("output slot %0d has no map entry but carries %032h", k, page_data[k]));
      end
    end
    if (mapped_stopped)
      return;

    for (int c = 0; c < 128; c++)
      page_seen[c] = 0;
    for (int r = 0; r < 80; r++) begin
      int c;
      if (!row_present[r])
        continue;
      c = calendar[r];
      if (c < 0) begin
        if (row_word[r] != '0)
          error($sformatf("unassigned tributary slot %0d carries %032h", r, row_word[r]));
        continue;
      end
      slot_word(c, row_word[r], row_page[r], !page_seen[c]);
      page_seen[c] = 1;
    end
  endfunction

  function void slot_word(int c, bit [127:0] word, int page, bit first_in_page);
    bit jc_word;
    bit [47:0] jc;
    int jc_cm;
    bit [7:0] remainder;
    string jc_problem;
    int first;

    jc_word = page == 0 && first_in_page;
    jc = word[47:0];
    jc_problem = oduxc_gmp_reference::jc_error(jc, payload(c), jc_cm, remainder);

    case (state[c])
      IDLE: begin
        if (disabled[c] && word != '0)
          error($sformatf("disabled client %0d has slot-word %032h", c, word));
        return;
      end

      WAIT_JC: begin
        if (jc_word && jc_problem == "" && !first_jc_seen[c]) begin
          first_jc_seen[c] = 1;
          first_jc_cm[c] = jc_cm;
          first_jc_remainder[c] = remainder;
        end
        if (first_cm[c] == 0) begin
          if (jc_word && jc_problem == "") begin
            cm_pending[c] = jc_cm;
            expected_page[c] = 1;
            current_page[c] = 0;
            state[c] = PRIME;
          end
          return;
        end

        // the first JC slot-word with a Cm starts the first mapped period, which uses the nominal Cm
        if (!jc_word || jc_problem != "" || jc_cm == 0)
          return;
        cm_pending[c] = first_cm[c];
        first_cm[c] = 0;
        expected_page[c] = 0;
        accumulator[c] = 0;
        search_buffer[c].delete();
        state[c] = SEARCH;
      end

      PRIME: begin
        if (!jc_word) begin
          if (first_in_page && page != expected_page[c])
            state[c] = WAIT_JC;
          else if (first_in_page)
            expected_page[c] = (page + 1) % 8;
          return;
        end
        if (jc_problem != "") begin
          state[c] = WAIT_JC;
          return;
        end
        accumulator[c] = 0;
        state[c] = SEARCH;
        search_buffer[c].delete();
      end

      default: ;
    endcase

    // page order
    if (first_in_page) begin
      if (page != expected_page[c]) begin
        if (disruption_allowed || state[c] == SEARCH) begin
          state[c] = WAIT_JC;
          return;
        end
        error($sformatf("client %0d page %0d, expected %0d", c, page, expected_page[c]));
      end
      expected_page[c] = (page + 1) % 8;
      current_page[c] = page;
    end
    else if (page != current_page[c]) begin
      error($sformatf("client %0d slot-words of one page carry pages %0d and %0d", c, current_page[c], page));
    end

    // justification control
    if (jc_word && state[c] == SEARCH && jc_problem != "") begin
      state[c] = WAIT_JC;
      return;
    end
    if (jc_word) begin
      if (state[c] == TRACK && accumulator[c] != 0)
        error($sformatf("client %0d period ended with accumulator %0d of %0d", c, accumulator[c], payload(c)));
      if (state[c] == TRACK && jc_problem != "")
        error($sformatf("client %0d JC: %s", c, jc_problem));
      accumulator[c] = 0;
      cm_current[c] = cm_pending[c];
      cm_pending[c] = jc_cm;
      last_cm[c] = jc_cm;
      cm_log[c].push_back(jc_cm);
      if (state[c] == TRACK) begin
        periods[c]++;
        period_total++;
        if (periods[c] > 1 && cm_current[c] != last_cm_current[c])
          cm_changes++;
        last_cm_current[c] = cm_current[c];
      end
    end

    // payload
    first = jc_word ? 6 : 0;
    for (int i = 0; i < 16 - first; i++) begin
      bit [7:0] value;
      value = word[8 * (first + i) +: 8];
      if (oduxc_gmp_reference::is_data(accumulator[c], i, cm_current[c], payload(c))) begin
        if (state[c] == SEARCH) begin
          search_buffer[c].push_back(value);
        end
        else begin
          bit [7:0] expected;
          expected = oduxc_client_pattern::client_byte(c, 0, consumed[c]);
          if (value != expected && stale_allowed) begin
            stale_resyncs++;
            resync(c);
            return;
          end
          if (value != expected)
            error($sformatf("client %0d byte %0d is %02h, expected %02h (page %0d, Cm %0d, accumulator %0d, position %0d)",
                            c, consumed[c], value, expected, page, cm_current[c], accumulator[c], i));
          consumed[c]++;
          bytes_checked++;
        end
      end
      else if (value != 8'h00) begin
        if (state[c] == TRACK)
          error($sformatf("client %0d stuff position %0d of page %0d holds %02h", c, first + i, page, value));
      end
    end
    accumulator[c] = oduxc_gmp_reference::next_accumulator(accumulator[c], 16 - first, cm_current[c], payload(c));

    if (state[c] == SEARCH && jc_word) begin
      search_attempts[c]++;
      if (search_attempts[c] > SEARCH_PERIODS) begin
        error($sformatf("client %0d stream not found in %0d periods, from byte %0d on", c, SEARCH_PERIODS,
                        verified_floor[c]));
        search_attempts[c] = 0;
      end
    end
    if (state[c] == SEARCH && search_buffer[c].size() >= SEARCH_BYTES)
      search(c);
  endfunction

  function longint find(int c, longint first, longint last);
    for (longint offset = first; offset < last; offset++) begin
      bit match;
      match = 1;
      for (int j = 0; j < SEARCH_BYTES; j++) begin
        if (oduxc_client_pattern::client_byte(c, 0, offset + j) != search_buffer[c][j]) begin
          match = 0;
          break;
        end
      end
      if (match)
        return offset;
    end
    return -1;
  endfunction

  // Finds the buffered bytes in the client's stream, between the last verified byte and the last byte sent.
  // The mapper can't be further behind the framer than its ring, the credit round trip and the output delay.
  function void search(int c);
    longint found;
    longint first;
    first = stream_end[c] - (256 * slots[c] + 8192);
    if (first < verified_floor[c])
      first = verified_floor[c];
    found = find(c, first, stream_end[c]);
    if (found < 0) begin
      search_buffer[c].delete();
      return;
    end
    if (expected_offset[c] >= 0 && found != expected_offset[c])
      error($sformatf("client %0d output starts at stream byte %0d, expected %0d", c, found, expected_offset[c]));
    expected_offset[c] = -1;
    consumed[c] = found;
    for (int j = 0; j < search_buffer[c].size(); j++) begin
      if (search_buffer[c][j] != oduxc_client_pattern::client_byte(c, 0, consumed[c]) && stale_allowed) begin
        stale_resyncs++;
        search_buffer[c].delete();
        resync(c);
        return;
      end
      if (search_buffer[c][j] != oduxc_client_pattern::client_byte(c, 0, consumed[c]))
        error($sformatf("client %0d byte %0d differs after resynchronisation", c, consumed[c]));
      consumed[c]++;
      bytes_checked++;
    end
    search_buffer[c].delete();
    state[c] = TRACK;
    syncs++;
  endfunction

endclass
