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

  logic [N:1] body;

  // information bits
  for (genvar i = 0; i < K; i++) begin : g_info
    assign body[info_position(i)] = data[i];
  end

  // check bits
  for (genvar j = 0; j < R; j++) begin : g_check
    logic [N:1] covered;

    for (genvar p = 1; p <= N; p++) begin : g_cover
      if ((p & (p - 1)) != 0 && ((p >> j) & 1) == 1) begin : g_use
        assign covered[p] = body[p];
      end else begin : g_skip
        assign covered[p] = 1'b0;
      end
    end

    assign body[1 << j] = ^covered;
  end

  // overall parity
  assign code[N:1] = body;
  assign code[0] = ^body;

endmodule
