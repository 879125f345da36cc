// Data-or-stuff decisions for the 16 positions of a slot-word. Position i
// carries client byte c_i when c_(i+1) > c_i, with c_i = floor((a + i*Cm) / P)
// and P = 128 * slots - 6. We compare every a + i*Cm with every multiple k*P
// that it can reach (k <= i), and turn each thermometer row into c_i.
// Three register stages: sums, comparisons, counts.

module oduxc_mapper_decide (
  input  logic             clk,
  input  logic [13:0]      accumulator,
  input  logic [13:0]      cm,
  input  logic [15:0]      cm_triple,
  input  logic [6:0]       slots,
  output logic [15:0]      data_valid,
  output logic [15:0][3:0] source
);

  // Position of comparison (i, k), k <= i, in the triangle
  function automatic int pair(input int i, input int k);
    return i * (i - 1) / 2 + k - 1;
  endfunction

  // n * Cm for n = 0 to 4, each a single term
  function automatic logic [17:0] times(input int n, input logic [13:0] value,
                                        input logic [15:0] value_triple);
    case (n)
      0:       return '0;
      1:       return 18'(value);
      2:       return {3'b000, value, 1'b0};
      3:       return 18'(value_triple);
      default: return {2'b00, value, 2'b00};
    endcase
  endfunction

  logic [16:1][17:0] sum;
  logic [16:1][10:0] multiple_high;
  logic [135:0]      above;
  logic [15:0]       data_next;
  logic [15:0][3:0]  source_next;

  // Sums and multiples of P
  // i*Cm is split as 4*(i/4)*Cm + (i%4)*Cm, with 3*Cm from the stage
  // before, so that every sum adds three terms. k*P = 128*(k*slots - 1) +
  // (128 - 6*k), and 6*k < 128, so the low seven bits are a constant and
  // only the high part is stored.
  always_ff @(posedge clk) begin
    for (int i = 1; i <= 16; i++) begin
      sum[i] <= 18'(accumulator) + (times(i / 4, cm, cm_triple) << 2) + times(i % 4, cm, cm_triple);
      multiple_high[i] <= 11'(slots) * 11'(i) - 11'd1;
    end
  end

  // Comparisons
  always_ff @(posedge clk) begin
    for (int i = 1; i <= 16; i++) begin
      for (int k = 1; k <= i; k++) begin
        above[pair(i, k)] <= sum[i] >= {multiple_high[k], 7'(128 - 6 * k)};
      end
    end
  end

  // Counts and data positions
  // Row i is a thermometer, so its count is the k whose bit is the last one
  // set, and position i is data where row i+1 has one more bit than row i.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      source_next[i] = '0;
      data_next[i] = above[pair(i + 1, i + 1)];
      for (int k = 1; k <= i; k++) begin
        if (above[pair(i, k)] && (k == i || !above[pair(i, k + 1)])) begin
          source_next[i] = source_next[i] | 4'(k);
        end
        if (above[pair(i + 1, k)] && !above[pair(i, k)]) begin
          data_next[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    data_valid <= data_next;
    source <= source_next;
  end

endmodule
