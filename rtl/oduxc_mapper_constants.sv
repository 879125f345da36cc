// Per-client Cm values and GMP constants of the mapper, with their divider.
// Cm_cur and K are this period's, Cm_sent is the value carried in this
// period's JC bytes and used in the next one, and the next-period constants
// are divided from Cm_sent ahead of time. At a client's JC slot-word the
// values move up one place and the client is queued for the divider again.

module oduxc_mapper_constants #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [CLIENT_COUNT-1:0][6:0]  cli_slots,
  input  logic [CLIENT_COUNT-1:0][13:0] cli_nominal,
  input  logic                          client_clear_valid,
  input  logic [6:0]                    client_clear_id,

  input  logic                          cm_update_valid,
  input  logic [6:0]                    cm_update_client,
  input  logic [13:0]                   cm_update_value,
  input  logic [7:0]                    cm_update_remainder,

  input  logic [6:0]                    read_client,
  output logic [13:0]                   read_cm_cur,
  output logic [13:0]                   read_cm_sent,
  output logic [13:0]                   read_cm_meas,
  output logic [7:0]                    read_remainder,
  output logic [13:0]                   read_k,
  output logic [4:0]                    read_next_q,
  output logic [13:0]                   read_next_k_jc,
  output logic [4:0]                    read_next_q_jc,
  output logic                          read_ready,

  input  logic                          swap_valid,
  input  logic [6:0]                    swap_client,

  input  logic [6:0]                    stat_client,
  output logic [13:0]                   stat_cm_cur,
  output logic [13:0]                   stat_cm_meas
);

  localparam int STEPS = 5;

  logic [13:0] cm_meas [CLIENT_COUNT];
  logic [13:0] cm_sent [CLIENT_COUNT];
  logic [13:0] cm_cur [CLIENT_COUNT];
  logic [7:0]  remainder [CLIENT_COUNT];
  logic [13:0] k_cur [CLIENT_COUNT];
  logic [13:0] next_k [CLIENT_COUNT];
  logic [4:0]  next_q [CLIENT_COUNT];
  logic [13:0] next_k_jc [CLIENT_COUNT];
  logic [4:0]  next_q_jc [CLIENT_COUNT];
  logic [CLIENT_COUNT-1:0] stale;
  logic [CLIENT_COUNT-1:0] ready;
  logic [CLIENT_COUNT-1:0] loaded;

  logic        issue_valid;
  logic [6:0]  issue_client;
  logic        pick_valid;
  logic [6:0]  pick_client;
  logic [6:0]  scan_client;

  logic              load_valid;
  logic [6:0]        load_client;
  logic [13:0]       load_cm;
  logic [13:0]       load_divisor;

  logic [STEPS:0]             step_valid;
  logic [STEPS:0][6:0]        step_client;
  logic [STEPS:0][17:0]       step_rest;
  logic [STEPS:0][17:0]       step_rest_jc;
  logic [STEPS:1][13:0]       step_divisor;
  logic [STEPS:0][4:0]        step_q;
  logic [STEPS:0][4:0]        step_q_jc;

  logic        result_valid;
  logic [6:0]  result_client;

  // Divider requests
  // A scan visits one client per cycle, so a waiting client is served within
  // CLIENT_COUNT cycles, far inside the period it has before it needs them.
  assign pick_valid = stale[scan_client];
  assign pick_client = scan_client;

  always_ff @(posedge clk) begin
    if (reset || scan_client == 7'(CLIENT_COUNT - 1)) begin
      scan_client <= '0;
    end else begin
      scan_client <= scan_client + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
    end
    issue_client <= pick_client;
  end

  // Dividends 16*Cm and 10*Cm, divisor P = 128*s - 6
  // The first stage takes no quotient bit of 10*Cm and only passes it on, so
  // the multiply by 10 is done there, after the lookup of Cm.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue_valid;
    end
    load_client <= issue_client;
    load_cm <= cm_sent[issue_client];
    load_divisor <= {cli_slots[issue_client], 7'b0000000} - 14'd6;
  end

  assign step_valid[STEPS] = load_valid;
  assign step_client[STEPS] = load_client;
  assign step_rest[STEPS] = {load_cm, 4'b0000};
  assign step_rest_jc[STEPS] = 18'(load_cm) * 18'd10;
  assign step_divisor[STEPS] = load_divisor;
  assign step_q[STEPS] = '0;
  assign step_q_jc[STEPS] = '0;

  // Restoring division, one quotient bit per stage. Cm <= P, so both
  // quotients fit in five bits and 10*Cm never reaches 16*P.
  for (genvar b = STEPS - 1; b >= 0; b--) begin : g_step
    logic [17:0] shifted;
    logic        take;
    logic        take_jc;

    assign shifted = 18'(step_divisor[b + 1]) << b;
    assign take = step_rest[b + 1] >= shifted;
    assign take_jc = (b < 4) && step_rest_jc[b + 1] >= shifted;

    always_ff @(posedge clk) begin
      if (reset) begin
        step_valid[b] <= 1'b0;
      end else begin
        step_valid[b] <= step_valid[b + 1];
      end
      step_client[b] <= step_client[b + 1];
      step_rest[b] <= take ? step_rest[b + 1] - shifted : step_rest[b + 1];
      step_rest_jc[b] <= take_jc ? step_rest_jc[b + 1] - shifted : step_rest_jc[b + 1];
      step_q[b] <= step_q[b + 1] | (5'(take) << b);
      step_q_jc[b] <= step_q_jc[b + 1] | (5'(take_jc) << b);
    end

    if (b > 0) begin : g_divisor
      always_ff @(posedge clk) begin
        step_divisor[b] <= step_divisor[b + 1];
      end
    end
  end

  assign result_valid = step_valid[0];
  assign result_client = step_client[0];

  // Per-client arrays
  // A clear wins over everything else, because the client starts again from
  // its nominal Cm. A result marks the client ready only if no newer request
  // for it is waiting, so a result from before a clear never counts.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (client_clear_valid && client_clear_id == 7'(c)) begin
        cm_meas[c] <= cli_nominal[c];
        cm_sent[c] <= cli_nominal[c];
        cm_cur[c] <= cli_nominal[c];
        remainder[c] <= '0;
      end else begin
        if (swap_valid && swap_client == 7'(c)) begin
          cm_cur[c] <= cm_sent[c];
          k_cur[c] <= next_k[c];
          cm_sent[c] <= cm_meas[c];
        end
        if (cm_update_valid && cm_update_client == 7'(c)) begin
          cm_meas[c] <= cm_update_value;
          remainder[c] <= cm_update_remainder;
        end
      end
      if (result_valid && result_client == 7'(c)) begin
        next_k[c] <= step_rest[0][13:0];
        next_q[c] <= step_q[0];
        next_k_jc[c] <= step_rest_jc[0][13:0];
        next_q_jc[c] <= step_q_jc[0];
      end
    end
  end

  // The Cm arrays keep their values through a core reset, so loaded marks
  // the clients cleared since then. Status reads of the others return zero.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset) begin
        stale[c] <= 1'b0;
        ready[c] <= 1'b0;
        loaded[c] <= 1'b0;
      end else if (client_clear_valid && client_clear_id == 7'(c)) begin
        stale[c] <= 1'b1;
        ready[c] <= 1'b0;
        loaded[c] <= 1'b1;
      end else begin
        if (swap_valid && swap_client == 7'(c)) begin
          stale[c] <= 1'b1;
        end else if (scan_client == 7'(c)) begin
          stale[c] <= 1'b0;
        end
        if (result_valid && result_client == 7'(c) && !stale[c]) begin
          ready[c] <= 1'b1;
        end
      end
    end
  end

  // Mapper and status reads
  assign read_cm_cur = cm_cur[read_client];
  assign read_cm_sent = cm_sent[read_client];
  assign read_cm_meas = cm_meas[read_client];
  assign read_remainder = remainder[read_client];
  assign read_k = k_cur[read_client];
  assign read_next_q = next_q[read_client];
  assign read_next_k_jc = next_k_jc[read_client];
  assign read_next_q_jc = next_q_jc[read_client];
  assign read_ready = ready[read_client];

  assign stat_cm_cur = loaded[stat_client] ? cm_cur[stat_client] : 14'd0;
  assign stat_cm_meas = loaded[stat_client] ? cm_meas[stat_client] : 14'd0;

endmodule
