// Two-clock FIFO that carries output slot-words to the line port. The core
// side writes what the switch reader sends and reports its free entries; the
// line side prefetches into a three-entry output queue whose head drives the
// port, so line_ready only steers the queue and never reaches a macro.

module oduxc_egress_fifo (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [6:0]   write_slot,
  input  logic [2:0]   write_page,
  output logic [6:0]   free_count,

  input  logic         line_clk,
  input  logic         line_reset,
  output logic         line_out_valid,
  output logic [127:0] line_out_data,
  output logic [6:0]   line_out_slot,
  output logic [2:0]   line_out_page,
  input  logic         line_ready
);

  logic         push;
  logic [6:0]   write_count;
  logic [6:0]   write_count_next;
  logic [6:0]   write_gray;
  logic [9:0]   labels [64];
  logic [6:0]   read_gray_core;
  logic [6:0]   read_count_core;
  logic         line_running;
  logic         line_running_core;

  logic [6:0]   write_gray_line;
  logic [6:0]   read_count;
  logic [6:0]   read_count_next;
  logic [6:0]   read_gray;
  logic         fetch;
  logic         fetched;
  logic [9:0]   fetched_label;
  logic [127:0] fetched_data;
  logic [1:0]   queued;
  logic         take;
  logic [1:0]   fill_place;
  logic [137:0] queue [3];
  logic [137:0] arriving;

  // Write side
  // The reader only sends what free_count allows, so a write never meets a
  // full FIFO.
  assign push = write_valid && !core_reset;
  assign write_count_next = write_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      labels[write_count[5:0]] <= {write_page, write_slot};
    end
  end

  // Free entries
  // The line side's read pointer is turned back to binary in a register of
  // its own before the subtraction, which makes free_count one cycle more
  // pessimistic and keeps the path short.
  oduxc_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  oduxc_sync u_running_sync (
    .clk (core_clk),
    .d   (line_running),
    .q   (line_running_core)
  );

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 7; b++) begin
      read_count_core[b] <= ^(read_gray_core >> b);
    end
    if (core_reset || !line_running_core) begin
      free_count <= '0;
    end else begin
      free_count <= read_count_core - write_count + 7'd64;
    end
  end

  // Slot-word macros
  for (genvar half = 0; half < 2; half++) begin : g_half
    oduxc_sram_2clk u_sram (
      .rclk  (line_clk),
      .ren   (fetch),
      .raddr (read_count[5:0]),
      .rdata (fetched_data[64*half +: 64]),
      .wclk  (core_clk),
      .wen   (push),
      .waddr (write_count[5:0]),
      .wdata (write_data[64*half +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // Read side
  oduxc_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (line_clk),
    .d   (write_gray),
    .q   (write_gray_line)
  );

  assign fetch = read_gray != write_gray_line && 3'(queued) + 3'(fetched) < 3'd3 && !line_reset;
  assign read_count_next = read_count + 7'd1;

  always_ff @(posedge line_clk) begin
    if (line_reset) begin
      line_running <= 1'b0;
      read_count <= '0;
      read_gray <= '0;
      fetched <= 1'b0;
    end else begin
      line_running <= 1'b1;
      fetched <= fetch;
      if (fetch) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ (read_count_next >> 1);
      end
    end
    if (fetch) begin
      fetched_label <= labels[read_count[5:0]];
    end
  end

  // Output queue
  // Entry 0 drives the port. A fetched word joins behind the entries that
  // stay after this cycle's take.
  assign take = line_out_valid && line_ready;
  assign fill_place = queued - 2'(take);
  assign arriving = {fetched_label, fetched_data};

  always_ff @(posedge line_clk) begin
    if (line_reset) begin
      queued <= '0;
    end else begin
      queued <= queued - 2'(take) + 2'(fetched);
    end
    for (int i = 0; i < 2; i++) begin
      if (fetched && fill_place == 2'(i)) begin
        queue[i] <= arriving;
      end else if (take) begin
        queue[i] <= queue[i+1];
      end
    end
    if (fetched && fill_place == 2'd2) begin
      queue[2] <= arriving;
    end
  end

  assign line_out_valid = queued != 2'd0;
  assign {line_out_page, line_out_slot, line_out_data} = queue[0];

endmodule
