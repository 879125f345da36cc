// Reset synchronizer, asserted asynchronously and released on the second clock edge
module oduxc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_qn;

  // The library flop has only an inverted output. The first stage is
  // cleared and the second set by the reset, so the second inverted output
  // is low in reset and no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
