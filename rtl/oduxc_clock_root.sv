// Clock root: scan selection of the four functional clocks, the divide-by-two
// cfg_clk, and the core-domain phase of cfg_clk. The divider holds cfg_clk
// high while the core reset is held and restarts from there, so every cfg_clk
// edge falls on a known core edge and cfg_phase is exact from the first edge on.

module oduxc_clock_root (
  input  logic core_clk,
  input  logic cli_clk,
  input  logic line_clk,
  input  logic scan_clk,
  input  logic scan_mode,

  input  logic core_reset_n,

  output logic core_root,
  output logic cfg_root,
  output logic cli_root,
  output logic line_root,
  output logic cfg_phase,
  output logic cfg_strobe
);

  logic divider;
  logic divider_run;
  logic divider_next;
  logic edge_next;

  // Functional clocks
  oduxc_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_root)
  );

  oduxc_clock_mux u_cli_mux (
    .clk0    (cli_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cli_root)
  );

  oduxc_clock_mux u_line_mux (
    .clk0    (line_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (line_root)
  );

  // Divider
  // The core reset asserts at any time, so it passes two flops before it may
  // hold the divider. A single flop could go metastable and cut a cfg_clk
  // high phase short. The divider runs two cycles after the core reset ends,
  // so the phase flops below know in advance which core edge is the first
  // cfg_clk rising edge. It is held high in reset, not low. Going high gives
  // the cfg reset synchronizer a clock edge inside the reset even when the
  // reset pin has not changed, as at power-on.
  oduxc_sync u_run_sync (
    .clk (core_root),
    .d   (core_reset_n),
    .q   (divider_run)
  );

  assign divider_next = !(divider_run && divider);

  always_ff @(posedge core_clk) begin
    divider <= divider_next;
  end

  oduxc_clock_mux u_cfg_mux (
    .clk0    (divider),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_root)
  );

  // Phase of cfg_clk
  // Both flops are high in the core cycle that ends on a cfg_clk rising edge.
  // cfg_phase drives the port only, cfg_strobe the internal transfers.
  assign edge_next = !divider_next;

  always_ff @(posedge core_root) begin
    cfg_phase <= edge_next;
    cfg_strobe <= edge_next;
  end

endmodule
