// Brings an asynchronous active-low reset pin into one clock domain.
// The output is active high and is used as a synchronous reset, because the
// kit's scan flip-flops have no asynchronous reset. It asserts two edges after
// the pin falls and releases two edges after it rises.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
