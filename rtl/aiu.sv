// Top of one interleaver slice: four crossbar request ports are hashed onto
// four channel partitions, and returned sectors are gathered back into
// responses, through the join for multi-sector reads. The hashes, region
// registers and status are reached over the configuration ring.
module aiu
  import aiu_pkg::*;
(
  input  logic fclk,
  input  logic fab_rst_n,
  input  logic req0_valid,
  output logic req0_ready,
  input  logic req0_write,
  input  logic [39:0] req0_addr,
  input  logic [3:0] req0_mask,
  input  logic [9:0] req0_tag,
  input  logic [255:0] req0_wdata,
  input  logic [31:0] req0_wstrb,
  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [9:0] rsp0_tag,
  output logic [1:0] rsp0_sector,
  output logic rsp0_last,
  output logic rsp0_write,
  output logic rsp0_error,
  output logic [255:0] rsp0_rdata,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic req1_write,
  input  logic [39:0] req1_addr,
  input  logic [3:0] req1_mask,
  input  logic [9:0] req1_tag,
  input  logic [255:0] req1_wdata,
  input  logic [31:0] req1_wstrb,
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [9:0] rsp1_tag,
  output logic [1:0] rsp1_sector,
  output logic rsp1_last,
  output logic rsp1_write,
  output logic rsp1_error,
  output logic [255:0] rsp1_rdata,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic req2_write,
  input  logic [39:0] req2_addr,
  input  logic [3:0] req2_mask,
  input  logic [9:0] req2_tag,
  input  logic [255:0] req2_wdata,
  input  logic [31:0] req2_wstrb,
  output logic rsp2_valid,
  input  logic rsp2_ready,
  output logic [9:0] rsp2_tag,
  output logic [1:0] rsp2_sector,
  output logic rsp2_last,
  output logic rsp2_write,
  output logic rsp2_error,
  output logic [255:0] rsp2_rdata,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic req3_write,
  input  logic [39:0] req3_addr,
  input  logic [3:0] req3_mask,
  input  logic [9:0] req3_tag,
  input  logic [255:0] req3_wdata,
  input  logic [31:0] req3_wstrb,
  output logic rsp3_valid,
  input  logic rsp3_ready,
  output logic [9:0] rsp3_tag,
  output logic [1:0] rsp3_sector,
  output logic rsp3_last,
  output logic rsp3_write,
  output logic rsp3_error,
  output logic [255:0] rsp3_rdata,
  output logic [41:0] ch0_tx_data0,
  output logic ch0_tx_clk0,
  output logic [41:0] ch0_tx_data1,
  output logic ch0_tx_clk1,
  output logic [41:0] ch0_tx_data2,
  output logic ch0_tx_clk2,
  output logic [41:0] ch0_tx_data3,
  output logic ch0_tx_clk3,
  output logic [41:0] ch0_tx_data4,
  output logic ch0_tx_clk4,
  output logic [41:0] ch0_tx_data5,
  output logic ch0_tx_clk5,
  output logic [41:0] ch0_tx_data6,
  output logic ch0_tx_clk6,
  output logic [41:0] ch0_tx_data7,
  output logic ch0_tx_clk7,
  input  logic [37:0] ch0_rx_data0,
  input  logic ch0_rx_clk0,
  input  logic [37:0] ch0_rx_data1,
  input  logic ch0_rx_clk1,
  input  logic [37:0] ch0_rx_data2,
  input  logic ch0_rx_clk2,
  input  logic [37:0] ch0_rx_data3,
  input  logic ch0_rx_clk3,
  input  logic [37:0] ch0_rx_data4,
  input  logic ch0_rx_clk4,
  input  logic [37:0] ch0_rx_data5,
  input  logic ch0_rx_clk5,
  input  logic [37:0] ch0_rx_data6,
  input  logic ch0_rx_clk6,
  input  logic [37:0] ch0_rx_data7,
  input  logic ch0_rx_clk7,
  output logic [41:0] ch1_tx_data0,
  output logic ch1_tx_clk0,
  output logic [41:0] ch1_tx_data1,
  output logic ch1_tx_clk1,
  output logic [41:0] ch1_tx_data2,
  output logic ch1_tx_clk2,
  output logic [41:0] ch1_tx_data3,
  output logic ch1_tx_clk3,
  output logic [41:0] ch1_tx_data4,
  output logic ch1_tx_clk4,
  output logic [41:0] ch1_tx_data5,
  output logic ch1_tx_clk5,
  output logic [41:0] ch1_tx_data6,
  output logic ch1_tx_clk6,
  output logic [41:0] ch1_tx_data7,
  output logic ch1_tx_clk7,
  input  logic [37:0] ch1_rx_data0,
  input  logic ch1_rx_clk0,
  input  logic [37:0] ch1_rx_data1,
  input  logic ch1_rx_clk1,
  input  logic [37:0] ch1_rx_data2,
  input  logic ch1_rx_clk2,
  input  logic [37:0] ch1_rx_data3,
  input  logic ch1_rx_clk3,
  input  logic [37:0] ch1_rx_data4,
  input  logic ch1_rx_clk4,
  input  logic [37:0] ch1_rx_data5,
  input  logic ch1_rx_clk5,
  input  logic [37:0] ch1_rx_data6,
  input  logic ch1_rx_clk6,
  input  logic [37:0] ch1_rx_data7,
  input  logic ch1_rx_clk7,
  output logic [41:0] ch2_tx_data0,
  output logic ch2_tx_clk0,
  output logic [41:0] ch2_tx_data1,
  output logic ch2_tx_clk1,
  output logic [41:0] ch2_tx_data2,
  output logic ch2_tx_clk2,
  output logic [41:0] ch2_tx_data3,
  output logic ch2_tx_clk3,
  output logic [41:0] ch2_tx_data4,
  output logic ch2_tx_clk4,
  output logic [41:0] ch2_tx_data5,
  output logic ch2_tx_clk5,
  output logic [41:0] ch2_tx_data6,
  output logic ch2_tx_clk6,
  output logic [41:0] ch2_tx_data7,
  output logic ch2_tx_clk7,
  input  logic [37:0] ch2_rx_data0,
  input  logic ch2_rx_clk0,
  input  logic [37:0] ch2_rx_data1,
  input  logic ch2_rx_clk1,
  input  logic [37:0] ch2_rx_data2,
  input  logic ch2_rx_clk2,
  input  logic [37:0] ch2_rx_data3,
  input  logic ch2_rx_clk3,
  input  logic [37:0] ch2_rx_data4,
  input  logic ch2_rx_clk4,
  input  logic [37:0] ch2_rx_data5,
  input  logic ch2_rx_clk5,
  input  logic [37:0] ch2_rx_data6,
  input  logic ch2_rx_clk6,
  input  logic [37:0] ch2_rx_data7,
  input  logic ch2_rx_clk7,
  output logic [41:0] ch3_tx_data0,
  output logic ch3_tx_clk0,
  output logic [41:0] ch3_tx_data1,
  output logic ch3_tx_clk1,
  output logic [41:0] ch3_tx_data2,
  output logic ch3_tx_clk2,
  output logic [41:0] ch3_tx_data3,
  output logic ch3_tx_clk3,
  output logic [41:0] ch3_tx_data4,
  output logic ch3_tx_clk4,
  output logic [41:0] ch3_tx_data5,
  output logic ch3_tx_clk5,
  output logic [41:0] ch3_tx_data6,
  output logic ch3_tx_clk6,
  output logic [41:0] ch3_tx_data7,
  output logic ch3_tx_clk7,
  input  logic [37:0] ch3_rx_data0,
  input  logic ch3_rx_clk0,
  input  logic [37:0] ch3_rx_data1,
  input  logic ch3_rx_clk1,
  input  logic [37:0] ch3_rx_data2,
  input  logic ch3_rx_clk2,
  input  logic [37:0] ch3_rx_data3,
  input  logic ch3_rx_clk3,
  input  logic [37:0] ch3_rx_data4,
  input  logic ch3_rx_clk4,
  input  logic [37:0] ch3_rx_data5,
  input  logic ch3_rx_clk5,
  input  logic [37:0] ch3_rx_data6,
  input  logic ch3_rx_clk6,
  input  logic [37:0] ch3_rx_data7,
  input  logic ch3_rx_clk7,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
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

  // crossbar ports as arrays
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0] req_write;
  logic [3:0][39:0] req_addr;
  logic [3:0][3:0] req_mask;
  logic [3:0][9:0] req_tag;
  logic [3:0][255:0] req_wdata;
  logic [3:0][31:0] req_wstrb;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [3:0][9:0] rsp_tag;
  logic [3:0][1:0] rsp_sector;
  logic [3:0] rsp_last;
  logic [3:0] rsp_write;
  logic [3:0] rsp_error;
  logic [3:0][255:0] rsp_rdata;

  assign req_valid[0] = req0_valid;
  assign req0_ready = req_ready[0];
  assign req_write[0] = req0_write;
  assign req_addr[0] = req0_addr;
  assign req_mask[0] = req0_mask;
  assign req_tag[0] = req0_tag;
  assign req_wdata[0] = req0_wdata;
  assign req_wstrb[0] = req0_wstrb;
  assign rsp0_valid = rsp_valid[0];
  assign rsp_ready[0] = rsp0_ready;
  assign rsp0_tag = rsp_tag[0];
  assign rsp0_sector = rsp_sector[0];
  assign rsp0_last = rsp_last[0];
  assign rsp0_write = rsp_write[0];
  assign rsp0_error = rsp_error[0];
  assign rsp0_rdata = rsp_rdata[0];

  assign req_valid[1] = req1_valid;
  assign req1_ready = req_ready[1];
  assign req_write[1] = req1_write;
  assign req_addr[1] = req1_addr;
  assign req_mask[1] = req1_mask;
  assign req_tag[1] = req1_tag;
  assign req_wdata[1] = req1_wdata;
  assign req_wstrb[1] = req1_wstrb;
  assign rsp1_valid = rsp_valid[1];
  assign rsp_ready[1] = rsp1_ready;
  assign rsp1_tag = rsp_tag[1];
  assign rsp1_sector = rsp_sector[1];
  assign rsp1_last = rsp_last[1];
  assign rsp1_write = rsp_write[1];
  assign rsp1_error = rsp_error[1];
  assign rsp1_rdata = rsp_rdata[1];

  assign req_valid[2] = req2_valid;
  assign req2_ready = req_ready[2];
  assign req_write[2] = req2_write;
  assign req_addr[2] = req2_addr;
  assign req_mask[2] = req2_mask;
  assign req_tag[2] = req2_tag;
  assign req_wdata[2] = req2_wdata;
  assign req_wstrb[2] = req2_wstrb;
  assign rsp2_valid = rsp_valid[2];
  assign rsp_ready[2] = rsp2_ready;
  assign rsp2_tag = rsp_tag[2];
  assign rsp2_sector = rsp_sector[2];
  assign rsp2_last = rsp_last[2];
  assign rsp2_write = rsp_write[2];
  assign rsp2_error = rsp_error[2];
  assign rsp2_rdata = rsp_rdata[2];

  assign req_valid[3] = req3_valid;
  assign req3_ready = req_ready[3];
  assign req_write[3] = req3_write;
  assign req_addr[3] = req3_addr;
  assign req_mask[3] = req3_mask;
  assign req_tag[3] = req3_tag;
  assign req_wdata[3] = req3_wdata;
  assign req_wstrb[3] = req3_wstrb;
  assign rsp3_valid = rsp_valid[3];
  assign rsp_ready[3] = rsp3_ready;
  assign rsp3_tag = rsp_tag[3];
  assign rsp3_sector = rsp_sector[3];
  assign rsp3_last = rsp_last[3];
  assign rsp3_write = rsp_write[3];
  assign rsp3_error = rsp_error[3];
  assign rsp3_rdata = rsp_rdata[3];

  // request side
  cfg_t cfg;
  logic [3:0] cq0_valid;
  cmd_t [3:0] cq0_cmd;
  logic [3:0][255:0] cq0_wdata;
  logic [3:0][31:0] cq0_wstrb;
  logic [3:0] cq1_valid;
  cmd_t [3:0] cq1_cmd;
  logic [3:0][255:0] cq1_wdata;
  logic [3:0][31:0] cq1_wstrb;
  logic [3:0][1:0] cq_credit;
  logic [3:0] alloc_valid;
  logic [3:0][5:0] alloc_slot;
  logic [3:0][9:0] alloc_tag;
  logic [3:0][3:0] alloc_mask;
  logic [3:0] free_valid;
  logic [3:0][5:0] free_slot;
  logic [3:0] lerr_valid;
  logic [3:0][9:0] lerr_tag;
  logic [3:0] lerr_write;
  logic [3:0][1:0] lerr_sector;
  logic [3:0] lerr_ready;
  logic req_idle;
  logic [3:0] accepted;

  logic [3:0] cr_valid;
  ret_t [3:0] cr_ret;
  logic [3:0][3:0] joined_returns;
  logic [3:0][3:0] ret_valid;

  aiu_req_side u_req (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_tag(req_tag),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .cfg(cfg),
    .cq0_valid(cq0_valid),
    .cq0_cmd(cq0_cmd),
    .cq0_wdata(cq0_wdata),
    .cq0_wstrb(cq0_wstrb),
    .cq1_valid(cq1_valid),
    .cq1_cmd(cq1_cmd),
    .cq1_wdata(cq1_wdata),
    .cq1_wstrb(cq1_wstrb),
    .cq_credit(cq_credit),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_mask(alloc_mask),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .joined_returns(joined_returns),
    .returns(ret_valid),
    .lerr_valid(lerr_valid),
    .lerr_tag(lerr_tag),
    .lerr_write(lerr_write),
    .lerr_sector(lerr_sector),
    .lerr_ready(lerr_ready),
    .idle(req_idle),
    .accepted(accepted)
  );

  // return side at the top
  logic [3:0][3:0] cr_credit;
  ret_t [3:0][3:0] ret_ret;
  logic [3:0][3:0] ret_credit;
  logic [3:0] lerr_send;
  logic [3:0] lerr_credit;
  logic [3:0] record_valid;
  logic [3:0][5:0] record_slot;
  logic [3:0][63:0] record_data;
  logic [3:0] record_credit;
  logic [3:0][31:0] beat_count;
  logic [3:0][31:0] error_count;
  logic [3:0] port_idle;
  logic stat_req;
  logic [8:0] stat_idx;
  logic stat_ack;
  logic [63:0] stat_data;
  logic ret_idle;

  aiu_ret_side u_ret (
    .clk(clk),
    .rst(rst),
    .cr_valid(cr_valid),
    .cr_ret(cr_ret),
    .ret_valid(ret_valid),
    .ret_ret(ret_ret),
    .ret_credit(ret_credit),
    .cr_credit(cr_credit),
    .lerr_valid(lerr_valid),
    .lerr_ready(lerr_ready),
    .lerr_send(lerr_send),
    .lerr_credit(lerr_credit),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_data(record_data),
    .record_credit(record_credit),
    .beat_count(beat_count),
    .error_count(error_count),
    .port_idle(port_idle),
    .stat_req(stat_req),
    .stat_idx(stat_idx),
    .stat_ack(stat_ack),
    .stat_data(stat_data),
    .idle(ret_idle)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        joined_returns[p][c] = ret_valid[p][c] & ret_ret[p][c].ctx[12];
      end
    end
  end

  // idle for the commit check
  // The partitions sit on the south edge, so their idle flags cross the die through two stages,
  // a copy per partition and then their AND. The block counts as idle only after four quiet
  // cycles with nothing accepted, because the flags lag the commands they cover. A command
  // accepted in cycle t shows in accepted at t + 1 and in req_idle from t + 3, so reading t + 2
  // misses it. The request side covers R0 to R5 with a lag of two, and the partition covers its
  // input registers onwards with a lag of three (its own chan_idle and the two stages), so a
  // command that leaves R5 in cycle h is missed at reading h + 3 alone. No other handover leaves
  // a gap, and a gap of one cycle can never fill the four-cycle window.
  logic [3:0] chan_idle;
  logic [3:0] chan_idle_copy;
  logic chans_idle;
  logic block_idle;
  logic [2:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_idle_copy <= 4'b0000;
      chans_idle <= 1'b0;
    end else begin
      chan_idle_copy <= chan_idle;
      chans_idle <= &chan_idle_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_cycles <= 3'd0;
    end else if (!(req_idle && ret_idle && chans_idle) || (|accepted)) begin
      quiet_cycles <= 3'd0;
    end else if (quiet_cycles != 3'd4) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign block_idle = (quiet_cycles == 3'd4) && !(|accepted);

  // nothing in flight at a commit
  // The state of the commit cycle shows in the partitions' chan_idle a cycle later and in
  // req_idle two cycles later. A request taken in the commit cycle itself is allowed.
  logic commit_accept;
  // A reset counts once it has held for two edges: a synchronizer that starts at random
  // can give a single-cycle pulse before the real reset arrives.
  logic checks_on = 1'b0;
  logic checks_on_held = 1'b0;

  always_ff @(posedge clk) begin
    checks_on_held <= rst;
    if (rst && checks_on_held) begin
      checks_on <= 1'b1;
    end
  end

  commit_clear_of_partitions: assert property (@(posedge clk) disable iff (rst || !checks_on)
    commit_accept |=> &chan_idle)
    else $error("commit accepted with a command in a channel partition");
  commit_clear_of_request_side: assert property (@(posedge clk) disable iff (rst || !checks_on)
    $past(commit_accept) |=> req_idle)
    else $error("commit accepted with a request in flight");

  // configuration ring, top node first
  logic [4:0] ring_valid;
  logic [4:0][7:0] ring_data;

  aiu_cfg u_cfg (
    .fclk(clk),
    .rst(rst),
    .ring_clk(ring_clk_root),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .cfg(cfg),
    .block_idle(block_idle),
    .accepted(accepted),
    .commit_accept(commit_accept),
    .stat_req(stat_req),
    .stat_idx(stat_idx),
    .stat_ack(stat_ack),
    .stat_data(stat_data)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // scan chains run through the channel partitions and then the port partitions
  logic [8:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  // channel partition 0
  aiu_chan u_chan0 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .chan_id(2'd0),
    .cq0_valid(cq0_valid[0]),
    .cq0_write(cq0_cmd[0].write),
    .cq0_pc(cq0_cmd[0].pc),
    .cq0_addr(cq0_cmd[0].addr),
    .cq0_mask(cq0_cmd[0].mask),
    .cq0_ctx(cq0_cmd[0].ctx),
    .cq0_wdata(cq0_wdata[0]),
    .cq0_wstrb(cq0_wstrb[0]),
    .cq1_valid(cq1_valid[0]),
    .cq1_write(cq1_cmd[0].write),
    .cq1_pc(cq1_cmd[0].pc),
    .cq1_addr(cq1_cmd[0].addr),
    .cq1_mask(cq1_cmd[0].mask),
    .cq1_ctx(cq1_cmd[0].ctx),
    .cq1_wdata(cq1_wdata[0]),
    .cq1_wstrb(cq1_wstrb[0]),
    .cq_credit(cq_credit[0]),
    .cr_valid(cr_valid[0]),
    .cr_ctx(cr_ret[0].ctx),
    .cr_sector(cr_ret[0].sector),
    .cr_write(cr_ret[0].write),
    .cr_error(cr_ret[0].error),
    .cr_cause(cr_ret[0].cause),
    .cr_ltag(cr_ret[0].ltag),
    .cr_rdata(cr_ret[0].rdata),
    .cr_credit(cr_credit[0]),
    .chan_idle(chan_idle[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .tx_data0(ch0_tx_data0),
    .tx_clk0(ch0_tx_clk0),
    .tx_data1(ch0_tx_data1),
    .tx_clk1(ch0_tx_clk1),
    .tx_data2(ch0_tx_data2),
    .tx_clk2(ch0_tx_clk2),
    .tx_data3(ch0_tx_data3),
    .tx_clk3(ch0_tx_clk3),
    .tx_data4(ch0_tx_data4),
    .tx_clk4(ch0_tx_clk4),
    .tx_data5(ch0_tx_data5),
    .tx_clk5(ch0_tx_clk5),
    .tx_data6(ch0_tx_data6),
    .tx_clk6(ch0_tx_clk6),
    .tx_data7(ch0_tx_data7),
    .tx_clk7(ch0_tx_clk7),
    .rx_data0(ch0_rx_data0),
    .rx_clk0(ch0_rx_clk0),
    .rx_data1(ch0_rx_data1),
    .rx_clk1(ch0_rx_clk1),
    .rx_data2(ch0_rx_data2),
    .rx_clk2(ch0_rx_clk2),
    .rx_data3(ch0_rx_data3),
    .rx_clk3(ch0_rx_clk3),
    .rx_data4(ch0_rx_data4),
    .rx_clk4(ch0_rx_clk4),
    .rx_data5(ch0_rx_data5),
    .rx_clk5(ch0_rx_clk5),
    .rx_data6(ch0_rx_data6),
    .rx_clk6(ch0_rx_clk6),
    .rx_data7(ch0_rx_data7),
    .rx_clk7(ch0_rx_clk7)
  );

  // channel partition 1
  aiu_chan u_chan1 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .chan_id(2'd1),
    .cq0_valid(cq0_valid[1]),
    .cq0_write(cq0_cmd[1].write),
    .cq0_pc(cq0_cmd[1].pc),
    .cq0_addr(cq0_cmd[1].addr),
    .cq0_mask(cq0_cmd[1].mask),
    .cq0_ctx(cq0_cmd[1].ctx),
    .cq0_wdata(cq0_wdata[1]),
    .cq0_wstrb(cq0_wstrb[1]),
    .cq1_valid(cq1_valid[1]),
    .cq1_write(cq1_cmd[1].write),
    .cq1_pc(cq1_cmd[1].pc),
    .cq1_addr(cq1_cmd[1].addr),
    .cq1_mask(cq1_cmd[1].mask),
    .cq1_ctx(cq1_cmd[1].ctx),
    .cq1_wdata(cq1_wdata[1]),
    .cq1_wstrb(cq1_wstrb[1]),
    .cq_credit(cq_credit[1]),
    .cr_valid(cr_valid[1]),
    .cr_ctx(cr_ret[1].ctx),
    .cr_sector(cr_ret[1].sector),
    .cr_write(cr_ret[1].write),
    .cr_error(cr_ret[1].error),
    .cr_cause(cr_ret[1].cause),
    .cr_ltag(cr_ret[1].ltag),
    .cr_rdata(cr_ret[1].rdata),
    .cr_credit(cr_credit[1]),
    .chan_idle(chan_idle[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .tx_data0(ch1_tx_data0),
    .tx_clk0(ch1_tx_clk0),
    .tx_data1(ch1_tx_data1),
    .tx_clk1(ch1_tx_clk1),
    .tx_data2(ch1_tx_data2),
    .tx_clk2(ch1_tx_clk2),
    .tx_data3(ch1_tx_data3),
    .tx_clk3(ch1_tx_clk3),
    .tx_data4(ch1_tx_data4),
    .tx_clk4(ch1_tx_clk4),
    .tx_data5(ch1_tx_data5),
    .tx_clk5(ch1_tx_clk5),
    .tx_data6(ch1_tx_data6),
    .tx_clk6(ch1_tx_clk6),
    .tx_data7(ch1_tx_data7),
    .tx_clk7(ch1_tx_clk7),
    .rx_data0(ch1_rx_data0),
    .rx_clk0(ch1_rx_clk0),
    .rx_data1(ch1_rx_data1),
    .rx_clk1(ch1_rx_clk1),
    .rx_data2(ch1_rx_data2),
    .rx_clk2(ch1_rx_clk2),
    .rx_data3(ch1_rx_data3),
    .rx_clk3(ch1_rx_clk3),
    .rx_data4(ch1_rx_data4),
    .rx_clk4(ch1_rx_clk4),
    .rx_data5(ch1_rx_data5),
    .rx_clk5(ch1_rx_clk5),
    .rx_data6(ch1_rx_data6),
    .rx_clk6(ch1_rx_clk6),
    .rx_data7(ch1_rx_data7),
    .rx_clk7(ch1_rx_clk7)
  );

  // channel partition 2
  aiu_chan u_chan2 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .chan_id(2'd2),
    .cq0_valid(cq0_valid[2]),
    .cq0_write(cq0_cmd[2].write),
    .cq0_pc(cq0_cmd[2].pc),
    .cq0_addr(cq0_cmd[2].addr),
    .cq0_mask(cq0_cmd[2].mask),
    .cq0_ctx(cq0_cmd[2].ctx),
    .cq0_wdata(cq0_wdata[2]),
    .cq0_wstrb(cq0_wstrb[2]),
    .cq1_valid(cq1_valid[2]),
    .cq1_write(cq1_cmd[2].write),
    .cq1_pc(cq1_cmd[2].pc),
    .cq1_addr(cq1_cmd[2].addr),
    .cq1_mask(cq1_cmd[2].mask),
    .cq1_ctx(cq1_cmd[2].ctx),
    .cq1_wdata(cq1_wdata[2]),
    .cq1_wstrb(cq1_wstrb[2]),
    .cq_credit(cq_credit[2]),
    .cr_valid(cr_valid[2]),
    .cr_ctx(cr_ret[2].ctx),
    .cr_sector(cr_ret[2].sector),
    .cr_write(cr_ret[2].write),
    .cr_error(cr_ret[2].error),
    .cr_cause(cr_ret[2].cause),
    .cr_ltag(cr_ret[2].ltag),
    .cr_rdata(cr_ret[2].rdata),
    .cr_credit(cr_credit[2]),
    .chan_idle(chan_idle[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .tx_data0(ch2_tx_data0),
    .tx_clk0(ch2_tx_clk0),
    .tx_data1(ch2_tx_data1),
    .tx_clk1(ch2_tx_clk1),
    .tx_data2(ch2_tx_data2),
    .tx_clk2(ch2_tx_clk2),
    .tx_data3(ch2_tx_data3),
    .tx_clk3(ch2_tx_clk3),
    .tx_data4(ch2_tx_data4),
    .tx_clk4(ch2_tx_clk4),
    .tx_data5(ch2_tx_data5),
    .tx_clk5(ch2_tx_clk5),
    .tx_data6(ch2_tx_data6),
    .tx_clk6(ch2_tx_clk6),
    .tx_data7(ch2_tx_data7),
    .tx_clk7(ch2_tx_clk7),
    .rx_data0(ch2_rx_data0),
    .rx_clk0(ch2_rx_clk0),
    .rx_data1(ch2_rx_data1),
    .rx_clk1(ch2_rx_clk1),
    .rx_data2(ch2_rx_data2),
    .rx_clk2(ch2_rx_clk2),
    .rx_data3(ch2_rx_data3),
    .rx_clk3(ch2_rx_clk3),
    .rx_data4(ch2_rx_data4),
    .rx_clk4(ch2_rx_clk4),
    .rx_data5(ch2_rx_data5),
    .rx_clk5(ch2_rx_clk5),
    .rx_data6(ch2_rx_data6),
    .rx_clk6(ch2_rx_clk6),
    .rx_data7(ch2_rx_data7),
    .rx_clk7(ch2_rx_clk7)
  );

  // channel partition 3
  aiu_chan u_chan3 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .chan_id(2'd3),
    .cq0_valid(cq0_valid[3]),
    .cq0_write(cq0_cmd[3].write),
    .cq0_pc(cq0_cmd[3].pc),
    .cq0_addr(cq0_cmd[3].addr),
    .cq0_mask(cq0_cmd[3].mask),
    .cq0_ctx(cq0_cmd[3].ctx),
    .cq0_wdata(cq0_wdata[3]),
    .cq0_wstrb(cq0_wstrb[3]),
    .cq1_valid(cq1_valid[3]),
    .cq1_write(cq1_cmd[3].write),
    .cq1_pc(cq1_cmd[3].pc),
    .cq1_addr(cq1_cmd[3].addr),
    .cq1_mask(cq1_cmd[3].mask),
    .cq1_ctx(cq1_cmd[3].ctx),
    .cq1_wdata(cq1_wdata[3]),
    .cq1_wstrb(cq1_wstrb[3]),
    .cq_credit(cq_credit[3]),
    .cr_valid(cr_valid[3]),
    .cr_ctx(cr_ret[3].ctx),
    .cr_sector(cr_ret[3].sector),
    .cr_write(cr_ret[3].write),
    .cr_error(cr_ret[3].error),
    .cr_cause(cr_ret[3].cause),
    .cr_ltag(cr_ret[3].ltag),
    .cr_rdata(cr_ret[3].rdata),
    .cr_credit(cr_credit[3]),
    .chan_idle(chan_idle[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .tx_data0(ch3_tx_data0),
    .tx_clk0(ch3_tx_clk0),
    .tx_data1(ch3_tx_data1),
    .tx_clk1(ch3_tx_clk1),
    .tx_data2(ch3_tx_data2),
    .tx_clk2(ch3_tx_clk2),
    .tx_data3(ch3_tx_data3),
    .tx_clk3(ch3_tx_clk3),
    .tx_data4(ch3_tx_data4),
    .tx_clk4(ch3_tx_clk4),
    .tx_data5(ch3_tx_data5),
    .tx_clk5(ch3_tx_clk5),
    .tx_data6(ch3_tx_data6),
    .tx_clk6(ch3_tx_clk6),
    .tx_data7(ch3_tx_data7),
    .tx_clk7(ch3_tx_clk7),
    .rx_data0(ch3_rx_data0),
    .rx_clk0(ch3_rx_clk0),
    .rx_data1(ch3_rx_data1),
    .rx_clk1(ch3_rx_clk1),
    .rx_data2(ch3_rx_data2),
    .rx_clk2(ch3_rx_clk2),
    .rx_data3(ch3_rx_data3),
    .rx_clk3(ch3_rx_clk3),
    .rx_data4(ch3_rx_data4),
    .rx_clk4(ch3_rx_clk4),
    .rx_data5(ch3_rx_data5),
    .rx_clk5(ch3_rx_clk5),
    .rx_data6(ch3_rx_data6),
    .rx_clk6(ch3_rx_clk6),
    .rx_data7(ch3_rx_data7),
    .rx_clk7(ch3_rx_clk7)
  );

  // port partition 0
  aiu_port u_port0 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .ret0_valid(ret_valid[0][0]),
    .ret0_ctx(ret_ret[0][0].ctx),
    .ret0_sector(ret_ret[0][0].sector),
    .ret0_write(ret_ret[0][0].write),
    .ret0_error(ret_ret[0][0].error),
    .ret0_cause(ret_ret[0][0].cause),
    .ret0_ltag(ret_ret[0][0].ltag),
    .ret0_rdata(ret_ret[0][0].rdata),
    .ret1_valid(ret_valid[0][1]),
    .ret1_ctx(ret_ret[0][1].ctx),
    .ret1_sector(ret_ret[0][1].sector),
    .ret1_write(ret_ret[0][1].write),
    .ret1_error(ret_ret[0][1].error),
    .ret1_cause(ret_ret[0][1].cause),
    .ret1_ltag(ret_ret[0][1].ltag),
    .ret1_rdata(ret_ret[0][1].rdata),
    .ret2_valid(ret_valid[0][2]),
    .ret2_ctx(ret_ret[0][2].ctx),
    .ret2_sector(ret_ret[0][2].sector),
    .ret2_write(ret_ret[0][2].write),
    .ret2_error(ret_ret[0][2].error),
    .ret2_cause(ret_ret[0][2].cause),
    .ret2_ltag(ret_ret[0][2].ltag),
    .ret2_rdata(ret_ret[0][2].rdata),
    .ret3_valid(ret_valid[0][3]),
    .ret3_ctx(ret_ret[0][3].ctx),
    .ret3_sector(ret_ret[0][3].sector),
    .ret3_write(ret_ret[0][3].write),
    .ret3_error(ret_ret[0][3].error),
    .ret3_cause(ret_ret[0][3].cause),
    .ret3_ltag(ret_ret[0][3].ltag),
    .ret3_rdata(ret_ret[0][3].rdata),
    .ret_credit(ret_credit[0]),
    .alloc_valid(alloc_valid[0]),
    .alloc_slot(alloc_slot[0]),
    .alloc_tag(alloc_tag[0]),
    .alloc_mask(alloc_mask[0]),
    .free_valid(free_valid[0]),
    .free_slot(free_slot[0]),
    .lerr_valid(lerr_send[0]),
    .lerr_tag(lerr_tag[0]),
    .lerr_write(lerr_write[0]),
    .lerr_sector(lerr_sector[0]),
    .lerr_credit(lerr_credit[0]),
    .record_valid(record_valid[0]),
    .record_slot(record_slot[0]),
    .record_data(record_data[0]),
    .record_credit(record_credit[0]),
    .beat_count(beat_count[0]),
    .error_count(error_count[0]),
    .port_idle(port_idle[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_sector(rsp_sector[0]),
    .rsp_last(rsp_last[0]),
    .rsp_write(rsp_write[0]),
    .rsp_error(rsp_error[0]),
    .rsp_rdata(rsp_rdata[0])
  );

  // port partition 1
  aiu_port u_port1 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .ret0_valid(ret_valid[1][0]),
    .ret0_ctx(ret_ret[1][0].ctx),
    .ret0_sector(ret_ret[1][0].sector),
    .ret0_write(ret_ret[1][0].write),
    .ret0_error(ret_ret[1][0].error),
    .ret0_cause(ret_ret[1][0].cause),
    .ret0_ltag(ret_ret[1][0].ltag),
    .ret0_rdata(ret_ret[1][0].rdata),
    .ret1_valid(ret_valid[1][1]),
    .ret1_ctx(ret_ret[1][1].ctx),
    .ret1_sector(ret_ret[1][1].sector),
    .ret1_write(ret_ret[1][1].write),
    .ret1_error(ret_ret[1][1].error),
    .ret1_cause(ret_ret[1][1].cause),
    .ret1_ltag(ret_ret[1][1].ltag),
    .ret1_rdata(ret_ret[1][1].rdata),
    .ret2_valid(ret_valid[1][2]),
    .ret2_ctx(ret_ret[1][2].ctx),
    .ret2_sector(ret_ret[1][2].sector),
    .ret2_write(ret_ret[1][2].write),
    .ret2_error(ret_ret[1][2].error),
    .ret2_cause(ret_ret[1][2].cause),
    .ret2_ltag(ret_ret[1][2].ltag),
    .ret2_rdata(ret_ret[1][2].rdata),
    .ret3_valid(ret_valid[1][3]),
    .ret3_ctx(ret_ret[1][3].ctx),
    .ret3_sector(ret_ret[1][3].sector),
    .ret3_write(ret_ret[1][3].write),
    .ret3_error(ret_ret[1][3].error),
    .ret3_cause(ret_ret[1][3].cause),
    .ret3_ltag(ret_ret[1][3].ltag),
    .ret3_rdata(ret_ret[1][3].rdata),
    .ret_credit(ret_credit[1]),
    .alloc_valid(alloc_valid[1]),
    .alloc_slot(alloc_slot[1]),
    .alloc_tag(alloc_tag[1]),
    .alloc_mask(alloc_mask[1]),
    .free_valid(free_valid[1]),
    .free_slot(free_slot[1]),
    .lerr_valid(lerr_send[1]),
    .lerr_tag(lerr_tag[1]),
    .lerr_write(lerr_write[1]),
    .lerr_sector(lerr_sector[1]),
    .lerr_credit(lerr_credit[1]),
    .record_valid(record_valid[1]),
    .record_slot(record_slot[1]),
    .record_data(record_data[1]),
    .record_credit(record_credit[1]),
    .beat_count(beat_count[1]),
    .error_count(error_count[1]),
    .port_idle(port_idle[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_sector(rsp_sector[1]),
    .rsp_last(rsp_last[1]),
    .rsp_write(rsp_write[1]),
    .rsp_error(rsp_error[1]),
    .rsp_rdata(rsp_rdata[1])
  );

  // port partition 2
  aiu_port u_port2 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .ret0_valid(ret_valid[2][0]),
    .ret0_ctx(ret_ret[2][0].ctx),
    .ret0_sector(ret_ret[2][0].sector),
    .ret0_write(ret_ret[2][0].write),
    .ret0_error(ret_ret[2][0].error),
    .ret0_cause(ret_ret[2][0].cause),
    .ret0_ltag(ret_ret[2][0].ltag),
    .ret0_rdata(ret_ret[2][0].rdata),
    .ret1_valid(ret_valid[2][1]),
    .ret1_ctx(ret_ret[2][1].ctx),
    .ret1_sector(ret_ret[2][1].sector),
    .ret1_write(ret_ret[2][1].write),
    .ret1_error(ret_ret[2][1].error),
    .ret1_cause(ret_ret[2][1].cause),
    .ret1_ltag(ret_ret[2][1].ltag),
    .ret1_rdata(ret_ret[2][1].rdata),
    .ret2_valid(ret_valid[2][2]),
    .ret2_ctx(ret_ret[2][2].ctx),
    .ret2_sector(ret_ret[2][2].sector),
    .ret2_write(ret_ret[2][2].write),
    .ret2_error(ret_ret[2][2].error),
    .ret2_cause(ret_ret[2][2].cause),
    .ret2_ltag(ret_ret[2][2].ltag),
    .ret2_rdata(ret_ret[2][2].rdata),
    .ret3_valid(ret_valid[2][3]),
    .ret3_ctx(ret_ret[2][3].ctx),
    .ret3_sector(ret_ret[2][3].sector),
    .ret3_write(ret_ret[2][3].write),
    .ret3_error(ret_ret[2][3].error),
    .ret3_cause(ret_ret[2][3].cause),
    .ret3_ltag(ret_ret[2][3].ltag),
    .ret3_rdata(ret_ret[2][3].rdata),
    .ret_credit(ret_credit[2]),
    .alloc_valid(alloc_valid[2]),
    .alloc_slot(alloc_slot[2]),
    .alloc_tag(alloc_tag[2]),
    .alloc_mask(alloc_mask[2]),
    .free_valid(free_valid[2]),
    .free_slot(free_slot[2]),
    .lerr_valid(lerr_send[2]),
    .lerr_tag(lerr_tag[2]),
    .lerr_write(lerr_write[2]),
    .lerr_sector(lerr_sector[2]),
    .lerr_credit(lerr_credit[2]),
    .record_valid(record_valid[2]),
    .record_slot(record_slot[2]),
    .record_data(record_data[2]),
    .record_credit(record_credit[2]),
    .beat_count(beat_count[2]),
    .error_count(error_count[2]),
    .port_idle(port_idle[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_sector(rsp_sector[2]),
    .rsp_last(rsp_last[2]),
    .rsp_write(rsp_write[2]),
    .rsp_error(rsp_error[2]),
    .rsp_rdata(rsp_rdata[2])
  );

  // port partition 3
  aiu_port u_port3 (
    .fclk(clk),
    .fab_rst_n(fab_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .ret0_valid(ret_valid[3][0]),
    .ret0_ctx(ret_ret[3][0].ctx),
    .ret0_sector(ret_ret[3][0].sector),
    .ret0_write(ret_ret[3][0].write),
    .ret0_error(ret_ret[3][0].error),
    .ret0_cause(ret_ret[3][0].cause),
    .ret0_ltag(ret_ret[3][0].ltag),
    .ret0_rdata(ret_ret[3][0].rdata),
    .ret1_valid(ret_valid[3][1]),
    .ret1_ctx(ret_ret[3][1].ctx),
    .ret1_sector(ret_ret[3][1].sector),
    .ret1_write(ret_ret[3][1].write),
    .ret1_error(ret_ret[3][1].error),
    .ret1_cause(ret_ret[3][1].cause),
    .ret1_ltag(ret_ret[3][1].ltag),
    .ret1_rdata(ret_ret[3][1].rdata),
    .ret2_valid(ret_valid[3][2]),
    .ret2_ctx(ret_ret[3][2].ctx),
    .ret2_sector(ret_ret[3][2].sector),
    .ret2_write(ret_ret[3][2].write),
    .ret2_error(ret_ret[3][2].error),
    .ret2_cause(ret_ret[3][2].cause),
    .ret2_ltag(ret_ret[3][2].ltag),
    .ret2_rdata(ret_ret[3][2].rdata),
    .ret3_valid(ret_valid[3][3]),
    .ret3_ctx(ret_ret[3][3].ctx),
    .ret3_sector(ret_ret[3][3].sector),
    .ret3_write(ret_ret[3][3].write),
    .ret3_error(ret_ret[3][3].error),
    .ret3_cause(ret_ret[3][3].cause),
    .ret3_ltag(ret_ret[3][3].ltag),
    .ret3_rdata(ret_ret[3][3].rdata),
    .ret_credit(ret_credit[3]),
    .alloc_valid(alloc_valid[3]),
    .alloc_slot(alloc_slot[3]),
    .alloc_tag(alloc_tag[3]),
    .alloc_mask(alloc_mask[3]),
    .free_valid(free_valid[3]),
    .free_slot(free_slot[3]),
    .lerr_valid(lerr_send[3]),
    .lerr_tag(lerr_tag[3]),
    .lerr_write(lerr_write[3]),
    .lerr_sector(lerr_sector[3]),
    .lerr_credit(lerr_credit[3]),
    .record_valid(record_valid[3]),
    .record_slot(record_slot[3]),
    .record_data(record_data[3]),
    .record_credit(record_credit[3]),
    .beat_count(beat_count[3]),
    .error_count(error_count[3]),
    .port_idle(port_idle[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_sector(rsp_sector[3]),
    .rsp_last(rsp_last[3]),
    .rsp_write(rsp_write[3]),
    .rsp_error(rsp_error[3]),
    .rsp_rdata(rsp_rdata[3])
  );

endmodule
