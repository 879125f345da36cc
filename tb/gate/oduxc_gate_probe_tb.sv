`timescale 1ns / 1ps

// Region clocks and FIFO capture registers of the RTL, around a run of the slice testbench
module oduxc_gate_probe_tb;

  // Margins, in core cycles
  // A region must run from 10 cycles after a reset pin falls until it rises. That covers the first three
  // steps of the specification's minimum reset length: another domain's synchronizer (4 ns), the rest of a
  // three-flop one (4 ns), and the enable flip-flop with the gate's first edge (2 ns).
  localparam int RESET_ON = 10;
  // After a release the force-on lasts until the clear is over. G3 is judged after 40 cycles, the minimum
  // reset length, which is twice the sum of every step including the release. G1 and G2 wait 128 cycles,
  // which adds the credit walk over the 48 clients at one a cycle, and also wait for cli_cr_reset to fall.
  localparam int RESET_OFF_G3 = 40;
  localparam int RESET_OFF_G1_G2 = 128;
  // The run bits of a CTRL write act on the region's clock from the fourth core_clk edge after the later of
  // its AW and W handshakes, for a stop as for a start. A force-on cause that the enable flip-flop samples
  // at one edge passes the gate's next edge, so the region may be quiet from the second edge after it.
  localparam int RUN_BIT_LATENCY = 4;
  localparam int FORCE_LATENCY = 2;
  // A flush is over once a STATUS read returns bit 3 at 0, if its address came 4 cycles or more after the
  // response of the last CLI_CFG write. A CLI_STAT read forces G1 on from its request to its answer. Either
  // force-on ends at the third edge after, through the enable flip-flop and the gate.
  localparam int FLUSH_START = 4;
  localparam int FORCE_OFF = 3;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam int REPORTED = 10;

  oduxc_tb bench ();

  function automatic bit cli_cfg_address(logic [11:0] address);
    return address[11:10] == 2'b01 && address[3:2] == 2'b00;
  endfunction

  function automatic bit cli_stat_address(logic [11:0] address);
    return address[11:10] == 2'b01 && address[3:2] == 2'b11;
  endfunction

  // Outputs of the block, sampled at the falling edge so that the rising edge reads the cycle before it
  logic cfg_edge;
  logic awready;
  logic wready;
  logic bvalid;
  logic bvalid_before;
  logic [1:0] bresp;
  logic arready;
  logic rvalid;
  logic [31:0] rdata;
  logic mapper_writing;

  always @(negedge bench.core_clk) begin
    cfg_edge = bench.cfg_phase === 1'b1;
    awready = bench.axi_awready === 1'b1;
    wready = bench.axi_wready === 1'b1;
    bvalid_before = bvalid;
    bvalid = bench.axi_bvalid === 1'b1;
    bresp = bench.axi_bresp;
    arready = bench.axi_arready === 1'b1;
    rvalid = bench.axi_rvalid === 1'b1;
    rdata = bench.axi_rdata;
    mapper_writing = bench.dut.mapper_writing !== 1'b0;
  end

  // Gated clock edges, counted between samples
  wire [2:0] region_clock = {bench.dut.clk_g3, bench.dut.clk_g2, bench.dut.clk_g1};
  int edges[3];
  int edges_judged[3];

  always @(posedge region_clock[0])
    edges[0]++;

  always @(posedge region_clock[1])
    edges[1]++;

  always @(posedge region_clock[2])
    edges[2]++;

  // Provisioning and force-on causes as the ports show them
  longint cycle;
  bit started;
  logic [2:0] run;
  logic [2:0] run_next;
  bit run_pending;
  longint run_change_at;
  longint stopped_at[3];
  longint run_from[3];
  logic [11:0] write_address;
  logic [31:0] write_data;
  longint address_at;
  longint data_at;
  longint mapper_over_at;
  bit cli_cfg_open;
  longint cli_cfg_done_at;
  bit flush_possible;
  longint flush_over_at;
  bit status_read_clears;
  logic [11:0] read_address;
  bit read_open;
  bit stat_read_open;
  longint stat_over_at;
  longint core_release_at;
  longint cli_release_at;
  int core_reset_age;
  int any_reset_age;

  // Windows and results per region
  bit quiet[3];
  bit in_reset[3];
  bit running[3];
  bit quiet_before[3];
  bit in_reset_before[3];
  bit running_before[3];
  int quiet_windows[3];
  longint quiet_cycles[3];
  int reset_windows[3];
  longint reset_cycles[3];
  int run_windows[3];
  longint run_cycles[3];
  int quiet_failures[3];
  int reset_failures[3];
  int run_failures[3];

  task automatic judge(int region, int edge_count, logic level);
    if (quiet[region]) begin
      if (!quiet_before[region])
        quiet_windows[region]++;
      quiet_cycles[region]++;
      if (edge_count != 0 || level !== 1'b0) begin
        quiet_failures[region]++;
        if (quiet_failures[region] <= REPORTED)
          $display("FAIL G%0d quiet: %0d clock edges at %.1f ns, clock %b, run bit 0 from core cycle %0d", region + 1,
                   edge_count, $realtime, level, stopped_at[region]);
      end
    end
    if (in_reset[region]) begin
      if (!in_reset_before[region])
        reset_windows[region]++;
      reset_cycles[region]++;
      if (edge_count == 0 || level !== 1'b1) begin
        reset_failures[region]++;
        if (reset_failures[region] <= REPORTED)
          $display("FAIL G%0d reset: no clock edge at %.1f ns, clock %b, core_rst_n %b cli_rst_n %b", region + 1,
                   $realtime, level, bench.core_rst_n, bench.cli_rst_n);
      end
    end
    if (running[region]) begin
      if (!running_before[region])
        run_windows[region]++;
      run_cycles[region]++;
      if (edge_count == 0 || level !== 1'b1) begin
        run_failures[region]++;
        if (run_failures[region] <= REPORTED)
          $display("FAIL G%0d run: no clock edge at %.1f ns, clock %b, run bit 1 from core cycle %0d", region + 1,
                   $realtime, level, run_from[region]);
      end
    end
    quiet_before[region] = quiet[region];
    in_reset_before[region] = in_reset[region];
    running_before[region] = running[region];
  endtask

  always @(posedge bench.core_clk) begin
    bit functional;
    cycle++;
    functional = bench.scan_mode === 1'b0 && bench.scan_en === 1'b0;

    // Resets
    if (bench.core_rst_n !== 1'b1) begin
      started = 1;
      core_reset_age++;
      core_release_at = cycle;
      run = 3'b000;
      run_pending = 0;
      for (int region = 0; region < 3; region++)
        stopped_at[region] = cycle;
      cli_cfg_open = 0;
      flush_possible = 0;
      flush_over_at = cycle;
      status_read_clears = 0;
      read_open = 0;
      stat_read_open = 0;
      stat_over_at = cycle;
    end else begin
      core_reset_age = 0;
    end
    if (bench.cli_rst_n !== 1'b1)
      cli_release_at = cycle;
    any_reset_age = bench.core_rst_n !== 1'b1 || bench.cli_rst_n !== 1'b1 ? any_reset_age + 1 : 0;

    // AXI writes, counted from the later of the address and data handshakes
    if (bench.core_rst_n === 1'b1 && cfg_edge) begin
      if (bench.axi_awvalid && awready) begin
        write_address = bench.axi_awaddr;
        address_at = cycle;
      end
      if (bench.axi_wvalid && wready) begin
        write_data = bench.axi_wdata;
        data_at = cycle;
      end
    end
    // The response rose at the edge before this one, one core cycle before the new run bit acts
    if (bench.core_rst_n === 1'b1 && bvalid && !bvalid_before) begin
      if (write_address == CTRL && bresp == 2'b00) begin
        run_next = write_data[2:0];
        run_pending = 1;
        run_change_at = (address_at > data_at ? address_at : data_at) + RUN_BIT_LATENCY;
      end
      if (cli_cfg_address(write_address)) begin
        cli_cfg_open = 0;
        cli_cfg_done_at = cycle - 1;
      end
    end
    if (bench.axi_awvalid && cli_cfg_address(bench.axi_awaddr)) begin
      cli_cfg_open = 1;
      flush_possible = 1;
      status_read_clears = 0;
    end

    // AXI reads: a CLI_STAT read from its request to its answer, and a STATUS read that may end a flush
    if (bench.core_rst_n === 1'b1) begin
      if (bench.axi_arvalid && cli_stat_address(bench.axi_araddr))
        stat_read_open = 1;
      if (cfg_edge && bench.axi_arvalid && arready) begin
        read_address = bench.axi_araddr;
        read_open = 1;
        status_read_clears = bench.axi_araddr == STATUS && !cli_cfg_open && cycle >= cli_cfg_done_at + FLUSH_START;
      end
      if (cfg_edge && rvalid && bench.axi_rready && read_open) begin
        read_open = 0;
        if (cli_stat_address(read_address)) begin
          stat_read_open = 0;
          stat_over_at = cycle;
        end
        if (read_address == STATUS && status_read_clears && rdata[3] === 1'b0) begin
          flush_possible = 0;
          flush_over_at = cycle;
        end
        status_read_clears = 0;
      end
    end

    if (run_pending && cycle >= run_change_at) begin
      for (int region = 0; region < 3; region++)
        if (run[region] && !run_next[region])
          stopped_at[region] = run_change_at;
        else if (!run[region] && run_next[region])
          run_from[region] = run_change_at;
      run = run_next;
      run_pending = 0;
    end

    // The mapper's last page write is not seen at the ports, so G2 follows the switch's own force-on term
    if (mapper_writing)
      mapper_over_at = cycle + FORCE_LATENCY;

    // Windows at this edge
    quiet[2] = functional && started && bench.core_rst_n === 1'b1 && cycle >= core_release_at + RESET_OFF_G3
               && !run[2];
    quiet[0] = functional && started && bench.core_rst_n === 1'b1 && bench.cli_rst_n === 1'b1
               && cycle >= core_release_at + RESET_OFF_G1_G2 && cycle >= cli_release_at + RESET_OFF_G1_G2
               && bench.cli_cr_reset === 1'b0 && !flush_possible && cycle >= flush_over_at + FORCE_OFF
               && !run[0] && !stat_read_open && cycle >= stat_over_at + FORCE_OFF;
    quiet[1] = functional && started && bench.core_rst_n === 1'b1 && bench.cli_rst_n === 1'b1
               && cycle >= core_release_at + RESET_OFF_G1_G2 && cycle >= cli_release_at + RESET_OFF_G1_G2
               && bench.cli_cr_reset === 1'b0 && !flush_possible && cycle >= flush_over_at + FORCE_OFF
               && !run[1] && cycle >= mapper_over_at;
    in_reset[2] = functional && core_reset_age > RESET_ON;
    in_reset[0] = functional && any_reset_age > RESET_ON;
    in_reset[1] = in_reset[0];
    for (int region = 0; region < 3; region++)
      running[region] = functional && started && bench.core_rst_n === 1'b1 && run[region];

    // Judged a quarter cycle after the edge, where a running region's clock is high. The edges counted are
    // those since the last judgement, which takes in the low phase before this edge.
    #(bench.core_period / 4.0);
    for (int region = 0; region < 3; region++) begin
      judge(region, edges[region] - edges_judged[region], region_clock[region]);
      edges_judged[region] = edges[region];
    end
  end

  // FIFO capture registers
  // The flops after the ingress tag array and the egress label array may load only with a pop or a fetch, since
  // an entry away from the synchronized pointer can be one that the other clock is writing. word_valid and
  // fetched show the pop and the fetch of the edge before each sample. Cycles around a reset of the side are
  // not judged.
  logic [6:0] word_tag_before;
  logic [9:0] label_before;
  bit word_tag_judged;
  bit label_judged;
  longint capture_loads[2];
  longint capture_idle[2];
  int capture_failures[2];

  task automatic judge_capture(int index, string name, bit judged, bit judged_last, bit loaded, bit changed);
    if (!judged || !judged_last)
      return;
    if (loaded) begin
      capture_loads[index] += changed;
    end else begin
      capture_idle[index]++;
      if (changed) begin
        capture_failures[index]++;
        if (capture_failures[index] <= REPORTED)
          $display("FAIL %s changed at %.1f ns without a %s", name, $realtime, index == 0 ? "pop" : "fetch");
      end
    end
  endtask

  always @(negedge bench.core_clk) begin
    bit judged;
    judged = bench.scan_mode === 1'b0 && bench.dut.u_ingress_fifo.core_reset === 1'b0;
    judge_capture(0, "u_ingress_fifo.word_tag", judged, word_tag_judged, bench.dut.u_ingress_fifo.word_valid === 1'b1,
                  bench.dut.u_ingress_fifo.word_tag !== word_tag_before);
    word_tag_judged = judged;
    word_tag_before = bench.dut.u_ingress_fifo.word_tag;
  end

  always @(negedge bench.line_clk) begin
    bit judged;
    judged = bench.scan_mode === 1'b0 && bench.dut.u_egress_fifo.line_reset === 1'b0;
    judge_capture(1, "u_egress_fifo.fetched_label", judged, label_judged, bench.dut.u_egress_fifo.fetched === 1'b1,
                  bench.dut.u_egress_fifo.fetched_label !== label_before);
    label_judged = judged;
    label_before = bench.dut.u_egress_fifo.fetched_label;
  end

  final begin
    int failures;
    failures = 0;
    $display("Gate probe, run %s, %0d core cycles", bench.test_name, cycle);
    for (int region = 0; region < 3; region++) begin
      $display("Gate probe count G%0d quiet windows %0d cycles %0d failures %0d", region + 1, quiet_windows[region],
               quiet_cycles[region], quiet_failures[region]);
      $display("Gate probe count G%0d reset windows %0d cycles %0d failures %0d", region + 1, reset_windows[region],
               reset_cycles[region], reset_failures[region]);
      $display("Gate probe count G%0d run windows %0d cycles %0d failures %0d", region + 1, run_windows[region],
               run_cycles[region], run_failures[region]);
      failures += quiet_failures[region] + reset_failures[region] + run_failures[region];
    end
    $display("Gate probe capture word_tag loads %0d idle %0d failures %0d", capture_loads[0], capture_idle[0],
             capture_failures[0]);
    $display("Gate probe capture fetched_label loads %0d idle %0d failures %0d", capture_loads[1], capture_idle[1],
             capture_failures[1]);
    failures += capture_failures[0] + capture_failures[1];
    if (failures != 0) begin
      $error("gate probe: %0d cycles failed", failures);
      $display("Gate probe run %s FAIL: %0d cycles", bench.test_name, failures);
    end else begin
      $display("Gate probe run %s PASS", bench.test_name);
    end
  end

endmodule
