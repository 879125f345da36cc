// ODU0/ODUflex to ODU4 multiplexer and slot cross-connect, one line port.
// Client words cross into the core through the ingress FIFO, are buffered per
// client, mapped into slot-words by GMP, and written into the switch beside
// express slot-words; the switch reads them out in connection-map order into
// the egress FIFO towards the line.

module oduxc #(
  parameter int CLIENT_COUNT = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cfg_phase,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cli_clk,
  input  logic         cli_rst_n,
  input  logic         cli_in_valid,
  input  logic [6:0]   cli_in_tag,
  input  logic [127:0] cli_in_data,
  output logic         cli_cr_valid,
  output logic [6:0]   cli_cr_tag,
  output logic         cli_cr_clear,
  output logic         cli_cr_reset,

  input  logic         exp_valid,
  input  logic [6:0]   exp_slot,
  input  logic         exp_mfs,
  input  logic [127:0] exp_data,

  input  logic         line_clk,
  input  logic         line_rst_n,
  output logic         line_out_valid,
  output logic [127:0] line_out_data,
  output logic [6:0]   line_out_slot,
  output logic [2:0]   line_out_page,
  input  logic         line_ready,
  input  logic         line_mfs
);

  // Clocks
  logic core_root;
  logic cfg_root;
  logic cli_root;
  logic line_root;
  logic cfg_strobe;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;

  // Resets
  logic cli_side_rst_n;
  logic line_side_rst_n;
  logic core_reset_n_sync;
  logic cfg_reset_n_sync;
  logic core_cli_reset_n_sync;
  logic cli_reset_n_sync;
  logic core_line_reset_n_sync;
  logic line_reset_n_sync;
  logic core_reset;
  logic cfg_reset;
  logic core_cli_reset;
  logic cli_reset;
  logic core_line_reset;
  logic line_reset;

  // Region clock enables
  logic g1_enable;
  logic g2_enable;
  logic g3_enable;
  logic g1_clocked;
  logic g3_clocked;

  // Line multiframe strobe
  logic line_mfs_in;
  logic line_mfs_toggle;
  logic mfs_toggle_core;
  logic mfs_toggle_last;
  logic mfs_pulse;

  // Provisioning
  logic [2:0]                    ctrl;
  logic [79:0]                   cal_assigned;
  logic [79:0][6:0]              cal_client;
  logic [CLIENT_COUNT-1:0]       cli_enable;
  logic [CLIENT_COUNT-1:0][6:0]  cli_slots;
  logic [CLIENT_COUNT-1:0][6:0]  cli_base;
  logic [CLIENT_COUNT-1:0][13:0] cli_nominal;
  logic [CLIENT_COUNT-1:0]       cli_drop;
  logic                          flush_busy;
  logic                          client_clear_valid;
  logic [6:0]                    client_clear_id;

  // Credits
  logic       clear_request;
  logic [6:0] clear_client;
  logic       clear_ack;
  logic       grant_request;
  logic [6:0] grant_client;
  logic [8:0] grant_words;
  logic       grant_ack;
  logic       credit_ready;
  logic       free_valid;
  logic [6:0] free_client;
  logic       late_free_valid;
  logic [6:0] late_free_client;

  // Ingress words
  logic         word_valid;
  logic [6:0]   word_tag;
  logic [127:0] word_data;

  // Buffers, measurement and mapper
  logic         accept_valid;
  logic [6:0]   accept_client;
  logic         overflow_event;
  logic         underflow_event;
  logic         read_valid;
  logic [7:0]   read_row_even;
  logic [7:0]   read_row_odd;
  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;
  logic         consume_valid;
  logic [6:0]   consume_client;
  logic [4:0]   consume_bytes;
  logic         consume_crossed;
  logic         align_odd_first;
  logic [3:0]   align_offset;
  logic [127:0] aligned_data;
  logic [CLIENT_COUNT-1:0] ring_primed;
  logic [6:0]   meas_client;
  logic [14:0]  meas_fill;
  logic         cm_update_valid;
  logic [6:0]   cm_update_client;
  logic [13:0]  cm_update_value;
  logic [7:0]   cm_update_remainder;
  logic         map_start;
  logic         mapper_idle;
  logic         mapper_writing;
  logic         mw_valid;
  logic [6:0]   mw_row;
  logic [127:0] mw_data;
  logic         mw_last;
  logic [2:0]   mw_page_num;

  // Client status
  logic [6:0]   stat_client;
  logic         stat_wait;
  logic         stat_clear;
  logic [13:0]  stat_cm_cur;
  logic [13:0]  stat_cm_meas;
  logic [12:0]  stat_fill;
  logic         stat_underflow;
  logic         stat_overflow;

  // Express and switch
  logic         ew_valid;
  logic [7:0]   ew_row;
  logic [127:0] ew_data;
  logic         take;
  logic         reader_page_valid;
  logic [1:0]   reader_page;
  logic         head_valid;
  logic [1:0]   head_page;
  logic [2:0]   head_number;
  logic         discard_event;
  logic         repeat_event;
  logic         map_write_enable;
  logic [6:0]   map_write_row;
  logic [31:0]  map_write_data;
  logic         map_read_request;
  logic [6:0]   map_read_row;
  logic         map_read_done;
  logic [63:0]  map_read_data;
  logic         commit_pending;
  logic         commit_from_half;
  logic         active_half;
  logic [15:0]  pages_read;
  logic [2:0]   last_page_number;
  logic         stopped_source;

  // Egress
  logic [6:0]   free_count;
  logic         out_valid;
  logic [127:0] out_data;
  logic [6:0]   out_slot;
  logic [2:0]   out_page;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Clock root
  oduxc_clock_root u_clock_root (
    .core_clk     (core_clk),
    .cli_clk      (cli_clk),
    .line_clk     (line_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .core_reset_n (core_reset_n_sync),
    .core_root    (core_root),
    .cfg_root     (cfg_root),
    .cli_root     (cli_root),
    .line_root    (line_root),
    .cfg_phase    (cfg_phase),
    .cfg_strobe   (cfg_strobe)
  );

  // Reset synchronizers
  // Each side of a two-clock crossing is reset by either side's reset pin,
  // asserted at once in both domains, so neither side can see the other's
  // pointers move while it still runs.
  assign cli_side_rst_n = cli_rst_n && core_rst_n;
  assign line_side_rst_n = line_rst_n && core_rst_n;

  oduxc_reset_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n_sync)
  );

  oduxc_reset_sync u_cfg_reset_sync (
    .clk       (cfg_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (cfg_reset_n_sync)
  );

  oduxc_reset_sync u_core_cli_reset_sync (
    .clk       (core_root),
    .rst_n_in  (cli_side_rst_n),
    .rst_n_out (core_cli_reset_n_sync)
  );

  oduxc_reset_sync u_cli_reset_sync (
    .clk       (cli_root),
    .rst_n_in  (cli_side_rst_n),
    .rst_n_out (cli_reset_n_sync)
  );

  oduxc_reset_sync u_core_line_reset_sync (
    .clk       (core_root),
    .rst_n_in  (line_side_rst_n),
    .rst_n_out (core_line_reset_n_sync)
  );

  oduxc_reset_sync u_line_reset_sync (
    .clk       (line_root),
    .rst_n_in  (line_side_rst_n),
    .rst_n_out (line_reset_n_sync)
  );

  // Core-domain resets
  // The core logic leaves reset together with the cfg domain, whose clock
  // only starts after the core reset ends.
  always_ff @(posedge core_root) begin
    core_reset <= !(core_reset_n_sync && cfg_reset_n_sync);
    core_cli_reset <= !(core_cli_reset_n_sync && cfg_reset_n_sync);
    core_line_reset <= !(core_line_reset_n_sync && cfg_reset_n_sync);
  end

  assign cfg_reset = !cfg_reset_n_sync;
  assign cli_reset = !cli_reset_n_sync;
  assign line_reset = !line_reset_n_sync;

  // Region clock gates
  // A region's clock is forced on while a reset or a client flush clears
  // logic in it. G1 also runs until the credit walker has granted every
  // client and while a CLI_STAT read clears its sticky bits, and G2 until
  // the mapper's last write of a started page.
  always_ff @(posedge core_root) begin
    g1_enable <= core_reset || core_cli_reset || flush_busy || !credit_ready || stat_wait || ctrl[0];
    g2_enable <= core_reset || core_cli_reset || flush_busy || mapper_writing || ctrl[1];
    g3_enable <= core_reset || ctrl[2];
    g1_clocked <= g1_enable;
    g3_clocked <= g3_enable;
  end

  oduxc_clock_gate u_g1_gate (
    .clk         (core_root),
    .enable      (g1_enable),
    .test_enable (scan_en),
    .gclk        (clk_g1)
  );

  oduxc_clock_gate u_g2_gate (
    .clk         (core_root),
    .enable      (g2_enable),
    .test_enable (scan_en),
    .gclk        (clk_g2)
  );

  oduxc_clock_gate u_g3_gate (
    .clk         (core_root),
    .enable      (g3_enable),
    .test_enable (scan_en),
    .gclk        (clk_g3)
  );

  // Line multiframe strobe
  always_ff @(posedge line_root) begin
    line_mfs_in <= line_mfs;
    if (line_reset) begin
      line_mfs_toggle <= 1'b0;
    end else if (line_mfs_in) begin
      line_mfs_toggle <= !line_mfs_toggle;
    end
  end

  oduxc_sync u_mfs_sync (
    .clk (core_root),
    .d   (line_mfs_toggle),
    .q   (mfs_toggle_core)
  );

  always_ff @(posedge core_root) begin
    if (core_line_reset) begin
      mfs_toggle_last <= 1'b0;
      mfs_pulse <= 1'b0;
    end else begin
      mfs_toggle_last <= mfs_toggle_core;
      mfs_pulse <= mfs_toggle_core != mfs_toggle_last;
    end
  end

  // Configuration
  oduxc_axi_regs #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_axi_regs (
    .cfg_clk            (cfg_root),
    .cfg_reset          (cfg_reset),
    .core_clk           (core_root),
    .core_reset         (core_reset),
    .cfg_strobe         (cfg_strobe),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .ctrl               (ctrl),
    .cal_assigned       (cal_assigned),
    .cal_client         (cal_client),
    .cli_enable         (cli_enable),
    .cli_slots          (cli_slots),
    .cli_base           (cli_base),
    .cli_nominal        (cli_nominal),
    .cli_drop           (cli_drop),
    .flush_busy         (flush_busy),
    .client_clear_valid (client_clear_valid),
    .client_clear_id    (client_clear_id),
    .clear_request      (clear_request),
    .clear_client       (clear_client),
    .clear_ack          (clear_ack),
    .grant_request      (grant_request),
    .grant_client       (grant_client),
    .grant_words        (grant_words),
    .grant_ack          (grant_ack),
    .map_write_enable   (map_write_enable),
    .map_write_row      (map_write_row),
    .map_write_data     (map_write_data),
    .map_read_request   (map_read_request),
    .map_read_row       (map_read_row),
    .map_read_done      (map_read_done),
    .map_read_data      (map_read_data),
    .commit_pending     (commit_pending),
    .commit_from_half   (commit_from_half),
    .active_half        (active_half),
    .pages_read         (pages_read),
    .last_page_number   (last_page_number),
    .stopped_source     (stopped_source),
    .cli_cr_reset       (cli_cr_reset),
    .g1_clocked         (g1_clocked),
    .g1_enable          (g1_enable),
    .g3_clocked         (g3_clocked),
    .discard_event      (discard_event),
    .repeat_event       (repeat_event),
    .overflow_event     (overflow_event),
    .underflow_event    (underflow_event),
    .stat_client        (stat_client),
    .stat_wait          (stat_wait),
    .stat_clear         (stat_clear),
    .stat_cm_cur        (stat_cm_cur),
    .stat_cm_meas       (stat_cm_meas),
    .stat_fill          (stat_fill),
    .stat_underflow     (stat_underflow),
    .stat_overflow      (stat_overflow)
  );

  // Ingress
  oduxc_ingress_fifo u_ingress_fifo (
    .cli_clk      (cli_root),
    .cli_reset    (cli_reset),
    .cli_accept   (!cli_cr_reset),
    .cli_in_valid (cli_in_valid),
    .cli_in_tag   (cli_in_tag),
    .cli_in_data  (cli_in_data),
    .core_clk     (clk_g1),
    .core_reset   (core_cli_reset),
    .word_valid   (word_valid),
    .word_tag     (word_tag),
    .word_data    (word_data)
  );

  oduxc_credit_return #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_credit_return (
    .core_clk         (clk_g1),
    .core_reset       (core_cli_reset),
    .cfg_strobe       (cfg_strobe),
    .cli_enable       (cli_enable),
    .cli_drop         (cli_drop),
    .cli_slots        (cli_slots),
    .free_valid       (free_valid),
    .free_client      (free_client),
    .late_free_valid  (late_free_valid),
    .late_free_client (late_free_client),
    .clear_request    (clear_request),
    .clear_client     (clear_client),
    .clear_ack        (clear_ack),
    .grant_request    (grant_request),
    .grant_client     (grant_client),
    .grant_words      (grant_words),
    .grant_ack        (grant_ack),
    .ready            (credit_ready),
    .cli_clk          (cli_root),
    .cli_reset        (cli_reset),
    .cli_cr_valid     (cli_cr_valid),
    .cli_cr_tag       (cli_cr_tag),
    .cli_cr_clear     (cli_cr_clear),
    .cli_cr_reset     (cli_cr_reset)
  );

  // Elastic buffers and aligner
  oduxc_elastic_buffer #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_elastic_buffer (
    .clk                (clk_g1),
    .reset              (core_reset),
    .cli_enable         (cli_enable),
    .cli_drop           (cli_drop),
    .cli_slots          (cli_slots),
    .cli_base           (cli_base),
    .client_clear_valid (client_clear_valid),
    .client_clear_id    (client_clear_id),
    .ring_clear_all     (core_cli_reset),
    .word_valid         (word_valid),
    .word_tag           (word_tag),
    .word_data          (word_data),
    .accept_valid       (accept_valid),
    .accept_client      (accept_client),
    .overflow_event     (overflow_event),
    .read_valid         (read_valid),
    .read_row_even      (read_row_even),
    .read_row_odd       (read_row_odd),
    .read_data_even     (read_data_even),
    .read_data_odd      (read_data_odd),
    .consume_valid      (consume_valid),
    .consume_client     (consume_client),
    .consume_bytes      (consume_bytes),
    .consume_crossed    (consume_crossed),
    .underflow_event    (underflow_event),
    .meas_client        (meas_client),
    .meas_fill          (meas_fill),
    .stat_client        (stat_client),
    .stat_clear         (stat_clear),
    .stat_fill          (stat_fill),
    .stat_underflow     (stat_underflow),
    .stat_overflow      (stat_overflow),
    .ring_primed        (ring_primed),
    .free_valid         (free_valid),
    .free_client        (free_client),
    .late_free_valid    (late_free_valid),
    .late_free_client   (late_free_client)
  );

  oduxc_aligner u_aligner (
    .clk       (clk_g1),
    .word_even (read_data_even),
    .word_odd  (read_data_odd),
    .odd_first (align_odd_first),
    .offset    (align_offset),
    .aligned   (aligned_data)
  );

  // Measurement and mapper
  oduxc_measure #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_measure (
    .clk                 (clk_g2),
    .reset               (core_reset),
    .cli_enable          (cli_enable),
    .cli_drop            (cli_drop),
    .cli_slots           (cli_slots),
    .cli_nominal         (cli_nominal),
    .client_clear_valid  (client_clear_valid),
    .client_clear_id     (client_clear_id),
    .mfs_pulse           (mfs_pulse),
    .accept_valid        (accept_valid),
    .accept_client       (accept_client),
    .meas_client         (meas_client),
    .meas_fill           (meas_fill),
    .cm_update_valid     (cm_update_valid),
    .cm_update_client    (cm_update_client),
    .cm_update_value     (cm_update_value),
    .cm_update_remainder (cm_update_remainder)
  );

  oduxc_mapper #(
    .CLIENT_COUNT (CLIENT_COUNT)
  ) u_mapper (
    .clk                 (clk_g2),
    .reset               (core_reset),
    .cal_assigned        (cal_assigned),
    .cal_client          (cal_client),
    .cli_enable          (cli_enable),
    .cli_drop            (cli_drop),
    .cli_slots           (cli_slots),
    .cli_base            (cli_base),
    .cli_nominal         (cli_nominal),
    .client_clear_valid  (client_clear_valid),
    .client_clear_id     (client_clear_id),
    .ring_clear_all      (core_cli_reset),
    .ring_primed         (ring_primed),
    .map_start           (map_start),
    .mapper_idle         (mapper_idle),
    .cm_update_valid     (cm_update_valid),
    .cm_update_client    (cm_update_client),
    .cm_update_value     (cm_update_value),
    .cm_update_remainder (cm_update_remainder),
    .read_valid          (read_valid),
    .read_row_even       (read_row_even),
    .read_row_odd        (read_row_odd),
    .consume_valid       (consume_valid),
    .consume_client      (consume_client),
    .consume_bytes       (consume_bytes),
    .consume_crossed     (consume_crossed),
    .align_odd_first     (align_odd_first),
    .align_offset        (align_offset),
    .aligned_data        (aligned_data),
    .stat_client         (stat_client),
    .stat_cm_cur         (stat_cm_cur),
    .stat_cm_meas        (stat_cm_meas),
    .mw_valid            (mw_valid),
    .mw_row              (mw_row),
    .mw_data             (mw_data),
    .mw_last             (mw_last),
    .mw_page_num         (mw_page_num)
  );

  // Express input
  oduxc_express_in u_express_in (
    .clk               (clk_g3),
    .reset             (core_reset),
    .run               (ctrl[2]),
    .exp_valid         (exp_valid),
    .exp_slot          (exp_slot),
    .exp_mfs           (exp_mfs),
    .exp_data          (exp_data),
    .ew_valid          (ew_valid),
    .ew_row            (ew_row),
    .ew_data           (ew_data),
    .take              (take),
    .reader_page_valid (reader_page_valid),
    .reader_page       (reader_page),
    .head_valid        (head_valid),
    .head_page         (head_page),
    .head_number       (head_number),
    .discard_event     (discard_event)
  );

  // Switch
  oduxc_switch u_switch (
    .clk               (core_root),
    .cfg_clk           (cfg_root),
    .reset             (core_reset),
    .mapped_run        (ctrl[1]),
    .express_run       (ctrl[2]),
    .mw_valid          (mw_valid),
    .mw_row            (mw_row),
    .mw_data           (mw_data),
    .mw_last           (mw_last),
    .mw_page_num       (mw_page_num),
    .mapper_idle       (mapper_idle),
    .mapper_clock_on   (g2_enable),
    .map_start         (map_start),
    .mapper_writing    (mapper_writing),
    .ew_valid          (ew_valid),
    .ew_row            (ew_row),
    .ew_data           (ew_data),
    .head_valid        (head_valid),
    .head_page         (head_page),
    .head_number       (head_number),
    .take              (take),
    .reader_page_valid (reader_page_valid),
    .reader_page       (reader_page),
    .map_write_enable  (map_write_enable),
    .map_write_row     (map_write_row),
    .map_write_data    (map_write_data),
    .map_read_request  (map_read_request),
    .map_read_row      (map_read_row),
    .map_read_done     (map_read_done),
    .map_read_data     (map_read_data),
    .commit_pending    (commit_pending),
    .commit_from_half  (commit_from_half),
    .active_half       (active_half),
    .free_count        (free_count),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_slot          (out_slot),
    .out_page          (out_page),
    .repeat_event      (repeat_event),
    .pages_read        (pages_read),
    .last_page_number  (last_page_number),
    .stopped_source    (stopped_source)
  );

  // Egress
  oduxc_egress_fifo u_egress_fifo (
    .core_clk       (core_root),
    .core_reset     (core_line_reset),
    .write_valid    (out_valid),
    .write_data     (out_data),
    .write_slot     (out_slot),
    .write_page     (out_page),
    .free_count     (free_count),
    .line_clk       (line_root),
    .line_reset     (line_reset),
    .line_out_valid (line_out_valid),
    .line_out_data  (line_out_data),
    .line_out_slot  (line_out_slot),
    .line_out_page  (line_out_page),
    .line_ready     (line_ready)
  );

endmodule
