// Clock select at a domain root: select = 1 passes alt_clk
module clock_mux (
  input  logic clk,
  input  logic alt_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clk),
    .A2(select_n),
    .B1(alt_clk),
    .B2(select),
    .Y(clk_out)
  );

endmodule
