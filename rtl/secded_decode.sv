// Extended Hamming (SEC-DED) decoder, codeword bit p at code[p].
// With STAGED = 1 the syndrome, parity and codeword are registered and the
// correction is made from those registers, which splits a wide code over two
// cycles. With STAGED = 0 the decoder is purely combinational.
module secded_decode #(
  parameter int K = 12,
  parameter bit STAGED = 1'b0,
  localparam int R = $clog2(K + $clog2(K + 1) + 1),
  localparam int N = K + R
) (
  input  logic clk,
  input  logic [N:0] code,
  output logic [K-1:0] data,
  output logic corrected,
  output logic uncorrectable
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

  logic [R-1:0] syndrome;
  logic parity;

  // syndrome
  for (genvar j = 0; j < R; j++) begin : g_syndrome
    logic [N:1] covered;

    for (genvar p = 1; p <= N; p++) begin : g_cover
      if (((p >> j) & 1) == 1) begin : g_use
        assign covered[p] = code[p];
      end else begin : g_skip
        assign covered[p] = 1'b0;
      end
    end

    assign syndrome[j] = ^covered;
  end

  assign parity = ^code;

  // optional stage
  // The overall parity is the widest tree, one level deeper than any syndrome bit, so the stage
  // holds it as two halves and joins them after the register.
  logic [N:0] held_code;
  logic [R-1:0] held_syndrome;
  logic held_parity;

  if (STAGED) begin : g_staged
    localparam int HALF = (N + 1) / 2;

    logic [1:0] held_halves;

    always_ff @(posedge clk) begin
      held_code <= code;
      held_syndrome <= syndrome;
      held_halves <= {^code[N:HALF], ^code[HALF-1:0]};
    end

    assign held_parity = ^held_halves;
  end else begin : g_direct
    assign held_code = code;
    assign held_syndrome = syndrome;
    assign held_parity = parity;
  end

  // correction
  for (genvar i = 0; i < K; i++) begin : g_data
    localparam int POSITION = info_position(i);

    assign data[i] = held_code[POSITION] ^ (held_parity && held_syndrome == R'(POSITION));
  end

  // status
  // A single error with a syndrome beyond N cannot be placed, so it counts as
  // uncorrectable together with the double errors.
  assign corrected = held_parity && held_syndrome <= R'(N);
  assign uncorrectable = held_parity ? held_syndrome > R'(N) : held_syndrome != '0;

endmodule
