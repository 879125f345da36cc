// Follows express pages through the connection map
class oduxc_express_checker;

  typedef enum {STOPPED, RUNNING, CHANGING} source_t;

  bit map_valid[80];
  bit map_express[80];
  int map_row[80];
  bit next_valid[80];
  bit next_express[80];
  int next_row[80];
  bit next_pending;
  int map_swaps;

  source_t source;
  bit disruption_allowed;
  int unsigned aligned_from;
  // after a start of the express input, no page that began before it
  int unsigned first_serial;
  bit first_pending;

  bit synced;
  int unsigned last_serial;
  int repeats;
  int discards;
  longint words_checked;
  int errors;
  int printed;

  bit [127:0] page_data[80];
  int page_number[80];
  int next_slot;
  bit page_broken;

  function new();
    page_broken = 1;
    source = STOPPED;
  endfunction

  function void error(string message);
    errors++;
    if (printed < 25) begin
      printed++;
      $display("%t EXPRESS ERROR %s", $realtime, message);
    end
  endfunction

  function void set_map(int slot, bit valid, bit express, int row);
    map_valid[slot] = valid;
    map_express[slot] = express;
    map_row[slot] = row;
  endfunction

  // The committed half, expected from some page boundary on
  function void set_next_map(int slot, bit valid, bit express, int row);
    next_valid[slot] = valid;
    next_express[slot] = express;
    next_row[slot] = row;
    next_pending = 1;
  endfunction

  function void restart();
    synced = 0;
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
      end
      else begin
        process_page();
      end
    end
  endfunction

  // Serial of the page when every express slot-word is intact, else -1
  function longint page_serial(bit valid[80], bit express[80], int row[80]);
    longint serial;
    serial = -1;
    for (int k = 0; k < 80; k++) begin
      if (!valid[k] || !express[k])
        continue;
      if (page_data[k] != oduxc_client_pattern::express_word(page_data[k][127:96], row[k]))
        return -1;
      if (serial >= 0 && page_data[k][127:96] != serial)
        return -1;
      serial = page_data[k][127:96];
    end
    return serial;
  endfunction

  function void process_page();
    longint serial;
    bit any_express;

    if (next_pending && page_serial(map_valid, map_express, map_row) < 0
        && page_serial(next_valid, next_express, next_row) >= 0) begin
      map_valid = next_valid;
      map_express = next_express;
      map_row = next_row;
      next_pending = 0;
      map_swaps++;
    end

    any_express = 0;
    for (int k = 0; k < 80; k++) begin
      if (!map_valid[k] && page_data[k] != '0)
        error($sformatf("output slot %0d has no map entry but carries %032h", k, page_data[k]));
      if (map_valid[k] && map_express[k])
        any_express = 1;
    end
    if (!any_express || source == CHANGING)
      return;

    if (source == STOPPED) begin
      for (int k = 0; k < 80; k++)
        if (map_valid[k] && map_express[k] && page_data[k] != '0)
          error($sformatf("output slot %0d carries %032h from a stopped express input", k, page_data[k]));
      synced = 0;
      return;
    end

    serial = page_serial(map_valid, map_express, map_row);
    if (serial < 0 && first_pending && !disruption_allowed) begin
      for (int k = 0; k < 80; k++)
        if (map_valid[k] && map_express[k] && page_data[k] != '0) begin
          error($sformatf("output slot %0d carries %032h in an express page that is neither empty nor one incoming page",
                          k, page_data[k]));
          break;
        end
    end
    if (serial < 0) begin
      if (synced && !disruption_allowed) begin
        for (int k = 0; k < 80; k++) begin
          if (!map_valid[k] || !map_express[k])
            continue;
          if (page_data[k] != oduxc_client_pattern::express_word(page_data[k][127:96], map_row[k])) begin
            error($sformatf("output slot %0d (express row %0d) carries %032h", k, map_row[k], page_data[k]));
            break;
          end
        end
        error($sformatf("express page after serial %0d is not one intact incoming page", last_serial));
      end
      return;
    end

    for (int k = 0; k < 80; k++) begin
      if (map_valid[k] && map_express[k] && serial >= aligned_from && page_number[k] != serial % 8)
        error($sformatf("express page %0d left on page number %0d, expected %0d (output slot %0d)",
                        serial, page_number[k], serial % 8, k));
      if (map_valid[k] && map_express[k])
        words_checked++;
    end

    if (first_pending) begin
      if (serial < first_serial)
        error($sformatf("express page %0d read after the start, which came during page %0d", serial,
                        first_serial - 1));
      first_pending = 0;
    end

    if (synced) begin
      if (serial == last_serial)
        repeats++;
      else if (serial > last_serial + 1)
        discards += serial - last_serial - 1;
      else if (serial < last_serial)
        error($sformatf("express page %0d after page %0d", serial, last_serial));
    end
    synced = 1;
    last_serial = serial;
  endfunction

endclass
