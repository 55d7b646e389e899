// Partition status values for the ring's snapshot reads
module aiu_chan_status (
  input  logic clk,
  input  logic rst,
  input  logic snap_req,
  input  logic [8:0] snap_idx,
  output logic snap_ack,
  output logic [63:0] snap_data,
  input  logic [1:0] link_state,
  input  logic [31:0] corr_header_count,
  input  logic [31:0] corr_data_count,
  input  logic [31:0] corr_align_count,
  input  logic [31:0] uncorr_data_count,
  input  logic [31:0] down_count,
  input  logic [6:0] credits,
  input  logic [5:0] tags_in_use,
  input  logic [2:0] last_down_cause
);

  logic [63:0] value;

  always_comb begin
    case (snap_idx)
      9'h000: value = {62'd0, link_state};
      9'h001: value = {32'd0, corr_header_count};
      9'h002: value = {32'd0, corr_data_count};
      9'h003: value = {32'd0, corr_align_count};
      9'h004: value = {32'd0, uncorr_data_count};
      9'h005: value = {32'd0, down_count};
      9'h006: value = {57'd0, credits};
      9'h007: value = {58'd0, tags_in_use};
      9'h008: value = {61'd0, last_down_cause};
      default: value = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      snap_data <= value;
    end
  end

endmodule
