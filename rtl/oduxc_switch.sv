// Time-slot interchange. The mapper writes mapped pages A and B in turn and
// the express input writes its three-page ring, both by tributary slot. The
// reader steps through output slots 0 to 79, one per cycle while the egress
// FIFO has room: map row k names a source and row, that row is read from the
// source's read page, and a 4:1 gather of the candidate macros forms the
// output slot-word. Pages swap at the reader's page boundary, where a map
// commit also takes effect, and the mapper may start its next page while the
// reader still has eight reads left, so the reader never waits at a swap.

module oduxc_switch #(
  parameter int START_LEAD = 8
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         reset,
  input  logic         mapped_run,
  input  logic         express_run,

  input  logic         mw_valid,
  input  logic [6:0]   mw_row,
  input  logic [127:0] mw_data,
  input  logic         mw_last,
  input  logic [2:0]   mw_page_num,
  input  logic         mapper_idle,
  input  logic         mapper_clock_on,
  output logic         map_start,
  output logic         mapper_writing,

  input  logic         ew_valid,
  input  logic [7:0]   ew_row,
  input  logic [127:0] ew_data,
  input  logic         head_valid,
  input  logic [1:0]   head_page,
  input  logic [2:0]   head_number,
  output logic         take,
  output logic         reader_page_valid,
  output logic [1:0]   reader_page,

  input  logic         map_write_enable,
  input  logic [6:0]   map_write_row,
  input  logic [31:0]  map_write_data,
  input  logic         map_read_request,
  input  logic [6:0]   map_read_row,
  output logic         map_read_done,
  output logic [63:0]  map_read_data,
  input  logic         commit_pending,
  input  logic         commit_from_half,
  output logic         active_half,

  input  logic [6:0]   free_count,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [6:0]   out_slot,
  output logic [2:0]   out_page,

  output logic         repeat_event,
  output logic [15:0]  pages_read,
  output logic [2:0]   last_page_number,
  output logic         stopped_source
);

  localparam logic [1:0] KIND_ZERO    = 2'd0;
  localparam logic [1:0] KIND_MAPPED  = 2'd1;
  localparam logic [1:0] KIND_EXPRESS = 2'd2;

  // Page state
  logic         read_page;
  logic         read_page_mapped;
  logic         other_page;
  logic [1:0]   fresh;
  logic         fill_page;
  logic         fill_next;
  logic         fill_written;
  logic         fill_done;
  logic         writing;
  logic         next_valid;
  logic         other_busy;
  logic         read_busy;
  logic         early_start;
  logic         start_page;
  logic [2:0]   mapped_number [2];
  logic [2:0]   page_number;
  logic [2:0]   express_number;
  logic         express_repeatable;
  logic         other_ready;

  // Reader
  logic [6:0]   slot;
  logic         page_end;
  logic         swap_ready;
  logic         issue;
  logic         swap;
  logic         tail_promised;
  logic         promised;
  logic [2:0]   in_flight;
  logic         room;
  logic         room_for_tail;
  logic         tail;

  // Map port
  logic [63:0]  map_rdata;
  logic         map_ren;
  logic [6:0]   map_raddr;
  logic         axi_turn;
  logic         axi_catch;
  logic         axi_pending;
  logic [79:0]  entry_written [2];
  logic [1:0]   slot_written;
  logic [1:0]   row_written;

  // R1
  logic         r1_valid;
  logic [6:0]   r1_slot;
  logic         r1_axi;
  logic [31:0]  r1_half;
  logic [31:0]  r1_entry;
  logic         r1_mapped;
  logic         r1_express;
  logic         r1_stopped;
  logic [7:0]   express_base;
  logic         stopped_page;

  // R2
  logic         r2_valid;
  logic [6:0]   r2_slot;
  logic [1:0]   r2_kind;
  logic [7:0]   r2_row;
  logic         r2_page;
  logic [2:0]   r2_number;

  // R3
  logic         r3_valid;
  logic [6:0]   r3_slot;
  logic         r3_zero;
  logic [1:0]   r3_select;
  logic [2:0]   r3_number;
  logic         written;

  logic [1:0][127:0] mapped_rdata;
  logic [1:0][127:0] express_rdata;
  logic [127:0] gathered;

  // Mapped pages
  // The reader reads page read_page while the mapper fills fill_page. A page
  // is fresh from the mapper's last write to it until the reader swaps to it.
  for (genvar page = 0; page < 2; page++) begin : g_mapped
    for (genvar half = 0; half < 2; half++) begin : g_half
      oduxc_sram_1r1w u_sram (
        .rclk  (clk),
        .ren   (r2_valid && r2_kind == KIND_MAPPED && r2_page == 1'(page)),
        .raddr (r2_row[6:0]),
        .rdata (mapped_rdata[page][64*half +: 64]),
        .wclk  (clk),
        .wen   (mw_valid && fill_page == 1'(page)),
        .waddr (mw_row),
        .wdata (mw_data[64*half +: 64]),
        .wmask ({64{1'b1}})
      );
    end
  end

  // Express ring
  for (genvar deep = 0; deep < 2; deep++) begin : g_express
    for (genvar half = 0; half < 2; half++) begin : g_half
      oduxc_sram_1r1w u_sram (
        .rclk  (clk),
        .ren   (r2_valid && r2_kind == KIND_EXPRESS && r2_row[7] == 1'(deep)),
        .raddr (r2_row[6:0]),
        .rdata (express_rdata[deep][64*half +: 64]),
        .wclk  (clk),
        .wen   (ew_valid && ew_row[7] == 1'(deep)),
        .waddr (ew_row[6:0]),
        .wdata (ew_data[64*half +: 64]),
        .wmask ({64{1'b1}})
      );
    end
  end

  // Connection map
  // Configuration writes the edited half on cfg_clk through the mask, and
  // the reader and configuration reads share the read port on the core clock.
  // The macro keeps its contents through a reset, so a flop per entry and
  // half marks what has been written since. Entries not written read as zero.
  oduxc_sram_1r1w u_map (
    .rclk  (clk),
    .ren   (map_ren),
    .raddr (map_raddr),
    .rdata (map_rdata),
    .wclk  (cfg_clk),
    .wen   (map_write_enable),
    .waddr (map_write_row),
    .wdata ({map_write_data, map_write_data}),
    .wmask (active_half ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0})
  );

  always_ff @(posedge cfg_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset) begin
        entry_written[half] <= '0;
      end else if (map_write_enable && active_half != 1'(half)) begin
        entry_written[half][map_write_row] <= 1'b1;
      end
    end
  end

  // Egress room
  // free_count lags the FIFO by one write, which the last stage of the count
  // below covers. room_for_tail is a cycle old, so it promises one read less
  // than it was computed for.
  assign in_flight = 3'(r1_valid) + 3'(r2_valid) + 3'(r3_valid) + 3'(out_valid) + 3'(written);
  assign room = free_count > 7'(in_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      room_for_tail <= 1'b0;
    end else begin
      room_for_tail <= free_count >= 7'(in_flight) + 7'(START_LEAD) + 7'd1;
    end
  end

  // Reader slot and swap
  // Once the mapper starts early into the page being read, the reads left
  // in that page go out even without room. Only a clear of the egress FIFO
  // takes room away after the start, and then those words are lost anyway.
  // The express page held at a swap stays for the whole reader page, even if
  // G3 stops meanwhile, since express writes never go to the held page. It is
  // read again at the next swap only if G3 has run without a stop since it
  // was taken. After a restart the source waits for a newly completed page.
  assign other_page = !read_page;
  assign other_ready = fresh[other_page] || (fill_done && fill_page == other_page);
  assign page_end = slot == 7'd0;
  assign swap_ready = !mapped_run || other_ready;
  assign promised = early_start || tail_promised;
  assign issue = (page_end ? room && swap_ready : room || promised) && !reset;
  assign swap = issue && page_end;
  assign take = swap && express_run && head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      tail_promised <= 1'b0;
      read_page <= 1'b0;
      read_page_mapped <= 1'b0;
      reader_page_valid <= 1'b0;
      reader_page <= '0;
      express_number <= '0;
      express_repeatable <= 1'b0;
      page_number <= '0;
      active_half <= 1'b0;
      pages_read <= '0;
      repeat_event <= 1'b0;
    end else begin
      repeat_event <= swap && express_run && !head_valid && express_repeatable;
      if (issue) begin
        slot <= (slot == 7'd79) ? 7'd0 : slot + 7'd1;
      end
      if (swap) begin
        tail_promised <= 1'b0;
      end else if (early_start) begin
        tail_promised <= 1'b1;
      end
      if (swap) begin
        pages_read <= pages_read + 16'd1;
        read_page_mapped <= mapped_run;
        if (mapped_run && other_ready) begin
          read_page <= other_page;
          page_number <= mapped_number[other_page];
        end
        if (commit_pending && active_half == commit_from_half) begin
          active_half <= !active_half;
        end
      end
      if (swap) begin
        reader_page_valid <= express_run && (head_valid || express_repeatable);
        express_repeatable <= express_run && (head_valid || express_repeatable);
      end else if (!express_run) begin
        express_repeatable <= 1'b0;
      end
      if (take) begin
        reader_page <= head_page;
        express_number <= head_number;
      end
    end
  end

  // Mapper pages and early start
  // A started page goes into the other page if that one is neither fresh nor
  // being written, else into the page being read. In the second case the
  // mapper may start once the reader is in the last START_LEAD slots with
  // room for all of them: the mapper's first write lands START_LEAD + 1
  // cycles after the start, and the last page read of those slots two cycles
  // after its issue, so the write comes after the read. A reader waiting at
  // its page end has no reads left, since with the mapper running it only
  // swaps to the other page from there. No start goes into the page being
  // read while that page is fresh or being written, so a reader held at its
  // page end keeps the mapper waiting. A page can start
  // while the writes of the one before are still in flight, so its page waits
  // in fill_next until that page's last write. The start is only raised when
  // the mapper's gated clock takes the next edge.
  assign other_busy = fresh[other_page] || (writing && fill_page == other_page);
  assign read_busy = fresh[read_page] || (writing && fill_page == read_page);
  assign tail = slot >= 7'(80 - START_LEAD);
  assign map_start = mapped_run && mapper_clock_on && mapper_idle && !next_valid
                     && (!other_busy || (!read_busy && (page_end || (tail && room_for_tail))));
  assign early_start = map_start && other_busy && !page_end;
  assign start_page = other_busy ? read_page : other_page;
  assign fill_done = mw_valid && mw_last;
  assign mapper_writing = writing || next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '0;
      fill_page <= 1'b0;
      fill_next <= 1'b0;
      fill_written <= 1'b0;
      writing <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (map_start && (writing && !fill_done)) begin
        next_valid <= 1'b1;
        fill_next <= start_page;
      end else if (map_start) begin
        writing <= 1'b1;
        fill_page <= start_page;
        fill_written <= 1'b0;
      end else if (fill_done) begin
        writing <= next_valid;
        next_valid <= 1'b0;
        fill_page <= fill_next;
        fill_written <= 1'b0;
      end else if (mw_valid) begin
        fill_written <= 1'b1;
      end
      for (int page = 0; page < 2; page++) begin
        if (!mapped_run) begin
          fresh[page] <= 1'b0;
        end else if (swap && other_ready && other_page == 1'(page)) begin
          fresh[page] <= 1'b0;
        end else if (fill_done && fill_page == 1'(page)) begin
          fresh[page] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 2; page++) begin
      if (mw_valid && fill_page == 1'(page)) begin
        mapped_number[page] <= mw_page_num;
      end
    end
  end

  // R0: map read
  // A configuration read takes the map port in a cycle the reader leaves it,
  // or rides along when the reader reads the same row.
  assign axi_pending = map_read_request && !map_read_done && !r1_axi;
  assign axi_turn = axi_pending && !issue;
  assign axi_catch = axi_pending && issue && slot == map_read_row;
  assign map_ren = issue || axi_turn;
  assign map_raddr = issue ? slot : map_read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_axi <= 1'b0;
      map_read_done <= 1'b0;
    end else begin
      r1_valid <= issue;
      r1_axi <= axi_turn || axi_catch;
      if (!map_read_request) begin
        map_read_done <= 1'b0;
      end else if (r1_axi) begin
        map_read_done <= 1'b1;
      end
    end
    r1_slot <= slot;
    slot_written <= {entry_written[1][slot], entry_written[0][slot]};
    row_written <= {entry_written[1][map_read_row], entry_written[0][map_read_row]};
    if (r1_axi) begin
      map_read_data[63:32] <= row_written[1] ? map_rdata[63:32] : 32'd0;
      map_read_data[31:0] <= row_written[0] ? map_rdata[31:0] : 32'd0;
    end
  end

  // R1: map entry
  // An invalid entry, or one that names a stopped source, reads as zero. Each
  // source keeps the state it had at the page start, so a G2 or G3 start or
  // stop takes effect at the next page.
  assign r1_half = active_half ? map_rdata[63:32] : map_rdata[31:0];
  assign r1_entry = slot_written[active_half] ? r1_half : 32'd0;
  assign r1_mapped = r1_entry[31] && !r1_entry[30] && read_page_mapped;
  assign r1_express = r1_entry[31] && r1_entry[30] && reader_page_valid;
  assign r1_stopped = r1_entry[31] && (r1_entry[30] ? !reader_page_valid : !read_page_mapped);

  always_comb begin
    case (reader_page)
      2'd0:    express_base = 8'd0;
      2'd1:    express_base = 8'd80;
      default: express_base = 8'd160;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      stopped_page <= 1'b0;
      stopped_source <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      if (r1_valid && r1_slot == 7'd79) begin
        stopped_source <= stopped_page || r1_stopped;
        stopped_page <= 1'b0;
      end else if (r1_valid && r1_stopped) begin
        stopped_page <= 1'b1;
      end
    end
    r2_slot <= r1_slot;
    r2_page <= read_page;
    if (r1_mapped) begin
      r2_kind <= KIND_MAPPED;
      r2_row <= {1'b0, r1_entry[6:0]};
      r2_number <= page_number;
    end else if (r1_express) begin
      r2_kind <= KIND_EXPRESS;
      r2_row <= express_base + {1'b0, r1_entry[6:0]};
      r2_number <= express_number;
    end else begin
      r2_kind <= KIND_ZERO;
      r2_row <= '0;
      r2_number <= page_number;
    end
  end

  // R2: page read
  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
    r3_slot <= r2_slot;
    r3_number <= r2_number;
    r3_zero <= r2_kind == KIND_ZERO;
    r3_select <= (r2_kind == KIND_EXPRESS) ? {1'b1, r2_row[7]} : {1'b0, r2_page};
  end

  // R3: gather
  always_comb begin
    case (r3_select)
      2'd0:    gathered = mapped_rdata[0];
      2'd1:    gathered = mapped_rdata[1];
      2'd2:    gathered = express_rdata[0];
      default: gathered = express_rdata[1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      written <= 1'b0;
      last_page_number <= '0;
    end else begin
      out_valid <= r3_valid;
      written <= out_valid;
      if (out_valid) begin
        last_page_number <= out_page;
      end
    end
    out_slot <= r3_slot;
    out_page <= r3_number;
    out_data <= r3_zero ? 128'd0 : gathered;
  end

  // Page order checks
  // The mapper writes only after a start, and never into the page that the
  // reader still reads.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!mw_valid || writing);
      assert (!(r2_valid && r2_kind == KIND_MAPPED && r2_page == fill_page
                && writing && fill_written));
    end
  end

endmodule
