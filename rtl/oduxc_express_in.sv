// Express input. Slot-words from the line-side demultiplexer are written into
// a ring of three express pages, one whole incoming page into one free ring
// page. A completed page joins a two-deep queue that the switch reader takes
// from at its page swaps, and a page that finds no free ring page is dropped
// whole. Each ring page keeps the multiframe page number it arrived with.

module oduxc_express_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,

  input  logic         exp_valid,
  input  logic [6:0]   exp_slot,
  input  logic         exp_mfs,
  input  logic [127:0] exp_data,

  output logic         ew_valid,
  output logic [7:0]   ew_row,
  output logic [127:0] ew_data,

  input  logic         take,
  input  logic         reader_page_valid,
  input  logic [1:0]   reader_page,
  output logic         head_valid,
  output logic [1:0]   head_page,
  output logic [2:0]   head_number,
  output logic         discard_event
);

  logic         in_valid;
  logic [6:0]   in_slot;
  logic         in_mfs;
  logic [127:0] in_data;

  logic         open;
  logic         dropping;
  logic [1:0]   open_page;
  logic [2:0]   number;
  logic [2:0]   number_next;
  logic [2:0]   numbers [3];
  logic [1:0]   queued;
  logic [1:0]   queue [2];

  logic         page_start;
  logic [2:0]   free;
  logic         found;
  logic [1:0]   chosen;
  logic [1:0]   write_page;
  logic         write;
  logic         complete;
  logic [7:0]   page_base;
  logic         staged_valid;
  logic [7:0]   staged_row;
  logic [127:0] staged_data;

  // Port register
  // It is cleared while G3 is stopped too: the gate stops the clock one cycle
  // after run falls, so a word taken in that cycle would otherwise stand in
  // the register until the restart and open a page there.
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= exp_valid;
    end
    in_slot <= exp_slot;
    in_mfs <= exp_mfs;
    in_data <= exp_data;
  end

  // Free ring pages
  // At a slot 0 the page still open is given up, so only queued pages and the
  // page the reader holds are busy. A full queue takes no third page. In a
  // take the reader gives up its page and the queue's head leaves, so that
  // page is free and the queue has room in the same cycle.
  for (genvar r = 0; r < 3; r++) begin : g_free
    assign free[r] = !(queued != 2'd0 && queue[0] == 2'(r))
                     && !(queued == 2'd2 && queue[1] == 2'(r))
                     && !(reader_page_valid && reader_page == 2'(r) && !take);
  end

  assign page_start = in_valid && in_slot == 7'd0;
  assign found = |free && (queued != 2'd2 || take);
  assign chosen = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
  assign number_next = in_mfs ? 3'd0 : number + 3'd1;

  // Slot-word write
  assign write_page = page_start ? chosen : open_page;
  assign write = in_valid && in_slot < 7'd80
                 && (page_start ? found : (open && !dropping));
  assign complete = write && in_slot == 7'd79;

  always_comb begin
    case (write_page)
      2'd0:    page_base = 8'd0;
      2'd1:    page_base = 8'd80;
      default: page_base = 8'd160;
    endcase
  end

  // The reader's last read of a page that it gives up at a take can reach
  // the macro in the cycle after the take. Writes therefore go out two
  // cycles after their decision, so that a slot-0 word written into that
  // page never meets that read on one row.
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      staged_valid <= 1'b0;
      ew_valid <= 1'b0;
    end else begin
      staged_valid <= write;
      ew_valid <= staged_valid;
    end
    staged_row <= page_base + {1'b0, in_slot};
    staged_data <= in_data;
    ew_row <= staged_row;
    ew_data <= staged_data;
  end

  // Page state
  // Words before the first slot 0 after a reset or a restart are ignored.
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      open <= 1'b0;
      dropping <= 1'b0;
      open_page <= '0;
      number <= '0;
      discard_event <= 1'b0;
    end else begin
      discard_event <= page_start && !found;
      if (page_start) begin
        open <= 1'b1;
        dropping <= !found;
        open_page <= chosen;
        number <= number_next;
      end else if (in_valid && in_slot == 7'd79) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (page_start && found && chosen == 2'(r)) begin
        numbers[r] <= number_next;
      end
    end
  end

  // Completed pages
  always_ff @(posedge clk) begin
    if (reset || !run) begin
      queued <= '0;
    end else begin
      queued <= queued - 2'(take && queued != 2'd0) + 2'(complete);
    end
    if (take && queued != 2'd0) begin
      queue[0] <= (queued == 2'd2) ? queue[1] : write_page;
      queue[1] <= write_page;
    end else begin
      if (complete && queued == 2'd0) begin
        queue[0] <= write_page;
      end
      if (complete && queued == 2'd1) begin
        queue[1] <= write_page;
      end
    end
  end

  assign head_valid = queued != 2'd0;
  assign head_page = queue[0];
  assign head_number = numbers[queue[0]];

endmodule
