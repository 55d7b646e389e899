// Return side of the top: partition returns in, joined lines and single beats out.
// Each channel's return is registered at the top's edge and once more in transport, then
// lands in the return buffer of its response port. Each port reads one return a cycle:
// a bypass beat goes to the response merge, a joined sector to the port's join, whose
// drain hands completed lines back to the same merge.
module aiu_ret_side
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [3:0] cr_valid,
  input  ret_t [3:0] cr_ret,
  output logic [3:0][3:0] cr_credit,

  input  logic [3:0] alloc_valid,
  input  logic [3:0][5:0] alloc_slot,
  input  logic [3:0][9:0] alloc_tag,
  input  logic [3:0][3:0] alloc_mask,
  output logic [3:0] free_valid,
  output logic [3:0][5:0] free_slot,
  input  logic [3:0] lerr_valid,
  input  logic [3:0][9:0] lerr_tag,
  input  logic [3:0] lerr_write,
  input  logic [3:0][1:0] lerr_sector,
  output logic [3:0] lerr_ready,

  output logic [3:0] rsp_valid,
  input  logic [3:0] rsp_ready,
  output logic [3:0][9:0] rsp_tag,
  output logic [3:0][1:0] rsp_sector,
  output logic [3:0] rsp_last,
  output logic [3:0] rsp_write,
  output logic [3:0] rsp_error,
  output logic [3:0][255:0] rsp_rdata,

  input  logic stat_req,
  input  logic [8:0] stat_idx,
  output logic stat_ack,
  output logic [63:0] stat_data,
  output logic idle
);

  // input and transport registers
  logic [CHANNELS-1:0] in_valid;
  ret_t [CHANNELS-1:0] in_ret;
  logic [CHANNELS-1:0] move_valid;
  ret_t [CHANNELS-1:0] move_ret;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      move_valid <= '0;
    end else begin
      in_valid <= cr_valid;
      move_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ret <= cr_ret;
    move_ret <= in_ret;
  end

  // per port
  logic [PORTS-1:0][CHANNELS-1:0] port_credit;
  logic [PORTS-1:0] port_buffer_empty;
  logic [PORTS-1:0] port_merge_empty;
  logic [PORTS-1:0] port_join_idle;
  logic [PORTS-1:0] port_idle;
  logic [PORTS-1:0] record_valid;
  logic [PORTS-1:0][5:0] record_slot;
  logic [PORTS-1:0][63:0] record_data;
  logic [PORTS-1:0] record_ready;
  logic [PORTS-1:0][31:0] beat_count;
  logic [PORTS-1:0][31:0] error_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [CHANNELS-1:0] write_valid;
    logic bypass_ok;
    logic joined_ok;
    logic any_bypass;
    logic bypass_take;
    ret_t bypass_ret;
    logic joined_take;
    ret_t joined_ret;
    logic [1:0] joined_channel;

    logic line_issue;
    logic drain_beat;
    logic line_mid;
    logic [9:0] drain_tag;
    logic [1:0] drain_sector;
    logic drain_last;
    logic drain_error;
    logic [5:0] drain_index;
    logic [255:0] drain_data;
    logic start_ok;
    logic beat_ok;
    logic others_pending;

    // idle of this port, registered beside it
    logic idle_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        idle_here <= 1'b0;
      end else begin
        idle_here <= port_buffer_empty[p] && port_merge_empty[p] && port_join_idle[p] && !record_valid[p];
      end
    end

    assign port_idle[p] = idle_here;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_route
      assign write_valid[c] = move_valid[c] && (move_ret[c].ctx[11:10] == 2'(p));
    end

    aiu_ret_buffer u_buffer (
      .clk(clk),
      .rst(rst),
      .write_valid(write_valid),
      .write_ret(move_ret),
      .credit(port_credit[p]),
      .bypass_ok(bypass_ok),
      .joined_ok(joined_ok),
      .any_bypass(any_bypass),
      .bypass_take(bypass_take),
      .bypass_ret(bypass_ret),
      .joined_take(joined_take),
      .joined_ret(joined_ret),
      .joined_channel(joined_channel),
      .empty(port_buffer_empty[p])
    );

    aiu_join_port u_join (
      .clk(clk),
      .rst(rst),
      .alloc_valid(alloc_valid[p]),
      .alloc_slot(alloc_slot[p]),
      .alloc_tag(alloc_tag[p]),
      .alloc_mask(alloc_mask[p]),
      .free_valid(free_valid[p]),
      .free_slot(free_slot[p]),
      .arrival_ok(joined_ok),
      .arrival_valid(joined_take),
      .arrival_channel(joined_channel),
      .arrival_ret(joined_ret),
      .start_ok(start_ok),
      .beat_ok(beat_ok),
      .others_pending(others_pending),
      .line_issue(line_issue),
      .drain_beat(drain_beat),
      .line_mid(line_mid),
      .drain_tag(drain_tag),
      .drain_sector(drain_sector),
      .drain_last(drain_last),
      .drain_error(drain_error),
      .drain_index(drain_index),
      .drain_data(drain_data),
      .record_valid(record_valid[p]),
      .record_slot(record_slot[p]),
      .record_data(record_data[p]),
      .record_ready(record_ready[p]),
      .idle(port_join_idle[p])
    );

    aiu_rsp_merge u_merge (
      .clk(clk),
      .rst(rst),
      .line_issue(line_issue),
      .drain_beat(drain_beat),
      .line_mid(line_mid),
      .drain_tag(drain_tag),
      .drain_sector(drain_sector),
      .drain_last(drain_last),
      .drain_error(drain_error),
      .drain_index(drain_index),
      .drain_data(drain_data),
      .start_ok(start_ok),
      .beat_ok(beat_ok),
      .others_pending(others_pending),
      .any_bypass(any_bypass),
      .bypass_ok(bypass_ok),
      .bypass_take(bypass_take),
      .bypass_ret(bypass_ret),
      .lerr_valid(lerr_valid[p]),
      .lerr_tag(lerr_tag[p]),
      .lerr_write(lerr_write[p]),
      .lerr_sector(lerr_sector[p]),
      .lerr_ready(lerr_ready[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_ready(rsp_ready[p]),
      .rsp_tag(rsp_tag[p]),
      .rsp_sector(rsp_sector[p]),
      .rsp_last(rsp_last[p]),
      .rsp_write(rsp_write[p]),
      .rsp_error(rsp_error[p]),
      .rsp_rdata(rsp_rdata[p]),
      .free_valid(free_valid[p]),
      .free_slot(free_slot[p]),
      .beat_count(beat_count[p]),
      .error_count(error_count[p]),
      .empty(port_merge_empty[p])
    );
  end

  // credits go back to the channel that used the entry
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        cr_credit[c][p] = port_credit[p][c];
      end
    end
  end

  // error records and status reads
  aiu_join_record u_record (
    .clk(clk),
    .rst(rst),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_data(record_data),
    .record_ready(record_ready),
    .beat_count(beat_count),
    .error_count(error_count),
    .stat_req(stat_req),
    .stat_idx(stat_idx),
    .stat_ack(stat_ack),
    .stat_data(stat_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|in_valid) && !(|move_valid) && (&port_idle);
    end
  end

endmodule
