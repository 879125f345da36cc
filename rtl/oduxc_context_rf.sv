// Mapper context file, one row per client, in flip-flops

module oduxc_context_rf #(
  parameter int CLIENT_COUNT = 80,
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] WIPE_MASK = '0
) (
  input  logic             clk,

  input  logic [6:0]       read_addr,
  output logic [WIDTH-1:0] read_data,

  input  logic             write_enable,
  input  logic [6:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,

  input  logic             clear_enable,
  input  logic [6:0]       clear_addr,
  input  logic [WIDTH-1:0] clear_data,

  input  logic             wipe
);

  logic [WIDTH-1:0] rows [CLIENT_COUNT];
  logic [WIDTH-1:0] keep_mask;

  assign keep_mask = wipe ? ~WIPE_MASK : '1;

  // Row updates, clear port first
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (clear_enable && clear_addr == 7'(c)) begin
        rows[c] <= clear_data;
      end else if (write_enable && write_addr == 7'(c)) begin
        rows[c] <= write_data & keep_mask;
      end else begin
        rows[c] <= rows[c] & keep_mask;
      end
    end
  end

  // The read returns this cycle's write, because the next slot-word of the
  // same client may be read while the previous one is written.
  always_comb begin
    read_data = '0;
    if (clear_enable && clear_addr == read_addr) begin
      read_data = clear_data;
    end else if (write_enable && write_addr == read_addr) begin
      read_data = write_data;
    end else if (read_addr < 7'(CLIENT_COUNT)) begin
      read_data = rows[read_addr];
    end
    read_data = read_data & keep_mask;
  end

endmodule
