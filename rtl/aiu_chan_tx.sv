// Request side of a channel partition: command inputs, pseudo-channel queues,
// write staging, issue, flit building and the request lanes, with the link
// trainer that decides when commands may go out.
module aiu_chan_tx
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic cq0_valid,
  input  aiu_pkg::cmd_t cq0_cmd,
  input  logic [255:0] cq0_wdata,
  input  logic [31:0] cq0_wstrb,
  input  logic cq1_valid,
  input  aiu_pkg::cmd_t cq1_cmd,
  input  logic [255:0] cq1_wdata,
  input  logic [31:0] cq1_wstrb,
  output logic [1:0] cq_credit,
  output logic [7:0][41:0] tx_data,
  output logic [7:0] tx_clk,
  input  logic tag_free,
  input  logic [5:0] tag_id,
  input  logic [6:0] credits,
  output logic issue_valid,
  output logic [5:0] issue_tag,
  output logic [12:0] issue_ctx,
  output logic issue_write,
  output logic [3:0] issue_mask,
  output logic [2:0] issue_sectors,
  input  logic rx_aligned,
  input  logic rx_peer_locked,
  input  logic rx_peer_unlocked,
  input  logic rx_normal,
  input  logic rx_fault,
  input  logic [2:0] rx_fault_cause,
  input  logic flush_busy,
  output logic rx_restart,
  output logic chan_down,
  output logic link_up,
  output logic [1:0] link_state,
  output logic tx_idle,
  output logic [31:0] down_count,
  output logic [2:0] last_down_cause
);

  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES);

  // staging allocation
  logic [INDEX_BITS-1:0] low_index;
  logic [INDEX_BITS-1:0] high_index;
  logic take_low;
  logic take_high;
  logic release_valid;
  logic [INDEX_BITS-1:0] release_index;
  logic stage_empty;

  // staging store
  logic stage_write;
  logic [INDEX_BITS-1:0] stage_write_index;
  logic [255:0] stage_write_data;
  logic [31:0] stage_write_strobe;
  logic stage_read;
  logic [INDEX_BITS-1:0] stage_read_index;
  logic [255:0] stage_read_data;
  logic [31:0] stage_read_strobe;

  // queue entries
  logic [1:0][1:0] push;
  logic [1:0] push_write;
  logic [1:0] push_partial;
  logic [1:0] push_staged;
  logic [1:0][36:0] push_addr;
  logic [1:0][3:0] push_mask;
  logic [1:0][12:0] push_ctx;
  logic [1:0][INDEX_BITS-1:0] push_index;
  logic [1:0][SLOT_BITS-1:0] tail;
  logic [1:0][SLOT_BITS-1:0] tail_after;
  logic [1:0] mark_staged;
  logic [SLOT_BITS-1:0] mark_slot;
  logic input_empty;

  // queue heads
  logic [1:0] head_valid;
  logic [1:0] head_write;
  logic [1:0] head_partial;
  logic [1:0] head_staged;
  logic [1:0][36:0] head_addr;
  logic [1:0][3:0] head_mask;
  logic [1:0][12:0] head_ctx;
  logic [1:0][INDEX_BITS-1:0] head_index;
  logic [1:0][2:0] head_sectors;
  logic [1:0] pop;
  logic [1:0] queue_empty;

  // trainer
  logic slot_train;
  logic slot_marker;
  logic slot_locked;

  // issued slot
  logic [2:0] slot_cmd;
  logic slot_pc;
  logic [5:0] slot_tag;
  logic [36:0] slot_addr;
  logic [3:0] slot_mask;
  logic [1:0] slot_align;
  logic slot_is_train;
  logic slot_is_marker;
  logic slot_is_locked;

  logic [7:0][41:0] lane_data;

  // command inputs and hold buffer
  aiu_chan_cmd_input u_input (
    .clk(clk),
    .rst(rst),
    .cq0_valid(cq0_valid),
    .cq0_cmd(cq0_cmd),
    .cq0_wdata(cq0_wdata),
    .cq0_wstrb(cq0_wstrb),
    .cq1_valid(cq1_valid),
    .cq1_cmd(cq1_cmd),
    .cq1_wdata(cq1_wdata),
    .cq1_wstrb(cq1_wstrb),
    .low_index(low_index),
    .high_index(high_index),
    .take_low(take_low),
    .take_high(take_high),
    .stage_write(stage_write),
    .stage_index(stage_write_index),
    .stage_data(stage_write_data),
    .stage_strobe(stage_write_strobe),
    .push(push),
    .push_write(push_write),
    .push_partial(push_partial),
    .push_staged(push_staged),
    .push_addr(push_addr),
    .push_mask(push_mask),
    .push_ctx(push_ctx),
    .push_index(push_index),
    .tail(tail),
    .tail_after(tail_after),
    .mark_staged(mark_staged),
    .mark_slot(mark_slot),
    .empty(input_empty)
  );

  // write staging
  aiu_chan_cmd_free u_free (
    .clk(clk),
    .rst(rst),
    .low_index(low_index),
    .high_index(high_index),
    .take_low(take_low),
    .take_high(take_high),
    .release_valid(release_valid),
    .release_index(release_index),
    .all_free(stage_empty)
  );

  aiu_chan_tx_stage u_stage (
    .clk(clk),
    .write(stage_write),
    .write_index(stage_write_index),
    .write_data(stage_write_data),
    .write_strobe(stage_write_strobe),
    .read(stage_read),
    .read_index(stage_read_index),
    .read_data(stage_read_data),
    .read_strobe(stage_read_strobe)
  );

  // pseudo-channel queues
  for (genvar k = 0; k < 2; k++) begin : g_queue
    aiu_chan_cmd_queue u_queue (
      .clk(clk),
      .rst(rst),
      .push(push[k]),
      .push_write(push_write),
      .push_partial(push_partial),
      .push_staged(push_staged),
      .push_addr(push_addr),
      .push_mask(push_mask),
      .push_ctx(push_ctx),
      .push_index(push_index),
      .tail(tail[k]),
      .tail_after(tail_after[k]),
      .mark_staged(mark_staged[k]),
      .mark_slot(mark_slot),
      .head_valid(head_valid[k]),
      .head_write(head_write[k]),
      .head_partial(head_partial[k]),
      .head_staged(head_staged[k]),
      .head_addr(head_addr[k]),
      .head_mask(head_mask[k]),
      .head_ctx(head_ctx[k]),
      .head_index(head_index[k]),
      .head_sectors(head_sectors[k]),
      .pop(pop[k]),
      .empty(queue_empty[k])
    );
  end

  // link trainer
  aiu_chan_train u_train (
    .clk(clk),
    .rst(rst),
    .rx_aligned(rx_aligned),
    .rx_peer_locked(rx_peer_locked),
    .rx_peer_unlocked(rx_peer_unlocked),
    .rx_normal(rx_normal),
    .rx_fault(rx_fault),
    .rx_fault_cause(rx_fault_cause),
    .flush_busy(flush_busy),
    .slot_train(slot_train),
    .slot_marker(slot_marker),
    .slot_locked(slot_locked),
    .rx_restart(rx_restart),
    .chan_down(chan_down),
    .link_up(link_up),
    .link_state(link_state),
    .down_count(down_count),
    .last_down_cause(last_down_cause)
  );

  // issue
  aiu_chan_flit_issue u_issue (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_partial(head_partial),
    .head_staged(head_staged),
    .head_addr(head_addr),
    .head_mask(head_mask),
    .head_ctx(head_ctx),
    .head_index(head_index),
    .head_sectors(head_sectors),
    .pop(pop),
    .cq_credit(cq_credit),
    .tag_free(tag_free),
    .tag_id(tag_id),
    .credits(credits),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_ctx(issue_ctx),
    .issue_write(issue_write),
    .issue_mask(issue_mask),
    .issue_sectors(issue_sectors),
    .link_up(link_up),
    .rx_fault(rx_fault),
    .slot_train(slot_train),
    .slot_marker(slot_marker),
    .slot_locked(slot_locked),
    .stage_read(stage_read),
    .stage_index(stage_read_index),
    .release_valid(release_valid),
    .release_index(release_index),
    .slot_cmd(slot_cmd),
    .slot_pc(slot_pc),
    .slot_tag(slot_tag),
    .slot_addr(slot_addr),
    .slot_mask(slot_mask),
    .slot_align(slot_align),
    .slot_is_train(slot_is_train),
    .slot_is_marker(slot_is_marker),
    .slot_is_locked(slot_is_locked)
  );

  // flit builder
  aiu_chan_flit_build u_build (
    .clk(clk),
    .rst(rst),
    .slot_cmd(slot_cmd),
    .slot_pc(slot_pc),
    .slot_tag(slot_tag),
    .slot_addr(slot_addr),
    .slot_mask(slot_mask),
    .slot_align(slot_align),
    .slot_is_train(slot_is_train),
    .slot_is_marker(slot_is_marker),
    .slot_is_locked(slot_is_locked),
    .stage_data(stage_read_data),
    .stage_strobe(stage_read_strobe),
    .lane_data(lane_data)
  );

  // request lanes
  aiu_chan_tx_lane u_lane0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[0]),
    .tx_data(tx_data[0]),
    .tx_clk(tx_clk[0])
  );

  aiu_chan_tx_lane u_lane1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[1]),
    .tx_data(tx_data[1]),
    .tx_clk(tx_clk[1])
  );

  aiu_chan_tx_lane u_lane2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[2]),
    .tx_data(tx_data[2]),
    .tx_clk(tx_clk[2])
  );

  aiu_chan_tx_lane u_lane3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[3]),
    .tx_data(tx_data[3]),
    .tx_clk(tx_clk[3])
  );

  aiu_chan_tx_lane u_lane4 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[4]),
    .tx_data(tx_data[4]),
    .tx_clk(tx_clk[4])
  );

  aiu_chan_tx_lane u_lane5 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[5]),
    .tx_data(tx_data[5]),
    .tx_clk(tx_clk[5])
  );

  aiu_chan_tx_lane u_lane6 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[6]),
    .tx_data(tx_data[6]),
    .tx_clk(tx_clk[6])
  );

  aiu_chan_tx_lane u_lane7 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data[7]),
    .tx_data(tx_data[7]),
    .tx_clk(tx_clk[7])
  );

  assign tx_idle = input_empty & queue_empty[0] & queue_empty[1] & stage_empty;

endmodule
