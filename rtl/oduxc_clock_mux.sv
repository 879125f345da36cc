// Static clock select, clk1 when select is high
module oduxc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The library has no two-input multiplexer, so we build it from an
  // inverter and an AND-OR cell. The select only changes while the clocks
  // are stopped, so the mux needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
