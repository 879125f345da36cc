// Cm measurement. Every multiframe strobe starts a sweep over the clients,
// one per cycle. For each enabled client the words accepted since the last
// sweep are filtered into cm_filt (14.8 fixed point, one macro row per
// client), and the new Cm is cm_filt plus an eighth of the ring's distance
// from half full, so that Cm keeps moving while credits throttle the client.

module oduxc_measure #(
  parameter int CLIENT_COUNT = 80
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [CLIENT_COUNT-1:0]       cli_enable,
  input  logic [CLIENT_COUNT-1:0]       cli_drop,
  input  logic [CLIENT_COUNT-1:0][6:0]  cli_slots,
  input  logic [CLIENT_COUNT-1:0][13:0] cli_nominal,
  input  logic                          client_clear_valid,
  input  logic [6:0]                    client_clear_id,

  input  logic                          mfs_pulse,
  input  logic                          accept_valid,
  input  logic [6:0]                    accept_client,

  output logic [6:0]                    meas_client,
  input  logic [14:0]                   meas_fill,

  output logic                          cm_update_valid,
  output logic [6:0]                    cm_update_client,
  output logic [13:0]                   cm_update_value,
  output logic [7:0]                    cm_update_remainder
);

  logic [10:0]             word_count [CLIENT_COUNT];
  logic [CLIENT_COUNT-1:0] init_pending;

  logic       sweeping;
  logic [6:0] sweep_client;
  logic       sweep_take;
  logic       sweep_last;
  logic       count_hit;
  logic [10:0] count_value;

  logic               s1_valid;
  logic               s1_init;
  logic [6:0]         s1_client;
  logic [10:0]        s1_count;
  logic signed [14:0] s1_fill;
  logic [6:0]         s1_slots;
  logic [13:0]        s1_nominal;
  logic [63:0]        row_read;
  logic [21:0]        filt;
  logic [21:0]        bytes_scaled;

  logic               s2_valid;
  logic               s2_init;
  logic [6:0]         s2_client;
  logic [21:0]        s2_filt;
  logic signed [22:0] s2_diff;
  logic signed [15:0] s2_fill_offset;
  logic [6:0]         s2_slots;
  logic [13:0]        s2_nominal;

  logic               s3_valid;
  logic               s3_init;
  logic [6:0]         s3_client;
  logic [21:0]        s3_filt;
  logic signed [12:0] s3_fill_term;
  logic [13:0]        s3_p;
  logic signed [15:0] target;
  logic signed [16:0] target_over;

  logic [41:0] unused_row_bits;

  // Sweep
  // A strobe that arrives during a sweep is ignored. Strobes are a
  // multiframe apart, far longer than a sweep.
  assign meas_client = sweep_client;
  assign sweep_last = sweep_client == 7'(CLIENT_COUNT - 1);
  assign sweep_take = sweeping && cli_enable[sweep_client] && !cli_drop[sweep_client]
                      && !(client_clear_valid && client_clear_id == sweep_client);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b0;
      sweep_client <= '0;
    end else if (sweeping) begin
      sweeping <= !sweep_last;
      sweep_client <= sweep_last ? 7'd0 : sweep_client + 7'd1;
    end else begin
      sweeping <= mfs_pulse;
    end
  end

  // Word counters
  // A word accepted in the cycle its client is swept counts into the new
  // period.
  assign count_hit = accept_valid && accept_client == sweep_client;
  assign count_value = word_count[accept_client];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset || (client_clear_valid && client_clear_id == 7'(c))) begin
        word_count[c] <= '0;
      end else if (sweeping && sweep_client == 7'(c)) begin
        word_count[c] <= count_hit ? 11'd1 : 11'd0;
      end else if (accept_valid && accept_client == 7'(c) && count_value != 11'h7FF) begin
        word_count[c] <= count_value + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (reset || (client_clear_valid && client_clear_id == 7'(c))) begin
        init_pending[c] <= 1'b1;
      end else if (sweep_take && sweep_client == 7'(c)) begin
        init_pending[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sweep_take;
    end
    s1_init <= init_pending[sweep_client];
    s1_client <= sweep_client;
    s1_count <= word_count[sweep_client];
    s1_fill <= meas_fill;
    s1_slots <= cli_slots[sweep_client];
    s1_nominal <= cli_nominal[sweep_client];
  end

  // Filter state
  oduxc_sram_1r1w u_state (
    .rclk  (clk),
    .ren   (sweep_take),
    .raddr (sweep_client),
    .rdata (row_read),
    .wclk  (clk),
    .wen   (s3_valid),
    .waddr (s3_client),
    .wdata (64'(s3_filt)),
    .wmask ({64{1'b1}})
  );

  assign filt = row_read[21:0];
  assign unused_row_bits = row_read[63:22];

  // Byte count, with 256 scaling, saturated at the filter's range
  assign bytes_scaled = s1_count[10] ? 22'h3F_FFFF : {s1_count[9:0], 12'h000};

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !(client_clear_valid && client_clear_id == s1_client);
    end
    s2_init <= s1_init;
    s2_client <= s1_client;
    s2_filt <= filt;
    s2_diff <= 23'(bytes_scaled) - 23'(filt);
    s2_fill_offset <= 16'(s1_fill) - 16'(s1_slots) * 16'sd48;
    s2_slots <= s1_slots;
    s2_nominal <= s1_nominal;
  end

  // Filter step, or the nominal Cm after a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !(client_clear_valid && client_clear_id == s2_client);
    end
    s3_init <= s2_init;
    s3_client <= s2_client;
    if (s2_init) begin
      s3_filt <= {s2_nominal, 8'h00};
    end else begin
      s3_filt <= s2_filt + 22'(s2_diff >>> 3);
    end
    s3_fill_term <= 13'(s2_fill_offset >>> 3);
    s3_p <= {s2_slots, 7'b0000000} - 14'd6;
  end

  // Cm with the fill term, held to 0..P
  // The excess over P is summed beside the target, not compared after it.
  assign target = 16'(s3_filt[21:8]) + 16'(s3_fill_term);
  assign target_over = 17'(s3_filt[21:8]) + 17'(s3_fill_term) - 17'(s3_p);

  always_ff @(posedge clk) begin
    if (reset) begin
      cm_update_valid <= 1'b0;
    end else begin
      cm_update_valid <= s3_valid && !s3_init && !(client_clear_valid && client_clear_id == s3_client);
    end
    cm_update_client <= s3_client;
    cm_update_remainder <= s3_filt[7:0];
    if (target < 16'sd0) begin
      cm_update_value <= '0;
    end else if (target_over > 17'sd0) begin
      cm_update_value <= s3_p;
    end else begin
      cm_update_value <= target[13:0];
    end
  end

endmodule
