// One node of the configuration ring, with its snapshot crossing into fclk.
// Every byte is registered once and forwarded. A packet addressed to this node gets done set in
// byte 0, and a read replaces the eight data bytes with the register value. A write takes effect
// on the last byte. SNAP_ADDR starts a four-phase request and acknowledge with the fclk side,
// which asks for the value and holds it until the ring side has taken it.
module aiu_ring_node
  import aiu_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic [2:0] node_id,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic reg_write,
  output logic reg_read,
  output logic [7:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic reg_claim,
  input  logic [63:0] reg_rdata,
  input  logic reg_refuse,

  input  logic fclk,
  input  logic fclk_rst,
  output logic snap_req,
  output logic [8:0] snap_idx,
  input  logic snap_ack,
  input  logic [63:0] snap_data
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [7:0] SNAP_ADDR = 8'h09;
  localparam logic [7:0] SNAP_DATA = 8'h0A;
  localparam logic [7:0] SNAP_STATUS = 8'h0B;

  // Byte position in the packet
  logic [3:0] position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      position <= 4'd0;
    else if (ring_in_valid)
      position <= (position == 4'd9) ? 4'd0 : position + 4'd1;
  end

  // Header decode
  logic header;
  logic addressed;
  logic read_hit;
  logic write_hit;
  logic snap_pending;
  logic refuse;
  logic packet_read;
  logic packet_write;

  assign header = ring_in_valid & (position == 4'd0);
  assign addressed = ring_in_data[5:3] == node_id;
  assign read_hit = addressed & (ring_in_data[7:6] == OP_READ);
  assign write_hit = addressed & (ring_in_data[7:6] == OP_WRITE);

  // The address comes a byte after the header has left, so a write is refused on what is pending
  // when its header passes. Every write to this node is refused while a snapshot or (through
  // reg_refuse) a commit is pending. Packets are serial, so nothing new can start before the write
  // lands on the last byte.
  assign refuse = write_hit & (snap_pending | reg_refuse);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_read <= 1'b0;
      packet_write <= 1'b0;
    end else if (header) begin
      packet_read <= read_hit;
      packet_write <= write_hit & ~refuse;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      reg_addr <= 8'h00;
    else if (ring_in_valid & (position == 4'd1))
      reg_addr <= ring_in_data;
  end

  // Read value
  logic [8:0] snap_address;
  logic [63:0] snap_value;
  logic snap_ready;
  logic [63:0] node_value;
  logic [63:0] read_value;
  logic [55:0] read_shift;
  logic read_first;

  always_comb begin
    case (reg_addr)
      SNAP_ADDR:   node_value = {55'd0, snap_address};
      SNAP_DATA:   node_value = snap_value;
      SNAP_STATUS: node_value = {63'd0, snap_ready};
      default:     node_value = 64'd0;
    endcase
  end

  assign read_value = reg_claim ? reg_rdata : node_value;
  assign read_first = ring_in_valid & (position == 4'd2) & packet_read;
  assign reg_read = read_first;

  always_ff @(posedge ring_clk) begin
    if (read_first)
      read_shift <= read_value[63:8];
    else if (ring_in_valid)
      read_shift <= {8'd0, read_shift[55:8]};
  end

  // Write data, least significant byte first
  logic [55:0] write_shift;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      write_shift <= {ring_in_data, write_shift[55:8]};
  end

  assign reg_wdata = {ring_in_data, write_shift};
  assign reg_write = ring_in_valid & (position == 4'd9) & packet_write;

  // Forwarded byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (header) begin
      out_byte[0] = ring_in_data[0] | read_hit | write_hit;
      out_byte[1] = ring_in_data[1] | refuse;
    end else if (read_first) begin
      out_byte = read_value[7:0];
    end else if (packet_read & (position > 4'd2)) begin
      out_byte = read_shift[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

  // Snapshot, ring side
  logic snap_request;
  logic snap_acknowledge;
  logic snap_acknowledge_ring;
  logic [63:0] fclk_value;
  logic snap_start;

  assign snap_pending = snap_request | snap_acknowledge_ring;
  assign snap_start = reg_write & ~reg_claim & (reg_addr == SNAP_ADDR);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_request <= 1'b0;
      snap_ready <= 1'b0;
      snap_address <= 9'd0;
      snap_value <= 64'd0;
    end else if (snap_start) begin
      snap_request <= 1'b1;
      snap_ready <= 1'b0;
      snap_address <= reg_wdata[8:0];
    end else if (snap_request & snap_acknowledge_ring) begin
      snap_request <= 1'b0;
      snap_ready <= 1'b1;
      snap_value <= fclk_value;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(snap_acknowledge),
    .q(snap_acknowledge_ring)
  );

  // Snapshot, fclk side
  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_HOLD
  } snap_state_t;

  snap_state_t snap_state;
  logic snap_request_fclk;

  sync_2ff u_request_sync (
    .clk(fclk),
    .rst(fclk_rst),
    .d(snap_request),
    .q(snap_request_fclk)
  );

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      snap_state <= SNAP_IDLE;
      snap_req <= 1'b0;
      snap_acknowledge <= 1'b0;
      snap_idx <= 9'd0;
    end else begin
      snap_req <= 1'b0;
      case (snap_state)
        SNAP_IDLE: begin
          if (snap_request_fclk) begin
            snap_req <= 1'b1;
            snap_idx <= snap_address;
            snap_state <= SNAP_WAIT;
          end
        end
        SNAP_WAIT: begin
          if (snap_ack) begin
            snap_acknowledge <= 1'b1;
            snap_state <= SNAP_HOLD;
          end
        end
        default: begin
          if (~snap_request_fclk) begin
            snap_acknowledge <= 1'b0;
            snap_state <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fclk) begin
    if ((snap_state == SNAP_WAIT) & snap_ack)
      fclk_value <= snap_data;
  end

endmodule
