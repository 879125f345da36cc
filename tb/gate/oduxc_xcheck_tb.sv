`timescale 1ns / 1ps

// Control outputs stay known from reset on, in four-state simulation
module oduxc_xcheck_tb;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime CLI_HALF = 0.571;
  localparam realtime LINE_HALF = 0.588;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_NS = 40.0;

  // Judging starts once the slowest reset synchronizer has released after
  // the power-on reset. That is the cfg domain's: two core_clk edges through
  // the core reset synchronizer, two through the divider's run synchronizer,
  // one cfg_clk period to the first rising edge, and two cfg_clk edges
  // through the cfg reset synchronizer, 10 ns in all. cfg_clk stays high
  // through the reset, so the cfg flops see their first real edge only after
  // the release. Unknowns before judging starts are counted apart.
  localparam realtime SETTLE_NS = 10.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] MAP_COMMIT = 12'h00C;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] CAL_0 = 12'h200;
  localparam logic [11:0] CLI_CFG_0 = 12'h400;
  localparam logic [11:0] CLI_NOM_0 = 12'h404;
  localparam logic [11:0] CLI_STAT_0 = 12'h40C;
  localparam logic [11:0] MAP_0 = 12'hC00;
  localparam logic [11:0] MAP_1 = 12'hC04;
  localparam logic [11:0] MAP_ACTIVE_0 = 12'hE00;

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  wire cfg_phase;
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  wire axi_bvalid;
  logic axi_bready = 0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic cli_clk = 0;
  logic cli_rst_n = 1;
  logic cli_in_valid = 0;
  logic [6:0] cli_in_tag = '0;
  logic [127:0] cli_in_data = '0;
  wire cli_cr_valid;
  wire [6:0] cli_cr_tag;
  wire cli_cr_clear;
  wire cli_cr_reset;
  logic exp_valid = 0;
  logic [6:0] exp_slot = '0;
  logic exp_mfs = 0;
  logic [127:0] exp_data = '0;
  logic line_clk = 0;
  logic line_rst_n = 1;
  wire line_out_valid;
  wire [127:0] line_out_data;
  wire [6:0] line_out_slot;
  wire [2:0] line_out_page;
  logic line_ready = 1;
  logic line_mfs = 0;

`ifdef CLIENT_COUNT
  oduxc #(.CLIENT_COUNT(`CLIENT_COUNT)) dut (
