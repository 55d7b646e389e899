// Channel partition: command queues, write staging, the request and return
// lanes of one controller link, and the return buffer. Commands arrive from the
// top on two inputs each cycle; returned sectors leave on one output, routed by
// response port under credits that the top hands back.
module aiu_chan
  import aiu_pkg::*;
(
  input  logic fclk,
  input  logic fab_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic [1:0] chan_id,
  input  logic cq0_valid,
  input  logic cq0_write,
  input  logic cq0_pc,
  input  logic [36:0] cq0_addr,
  input  logic [3:0] cq0_mask,
  input  logic [12:0] cq0_ctx,
  input  logic [255:0] cq0_wdata,
  input  logic [31:0] cq0_wstrb,
  input  logic cq1_valid,
  input  logic cq1_write,
  input  logic cq1_pc,
  input  logic [36:0] cq1_addr,
  input  logic [3:0] cq1_mask,
  input  logic [12:0] cq1_ctx,
  input  logic [255:0] cq1_wdata,
  input  logic [31:0] cq1_wstrb,
  output logic [1:0] cq_credit,
  output logic cr_valid,
  output logic [12:0] cr_ctx,
  output logic [1:0] cr_sector,
  output logic cr_write,
  output logic cr_error,
  output logic [1:0] cr_cause,
  output logic [5:0] cr_ltag,
  output logic [255:0] cr_rdata,
  input  logic [3:0] cr_credit,
  output logic chan_idle,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [41:0] tx_data0,
  output logic tx_clk0,
  output logic [41:0] tx_data1,
  output logic tx_clk1,
  output logic [41:0] tx_data2,
  output logic tx_clk2,
  output logic [41:0] tx_data3,
  output logic tx_clk3,
  output logic [41:0] tx_data4,
  output logic tx_clk4,
  output logic [41:0] tx_data5,
  output logic tx_clk5,
  output logic [41:0] tx_data6,
  output logic tx_clk6,
  output logic [41:0] tx_data7,
  output logic tx_clk7,
  input  logic [37:0] rx_data0,
  input  logic rx_clk0,
  input  logic [37:0] rx_data1,
  input  logic rx_clk1,
  input  logic [37:0] rx_data2,
  input  logic rx_clk2,
  input  logic [37:0] rx_data3,
  input  logic rx_clk3,
  input  logic [37:0] rx_data4,
  input  logic rx_clk4,
  input  logic [37:0] rx_data5,
  input  logic rx_clk5,
  input  logic [37:0] rx_data6,
  input  logic rx_clk6,
  input  logic [37:0] rx_data7,
  input  logic rx_clk7
);

  logic clk;
  logic rst;
  logic ring_clk_root;
  logic ring_rst;

  // clock roots and resets
  clock_mux u_fclk_mux (
    .clk(fclk),
    .alt_clk(scan_clk),
    .select(test_mode),
    .clk_out(clk)
  );

  clock_mux u_ring_clk_mux (
    .clk(ring_clk),
    .alt_clk(scan_clk),
    .select(test_mode),
    .clk_out(ring_clk_root)
  );

  reset_sync u_fab_reset (
    .clk(clk),
    .rst_n(fab_rst_n),
    .rst(rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk_root),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // lanes as arrays
  logic [7:0][41:0] tx_data;
  logic [7:0] tx_clk;
  logic [7:0][37:0] rx_data;
  logic [7:0] rx_clk;
  assign tx_data0 = tx_data[0];
  assign tx_clk0 = tx_clk[0];
  assign rx_data[0] = rx_data0;
  assign rx_clk[0] = rx_clk0;
  assign tx_data1 = tx_data[1];
  assign tx_clk1 = tx_clk[1];
  assign rx_data[1] = rx_data1;
  assign rx_clk[1] = rx_clk1;
  assign tx_data2 = tx_data[2];
  assign tx_clk2 = tx_clk[2];
  assign rx_data[2] = rx_data2;
  assign rx_clk[2] = rx_clk2;
  assign tx_data3 = tx_data[3];
  assign tx_clk3 = tx_clk[3];
  assign rx_data[3] = rx_data3;
  assign rx_clk[3] = rx_clk3;
  assign tx_data4 = tx_data[4];
  assign tx_clk4 = tx_clk[4];
  assign rx_data[4] = rx_data4;
  assign rx_clk[4] = rx_clk4;
  assign tx_data5 = tx_data[5];
  assign tx_clk5 = tx_clk[5];
  assign rx_data[5] = rx_data5;
  assign rx_clk[5] = rx_clk5;
  assign tx_data6 = tx_data[6];
  assign tx_clk6 = tx_clk[6];
  assign rx_data[6] = rx_data6;
  assign rx_clk[6] = rx_clk6;
  assign tx_data7 = tx_data[7];
  assign tx_clk7 = tx_clk[7];
  assign rx_data[7] = rx_data7;
  assign rx_clk[7] = rx_clk7;

  // command inputs
  cmd_t cq0_cmd;
  cmd_t cq1_cmd;

  assign cq0_cmd = '{write: cq0_write, pc: cq0_pc, addr: cq0_addr, mask: cq0_mask, ctx: cq0_ctx};
  assign cq1_cmd = '{write: cq1_write, pc: cq1_pc, addr: cq1_addr, mask: cq1_mask, ctx: cq1_ctx};

  // between the request and return sides
  logic tag_free;
  logic [5:0] tag_id;
  logic [6:0] credits;
  logic issue_valid;
  logic [5:0] issue_tag;
  logic [12:0] issue_ctx;
  logic issue_write;
  logic [3:0] issue_mask;
  logic [2:0] issue_sectors;
  logic rx_aligned;
  logic rx_peer_locked;
  logic rx_peer_unlocked;
  logic rx_normal;
  logic rx_fault;
  logic [2:0] rx_fault_cause;
  logic flush_busy;
  logic rx_restart;
  logic chan_down;
  logic link_up;
  logic [1:0] link_state;
  logic tx_idle;
  logic rx_idle;
  logic [31:0] down_count;
  logic [2:0] last_down_cause;
  logic [31:0] corr_header_count;
  logic [31:0] corr_data_count;
  logic [31:0] corr_align_count;
  logic [31:0] uncorr_data_count;
  logic [5:0] tags_in_use;
  ret_t cr_ret;

  aiu_chan_tx u_tx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cq0_valid(cq0_valid),
    .cq0_cmd(cq0_cmd),
    .cq0_wdata(cq0_wdata),
    .cq0_wstrb(cq0_wstrb),
    .cq1_valid(cq1_valid),
    .cq1_cmd(cq1_cmd),
    .cq1_wdata(cq1_wdata),
    .cq1_wstrb(cq1_wstrb),
    .cq_credit(cq_credit),
    .tx_data(tx_data),
    .tx_clk(tx_clk),
    .tag_free(tag_free),
    .tag_id(tag_id),
    .credits(credits),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_ctx(issue_ctx),
    .issue_write(issue_write),
    .issue_mask(issue_mask),
    .issue_sectors(issue_sectors),
    .rx_aligned(rx_aligned),
    .rx_peer_locked(rx_peer_locked),
    .rx_peer_unlocked(rx_peer_unlocked),
    .rx_normal(rx_normal),
    .rx_fault(rx_fault),
    .rx_fault_cause(rx_fault_cause),
    .flush_busy(flush_busy),
    .rx_restart(rx_restart),
    .chan_down(chan_down),
    .link_up(link_up),
    .link_state(link_state),
    .tx_idle(tx_idle),
    .down_count(down_count),
    .last_down_cause(last_down_cause)
  );

  aiu_chan_rx u_rx (
    .clk(clk),
    .rst(rst),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_clk(rx_clk),
    .chan_id(chan_id),
    .tag_free(tag_free),
    .tag_id(tag_id),
    .credits(credits),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_ctx(issue_ctx),
    .issue_write(issue_write),
    .issue_mask(issue_mask),
    .issue_sectors(issue_sectors),
    .rx_aligned(rx_aligned),
    .rx_peer_locked(rx_peer_locked),
    .rx_peer_unlocked(rx_peer_unlocked),
    .rx_normal(rx_normal),
    .rx_fault(rx_fault),
    .rx_fault_cause(rx_fault_cause),
    .flush_busy(flush_busy),
    .rx_restart(rx_restart),
    .chan_down(chan_down),
    .link_up(link_up),
    .cr_valid(cr_valid),
    .cr_ret(cr_ret),
    .cr_credit(cr_credit),
    .rx_idle(rx_idle),
    .corr_header_count(corr_header_count),
    .corr_data_count(corr_data_count),
    .corr_align_count(corr_align_count),
    .uncorr_data_count(uncorr_data_count),
    .tags_in_use(tags_in_use)
  );

  assign cr_ctx = cr_ret.ctx;
  assign cr_sector = cr_ret.sector;
  assign cr_write = cr_ret.write;
  assign cr_error = cr_ret.error;
  assign cr_cause = cr_ret.cause;
  assign cr_ltag = cr_ret.ltag;
  assign cr_rdata = cr_ret.rdata;

  // idle for the top's commit check
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_idle <= 1'b0;
    end else begin
      chan_idle <= tx_idle && rx_idle;
    end
  end

  // ring node and status
  logic snap_req;
  logic [8:0] snap_idx;
  logic snap_ack;
  logic [63:0] snap_data;

  aiu_ring_node u_ring (
    .ring_clk(ring_clk_root),
    .ring_rst(ring_rst),
    .node_id({1'b0, chan_id} + 3'd1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_write(),
    .reg_read(),
    .reg_addr(),
    .reg_wdata(),
    .reg_claim(1'b0),
    .reg_rdata(64'd0),
    .reg_refuse(1'b0),
    .fclk(clk),
    .fclk_rst(rst),
    .snap_req(snap_req),
    .snap_idx(snap_idx),
    .snap_ack(snap_ack),
    .snap_data(snap_data)
  );

  aiu_chan_status u_status (
    .clk(clk),
    .rst(rst),
    .snap_req(snap_req),
    .snap_idx(snap_idx),
    .snap_ack(snap_ack),
    .snap_data(snap_data),
    .link_state(link_state),
    .corr_header_count(corr_header_count),
    .corr_data_count(corr_data_count),
    .corr_align_count(corr_align_count),
    .uncorr_data_count(uncorr_data_count),
    .down_count(down_count),
    .credits(credits),
    .tags_in_use(tags_in_use),
    .last_down_cause(last_down_cause)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
