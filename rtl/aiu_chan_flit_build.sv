// Request flit builder: fills the header and data fields of each slot, encodes
// both with SEC-DED and registers the 320-bit payload with its alignment field.
// Training slots take the fixed lane patterns in place of the codewords. A skip
// or idle slot has all fields zero, which encodes to an all-zero payload.
module aiu_chan_flit_build
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [2:0] slot_cmd,
  input  logic slot_pc,
  input  logic [5:0] slot_tag,
  input  logic [36:0] slot_addr,
  input  logic [3:0] slot_mask,
  input  logic [1:0] slot_align,
  input  logic slot_is_train,
  input  logic slot_is_marker,
  input  logic slot_is_locked,

  // staging read data, valid the cycle after the read
  input  logic [255:0] stage_data,
  input  logic [31:0] stage_strobe,

  output logic [7:0][41:0] lane_data
);

  localparam int HEADER_BITS = 47;
  localparam int DATA_BITS = 256;

  logic [HEADER_BITS-1:0] header;
  logic [DATA_BITS-1:0] data;
  logic [1:0] align;
  logic train;
  logic marker;
  logic locked;

  logic [53:0] header_code;
  logic [265:0] data_code;
  logic [7:0][39:0] pattern;

  logic [319:0] payload;
  logic [1:0] payload_align;

  // header and data fields
  always_ff @(posedge clk) begin
    if (slot_cmd == CMD_IDLE) begin
      header <= '0;
    end else begin
      header <= {slot_addr, slot_tag, slot_pc, slot_cmd};
    end
    case (slot_cmd)
      CMD_READ: data <= DATA_BITS'(slot_mask);
      CMD_WRITE: data <= stage_data;
      CMD_WRITE_HEADER: data <= DATA_BITS'(stage_strobe);
      CMD_WRITE_DATA: data <= stage_data;
      default: data <= '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align <= ALIGN_TRAIN_IDLE;
      train <= 1'b1;
      marker <= 1'b0;
      locked <= 1'b0;
    end else begin
      align <= slot_align;
      train <= slot_is_train;
      marker <= slot_is_marker;
      locked <= slot_is_locked;
    end
  end

  // encoders
  secded_encode #(
    .K(HEADER_BITS)
  ) u_header_code (
    .data(header),
    .code(header_code)
  );

  secded_encode #(
    .K(DATA_BITS)
  ) u_data_code (
    .data(data),
    .code(data_code)
  );

  // training patterns
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (marker) begin
        pattern[l] = {locked, 3'b101, 4'(l), 32'h5A5A_C3C3};
      end else begin
        pattern[l] = {locked, 3'b010, 4'(l), 32'h0000_0000};
      end
    end
  end

  // payload register
  always_ff @(posedge clk) begin
    if (train) begin
      payload <= pattern;
    end else begin
      payload <= {data_code, header_code};
    end
    payload_align <= align;
  end

  // lane mapping
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = {payload_align, payload[40*l +: 40]};
    end
  end

endmodule
