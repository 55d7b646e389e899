// Clock inverter for a forwarded clock output
module clock_inv (
  input  logic clk,
  output logic clk_n
);

  CKINVDCx5p33_ASAP7_75t_SL u_inv (
    .A(clk),
    .Y(clk_n)
  );

endmodule
