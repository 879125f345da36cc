// AXI4-Lite slave on cfg_clk with the provisioning registers, status, the
// connection map port and the client flush sequencer. cfg_clk is core_clk
// divided by two and timed with it. Requests to the core side are cfg_clk
// levels, and every answer is a core flop that changes only at core edges
// that are not cfg_clk edges, so it is stable where cfg_clk samples it. A
// change of an enabled client's provisioning runs a flush: a credit clear to
// the framer, a drain, a clear of the client's state and its new grant.

module oduxc_axi_regs #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                          cfg_clk,
  input  logic                          cfg_reset,
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          cfg_strobe,

  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,

  output logic [2:0]                    ctrl,
  output logic [79:0]                   cal_assigned,
  output logic [79:0][6:0]              cal_client,
  output logic [CLIENT_COUNT-1:0]       cli_enable,
  output logic [CLIENT_COUNT-1:0][6:0]  cli_slots,
  output logic [CLIENT_COUNT-1:0][6:0]  cli_base,
  output logic [CLIENT_COUNT-1:0][13:0] cli_nominal,
  output logic [CLIENT_COUNT-1:0]       cli_drop,
  output logic                          flush_busy,

  output logic                          client_clear_valid,
  output logic [6:0]                    client_clear_id,
  output logic                          clear_request,
  output logic [6:0]                    clear_client,
  input  logic                          clear_ack,
  output logic                          grant_request,
  output logic [6:0]                    grant_client,
  output logic [8:0]                    grant_words,
  input  logic                          grant_ack,

  output logic                          map_write_enable,
  output logic [6:0]                    map_write_row,
  output logic [31:0]                   map_write_data,
  output logic                          map_read_request,
  output logic [6:0]                    map_read_row,
  input  logic                          map_read_done,
  input  logic [63:0]                   map_read_data,
  output logic                          commit_pending,
  output logic                          commit_from_half,
  input  logic                          active_half,
  input  logic [15:0]                   pages_read,
  input  logic [2:0]                    last_page_number,
  input  logic                          stopped_source,
  input  logic                          cli_cr_reset,

  input  logic                          g1_clocked,
  input  logic                          g1_enable,
  input  logic                          g3_clocked,
  input  logic                          discard_event,
  input  logic                          repeat_event,
  input  logic                          overflow_event,
  input  logic                          underflow_event,

  output logic [6:0]                    stat_client,
  output logic                          stat_wait,
  output logic                          stat_clear,
  input  logic [13:0]                   stat_cm_cur,
  input  logic [13:0]                   stat_cm_meas,
  input  logic [12:0]                   stat_fill,
  input  logic                          stat_underflow,
  input  logic                          stat_overflow
);

  localparam logic [31:0] ID_VALUE = 32'h0DC0_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    REG_NONE,
    REG_CTRL,
    REG_COMMIT,
    REG_CAL,
    REG_CLI,
    REG_MAP,
    REG_READ_ONLY
  } write_kind_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SEND_CLEAR,
    SEQ_DRAIN,
    SEQ_CLEAR,
    SEQ_GRANT
  } sequence_state_t;

  // Write channel
  logic         write_address_ready;
  logic         write_data_ready;
  logic         write_response_valid;
  logic         have_address;
  logic         have_data;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic         write_execute;
  write_kind_t  write_kind;
  logic [6:0]   write_index;
  logic [1:0]   write_field;
  logic         write_error;
  logic         write_cli_config;

  // Read channel
  logic         read_address_ready;
  logic         read_data_valid;
  logic         read_busy;
  logic         read_wait;
  logic         read_map;
  logic [11:0]  read_address;
  logic [7:0]   read_offset;
  logic [6:0]   read_index;
  logic         read_client;
  logic         read_finish;
  logic         read_capture;
  logic         read_ready;
  logic [31:0]  read_hold;
  logic [31:0]  read_value;
  logic [31:0]  map_half;

  // Flush sequencer
  sequence_state_t         sequence_state;
  logic [CLIENT_COUNT-1:0] job_pending;
  logic [CLIENT_COUNT-1:0] live;
  logic [6:0]              job_client;
  logic [5:0]              drain_count;
  logic                    job_found;
  logic [6:0]              job_next;
  logic                    config_changed;
  logic                    write_joins_flush;

  // Core-side status
  logic         cli_cr_reset_core;
  logic [15:0]  discard_count;
  logic [15:0]  repeat_count;
  logic [15:0]  overflow_count;
  logic [15:0]  underflow_count;
  logic         clear_slips;
  logic         clear_errors;

  // Write address decode
  // Writes to a read-only or unmapped address, and map writes while a commit
  // is pending, end in SLVERR and change nothing.
  always_comb begin
    write_kind = REG_NONE;
    write_index = write_address[8:2];
    write_field = write_address[3:2];
    if (write_address[11:2] == 10'h001) begin
      write_kind = REG_CTRL;
    end else if (write_address[11:2] == 10'h003) begin
      write_kind = REG_COMMIT;
    end else if (write_address[11:2] == 10'h000 || write_address[11:2] == 10'h002
                 || (write_address[11:2] >= 10'h004 && write_address[11:2] <= 10'h006)) begin
      write_kind = REG_READ_ONLY;
    end else if (write_address[11:9] == 3'b001 && write_address[8:2] < 7'd80) begin
      write_kind = REG_CAL;
    end else if (write_address[11:4] >= 8'h40 && write_address[11:4] < 8'(64 + CLIENT_COUNT)) begin
      write_index = 7'(write_address[11:4] - 8'h40);
      write_kind = write_address[3] ? REG_READ_ONLY : REG_CLI;
    end else if (write_address[11:9] == 3'b110 && write_address[8:2] < 7'd80) begin
      write_kind = REG_MAP;
    end else if (write_address[11:9] == 3'b111 && write_address[8:2] < 7'd80) begin
      write_kind = REG_READ_ONLY;
    end
  end

  // Handshakes held off in reset
  // cfg_clk stands still during a core reset, so the handshake flops cannot
  // clear until it restarts. The outputs are also gated by the cfg reset
  // synchronizer, which asserts at once and releases on cfg_clk.
  assign axi_awready = write_address_ready && !cfg_reset;
  assign axi_wready = write_data_ready && !cfg_reset;
  assign axi_bvalid = write_response_valid && !cfg_reset;
  assign axi_arready = read_address_ready && !cfg_reset;
  assign axi_rvalid = read_data_valid && !cfg_reset;

  assign write_execute = have_address && have_data;
  assign write_error = write_kind == REG_NONE || write_kind == REG_READ_ONLY
                       || (write_kind == REG_MAP && commit_pending);
  assign write_cli_config = write_execute && write_kind == REG_CLI && write_field == 2'd0;

  // Write handshake
  // One write is taken at a time, and the address and data may come in
  // either order. wstrb is ignored: every write is a full word.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      write_response_valid <= 1'b0;
      axi_bresp <= OKAY;
      have_address <= 1'b0;
      have_data <= 1'b0;
    end else begin
      if (axi_awvalid && write_address_ready) begin
        have_address <= 1'b1;
        write_address_ready <= 1'b0;
      end
      if (axi_wvalid && write_data_ready) begin
        have_data <= 1'b1;
        write_data_ready <= 1'b0;
      end
      if (write_execute) begin
        have_address <= 1'b0;
        have_data <= 1'b0;
        write_response_valid <= 1'b1;
        axi_bresp <= write_error ? SLVERR : OKAY;
      end
      if (write_response_valid && axi_bready) begin
        write_response_valid <= 1'b0;
      end
      if (!have_address && !have_data && !write_response_valid && !write_address_ready && !write_data_ready
          && !core_reset) begin
        write_address_ready <= 1'b1;
        write_data_ready <= 1'b1;
      end
    end
    if (axi_awvalid && write_address_ready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && write_data_ready) begin
      write_data <= axi_wdata;
    end
  end

  // Provisioning registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ctrl <= '0;
      cal_assigned <= '0;
      cal_client <= '0;
      cli_enable <= '0;
      cli_slots <= '0;
      cli_base <= '0;
      cli_nominal <= '0;
    end else if (write_execute) begin
      if (write_kind == REG_CTRL) begin
        ctrl <= write_data[2:0];
      end
      if (write_kind == REG_CAL) begin
        cal_assigned[write_index] <= write_data[7];
        cal_client[write_index] <= write_data[6:0];
      end
      if (write_kind == REG_CLI && write_field == 2'd0) begin
        cli_enable[write_index] <= write_data[31];
        cli_slots[write_index] <= write_data[14:8];
        cli_base[write_index] <= write_data[6:0];
      end
      if (write_kind == REG_CLI && write_field == 2'd1) begin
        cli_nominal[write_index] <= write_data[13:0];
      end
    end
  end

  // Map edits and commit
  // The map macro's write port runs on cfg_clk and takes the edit at the
  // same edge that answers the write. The edited half is the inactive one,
  // and the commit is done once the switch has swapped halves. Only the
  // named fields are stored, so the other bits read back as zero.
  assign map_write_enable = write_execute && write_kind == REG_MAP && !commit_pending;
  assign map_write_row = write_index;
  assign map_write_data = {write_data[31:30], 23'd0, write_data[6:0]};

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      commit_pending <= 1'b0;
      commit_from_half <= 1'b0;
    end else if (commit_pending) begin
      if (active_half != commit_from_half) begin
        commit_pending <= 1'b0;
      end
    end else if (write_execute && write_kind == REG_COMMIT && write_data[0]) begin
      commit_pending <= 1'b1;
      commit_from_half <= active_half;
    end
  end

  // Flush jobs
  // A write that enables, disables, moves or resizes a client queues a job
  // for it. A write while the job waits, sends its clear or drains joins
  // that job, which reads the registers only at its clear step. A write
  // after the clear step queues another job.
  assign config_changed = write_data[31] != cli_enable[write_index]
                          || write_data[14:8] != cli_slots[write_index]
                          || write_data[6:0] != cli_base[write_index];

  assign write_joins_flush = job_pending[write_index]
                             || (job_client == write_index
                                 && (sequence_state == SEQ_SEND_CLEAR || sequence_state == SEQ_DRAIN));

  always_comb begin
    job_found = 1'b0;
    job_next = '0;
    for (int c = CLIENT_COUNT - 1; c >= 0; c--) begin
      if (job_pending[c]) begin
        job_found = 1'b1;
        job_next = 7'(c);
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      sequence_state <= SEQ_IDLE;
      job_pending <= '0;
      live <= '0;
      job_client <= '0;
      drain_count <= '0;
      clear_request <= 1'b0;
      grant_request <= 1'b0;
    end else begin
      case (sequence_state)
        SEQ_IDLE: begin
          if (job_found) begin
            job_client <= job_next;
            job_pending[job_next] <= 1'b0;
            if (live[job_next]) begin
              sequence_state <= SEQ_SEND_CLEAR;
              clear_request <= 1'b1;
            end else begin
              sequence_state <= SEQ_CLEAR;
            end
          end
        end
        SEQ_SEND_CLEAR: begin
          if (clear_ack) begin
            clear_request <= 1'b0;
            live[job_client] <= 1'b0;
            drain_count <= '1;
            sequence_state <= SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          drain_count <= drain_count - 6'd1;
          if (drain_count == 6'd0) begin
            sequence_state <= SEQ_CLEAR;
          end
        end
        SEQ_CLEAR: begin
          if (cli_enable[job_client]) begin
            grant_request <= 1'b1;
            sequence_state <= SEQ_GRANT;
          end else begin
            sequence_state <= SEQ_IDLE;
          end
        end
        default: begin
          if (grant_ack) begin
            grant_request <= 1'b0;
            live[job_client] <= 1'b1;
            sequence_state <= SEQ_IDLE;
          end
        end
      endcase
      if (write_cli_config && config_changed && (write_data[31] || cli_enable[write_index])
          && !write_joins_flush) begin
        job_pending[write_index] <= 1'b1;
      end
    end
    grant_words <= {cli_slots[job_client], 2'b00} + {1'b0, cli_slots[job_client], 1'b0};
  end

  assign clear_client = job_client;
  assign grant_client = job_client;
  assign client_clear_valid = sequence_state == SEQ_CLEAR && cfg_strobe;
  assign client_clear_id = job_client;
  assign flush_busy = job_found || sequence_state != SEQ_IDLE;

  for (genvar c = 0; c < CLIENT_COUNT; c++) begin : g_drop
    assign cli_drop[c] = job_pending[c] || (sequence_state != SEQ_IDLE && job_client == 7'(c));
  end

  // Read handshake
  // The core side captures the answer in read_hold, in a core cycle that does
  // not end on a cfg_clk edge, and the cfg side returns it at its next edge.
  // A map read first waits for the switch to take the map port.
  assign read_offset = read_address[11:4] - 8'h40;
  assign read_index = read_address[8:2];
  assign read_map = read_address[11:10] == 2'b11 && read_index < 7'd80;
  assign read_client = read_address[11:4] >= 8'h40 && read_address[11:4] < 8'(64 + CLIENT_COUNT);
  assign read_finish = read_wait && read_ready;
  assign stat_client = 7'(read_offset);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_address_ready <= 1'b0;
      read_data_valid <= 1'b0;
      axi_rresp <= OKAY;
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      map_read_request <= 1'b0;
    end else begin
      if (axi_arvalid && read_address_ready) begin
        read_address_ready <= 1'b0;
        read_busy <= 1'b1;
        read_wait <= 1'b1;
        map_read_request <= axi_araddr[11:10] == 2'b11 && axi_araddr[8:2] < 7'd80;
      end
      if (read_finish) begin
        read_wait <= 1'b0;
        map_read_request <= 1'b0;
        read_data_valid <= 1'b1;
      end
      if (read_data_valid && axi_rready) begin
        read_data_valid <= 1'b0;
        read_busy <= 1'b0;
      end
      if (!read_busy && !read_address_ready && !core_reset) begin
        read_address_ready <= 1'b1;
      end
    end
    if (axi_arvalid && read_address_ready) begin
      read_address <= axi_araddr;
    end
    if (read_finish) begin
      axi_rdata <= read_hold;
    end
  end

  assign map_read_row = read_index;

  // Read data
  // Half 0 of a map row is bits 31:0. MAP reads the edited half, which is the
  // inactive one, and MAP_ACTIVE the active half.
  assign map_half = (read_address[9] == active_half) ? map_read_data[63:32] : map_read_data[31:0];

  always_comb begin
    read_value = '0;
    if (read_address[11:2] == 10'h000) begin
      read_value = ID_VALUE;
    end else if (read_address[11:2] == 10'h001) begin
      read_value = {29'd0, ctrl};
    end else if (read_address[11:2] == 10'h002) begin
      read_value = {27'd0, stopped_source, flush_busy, cli_cr_reset_core, active_half, commit_pending};
    end else if (read_address[11:2] == 10'h004) begin
      read_value = {repeat_count, discard_count};
    end else if (read_address[11:2] == 10'h005) begin
      read_value = {underflow_count, overflow_count};
    end else if (read_address[11:2] == 10'h006) begin
      read_value = {13'd0, last_page_number, pages_read};
    end else if (read_address[11:9] == 3'b001 && read_index < 7'd80) begin
      read_value = {24'd0, cal_assigned[read_index], cal_client[read_index]};
    end else if (read_client) begin
      case (read_address[3:2])
        2'd0:    read_value = {cli_enable[stat_client], 16'd0, cli_slots[stat_client], 1'b0, cli_base[stat_client]};
        2'd1:    read_value = {18'd0, cli_nominal[stat_client]};
        2'd2:    read_value = {2'd0, stat_cm_meas, 2'd0, stat_cm_cur};
        default: read_value = {13'd0, stat_overflow, stat_underflow, cli_drop[stat_client], 3'd0, stat_fill};
      endcase
    end else if (read_map) begin
      read_value = map_half;
    end
  end

  // Read capture and clear on read
  // Counters and sticky bits clear at the core edge that captures them, so
  // an event in that cycle counts towards the next read. The sticky bits of
  // CLI_STAT lie in G1, so a CLI_STAT read holds G1's clock on and waits
  // until G1 takes that edge, or a stopped G1 would lose the clear.
  assign stat_wait = read_wait && read_client && read_address[3:2] == 2'd3;
  assign read_capture = read_wait && !read_ready && !cfg_strobe && (!read_map || map_read_done) && (!stat_wait || g1_enable);
  assign clear_slips = read_capture && read_address[11:2] == 10'h004;
  assign clear_errors = read_capture && read_address[11:2] == 10'h005;
  assign stat_clear = read_capture && read_client && read_address[3:2] == 2'd3;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_ready <= 1'b0;
    end else if (!cfg_strobe) begin
      read_ready <= read_wait && (read_ready || read_capture);
    end
    if (read_capture) begin
      read_hold <= read_value;
    end
  end

  // Event counters
  // Events from a gated region count only in a cycle that follows a clock
  // edge of that region, as a stopped region holds its last event.
  oduxc_sync u_credit_reset_sync (
    .clk (core_clk),
    .d   (cli_cr_reset),
    .q   (cli_cr_reset_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      discard_count <= '0;
      repeat_count <= '0;
      overflow_count <= '0;
      underflow_count <= '0;
    end else begin
      if (clear_slips) begin
        discard_count <= 16'(discard_event && g3_clocked);
        repeat_count <= 16'(repeat_event);
      end else begin
        if (discard_event && g3_clocked && discard_count != '1) begin
          discard_count <= discard_count + 16'd1;
        end
        if (repeat_event && repeat_count != '1) begin
          repeat_count <= repeat_count + 16'd1;
        end
      end
      if (clear_errors) begin
        overflow_count <= 16'(overflow_event && g1_clocked);
        underflow_count <= 16'(underflow_event && g1_clocked);
      end else begin
        if (overflow_event && g1_clocked && overflow_count != '1) begin
          overflow_count <= overflow_count + 16'd1;
        end
        if (underflow_event && g1_clocked && underflow_count != '1) begin
          underflow_count <= underflow_count + 16'd1;
        end
      end
    end
  end

endmodule