`else
  oduxc dut (
`endif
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

  // Clocks
  initial forever #(CORE_HALF) core_clk = !core_clk;
  initial #0.2 forever #(CLI_HALF) cli_clk = !cli_clk;
  initial #0.35 forever #(LINE_HALF) line_clk = !line_clk;
  initial forever #(SCAN_HALF) scan_clk = !scan_clk;

  // Judged outputs
  // Data outputs (axi_rdata, cli_cr_tag, line_out_data, line_out_slot and
  // line_out_page) are not judged.
  typedef enum int {CORE, CLI, LINE} domain_t;

  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"cfg_phase", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
                             "axi_rvalid", "axi_rresp", "scan_out", "cli_cr_valid", "cli_cr_clear", "cli_cr_reset",
                             "line_out_valid"};
  domain_t domains [OUTPUTS] = '{CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CLI, CLI, CLI, LINE};

  function automatic logic [7:0] output_value(int i);
    case (i)
      0: return 8'(cfg_phase);
      1: return 8'(axi_awready);
      2: return 8'(axi_wready);
      3: return 8'(axi_bvalid);
      4: return 8'(axi_bresp);
      5: return 8'(axi_arready);
      6: return 8'(axi_rvalid);
      7: return 8'(axi_rresp);
      8: return scan_out;
      9: return 8'(cli_cr_valid);
      10: return 8'(cli_cr_clear);
      11: return 8'(cli_cr_reset);
      default: return 8'(line_out_valid);
    endcase
  endfunction

  // A response code or the clear flag has a meaning only with its valid.
  // Unknowns while that valid is 1 are counted apart, for diagnosis only.
  int qualifiers [OUTPUTS] = '{-1, -1, -1, -1, 3, -1, -1, 6, -1, -1, 9, -1, -1};

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 15) begin
      result = {result, " "};
    end
    return result;
  endfunction

  bit powered;
  bit judging;
  int unknown_before [OUTPUTS];
  int samples [OUTPUTS];
  int unknown_valid [OUTPUTS];
  int unknown [OUTPUTS];
  int zeros [OUTPUTS];
  int nonzeros [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic void judge(domain_t domain);
    for (int i = 0; i < OUTPUTS; i++) begin
      logic [7:0] value;
      if (domains[i] != domain || !powered) begin
        continue;
      end
      value = output_value(i);
      if (!judging) begin
        unknown_before[i] += int'($isunknown(value));
        continue;
      end
      samples[i]++;
      if ($isunknown(value)) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown[i]++;
        if (qualifiers[i] >= 0 && output_value(qualifiers[i]) !== 8'd0) begin
          unknown_valid[i]++;
        end
      end else if (value == 0) begin
        zeros[i]++;
      end else begin
        nonzeros[i]++;
      end
    end
  endfunction

  // Each output is sampled in the middle of its own clock's cycle.
  always @(negedge core_clk) judge(CORE);
  always @(negedge cli_clk) judge(CLI);
  always @(negedge line_clk) judge(LINE);

  // Line framer
  bit [15:0] ready_lfsr = 16'hACE1;
  int line_cycles = 0;

  always @(negedge line_clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    line_ready <= ready_lfsr[0] || ready_lfsr[1];
    line_cycles <= line_cycles + 1;
    line_mfs <= line_cycles % 640 == 100;
  end

  // Express source
  int express_words = 0;

  always @(negedge core_clk) begin
    exp_valid <= 1;
    exp_slot <= 7'(express_words % 80);
    exp_mfs <= express_words % 640 == 0;
    exp_data <= {4{32'(express_words)}};
    express_words <= express_words + 1;
  end

  // Client framer for client 0
  // Credits count on the rising edge, and words go out on the falling edge
  // while credit is left.
  int credits = 0;
  int client_words = 0;

  always @(posedge cli_clk) begin
    if (cli_cr_reset !== 1'b0) begin
      credits <= 0;
    end else if (cli_cr_valid === 1'b1 && cli_cr_tag === 7'd0) begin
      credits <= cli_cr_clear === 1'b1 ? 0 : credits + 1 - int'(cli_in_valid);
    end else begin
      credits <= credits - int'(cli_in_valid);
    end
  end

  always @(negedge cli_clk) begin
    cli_in_valid <= credits > 0 && cli_rst_n;
    cli_in_tag <= 7'd0;
    cli_in_data <= {4{32'(client_words)}};
    if (cli_in_valid) begin
      client_words <= client_words + 1;
    end
  end

  // AXI4-Lite
  // A cfg_clk rising edge follows the core_clk cycle in which cfg_phase is
  // high, so handshakes are judged at those edges.
  int axi_errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int guard = 0;
    @(negedge core_clk);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_bready = 1;
    while (!(address_done && data_done) && guard < 1000) begin
      if (cfg_phase === 1'b1) begin
        address_done |= axi_awvalid && axi_awready === 1'b1;
        data_done |= axi_wvalid && axi_wready === 1'b1;
      end
      @(negedge core_clk);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      guard++;
    end
    while (!(cfg_phase === 1'b1 && axi_bvalid === 1'b1) && guard < 1000) begin
      @(negedge core_clk);
      guard++;
    end
    @(negedge core_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    if (guard >= 1000) begin
      axi_errors++;
      $display("%t AXI write of %03h got no response", $realtime, address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_done = 0;
    int guard = 0;
    @(negedge core_clk);
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    while (!address_done && guard < 1000) begin
      address_done = cfg_phase === 1'b1 && axi_arready === 1'b1;
      @(negedge core_clk);
      axi_arvalid = !address_done;
      guard++;
    end
    while (!(cfg_phase === 1'b1 && axi_rvalid === 1'b1) && guard < 1000) begin
      @(negedge core_clk);
      guard++;
    end
    @(negedge core_clk);
    axi_arvalid = 0;
    axi_rready = 0;
    if (guard >= 1000) begin
      axi_errors++;
      $display("%t AXI read of %03h got no response", $realtime, address);
    end
  endtask

  task automatic pulse_reset(ref logic reset_n, input string name);
    $display("%t %s asserted for %0.1f ns", $realtime, name, RESET_NS);
    reset_n = 0;
    #(RESET_NS);
    reset_n = 1;
  endtask

  // Sequence
  // Every reset is applied at its minimum length: first all three at
  // power-on, then each alone in traffic with an access right after it,
  // then all three again.
  initial begin
    string source;
    int failures;
    realtime judging_start;
    if (!$value$plusargs("source=%s", source)) begin
      source = "design";
    end

    #1;
    $display("%t power-on reset of all three domains for %0.1f ns", $realtime, RESET_NS);
    core_rst_n = 0;
    cli_rst_n = 0;
    line_rst_n = 0;
    powered = 1;
    #(RESET_NS);
    core_rst_n = 1;
    cli_rst_n = 1;
    line_rst_n = 1;
    #(SETTLE_NS);
    judging = 1;
    judging_start = $realtime;
    #100;

    axi_read(ID);
    axi_write(CAL_0, 32'h0000_0080);
    axi_write(CLI_NOM_0, 32'd100);
    axi_write(CLI_CFG_0, 32'h8000_0100);
    axi_write(MAP_0, 32'h8000_0000);
    axi_write(MAP_1, 32'hC000_0001);
    axi_write(MAP_COMMIT, 32'h1);
    axi_write(CTRL, 32'h7);
    #300;
    axi_read(STATUS);
    axi_read(MAP_ACTIVE_0);
    axi_read(CLI_STAT_0);

    pulse_reset(cli_rst_n, "cli_rst_n");
    axi_read(CLI_STAT_0);
    #300;
    pulse_reset(line_rst_n, "line_rst_n");
    axi_read(STATUS);
    #300;
    pulse_reset(core_rst_n, "core_rst_n");
    axi_read(ID);
    axi_write(CLI_NOM_0, 32'd100);
    axi_write(CLI_CFG_0, 32'h8000_0100);
    axi_write(CTRL, 32'h7);
    #300;
    $display("%t all three resets asserted for %0.1f ns", $realtime, RESET_NS);
    core_rst_n = 0;
    cli_rst_n = 0;
    line_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    cli_rst_n = 1;
    line_rst_n = 1;
    axi_read(ERRORS);
    #300;

    // Results
    $display("Four-state check of %s: outputs judged from %0.1f ns to %0.1f ns", source, judging_start, $realtime);
    $display("%s %8s %8s %8s %8s %12s %14s %8s  %s", padded("output"), "samples", "zero", "nonzero", "unknown",
             "with valid", "first unknown", "before", "result");
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      string result;
      result = unknown[i] == 0 && samples[i] > 0 ? "PASS" : "FAIL";
      $display("%s %8d %8d %8d %8d %12s %14s %8d  %s", padded(names[i]), samples[i], zeros[i], nonzeros[i], unknown[i],
               qualifiers[i] < 0 ? "-" : $sformatf("%0d", unknown_valid[i]),
               unknown[i] == 0 ? "-" : $sformatf("%0.3f ns", first_unknown[i]), unknown_before[i], result);
      if (result != "PASS") begin
        failures++;
      end
    end
    $display("client 0: %0d words sent; express: %0d words sent; %0d AXI accesses without response", client_words,
             express_words, axi_errors);
    if (axi_errors != 0) begin
      $display("FAIL AXI accesses without response");
      failures++;
    end
    if (failures != 0) begin
      $error("Four-state check of %s FAIL: %0d outputs or checks", source, failures);
    end else begin
      $display("Four-state check of %s PASS: %0d outputs", source, OUTPUTS);
    end
    $finish;
  end

endmodule
