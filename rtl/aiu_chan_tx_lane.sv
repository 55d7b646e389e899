// One request lane: launch register and its forwarded clock
module aiu_chan_tx_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [41:0] lane_data,
  output logic [41:0] tx_data,
  output logic tx_clk
);

  logic [41:0] launch;
  logic lane_enable;
  logic gated_clk;

  // launch flops
  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= '0;
    end else begin
      launch <= lane_data;
    end
  end

  assign tx_data = launch;

  // forwarded clock
  // The gate stays shut through reset, so the lane clock is stopped until the
  // launch flops hold real flits. The inverter puts the rising edge of tx_clk
  // in the middle of the data eye.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= 1'b1;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  clock_inv u_inv (
    .clk(gated_clk),
    .clk_n(tx_clk)
  );

endmodule
