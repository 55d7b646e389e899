// Return side of the top: the transport from the channel partitions to the port partitions
// and of the return credits back, the credits for error beats and error records that cross
// into the port partitions, and the error records and status reads. Each channel's return is
// registered in the band once for each port partition, so that each copy can stand on the way
// from its channel to its port.
module aiu_ret_side
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [CHANNELS-1:0] cr_valid,
  input  ret_t [CHANNELS-1:0] cr_ret,
  output logic [PORTS-1:0][CHANNELS-1:0] ret_valid,
  output ret_t [PORTS-1:0][CHANNELS-1:0] ret_ret,
  input  logic [PORTS-1:0][CHANNELS-1:0] ret_credit,
  output logic [CHANNELS-1:0][PORTS-1:0] cr_credit,

  input  logic [PORTS-1:0] lerr_valid,
  output logic [PORTS-1:0] lerr_ready,
  output logic [PORTS-1:0] lerr_send,
  input  logic [PORTS-1:0] lerr_credit,

  input  logic [PORTS-1:0] record_valid,
  input  logic [PORTS-1:0][5:0] record_slot,
  input  logic [PORTS-1:0][63:0] record_data,
  output logic [PORTS-1:0] record_credit,

  input  logic [PORTS-1:0][31:0] beat_count,
  input  logic [PORTS-1:0][31:0] error_count,
  input  logic [PORTS-1:0] port_idle,

  input  logic stat_req,
  input  logic [8:0] stat_idx,
  output logic stat_ack,
  output logic [63:0] stat_data,
  output logic idle
);

  localparam int LERR_CREDITS = 2;

  // return transport
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          ret_valid[p][c] <= cr_valid[c] && (cr_ret[c].ctx[11:10] == 2'(p));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ret_ret[p] <= cr_ret;
    end
  end

  // return credits
  // Each credit crosses the band in a register of its own, so that neither partition's pin
  // budget has to cover the whole wire.
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_credit <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          cr_credit[c][p] <= ret_credit[p][c];
        end
      end
    end
  end

  // error beat credits
  logic [PORTS-1:0][1:0] lerr_credits;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lerr_ready[p] = lerr_credits[p] != 2'd0;
    end
  end

  assign lerr_send = lerr_valid & lerr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        lerr_credits[p] <= 2'(LERR_CREDITS);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        lerr_credits[p] <= lerr_credits[p] - 2'(lerr_send[p]) + 2'(lerr_credit[p]);
      end
    end
  end

  // error records held for the metadata writer
  // A record is taken into an input register near its port partition's pins and moves on to the
  // hold register in the next cycle, since the metadata macro stands at the east edge, up to 700 um
  // from the pins. The hold register is always empty by then, because each port holds a single
  // record credit.
  logic [PORTS-1:0] input_valid;
  logic [PORTS-1:0][5:0] input_slot;
  logic [PORTS-1:0][63:0] input_data;
  logic [PORTS-1:0] hold_valid;
  logic [PORTS-1:0][5:0] hold_slot;
  logic [PORTS-1:0][63:0] hold_data;
  logic [PORTS-1:0] hold_taken;
  logic [PORTS-1:0] record_taken;

  // The credit goes back the same way, through a register beside the macro and one near the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
      hold_valid <= '0;
      record_taken <= '0;
      record_credit <= '0;
    end else begin
      input_valid <= record_valid;
      hold_valid <= (hold_valid & ~hold_taken) | input_valid;
      record_taken <= hold_taken;
      record_credit <= record_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (record_valid[p]) begin
        input_slot[p] <= record_slot[p];
        input_data[p] <= record_data[p];
      end
      if (input_valid[p]) begin
        hold_slot[p] <= input_slot[p];
        hold_data[p] <= input_data[p];
      end
    end
  end

  aiu_join_record u_record (
    .clk(clk),
    .rst(rst),
    .record_valid(hold_valid),
    .record_slot(hold_slot),
    .record_data(hold_data),
    .record_ready(hold_taken),
    .beat_count(beat_count),
    .error_count(error_count),
    .stat_req(stat_req),
    .stat_idx(stat_idx),
    .stat_ack(stat_ack),
    .stat_data(stat_data)
  );

  // idle
  // Each port's share of the flag is registered near its partition first, because the port
  // partitions' idle pins lie far apart along the north row.
  logic [PORTS-1:0] port_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_quiet <= '0;
      idle <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_quiet[p] <= port_idle[p] && !(|ret_valid[p]) && !input_valid[p] && !hold_valid[p]
                         && (lerr_credits[p] == 2'(LERR_CREDITS));
      end
      idle <= &port_quiet;
    end
  end

endmodule
