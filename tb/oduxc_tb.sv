`timescale 1ns / 1ps

module oduxc_tb;

  import oduxc_model_pkg::*;

  localparam int CLIENTS = 48;
  localparam int RESET_NS = 40;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] MAP_COMMIT = 12'h00C;
  localparam logic [11:0] SLIPS = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] PAGES = 12'h018;

  function automatic logic [11:0] cal_address(int k);
    return 12'h200 + 12'(4 * k);
  endfunction

  function automatic logic [11:0] client_address(int c, int offset);
    return 12'h400 + 12'(16 * c + offset);
  endfunction

  function automatic logic [11:0] map_address(int k);
    return 12'hC00 + 12'(4 * k);
  endfunction

  function automatic logic [11:0] map_active_address(int k);
    return 12'hE00 + 12'(4 * k);
  endfunction

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic cfg_phase;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cli_clk = 0;
  logic cli_rst_n = 1;
  logic cli_in_valid = 0;
  logic [6:0] cli_in_tag = '0;
  logic [127:0] cli_in_data = '0;
  logic cli_cr_valid;
  logic [6:0] cli_cr_tag;
  logic cli_cr_clear;
  logic cli_cr_reset;
  logic exp_valid = 0;
  logic [6:0] exp_slot = '0;
  logic exp_mfs = 0;
  logic [127:0] exp_data = '0;
  logic line_clk = 0;
  logic line_rst_n = 1;
  logic line_out_valid;
  logic [127:0] line_out_data;
  logic [6:0] line_out_slot;
  logic [2:0] line_out_page;
  logic line_ready = 0;
  logic line_mfs = 0;

  oduxc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_phase(cfg_phase),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cli_clk(cli_clk),
    .cli_rst_n(cli_rst_n),
    .cli_in_valid(cli_in_valid),
    .cli_in_tag(cli_in_tag),
    .cli_in_data(cli_in_data),
    .cli_cr_valid(cli_cr_valid),
    .cli_cr_tag(cli_cr_tag),
    .cli_cr_clear(cli_cr_clear),
    .cli_cr_reset(cli_cr_reset),
    .exp_valid(exp_valid),
    .exp_slot(exp_slot),
    .exp_mfs(exp_mfs),
    .exp_data(exp_data),
    .line_clk(line_clk),
    .line_rst_n(line_rst_n),
    .line_out_valid(line_out_valid),
    .line_out_data(line_out_data),
    .line_out_slot(line_out_slot),
    .line_out_page(line_out_page),
    .line_ready(line_ready),
    .line_mfs(line_mfs)
  );

  // The block starts from any state, as at power-on, and its outputs count once the first reset is over
  bit powered;

  // Run settings
  string test_name;
  int seed;
  real core_period = 1.0;
  real cli_period = 1.142857;
  real line_period = 1.176471;
  int failures;

  oduxc_demapper demapper;
  oduxc_express_checker express;
  oduxc_credit_model framer;

  // Optional trace of the line output (+trace=WORDS +trace_from=NS)
  int trace_words;
  real trace_from_ns;

  // Express source state
  bit express_on;
  real express_rate;
  real express_phase;
  int unsigned express_serial;
  int express_slot;
  // With wait_every at N, the source waits one core cycle after every N pages
  int express_wait_every;
  int express_waits;

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("trace=%d", trace_words));
    void'($value$plusargs("trace_from=%f", trace_from_ns));
    if (test_name == "capacity")
      line_period = 0.8;
    demapper = new();
    express = new();
    framer = new(CLIENTS);
  end

  // Clocks
  // The functional clocks stop low when functional_clocks is cleared, as on a tester in scan mode.
  bit functional_clocks = 1;

  initial begin
    #0.3;
    forever begin
      #(core_period / 2.0);
      core_clk = functional_clocks && !core_clk;
    end
  end

  initial begin
    #0.1;
    forever begin
      #(cli_period / 2.0);
      cli_clk = functional_clocks && !cli_clk;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(line_period / 2.0);
      line_clk = functional_clocks && !line_clk;
    end
  end

  // Scan clock, idle with scan_mode low
  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // Planned length and watchdog
  // Each run states its length from its plan: line pages, core cycles, register accesses and resets. The
  // watchdog allows a quarter more, and at least 5 us more, so that a hang still fails and a small change
  // to a run does not.
  localparam real WATCHDOG_SHARE = 0.25;
  localparam real WATCHDOG_FLOOR_NS = 5000.0;
  // An access of the AXI master below takes about eight core cycles, a MAP read up to a reader page more.
  localparam real AXI_CYCLES = 8.0;

  real planned_ns;
  real watchdog_ns;

  // wait_pages counts line_clk cycles
  function automatic real pages_ns(real pages);
    return pages * 80.0 * line_period;
  endfunction

  function automatic real cycles_ns(real cycles);
    return cycles * core_period;
  endfunction

  function automatic real axi_ns(real accesses);
    return accesses * AXI_CYCLES * core_period;
  endfunction

  task automatic plan_run(real length_ns);
    real margin;
    planned_ns = length_ns;
    margin = WATCHDOG_SHARE * length_ns;
    if (margin < WATCHDOG_FLOOR_NS)
      margin = WATCHDOG_FLOOR_NS;
    watchdog_ns = length_ns + margin;
    $display("run %s: planned length %.1f us, watchdog %.1f us", test_name, planned_ns / 1000.0,
             watchdog_ns / 1000.0);
  endtask

  initial begin
    #1000;
    if (planned_ns <= 0.0) begin
      $display("run %s has no planned length", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    while ($realtime < watchdog_ns)
      #100;
    $display("%t watchdog: run %s did not finish within %.1f us", $realtime, test_name, watchdog_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Cycle count
  longint core_cycles;

  always @(posedge core_clk)
    core_cycles++;

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic line_wait(int cycles);
    repeat (cycles) @(negedge line_clk);
  endtask

  task automatic cli_wait(int cycles);
    repeat (cycles) @(negedge cli_clk);
  endtask

  // AXI4-Lite master on cfg_clk, sampled in the core cycle that ends on its edge
  bit axi_busy;

  task automatic axi_lock();
    while (axi_busy)
      @(negedge core_clk);
    axi_busy = 1;
  endtask

  // Called at a falling edge of core_clk; true when the next rising edge is a cfg_clk edge
  function automatic bit cfg_edge_next();
    return cfg_phase === 1'b1;
  endfunction

  task automatic axi_abort();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_busy = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobes = 4'hF);
    bit address_done;
    bit data_done;
    int guard;
    axi_lock();
    @(negedge core_clk);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_bready = 1;
    address_done = 0;
    data_done = 0;
    guard = 0;
    while (!(address_done && data_done)) begin
      if (cfg_edge_next()) begin
        if (axi_awvalid && axi_awready === 1'b1)
          address_done = 1;
        if (axi_wvalid && axi_wready === 1'b1)
          data_done = 1;
      end
      @(negedge core_clk);
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      guard++;
      if (guard == 4000) begin
        fail($sformatf("AXI write to %03h not accepted (awready %b wready %b cfg_phase %b)", address, axi_awready,
                       axi_wready, cfg_phase));
        axi_abort();
        response = 2'bxx;
        return;
      end
    end
    guard = 0;
    while (!(cfg_edge_next() && axi_bvalid === 1'b1) && guard < 4000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 4000, $sformatf("AXI write to %03h got no response", address));
    response = axi_bresp;
    @(negedge core_clk);
    axi_bready = 0;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int guard;
    axi_lock();
    @(negedge core_clk);
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    address_done = 0;
    guard = 0;
    while (!address_done) begin
      if (cfg_edge_next() && axi_arready === 1'b1)
        address_done = 1;
      @(negedge core_clk);
      if (address_done)
        axi_arvalid = 0;
      guard++;
      if (guard == 4000) begin
        fail($sformatf("AXI read of %03h not accepted (arready %b cfg_phase %b)", address, axi_arready, cfg_phase));
        axi_abort();
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    guard = 0;
    while (!(cfg_edge_next() && axi_rvalid === 1'b1) && guard < 4000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 4000, $sformatf("AXI read of %03h got no response", address));
    data = axi_rdata;
    response = axi_rresp;
    @(negedge core_clk);
    axi_rready = 0;
    axi_busy = 0;
  endtask

  // Channel-level master for split, held and overlapping transfers. These tasks take no lock, so the caller
  // takes it once around a case and may run a write and a read, or two writes, side by side. Handshake
  // times are core cycle numbers, and delays count cfg_clk edges.
  bit timed_response_seen;
  bit timed_write_done;
  bit timed_read_valid;

  // The address and data go up address_delay and data_delay cfg_clk cycles after the start. bready stays
  // low until the response has waited response_delay cfg_clk cycles. With quiet set, no other write is open,
  // so bvalid must stay low until both parts are taken.
  task automatic write_timed(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                             input int data_delay, input int response_delay, input bit quiet,
                             output logic [1:0] response, output longint address_cycle,
                             output longint data_cycle, output longint response_cycle);
    int edges;
    int held;
    int guard;
    bit address_done;
    bit data_done;
    bit seen;
    bit done;
    bit reported;
    logic [1:0] first_response;
    response = 2'bxx;
    address_cycle = -1;
    data_cycle = -1;
    response_cycle = -1;
    edges = 0;
    held = 0;
    guard = 0;
    address_done = 0;
    data_done = 0;
    seen = 0;
    done = 0;
    reported = 0;
    @(negedge core_clk);
    while (!done) begin
      if (!address_done && edges >= address_delay) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
      if (!data_done && edges >= data_delay) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
      end
      if (cfg_edge_next()) begin
        // response, once both parts were taken at an earlier edge
        if (address_done && data_done && axi_bvalid === 1'b1) begin
          if (!seen) begin
            seen = 1;
            timed_response_seen = 1;
            first_response = axi_bresp;
          end
          else if (axi_bresp !== first_response && !reported) begin
            fail($sformatf("write to %03h: bresp changed from %0d to %0d while bvalid waited for bready", address,
                           first_response, axi_bresp));
            reported = 1;
          end
          if (axi_bready) begin
            response = axi_bresp;
            response_cycle = core_cycles + 1;
            timed_write_done = 1;
            done = 1;
          end
          else if (held < response_delay)
            held++;
        end
        else if (seen && !reported) begin
          fail($sformatf("write to %03h: bvalid fell before bready, after %0d cfg_clk cycles", address, held));
          reported = 1;
        end
        else if (quiet && axi_bvalid !== 1'b0 && !(address_done && data_done) && !reported) begin
          fail($sformatf("write to %03h: bvalid %b before the address and data were both taken (address %0d, data %0d)",
                         address, axi_bvalid, address_done, data_done));
          reported = 1;
        end
        if (axi_awvalid && axi_awready === 1'b1 && !address_done) begin
          address_done = 1;
          address_cycle = core_cycles + 1;
        end
        if (axi_wvalid && axi_wready === 1'b1 && !data_done) begin
          data_done = 1;
          data_cycle = core_cycles + 1;
        end
        edges++;
      end
      @(negedge core_clk);
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      if (done)
        axi_bready = 0;
      else if (seen && held >= response_delay)
        axi_bready = 1;
      guard++;
      if (guard == 8000 && !done) begin
        fail($sformatf("write to %03h did not complete (address %0d data %0d response %0d, awready %b wready %b bvalid %b)",
                       address, address_done, data_done, seen, axi_awready, axi_wready, axi_bvalid));
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        done = 1;
      end
    end
    timed_response_seen = 0;
  endtask

  // The address goes up at the start, and rready stays low until rvalid has waited response_delay cfg_clk
  // cycles. first_data is what rvalid showed first.
  task automatic read_timed(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                            output logic [1:0] response, output longint address_cycle,
                            output longint response_cycle);
    int held;
    int guard;
    bit address_done;
    bit seen;
    bit done;
    bit reported;
    logic [31:0] first_data;
    logic [1:0] first_response;
    data = 'x;
    response = 2'bxx;
    address_cycle = -1;
    response_cycle = -1;
    held = 0;
    guard = 0;
    address_done = 0;
    seen = 0;
    done = 0;
    reported = 0;
    @(negedge core_clk);
    axi_arvalid = 1;
    axi_araddr = address;
    while (!done) begin
      if (cfg_edge_next()) begin
        if (address_done && axi_rvalid === 1'b1) begin
          if (!seen) begin
            seen = 1;
            timed_read_valid = 1;
            first_data = axi_rdata;
            first_response = axi_rresp;
          end
          else if ({axi_rdata, axi_rresp} !== {first_data, first_response} && !reported) begin
            fail($sformatf("read of %03h: rdata %08h response %0d changed to %08h response %0d while rvalid waited for rready",
                           address, first_data, first_response, axi_rdata, axi_rresp));
            reported = 1;
          end
          if (axi_rready) begin
            data = axi_rdata;
            response = axi_rresp;
            response_cycle = core_cycles + 1;
            done = 1;
          end
          else if (held < response_delay)
            held++;
        end
        else if (seen && !reported) begin
          fail($sformatf("read of %03h: rvalid fell before rready, after %0d cfg_clk cycles", address, held));
          reported = 1;
        end
        else if (!address_done && axi_rvalid !== 1'b0 && !reported) begin
          fail($sformatf("read of %03h: rvalid %b before its address was taken", address, axi_rvalid));
          reported = 1;
        end
        if (axi_arvalid && axi_arready === 1'b1 && !address_done) begin
          address_done = 1;
          address_cycle = core_cycles + 1;
        end
      end
      @(negedge core_clk);
      if (address_done)
        axi_arvalid = 0;
      if (done)
        axi_rready = 0;
      else if (seen && held >= response_delay)
        axi_rready = 1;
      guard++;
      if (guard == 8000 && !done) begin
        fail($sformatf("read of %03h did not complete (address %0d response %0d, arready %b rvalid %b)", address,
                       address_done, seen, axi_arready, axi_rvalid));
        axi_arvalid = 0;
        axi_rready = 0;
        done = 1;
      end
    end
    timed_read_valid = 0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response == 2'b00, $sformatf("write %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == 2'b00, $sformatf("read of %03h answered %0d", address, response));
  endtask

  // Provisioning, as the bench intends it
  int calendar[80];
  int client_slots[128];
  int client_base[128];
  int client_nominal[128];
  real client_rate[128];
  bit client_used[128];
  // provisioned, but sends one word and never more, so its Cm stays 0 and its credit can be counted at any time
  bit client_idle[128];
  bit map_valid[80];
  bit map_express[80];
  int map_row[80];
  int next_block;
  logic [2:0] ctrl_bits;

  // Time of one output slot-word
  real slot_ns;

  task automatic clear_plan();
    for (int k = 0; k < 80; k++) begin
      calendar[k] = -1;
      map_valid[k] = 0;
    end
    for (int c = 0; c < 128; c++) begin
      client_used[c] = 0;
      client_idle[c] = 0;
    end
    next_block = 0;
  endtask

  // Client c on count slots from first, step apart, wrapping at 80
  function automatic void add_client(int c, int first, int count, int step, int nominal, real rate);
    for (int i = 0; i < count; i++)
      calendar[(first + i * step) % 80] = c;
    client_slots[c] = count;
    client_base[c] = next_block;
    next_block += count;
    client_nominal[c] = nominal;
    client_rate[c] = rate;
    client_used[c] = 1;
  endfunction

  function automatic logic [31:0] map_entry(int k);
    return {map_valid[k], map_express[k], 23'd0, 7'(map_row[k])};
  endfunction

  function automatic logic [31:0] client_config(int c, bit enable);
    return {enable, 16'd0, 7'(client_slots[c]), 1'b0, 7'(client_base[c])};
  endfunction

  // Output slot k carries mapped row k where a client has it, else express
  function automatic void map_mixed(int express_step);
    for (int k = 0; k < 80; k++) begin
      map_valid[k] = 1;
      map_express[k] = calendar[k] < 0;
      map_row[k] = calendar[k] < 0 ? (k * express_step) % 80 : k;
    end
  endfunction

  task automatic write_map();
    for (int k = 0; k < 80; k++) begin
      write_ok(map_address(k), map_entry(k));
      demapper.set_map(k, map_valid[k], map_express[k], map_row[k]);
    end
  endtask

  task automatic commit_map();
    logic [31:0] status;
    logic half;
    int guard;
    $display("%t map commit", $realtime);
    read_ok(STATUS, status);
    half = status[1];
    write_ok(MAP_COMMIT, 32'h1);
    guard = 0;
    do begin
      read_ok(STATUS, status);
      guard++;
    end while (status[0] && guard < 400);
    check(!status[0], "map commit still pending after 400 reads");
    check(status[1] == !half, $sformatf("active map half %0d after a commit from half %0d", status[1], half));
  endtask

  task automatic provision();
    for (int k = 0; k < 80; k++) begin
      write_ok(cal_address(k), calendar[k] < 0 ? 32'h0 : {24'd0, 1'b1, 7'(calendar[k])});
      demapper.set_calendar(k, calendar[k]);
    end
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c])
        write_ok(client_address(c, 4), 32'(client_nominal[c]));
    write_map();
    for (int k = 0; k < 80; k++)
      express.set_map(k, map_valid[k], map_express[k], map_row[k]);
    commit_map();
  endtask

  task automatic set_ctrl(bit g1, bit g2, bit g3);
    if (g3 && !ctrl_bits[2]) begin
      express.aligned_from = ((express_serial + 2 + 7) / 8) * 8;
      express.first_serial = express_slot == 0 ? express_serial : express_serial + 1;
      express.first_pending = express_on;
    end
    ctrl_bits = {g3, g2, g1};
    write_ok(CTRL, {29'd0, g3, g2, g1});
  endtask

  function automatic real bytes_per_cli_cycle(real bytes_per_period);
    return bytes_per_period * cli_period / (640.0 * slot_ns);
  endfunction

  // The line takes a slot-word in this share of its cycles
  function automatic void set_line_duty(real duty);
    line_ready_duty = duty;
    slot_ns = line_period / duty;
  endfunction

  // Enables a client, which joins the running mapper
  task automatic enable_client(int c);
    demapper.disabled[c] = 0;
    framer.slots[c] = client_slots[c];
    framer.enabled[c] = 1;
    framer.rate[c] = bytes_per_cli_cycle(client_rate[c]);
    framer.backlog[c] = client_idle[c] ? 16.0 : framer.backlog[c] + 48.0 * client_slots[c];
    framer.source_on[c] = 1;
    if (client_idle[c])
      demapper.stop(c);
    else if (client_nominal[c] == 0)
      demapper.start_at(c, client_slots[c], 16 * framer.words_sent[c]);
    else
      demapper.start_search(c, client_slots[c]);
    write_ok(client_address(c, 0), client_config(c, 1));
  endtask

  task automatic enable_clients();
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c])
        enable_client(c);
  endtask

  // Client framer
  bit framer_paused;
  bit stray_word;
  int stray_tag;
  int stray_words_sent;

  always @(negedge cli_clk) begin
    int c;
    if (powered)
      framer.credit_cycle(cli_cr_reset === 1'b1, cli_cr_valid === 1'b1, int'(cli_cr_tag), cli_cr_clear === 1'b1);
    framer.source_cycle();
    cli_in_valid = 0;
    if (stray_word) begin
      stray_word = 0;
      cli_in_valid = 1;
      cli_in_tag = 7'(stray_tag);
      cli_in_data = {32'hBAD0_0000, 96'(stray_words_sent)};
      stray_words_sent++;
    end
    else if (cli_rst_n && !framer_paused) begin
      c = framer.pick();
      if (c >= 0) begin
        cli_in_valid = 1;
        cli_in_tag = 7'(c);
        cli_in_data = framer.take_word(c);
        demapper.stream_end[c] = 16 * framer.words_sent[c];
      end
    end
  end

  task automatic send_stray(int tag);
    @(negedge cli_clk);
    stray_tag = tag;
    stray_word = 1;
    @(negedge cli_clk);
  endtask

  // Express source, one page of 80 slot-words after another

  always @(negedge core_clk) begin
    exp_valid = 0;
    exp_mfs = 0;
    if (express_on) begin
      express_phase += express_rate;
      if (express_phase >= 1.0) begin
        express_phase -= 1.0;
        exp_valid = 1;
        exp_slot = 7'(express_slot);
        exp_mfs = express_slot == 0 && express_serial % 8 == 0;
        exp_data = oduxc_client_pattern::express_word(express_serial, express_slot);
        express_slot++;
        if (express_slot == 80) begin
          express_slot = 0;
          express_serial++;
          if (express_wait_every > 0 && express_serial % express_wait_every == 0) begin
            express_phase -= express_rate;
            express_waits++;
          end
        end
      end
    end
  end

  function automatic real matched_express_rate();
    return core_period / slot_ns;
  endfunction

  // The express input numbers pages from the first multiframe it sees
  function automatic void express_restart();
    express.restart();
    express.aligned_from = ((express_serial + 2 + 7) / 8) * 8;
  endfunction

  real line_ready_duty = 1.0;
  int mfs_count;
  // Strobes sent, and those that a line reset may have cut off in the port register
  int strobes_sent;
  int strobes_in_doubt;
  real strobe_ns = -1000.0;
  int expected_slot;
  bit line_disruption;
  longint line_words;
  longint line_words_at_mark;
  longint core_cycles_at_mark;

  bit line_held;
  logic [137:0] line_held_word;

  // Page numbers that one output slot carries, a page at a time
  int page_log_slot = -1;
  int page_log[$];

  // line_ready is driven here for the next rising edge, so the word shown now moves at that edge
  always @(negedge line_clk) begin
    line_ready = line_ready_duty >= 1.0 || $urandom_range(999) < int'(line_ready_duty * 1000.0);
    if (line_held && line_rst_n && core_rst_n && powered) begin
      if (line_out_valid !== 1'b1 || {line_out_slot, line_out_page, line_out_data} !== line_held_word)
        fail($sformatf("line output changed while line_ready was low: slot %0d page %0d data %032h, then slot %0d page %0d data %032h",
                       line_held_word[137:131], line_held_word[130:128], line_held_word[127:0], line_out_slot,
                       line_out_page, line_out_data));
    end
    line_held = line_rst_n && line_out_valid === 1'b1 && !line_ready;
    line_held_word = {line_out_slot, line_out_page, line_out_data};
    if (line_rst_n && line_out_valid === 1'b1 && line_ready && powered) begin
      if (line_out_slot !== 7'(expected_slot) && !line_disruption)
        fail($sformatf("output slot %0d, expected %0d", line_out_slot, expected_slot));
      if ($isunknown({line_out_slot, line_out_page, line_out_data}))
        fail("unknown value on the line output");
      expected_slot = (int'(line_out_slot) + 1) % 80;
      if (trace_words > 0 && $realtime >= trace_from_ns) begin
        trace_words--;
        $display("%t line slot %0d page %0d data %032h", $realtime, line_out_slot, line_out_page, line_out_data);
      end
      demapper.accept(int'(line_out_slot), line_out_data, int'(line_out_page));
      express.accept(int'(line_out_slot), line_out_data, int'(line_out_page));
      if (int'(line_out_slot) == page_log_slot)
        page_log.push_back(int'(line_out_page));
      line_words++;
      mfs_count++;
    end
    line_mfs = 0;
    if (mfs_count >= 640) begin
      mfs_count -= 640;
      line_mfs = 1;
      strobes_sent++;
      strobe_ns = $realtime;
    end
  end

  // Reset checks at the ports, each reported once per reset
  int cli_reset_age;
  int core_reset_age_cli;
  int core_reset_age;
  int line_reset_age;
  bit cli_port_reported;
  bit core_port_reported;
  bit line_port_reported;

  always @(negedge cli_clk) begin
    cli_reset_age = cli_rst_n ? 0 : cli_reset_age + 1;
    core_reset_age_cli = core_rst_n ? 0 : core_reset_age_cli + 1;
    if (cli_reset_age == 1 || core_reset_age_cli == 1)
      cli_port_reported = 0;
    if ((cli_reset_age > 2 || core_reset_age_cli > 6) && cli_cr_reset !== 1'b1)
      begin
      if (!cli_port_reported)
        fail($sformatf("cli_cr_reset is %b while a reset is asserted", cli_cr_reset));
      cli_port_reported = 1;
    end
    if (cli_reset_age > 2 && cli_cr_valid !== 1'b0)
      begin
      if (!cli_port_reported)
        fail($sformatf("cli_cr_valid is %b while cli_rst_n is asserted", cli_cr_valid));
      cli_port_reported = 1;
    end
    if (cli_rst_n && core_rst_n && powered && $isunknown({cli_cr_valid, cli_cr_reset}))
      begin
      if (!cli_port_reported)
        fail("unknown credit output out of reset");
      cli_port_reported = 1;
    end
  end

  always @(negedge core_clk) begin
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    if (core_reset_age == 1)
      core_port_reported = 0;
    if (core_reset_age > 4 && (axi_awready !== 1'b0 || axi_arready !== 1'b0 || axi_wready !== 1'b0
                               || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      begin
      if (!core_port_reported)
        fail($sformatf("AXI ready or valid (%b%b%b%b%b) while core_rst_n is asserted",
                                              axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      core_port_reported = 1;
    end
    if (core_rst_n && powered && $isunknown({cfg_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      begin
      if (!core_port_reported)
        fail($sformatf("AXI control outputs or cfg_phase unknown out of reset (%b %b%b%b%b%b)",
                                              cfg_phase, axi_awready, axi_wready, axi_arready, axi_bvalid,
                                              axi_rvalid));
      core_port_reported = 1;
    end
  end

  always @(negedge line_clk) begin
    line_reset_age = line_rst_n ? 0 : line_reset_age + 1;
    if (line_reset_age == 1)
      line_port_reported = 0;
    if (line_reset_age > 2 && line_out_valid !== 1'b0)
      begin
      if (!line_port_reported)
        fail($sformatf("line_out_valid is %b while line_rst_n is asserted", line_out_valid));
      line_port_reported = 1;
    end
    if (line_rst_n && core_rst_n && powered && $isunknown(line_out_valid))
      begin
      if (!line_port_reported)
        fail("line_out_valid unknown out of reset");
      line_port_reported = 1;
    end
  end

  // cli_cr_tag holds while cli_cr_valid is 0, from the fall of cli_cr_reset on
  logic [6:0] credit_tag_before;
  bit credit_tag_judged;
  int credit_tag_moves;

  always @(negedge cli_clk) begin
    bit judged;
    judged = powered && cli_rst_n && cli_cr_reset === 1'b0;
    if (judged && credit_tag_judged && cli_cr_valid !== 1'b1 && cli_cr_tag !== credit_tag_before) begin
      credit_tag_moves++;
      if (credit_tag_moves <= 5)
        fail($sformatf("cli_cr_tag changed from %0d to %0d with cli_cr_valid at %b", credit_tag_before, cli_cr_tag,
                       cli_cr_valid));
      else
        failures++;
    end
    credit_tag_judged = judged;
    credit_tag_before = cli_cr_tag;
  end

  // Credit window check, sampled every 100 ns and judged 600 ns later
  localparam int WINDOW = 6;

  longint sample_credits[CLIENTS][WINDOW];
  longint sample_bytes[CLIENTS][WINDOW];
  int sample_epoch[CLIENTS][WINDOW];
  bit sample_valid[CLIENTS][WINDOW];
  int sample_index;
  int credit_windows;

  initial begin
    #1;
    forever begin
      #100;
      for (int c = 0; c < CLIENTS; c++) begin
        bit valid;
        valid = framer.strict && framer.enabled[c] && demapper.tracking(c) && !line_disruption;
        if (sample_index >= WINDOW && valid && sample_valid[c][sample_index % WINDOW]
            && sample_epoch[c][sample_index % WINDOW] == framer.grant_epoch[c]) begin
          framer.check_window(c, sample_credits[c][sample_index % WINDOW], framer.credits_since_grant[c],
                              sample_bytes[c][sample_index % WINDOW], demapper.consumed[c]);
          credit_windows++;
        end
        sample_credits[c][sample_index % WINDOW] = framer.credits_since_grant[c];
        sample_bytes[c][sample_index % WINDOW] = demapper.consumed[c];
        sample_epoch[c][sample_index % WINDOW] = framer.grant_epoch[c];
        sample_valid[c][sample_index % WINDOW] = valid;
      end
      sample_index++;
    end
  end

  // Status reads
  task automatic read_errors(output int overflows, output int underflows);
    logic [31:0] value;
    read_ok(ERRORS, value);
    overflows = value[15:0];
    underflows = value[31:16];
  endtask

  task automatic read_slips(output int discards, output int repeats);
    logic [31:0] value;
    read_ok(SLIPS, value);
    discards = value[15:0];
    repeats = value[31:16];
  endtask

  task automatic read_fill(int c, output int fill);
    logic [31:0] value;
    read_ok(client_address(c, 12), value);
    fill = value[12:0];
  endtask

  task automatic wait_pages(int pages);
    line_wait(pages * 80);
  endtask

  task automatic wait_credit_reset_low();
    int guard;
    guard = 0;
    while (cli_cr_reset !== 1'b0 && guard < 20000) begin
      @(negedge cli_clk);
      guard++;
    end
    check(cli_cr_reset === 1'b0, "cli_cr_reset never fell");
  endtask

  // Credit held plus words sent equals the ring, while nothing leaves the rings
  // With idle_only the busy clients keep running, since a pause of their framers would starve them.
  task automatic check_credit_balance(string when, bit idle_only = 0);
    int checked;
    if (idle_only) begin
      for (int c = 0; c < CLIENTS; c++)
        if (client_idle[c])
          framer.hold[c] = 1;
    end else begin
      framer_paused = 1;
    end
    core_wait(100);
    checked = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      int fill;
      if (!client_used[c] || !framer.enabled[c] || idle_only && !client_idle[c])
        continue;
      checked++;
      read_fill(c, fill);
      check(framer.held[c] + framer.sent_since_grant[c] == 6 * client_slots[c],
            $sformatf("%s: client %0d holds %0d credits and sent %0d words since its grant, ring of %0d",
                      when, c, framer.held[c], framer.sent_since_grant[c], 6 * client_slots[c]));
      check(fill == 16 * framer.sent_since_grant[c],
            $sformatf("%s: client %0d ring fill %0d bytes, %0d words were sent", when, c, fill, framer.sent_since_grant[c]));
    end
    check(checked > 0, $sformatf("%s: no client to count credits for", when));
    for (int c = 0; c < CLIENTS; c++)
      if (client_idle[c])
        framer.hold[c] = 0;
    framer_paused = 0;
  endtask

  // A held-back client's credits and ring words never exceed its ring. Credits still on their way
  // make the sum smaller, by up to about one word per slot over the read and the credit path, so the
  // upper bound is exact and the lower one has that margin.
  task automatic check_credit_ceiling(string when);
    int checked;
    checked = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      logic [31:0] value;
      int held;
      int words;
      if (!client_used[c] || !framer.enabled[c] || client_idle[c])
        continue;
      checked++;
      framer.hold[c] = 1;
      core_wait(60);
      held = framer.held[c];
      read_ok(client_address(c, 12), value);
      framer.hold[c] = 0;
      words = (int'(value[12:0]) + 15) / 16;
      check(held + words <= 6 * client_slots[c] && held + words >= 5 * client_slots[c] - 4,
            $sformatf("%s: client %0d holds %0d credits with %0d ring bytes, ring of %0d words", when, c, held,
                      value[12:0], 6 * client_slots[c]));
    end
    check(checked > 0, $sformatf("%s: no busy client to count credits for", when));
  endtask

  // Registers of the clients and slots in use, back at their reset values
  task automatic check_reset_values(string when);
    logic [31:0] value;
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c])
        for (int offset = 0; offset < 16; offset += 4) begin
          read_ok(client_address(c, offset), value);
          check(value == 0, $sformatf("%s: client %0d register %0d reads %08h", when, c, offset / 4, value));
        end
    for (int k = 0; k < 80; k++) begin
      read_ok(cal_address(k), value);
      check(value == 0, $sformatf("%s: CAL[%0d] reads %08h", when, k, value));
    end
    for (int k = 0; k < 80; k += 11) begin
      read_ok(map_address(k), value);
      check(!value[31], $sformatf("%s: MAP[%0d] reads %08h", when, k, value));
      read_ok(map_active_address(k), value);
      check(!value[31], $sformatf("%s: MAP_ACTIVE[%0d] reads %08h", when, k, value));
    end
    read_ok(STATUS, value);
    check(value[4:3] == 0 && value[1:0] == 0, $sformatf("%s: STATUS reads %08h", when, value));
    read_ok(ERRORS, value);
    check(value == 0, $sformatf("%s: ERRORS reads %08h", when, value));
    read_ok(PAGES, value);
    check(value[18:16] == 0, $sformatf("%s: PAGES reads %08h, no mapped page was written", when, value));
  endtask

  task automatic check_id(string when);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(ID, value, response);
    check(value == 32'h0DC0_0100 && response == 2'b00,
          $sformatf("%s: ID read %08h, response %0d", when, value, response));
  endtask

  // Resets
  task automatic core_reset(real length_ns);
    ctrl_bits = 3'b000;
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic cli_reset(real length_ns);
    cli_rst_n = 0;
    #(length_ns);
    cli_rst_n = 1;
  endtask

  task automatic line_reset(real length_ns);
    if ($realtime - strobe_ns < 20.0 * line_period)
      strobes_in_doubt++;
    line_rst_n = 0;
    #(length_ns);
    line_rst_n = 1;
  endtask

  // The reset pins fall after time 0, so that a start state with the synchronizers released still sees an edge
  task automatic power_on();
    ctrl_bits = 3'b000;
    core_rst_n = 0;
    cli_rst_n = 0;
    line_rst_n = 0;
    #100;
    core_rst_n = 1;
    cli_rst_n = 1;
    line_rst_n = 1;
    powered = 1;
    check_id("after power-on reset");
  endtask

  // Traffic start, with the mapper running before any client is enabled
  task automatic start_traffic(bit g3);
    int overflows;
    int underflows;
    provision();
    set_ctrl(1, 1, g3);
    framer.strict = 0;
    enable_clients();
    wait_pages(24);
    read_errors(overflows, underflows);
    $display("%t start: %0d overflows, %0d underflows", $realtime, overflows, underflows);
    framer.strict = 1;
  endtask

  // Clients restart from Cm 0, so nothing leaves the rings for a period and the grant can be counted
  task automatic exact_start(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c]) begin
        client_nominal[c] = 0;
        write_ok(client_address(c, 4), 32'h0);
      end
    framer.strict = 1;
    enable_clients();
    core_wait(300);
    check_credit_balance(when);
  endtask

  // Summary
  task automatic finish_run();
    int overflows;
    int underflows;
    $display("run %s: %0d line slot-words, %0d core cycles, %0d client bytes checked, %0d express slot-words checked",
             test_name, line_words, core_cycles, demapper.bytes_checked, express.words_checked);
    $display("run %s: %0d client periods checked, %0d of them with a new Cm from the JC slot-word before",
             test_name, demapper.period_total, demapper.cm_changes);
    $display("run %s: %0d credit windows checked", test_name, credit_windows);
    if (credit_tag_moves > 0)
      $display("run %s: cli_cr_tag changed %0d times with cli_cr_valid at 0", test_name, credit_tag_moves);
    $display("run %s: demapper %0d errors, express %0d errors, credit %0d errors, %0d client streams found",
             test_name, demapper.errors, express.errors, framer.errors, demapper.syncs);
    $display("run %s: ended at %.1f us, planned %.1f us, watchdog %.1f us", test_name, $realtime / 1000.0,
             planned_ns / 1000.0, watchdog_ns / 1000.0);
    failures += demapper.errors + express.errors + framer.errors;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void expect_tracking(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_used[c] && framer.enabled[c] && !client_idle[c])
        check(demapper.tracking(c), $sformatf("%s: client %0d is not being checked (state %s, Cm sent %p)", when, c,
                                              demapper.state[c].name(), demapper.cm_log[c]));
  endfunction

  task automatic expect_no_errors(string when);
    int overflows;
    int underflows;
    read_errors(overflows, underflows);
    check(overflows == 0 && underflows == 0,
          $sformatf("%s: %0d overflows and %0d underflows counted", when, overflows, underflows));
  endtask

  // Runs
  `include "oduxc_tb_runs.svh"

  initial begin
    #1;
    slot_ns = line_period;
    $display("run %s, seed %0d, core %.4f ns, cli %.4f ns, line %.4f ns", test_name, seed, core_period, cli_period,
             line_period);
    void'($urandom(seed));
    clear_plan();
    case (test_name)
      "workload": run_workload();
      "capacity": run_capacity();
      "adjacent": run_adjacent();
      "flex80": run_flex80();
      "express": run_express();
      "gating": run_gating();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "reset_sweep_all": run_reset_sweep();
      "cm_tracking": run_cm_tracking();
      "errors": run_errors();
      "provisioning": run_provisioning();
      "g3_restart": run_g3_restart();
      "deep_underflow": run_deep_underflow();
      "express_phases": run_express_phases();
      "sticky_reset": run_sticky_reset();
      "fill_term": run_fill_term();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
