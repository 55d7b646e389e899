// Extended Hamming (SEC-DED) encoder, codeword bit p at code[p]
module secded_encode #(
  parameter int K = 47,
  localparam int R = $clog2(K + $clog2(K + 1) + 1),
  localparam int N = K + R
) (
  input  logic [K-1:0] data,
  output logic [N:0] code
);

  // codeword position of information bit i
  function automatic int info_position(int i);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < i) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // coverage of check bit j over the codeword positions
  function automatic logic [N:1] coverage(int j);
    logic [N:1] result;
    result = '0;
    for (int p = 1; p <= N; p++) begin
      if ((p & (p - 1)) != 0 && ((p >> j) & 1) == 1) begin
        result[p] = 1'b1;
      end
    end
    return result;
  endfunction

  logic [N:1] spread;
  logic [N:1] body;

  // information bits
  for (genvar p = 1; p <= N; p++) begin : g_empty
    if ((p & (p - 1)) == 0) begin : g_check_position
      assign spread[p] = 1'b0;
    end
  end

  for (genvar i = 0; i < K; i++) begin : g_info
    assign spread[info_position(i)] = data[i];
  end

  // check bits
  always_comb begin
    body = spread;
    for (int j = 0; j < R; j++) begin
      body[1 << j] = ^(spread & coverage(j));
    end
  end

  // Overall parity taken straight from the information bits: a bit at position p
  // enters it 1 + popcount(p) times, so only even-weight positions count. This
  // keeps c[0] one XOR tree deep instead of behind the check bits.
  function automatic logic [N:1] even_weight();
    logic [N:1] result;
    logic odd;
    result = '0;
    for (int p = 1; p <= N; p++) begin
      odd = 1'b0;
      for (int b = 0; b < R; b++) begin
        odd = odd ^ p[b];
      end
      if ((p & (p - 1)) != 0 && !odd) begin
        result[p] = 1'b1;
      end
    end
    return result;
  endfunction

  assign code[N:1] = body;
  assign code[0] = ^(spread & even_weight());

endmodule
