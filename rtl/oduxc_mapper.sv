// GMP mapper. One slot-word per cycle walks the slot calendar of a page; the
// client's accumulator and read pointer advance in a single-cycle loop (M2)
// with the period constants K and Q, and everything after it is feed-forward:
// elastic buffer read, byte alignment, the 16 data-or-stuff decisions, the
// byte crossbar and the JC overhead. A slot whose client is unassigned,
// disabled, flushing or not yet started gives an all-zero slot-word.

module oduxc_mapper #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [79:0]                   cal_assigned,
  input  logic [79:0][6:0]              cal_client,
  input  logic [CLIENT_COUNT-1:0]       cli_enable,
  input  logic [CLIENT_COUNT-1:0]       cli_drop,
  input  logic [CLIENT_COUNT-1:0][6:0]  cli_slots,
  input  logic [CLIENT_COUNT-1:0][6:0]  cli_base,
  input  logic [CLIENT_COUNT-1:0][13:0] cli_nominal,
  input  logic                          client_clear_valid,
  input  logic [6:0]                    client_clear_id,
  input  logic                          ring_clear_all,

  input  logic                          map_start,
  output logic                          mapper_idle,

  input  logic                          cm_update_valid,
  input  logic [6:0]                    cm_update_client,
  input  logic [13:0]                   cm_update_value,
  input  logic [7:0]                    cm_update_remainder,

  output logic                          read_valid,
  output logic [7:0]                    read_row_even,
  output logic [7:0]                    read_row_odd,
  output logic                          consume_valid,
  output logic [6:0]                    consume_client,
  output logic [4:0]                    consume_bytes,
  output logic                          consume_crossed,
  input  logic [CLIENT_COUNT-1:0]       ring_primed,

  output logic                          align_odd_first,
  output logic [3:0]                    align_offset,
  input  logic [127:0]                  aligned_data,

  input  logic [6:0]                    stat_client,
  output logic [13:0]                   stat_cm_cur,
  output logic [13:0]                   stat_cm_meas,

  output logic                          mw_valid,
  output logic [6:0]                    mw_row,
  output logic [127:0]                  mw_data,
  output logic                          mw_last,
  output logic [2:0]                    mw_page_num
);

  localparam logic [31:0] RP_FIELD = 32'h07FF_C000;

  // Slot issue
  logic       running;
  logic [6:0] next_slot;
  logic [2:0] page;
  logic       issue;

  // M0: calendar entry registered
  logic       m0_valid;
  logic       m0_assigned;
  logic [6:0] m0_slot;
  logic [2:0] m0_page;
  logic [6:0] m0_client;

  // M0 lookups
  logic        m0_in_range;
  logic        m0_enable;
  logic        m0_drop;
  logic        m0_seen;
  logic        m0_started;
  logic        m0_primed;
  logic        m0_kill;
  logic        m0_jc;
  logic        m0_active;
  logic        m0_swap;
  logic [31:0] context_read;
  logic [13:0] read_cm_cur;
  logic [13:0] read_cm_sent;
  logic [13:0] read_cm_meas;
  logic [7:0]  read_remainder;
  logic [13:0] read_k;
  logic [4:0]  read_next_q;
  logic [13:0] read_next_k_jc;
  logic [4:0]  read_next_q_jc;
  logic        read_ready;
  logic [CLIENT_COUNT-1:0] seen;
  logic [CLIENT_COUNT-1:0] started;

  // M1
  logic        m1_valid;
  logic        m1_active;
  logic        m1_jc;
  logic [6:0]  m1_slot;
  logic [2:0]  m1_page;
  logic [6:0]  m1_client;
  logic [6:0]  m1_slots;
  logic [6:0]  m1_base;
  logic [13:0] m1_a;
  logic [12:0] m1_rp;
  logic [4:0]  m1_q;
  logic [13:0] m1_cm;
  logic [13:0] m1_k;
  logic [4:0]  m1_next_q;
  logic [4:0]  m1_q_jc;
  logic [13:0] m1_cm_new;
  logic [7:0]  m1_remainder;
  logic        m1_kill;
  logic        m1_bypass;

  // M2, the accumulator and pointer loop
  logic        m2_valid;
  logic        m2_active;
  logic        m2_jc;
  logic [6:0]  m2_slot;
  logic [2:0]  m2_page;
  logic [6:0]  m2_client;
  logic [6:0]  m2_slots;
  logic [13:0] m2_a;
  logic [12:0] m2_rp;
  logic [13:0] m2_k;
  logic [4:0]  m2_q;
  logic [4:0]  m2_q_keep;
  logic [14:0] m2_p_negative;
  logic [13:0] m2_ring_negative;
  logic [8:0]  m2_last_word;
  logic [7:0]  m2_base3;
  logic [13:0] m2_cm;
  logic [13:0] m2_cm_new;
  logic [7:0]  m2_remainder;
  logic        m2_kill;
  logic [13:0] a_sum;
  logic [14:0] a_over;
  logic        wrap;
  logic [13:0] a_next;
  logic [4:0]  step_bytes;
  logic [12:0] rp_plain;
  logic [12:0] rp_plain_plus;
  logic [13:0] rp_over;
  logic [13:0] rp_over_plus;
  logic [12:0] rp_next;
  logic        m2_write;
  logic [8:0]  word_index;
  logic [7:0]  row_base;
  logic [7:0]  row_next;
  logic [7:0]  row_even;
  logic [5:0]  offset_plain;
  logic        word_crossed;

  // M3 and later
  logic        m3_valid;
  logic        m3_active;
  logic        m3_jc;
  logic [6:0]  m3_slot;
  logic [2:0]  m3_page;
  logic [6:0]  m3_client;
  logic [13:0] m3_a;
  logic [13:0] m3_cm;
  logic [15:0] m3_cm_triple;
  logic [6:0]  m3_slots;
  logic [13:0] m3_cm_new;
  logic [7:0]  m3_remainder;
  logic        m3_consume;
  logic        m3_crossed;
  logic [4:0]  m3_bytes;
  logic [7:0]  m3_row_even;
  logic [7:0]  m3_row_odd;
  logic        m3_odd_first;
  logic [3:0]  m3_offset;
  logic        m3_kill;

  logic [5:3]        late_valid;
  logic [5:3]        late_active;
  logic [5:3]        late_jc;
  logic [5:3][6:0]   late_slot;
  logic [5:3][2:0]   late_page;
  logic [5:3][13:0]  late_cm_new;
  logic [5:3][7:0]   late_remainder;
  logic [4:3]        late_odd_first;
  logic [4:3][3:0]   late_offset;

  logic [15:0]       data_valid;
  logic [15:0][3:0]  source;

  logic              m6_valid;
  logic              m6_active;
  logic              m6_jc;
  logic [6:0]        m6_slot;
  logic [2:0]        m6_page;
  logic [13:0]       m6_cm_new;
  logic [7:0]        m6_remainder;
  logic [127:0]      m6_payload;
  logic [127:0]      slot_word;

  // Slot issue
  // map_start is taken in the cycle it is high, so slot 0 follows slot 79
  // with no gap when the start arrives as the last slot is issued.
  assign issue = running || map_start;
  assign mapper_idle = !running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      next_slot <= '0;
      page <= '0;
    end else if (issue) begin
      running <= next_slot != 7'd79;
      next_slot <= (next_slot == 7'd79) ? 7'd0 : next_slot + 7'd1;
      if (next_slot == 7'd79) begin
        page <= page + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= issue;
    end
    m0_slot <= next_slot;
    m0_page <= page;
    m0_assigned <= cal_assigned[next_slot];
    m0_client <= cal_client[next_slot];
  end

  // M0: client state, context and constants
  // A client starts at its first JC slot-word after a clear, once its
  // constants have come out of the divider and its ring is half full.
  assign m0_in_range = m0_client < 7'(CLIENT_COUNT);
  assign m0_enable = m0_in_range && cli_enable[m0_client];
  assign m0_drop = m0_in_range && cli_drop[m0_client];
  assign m0_seen = m0_in_range && seen[m0_client];
  assign m0_started = m0_in_range && started[m0_client];
  assign m0_primed = m0_in_range && ring_primed[m0_client];
  assign m0_kill = client_clear_valid && client_clear_id == m0_client;
  assign m0_jc = m0_page == 3'd0 && !m0_seen;
  assign m0_active = m0_valid && m0_assigned && m0_enable && !m0_drop && !m0_kill
                     && (m0_started || (m0_jc && read_ready && m0_primed));
  assign m0_swap = m0_active && m0_jc;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset) begin
        seen[c] <= 1'b0;
        started[c] <= 1'b0;
      end else begin
        if (m0_valid && m0_slot == 7'd79) begin
          seen[c] <= 1'b0;
        end else if (m0_valid && m0_assigned && m0_page == 3'd0 && m0_client == 7'(c)) begin
          seen[c] <= 1'b1;
        end
        if (client_clear_valid && client_clear_id == 7'(c)) begin
          started[c] <= 1'b0;
        end else if (m0_swap && m0_client == 7'(c)) begin
          started[c] <= 1'b1;
        end
      end
    end
  end

  oduxc_context_rf #(
    .CLIENT_COUNT (CLIENT_COUNT),
    .WIDTH        (32),
    .WIPE_MASK    (RP_FIELD)
  ) u_context (
    .clk          (clk),
    .read_addr    (m0_client),
    .read_data    (context_read),
    .write_enable (m2_write),
    .write_addr   (m2_client),
    .write_data   ({m2_q_keep, rp_next, a_next}),
    .clear_enable (client_clear_valid),
    .clear_addr   (client_clear_id),
    .clear_data   ('0),
    .wipe         (ring_clear_all)
  );

  oduxc_mapper_constants #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_constants (
    .clk                 (clk),
    .reset               (reset),
    .cli_slots           (cli_slots),
    .cli_nominal         (cli_nominal),
    .client_clear_valid  (client_clear_valid),
    .client_clear_id     (client_clear_id),
    .cm_update_valid     (cm_update_valid),
    .cm_update_client    (cm_update_client),
    .cm_update_value     (cm_update_value),
    .cm_update_remainder (cm_update_remainder),
    .read_client         (m0_client),
    .read_cm_cur         (read_cm_cur),
    .read_cm_sent        (read_cm_sent),
    .read_cm_meas        (read_cm_meas),
    .read_remainder      (read_remainder),
    .read_k              (read_k),
    .read_next_q         (read_next_q),
    .read_next_k_jc      (read_next_k_jc),
    .read_next_q_jc      (read_next_q_jc),
    .read_ready          (read_ready),
    .swap_valid          (m0_swap),
    .swap_client         (m0_client),
    .stat_client         (stat_client),
    .stat_cm_cur         (stat_cm_cur),
    .stat_cm_meas        (stat_cm_meas)
  );

  // At the JC slot-word the period starts: the decisions use the Cm sent in
  // the last period, and the JC bytes carry the newly measured one.
  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      m1_active <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
      m1_active <= m0_active;
    end
    m1_jc <= m0_jc;
    m1_slot <= m0_slot;
    m1_page <= m0_page;
    m1_client <= m0_client;
    m1_slots <= m0_in_range ? cli_slots[m0_client] : 7'd1;
    m1_base <= m0_in_range ? cli_base[m0_client] : 7'd0;
    m1_a <= context_read[13:0];
    m1_rp <= context_read[26:14];
    m1_q <= context_read[31:27];
    m1_cm <= m0_jc ? read_cm_sent : read_cm_cur;
    m1_k <= m0_jc ? read_next_k_jc : read_k;
    m1_next_q <= read_next_q;
    m1_q_jc <= read_next_q_jc;
    m1_cm_new <= read_cm_meas;
    m1_remainder <= read_remainder;
  end

  // M1: bypass from M2 for a client on consecutive slots
  assign m1_kill = client_clear_valid && client_clear_id == m1_client;
  assign m1_bypass = m2_write && m2_client == m1_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
      m2_active <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_active <= m1_active && !m1_kill;
    end
    m2_jc <= m1_jc;
    m2_slot <= m1_slot;
    m2_page <= m1_page;
    m2_client <= m1_client;
    m2_slots <= m1_slots;
    if (m1_jc) begin
      m2_a <= '0;
    end else if (m1_bypass) begin
      m2_a <= a_next;
    end else begin
      m2_a <= m1_a;
    end
    if (ring_clear_all) begin
      m2_rp <= '0;
    end else if (m1_bypass) begin
      m2_rp <= rp_next;
    end else begin
      m2_rp <= m1_rp;
    end
    m2_k <= m1_k;
    if (m1_jc) begin
      m2_q <= m1_q_jc;
      m2_q_keep <= m1_next_q;
    end else if (m1_bypass) begin
      m2_q <= m2_q_keep;
      m2_q_keep <= m2_q_keep;
    end else begin
      m2_q <= m1_q;
      m2_q_keep <= m1_q;
    end
    m2_p_negative <= 15'd6 - {1'b0, m1_slots, 7'b0000000};
    m2_ring_negative <= 14'd0 - 14'(m1_slots) * 14'd96;
    m2_last_word <= 9'(m1_slots) * 9'd6 - 9'd1;
    m2_base3 <= 8'(m1_base) * 8'd3;
    m2_cm <= m1_cm;
    m2_cm_new <= m1_cm_new;
    m2_remainder <= m1_remainder;
  end

  // M2: accumulator and pointer advance
  // Both wrap outcomes of the pointer are formed beside the accumulator
  // compare, so the loop holds one add-compare-subtract and a select.
  assign m2_kill = client_clear_valid && client_clear_id == m2_client;
  assign a_sum = m2_a + m2_k;
  assign a_over = 15'(m2_a) + 15'(m2_k) + m2_p_negative;
  assign wrap = !a_over[14];
  assign a_next = wrap ? a_over[13:0] : a_sum;
  assign step_bytes = m2_q + 5'(wrap);

  assign rp_plain = m2_rp + 13'(m2_q);
  assign rp_plain_plus = m2_rp + 13'(m2_q) + 13'd1;
  assign rp_over = 14'(m2_rp) + 14'(m2_q) + m2_ring_negative;
  assign rp_over_plus = 14'(m2_rp) + 14'(m2_q) + m2_ring_negative + 14'd1;

  always_comb begin
    if (wrap) begin
      rp_next = rp_over_plus[13] ? rp_plain_plus : rp_over_plus[12:0];
    end else begin
      rp_next = rp_over[13] ? rp_plain : rp_over[12:0];
    end
  end

  assign m2_write = m2_active && !m2_kill;

  // Ring rows of words w and w+1
  // Word w of a ring on base block b is in bank w mod 2 at row 3b + w/2. The
  // odd word of the pair always shares the row of w/2, and only the even word
  // moves on a row, or back to the first row when w is the ring's last word.
  assign word_index = m2_rp[12:4];
  assign row_base = m2_base3 + 8'(word_index[8:1]);
  assign row_next = row_base + 8'd1;

  always_comb begin
    if (!word_index[0]) begin
      row_even = row_base;
    end else if (word_index == m2_last_word) begin
      row_even = m2_base3;
    end else begin
      row_even = row_next;
    end
  end

  // The pointer leaves its word when its byte offset plus the step reaches
  // 16. Both outcomes of the wrap are formed before the wrap is known.
  assign offset_plain = 6'(m2_rp[3:0]) + 6'(m2_q);
  assign word_crossed = wrap ? offset_plain >= 6'd15 : offset_plain >= 6'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      m3_valid <= 1'b0;
      m3_active <= 1'b0;
      m3_consume <= 1'b0;
      m3_crossed <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
      m3_active <= m2_write;
      m3_consume <= m2_write && !ring_clear_all;
      m3_crossed <= m2_write && !ring_clear_all && word_crossed;
    end
    m3_jc <= m2_jc;
    m3_slot <= m2_slot;
    m3_page <= m2_page;
    m3_client <= m2_client;
    m3_a <= m2_a;
    m3_cm <= m2_cm;
    m3_cm_triple <= {1'b0, m2_cm, 1'b0} + 16'(m2_cm);
    m3_slots <= m2_slots;
    m3_cm_new <= m2_cm_new;
    m3_remainder <= m2_remainder;
    m3_bytes <= step_bytes;
    m3_row_even <= row_even;
    m3_row_odd <= row_base;
    m3_odd_first <= word_index[0];
    m3_offset <= m2_rp[3:0];
  end

  // M3: elastic buffer read and consumption
  assign m3_kill = client_clear_valid && client_clear_id == m3_client;
  assign read_valid = m3_active;
  assign read_row_even = m3_row_even;
  assign read_row_odd = m3_row_odd;
  assign consume_valid = m3_consume && !m3_kill;
  assign consume_client = m3_client;
  assign consume_bytes = m3_bytes;
  assign consume_crossed = m3_crossed;

  // M3 to M5: decisions
  oduxc_mapper_decide u_decide (
    .clk         (clk),
    .accumulator (m3_a),
    .cm          (m3_cm),
    .cm_triple   (m3_cm_triple),
    .slots       (m3_slots),
    .data_valid  (data_valid),
    .source      (source)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[4:3], m3_valid};
    end
    late_active <= {late_active[4:3], m3_active};
    late_jc <= {late_jc[4:3], m3_jc};
    late_slot <= {late_slot[4:3], m3_slot};
    late_page <= {late_page[4:3], m3_page};
    late_cm_new <= {late_cm_new[4:3], m3_cm_new};
    late_remainder <= {late_remainder[4:3], m3_remainder};
    late_odd_first <= {late_odd_first[3], m3_odd_first};
    late_offset <= {late_offset[3], m3_offset};
  end

  // M5: byte alignment, in the aligner
  assign align_odd_first = late_odd_first[4];
  assign align_offset = late_offset[4];

  // M6: byte crossbar
  always_ff @(posedge clk) begin
    if (reset) begin
      m6_valid <= 1'b0;
    end else begin
      m6_valid <= late_valid[5];
    end
    m6_active <= late_active[5];
    m6_jc <= late_jc[5];
    m6_slot <= late_slot[5];
    m6_page <= late_page[5];
    m6_cm_new <= late_cm_new[5];
    m6_remainder <= late_remainder[5];
    for (int i = 0; i < 16; i++) begin
      if (late_active[5] && data_valid[i]) begin
        m6_payload[8*i +: 8] <= aligned_data[8*source[i] +: 8];
      end else begin
        m6_payload[8*i +: 8] <= 8'h00;
      end
    end
  end

  // M7: JC overhead, then the write to the switch
  oduxc_jc_insert u_jc_insert (
    .jc        (m6_jc && m6_active),
    .cm        (m6_cm_new),
    .remainder (m6_remainder),
    .payload   (m6_payload),
    .slot_word (slot_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mw_valid <= 1'b0;
    end else begin
      mw_valid <= m6_valid;
    end
    mw_row <= m6_slot;
    mw_data <= slot_word;
    mw_last <= m6_slot == 7'd79;
    mw_page_num <= m6_page;
  end

endmodule
