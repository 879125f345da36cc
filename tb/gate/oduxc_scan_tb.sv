`timescale 1ns / 1ps

// Shift through every scan chain of a netlist
module oduxc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int SEARCH_WINDOW = 64;
  localparam realtime SCAN_HALF = 5.0;

  // Ports
  logic scan_clk = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire cfg_phase;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire cli_cr_valid;
  wire [6:0] cli_cr_tag;
  wire cli_cr_clear;
  wire cli_cr_reset;
  wire line_out_valid;
  wire [127:0] line_out_data;
  wire [6:0] line_out_slot;
  wire [2:0] line_out_page;

  oduxc dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .cfg_phase(cfg_phase),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'h000),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h000),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cli_clk(1'b0),
    .cli_rst_n(1'b1),
    .cli_in_valid(1'b0),
    .cli_in_tag(7'h00),
    .cli_in_data(128'h0),
    .cli_cr_valid(cli_cr_valid),
    .cli_cr_tag(cli_cr_tag),
    .cli_cr_clear(cli_cr_clear),
    .cli_cr_reset(cli_cr_reset),
    .exp_valid(1'b0),
    .exp_slot(7'h00),
    .exp_mfs(1'b0),
    .exp_data(128'h0),
    .line_clk(1'b0),
    .line_rst_n(1'b1),
    .line_out_valid(line_out_valid),
    .line_out_data(line_out_data),
    .line_out_slot(line_out_slot),
    .line_out_page(line_out_page),
    .line_ready(1'b0),
    .line_mfs(1'b0)
  );

  // Expected chains
  int chain_count;
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int shifts;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "the bench needs +chains=%0d and a length and polarity for each chain", CHAINS);
    end
    shifts = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), expected_length[i]) ||
          !$value$plusargs($sformatf("chain_inverted%0d=%%d", i), expected_inverted[i])) begin
        $fatal(1, "no length or polarity for chain %0d", i);
      end
      if (expected_length[i] + MARGIN > shifts) begin
        shifts = expected_length[i] + MARGIN;
      end
    end
  end

  // Pattern
  // Each chain gets its own pseudo-random sequence from a 31-bit LFSR, so a
  // shifted copy of the sequence matches it at one offset only.
  bit pattern [CHAINS][$];
  logic captured [CHAINS][$];

  function automatic void make_patterns();
    for (int i = 0; i < CHAINS; i++) begin
      bit [30:0] lfsr = 31'h1234567 + 31'(i) * 31'h2468ACF;
      for (int t = 0; t < shifts; t++) begin
        pattern[i].push_back(lfsr[30]);
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  // Offset and polarity at which the chain output repeats the pattern
  function automatic void find_delay(int i, output int delay, output bit inverted);
    delay = -1;
    inverted = 0;
    for (int d = 1; d + SEARCH_WINDOW <= shifts; d++) begin
      bit flip = captured[i][d] !== pattern[i][0];
      bit match = 1;
      for (int t = d; t < shifts && match; t++) begin
        match = captured[i][t] === (pattern[i][t - d] ^ flip);
      end
      if (match) begin
        delay = d;
        inverted = flip;
        return;
      end
    end
  endfunction

  // Shift
  // scan_out is sampled before each rising edge, so after t edges it shows
  // the bit that entered a chain of length L at edge t - L.
  initial begin
    int failures;
    #1;
    make_patterns();
    $display("Scan shift: %0d chains, %0d shifts each", CHAINS, shifts);
    for (int t = 0; t < shifts; t++) begin
      #(SCAN_HALF);
      for (int i = 0; i < CHAINS; i++) begin
        captured[i].push_back(scan_out[i]);
        scan_in[i] = pattern[i][t];
      end
      #(SCAN_HALF) scan_clk = 1;
      #(SCAN_HALF) scan_clk = 0;
    end

    // Results
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int unknown;
      int mismatches;
      int first_known;
      int found_length;
      bit found_inverted;
      string result;
      unknown = 0;
      mismatches = 0;
      first_known = 0;
      while (first_known < shifts && $isunknown(captured[i][first_known])) begin
        first_known++;
      end
      for (int t = expected_length[i]; t < shifts; t++) begin
        if ($isunknown(captured[i][t])) begin
          unknown++;
        end else if (captured[i][t] !== (pattern[i][t - expected_length[i]] ^ expected_inverted[i])) begin
          mismatches++;
        end
      end
      find_delay(i, found_length, found_inverted);
      result = unknown == 0 && mismatches == 0 ? "PASS" : "FAIL";
      $display("%s chain %0d: expected %0d flops %s, found %s, first known bit after %0d shifts, %0d unknown and %0d wrong of %0d bits after filling",
               result, i, expected_length[i], expected_inverted[i] ? "inverted" : "true",
               found_length < 0 ? "no match" : $sformatf("%0d flops %s", found_length, found_inverted ? "inverted" : "true"),
               first_known, unknown, mismatches, shifts - expected_length[i]);
      if (result != "PASS") begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("Scan shift FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("Scan shift PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
