// Saturating 32-bit event counter with a registered increment.
// The count is kept as a low byte and an upper part. The upper part's next
// value and its all-ones flag are registered a cycle ahead, which is safe
// because the low byte takes at least 256 / (2^STEP_BITS - 1) cycles to wrap
// again, so the add never ripples through all 32 bits in one cycle.
module aiu_chan_rx_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0] count
);

  logic [STEP_BITS-1:0] held_step;
  logic [8:0] low_sum;
  logic [23:0] upper_plus;
  logic upper_full;

  assign low_sum = {1'b0, count[7:0]} + 9'(held_step);

  // upper part plus one, as a tree of carries
  logic [23:0] upper_next;

  for (genvar i = 0; i < 24; i++) begin : g_plus
    if (i == 0) begin : g_first
      assign upper_next[i] = ~count[8];
    end else begin : g_rest
      assign upper_next[i] = count[8 + i] ^ (&count[8 +: i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_step <= '0;
      count <= '0;
      upper_plus <= 24'd1;
      upper_full <= 1'b0;
    end else begin
      held_step <= step;
      upper_plus <= upper_next;
      upper_full <= &count[31:8];
      if (!low_sum[8]) begin
        count[7:0] <= low_sum[7:0];
      end else if (upper_full) begin
        count <= '1;
      end else begin
        count <= {upper_plus, low_sum[7:0]};
      end
    end
  end

endmodule
