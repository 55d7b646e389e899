// Request side of the top: four ports feed four channel arbiters through R0 to R3, and R4 and R5
// carry the granted commands south to the partitions. R3 keeps a copy of each port's R2 head,
// with its write data read out of the port's store, and the arbiters' registered port selects,
// so the wide command and write data are multiplexed from flops in R4 rather than behind the
// grant logic.
module aiu_req_side
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [3:0] req_valid,
  output logic [3:0] req_ready,
  input  logic [3:0] req_write,
  input  logic [3:0][39:0] req_addr,
  input  logic [3:0][3:0] req_mask,
  input  logic [3:0][9:0] req_tag,
  input  logic [3:0][255:0] req_wdata,
  input  logic [3:0][31:0] req_wstrb,
  input  cfg_t cfg,

  output logic [3:0] cq0_valid,
  output cmd_t [3:0] cq0_cmd,
  output logic [3:0][255:0] cq0_wdata,
  output logic [3:0][31:0] cq0_wstrb,
  output logic [3:0] cq1_valid,
  output cmd_t [3:0] cq1_cmd,
  output logic [3:0][255:0] cq1_wdata,
  output logic [3:0][31:0] cq1_wstrb,
  input  logic [3:0][1:0] cq_credit,

  output logic [3:0] alloc_valid,
  output logic [3:0][5:0] alloc_slot,
  output logic [3:0][9:0] alloc_tag,
  output logic [3:0][3:0] alloc_mask,
  input  logic [3:0] free_valid,
  input  logic [3:0][5:0] free_slot,
  input  logic [3:0][3:0] joined_returns,
  input  logic [3:0][3:0] returns,

  output logic [3:0] lerr_valid,
  output logic [3:0][9:0] lerr_tag,
  output logic [3:0] lerr_write,
  output logic [3:0][1:0] lerr_sector,
  input  logic [3:0] lerr_ready,

  output logic idle,
  output logic [3:0] accepted
);

  // Assertions wait for the first reset, because registers start at random.
  // Nothing reads this flag outside the checks, so synthesis drops it.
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

  // Joined returns by port, counted from the return transport registers' copies for the port
  logic [3:0][2:0] returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        returned[p] <= 3'($countones(joined_returns[p]));
      end
    end
  end

  // Ports
  logic [3:0][3:0] port_request;
  logic [3:0][3:0] port_request_pc;
  logic [3:0][3:0] port_request_write;
  logic [3:0][3:0] port_grant;
  logic [3:0][3:0] port_room;
  logic [3:0] copy_write;
  logic [3:0][34:0] copy_address;
  logic [3:0][12:0] copy_ctx;
  logic [3:0][3:0] copy_pc;
  logic [3:0][3:0][1:0] copy_low;
  logic [3:0][3:0][3:0] copy_sectors;
  logic [3:0][255:0] copy_wdata;
  logic [3:0][31:0] copy_wstrb;
  logic [3:0] port_idle;
  logic [3:0] port_accepted;

  for (genvar p = 0; p < 4; p++) begin : g_port
    aiu_req_port #(
      .PORT(2'(p))
    ) u_port (
      .clk(clk),
      .rst(rst),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_write(req_write[p]),
      .req_addr(req_addr[p]),
      .req_mask(req_mask[p]),
      .req_tag(req_tag[p]),
      .req_wdata(req_wdata[p]),
      .req_wstrb(req_wstrb[p]),
      .accepted(port_accepted[p]),
      .cfg(cfg),
      .request(port_request[p]),
      .request_pc(port_request_pc[p]),
      .request_write(port_request_write[p]),
      .grant(port_grant[p]),
      .room(port_room[p]),
      .copy_write(copy_write[p]),
      .copy_address(copy_address[p]),
      .copy_ctx(copy_ctx[p]),
      .copy_pc(copy_pc[p]),
      .copy_low(copy_low[p]),
      .copy_sectors(copy_sectors[p]),
      .copy_wdata(copy_wdata[p]),
      .copy_wstrb(copy_wstrb[p]),
      .alloc_valid(alloc_valid[p]),
      .alloc_slot(alloc_slot[p]),
      .alloc_tag(alloc_tag[p]),
      .alloc_mask(alloc_mask[p]),
      .free_valid(free_valid[p]),
      .free_slot(free_slot[p]),
      .returned(returned[p]),
      .channel_returns(returns[p]),
      .lerr_valid(lerr_valid[p]),
      .lerr_tag(lerr_tag[p]),
      .lerr_write(lerr_write[p]),
      .lerr_sector(lerr_sector[p]),
      .lerr_ready(lerr_ready[p]),
      .idle(port_idle[p])
    );
  end

  // Channel arbiters
  logic [3:0][3:0] channel_request;
  logic [3:0][3:0] channel_request_pc;
  logic [3:0][3:0] channel_request_write;
  logic [3:0][3:0] channel_room;
  logic [3:0][3:0] channel_grant;
  logic [3:0] select0_valid;
  logic [3:0][1:0] select0;
  logic [3:0] select1_valid;
  logic [3:0][1:0] select1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        channel_request[c][p] = port_request[p][c];
        channel_request_pc[c][p] = port_request_pc[p][c];
        channel_request_write[c][p] = port_request_write[p][c];
        channel_room[c][p] = port_room[p][c];
        port_grant[p][c] = channel_grant[c][p];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    aiu_req_arbiter u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(channel_request[c]),
      .request_pc(channel_request_pc[c]),
      .request_write(channel_request_write[c]),
      .room(channel_room[c]),
      .grant(channel_grant[c]),
      .cq_credit(cq_credit[c]),
      .select0_valid(select0_valid[c]),
      .select0(select0[c]),
      .select1_valid(select1_valid[c]),
      .select1(select1[c])
    );
  end

  // R4 transport
  logic [3:0] r4_valid0;
  logic [3:0] r4_valid1;
  cmd_t [3:0] r4_cmd0;
  cmd_t [3:0] r4_cmd1;
  logic [3:0][255:0] r4_wdata0;
  logic [3:0][255:0] r4_wdata1;
  logic [3:0][31:0] r4_wstrb0;
  logic [3:0][31:0] r4_wstrb1;

  function automatic cmd_t build_command(input logic write, input logic pc, input logic [34:0] address,
                                         input logic [1:0] low, input logic [3:0] sectors,
                                         input logic [12:0] ctx);
    cmd_t command;
    command.write = write;
    command.pc = pc;
    command.addr = {address, low};
    command.mask = sectors;
    command.ctx = ctx;
    return command;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid0 <= 4'b0000;
      r4_valid1 <= 4'b0000;
    end else begin
      r4_valid0 <= select0_valid;
      r4_valid1 <= select1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      r4_cmd0[c] <= build_command(copy_write[select0[c]], copy_pc[select0[c]][c], copy_address[select0[c]],
                                  copy_low[select0[c]][c], copy_sectors[select0[c]][c], copy_ctx[select0[c]]);
      r4_cmd1[c] <= build_command(copy_write[select1[c]], copy_pc[select1[c]][c], copy_address[select1[c]],
                                  copy_low[select1[c]][c], copy_sectors[select1[c]][c], copy_ctx[select1[c]]);
      r4_wdata0[c] <= copy_wdata[select0[c]];
      r4_wdata1[c] <= copy_wdata[select1[c]];
      r4_wstrb0[c] <= copy_wstrb[select0[c]];
      r4_wstrb1[c] <= copy_wstrb[select1[c]];
    end
  end

  // R5 transport
  always_ff @(posedge clk) begin
    if (rst) begin
      cq0_valid <= 4'b0000;
      cq1_valid <= 4'b0000;
    end else begin
      cq0_valid <= r4_valid0;
      cq1_valid <= r4_valid1;
    end
  end

  always_ff @(posedge clk) begin
    cq0_cmd <= r4_cmd0;
    cq1_cmd <= r4_cmd1;
    cq0_wdata <= r4_wdata0;
    cq1_wdata <= r4_wdata1;
    cq0_wstrb <= r4_wstrb0;
    cq1_wstrb <= r4_wstrb1;
  end

  // Idle
  // The ports and the transport stages lie far apart, so each side is registered on its own
  // before the two are combined.
  logic transport_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_idle <= 1'b0;
      idle <= 1'b0;
    end else begin
      transport_idle <= ~(|select0_valid) & ~(|r4_valid0) & ~(|cq0_valid);
      idle <= (&port_idle) & transport_idle;
    end
  end

  // Acceptances, registered beside the ports for the commit's quiet count and the counters
  always_ff @(posedge clk) begin
    if (rst)
      accepted <= 4'b0000;
    else
      accepted <= port_accepted;
  end

  // Checks
  for (genvar c = 0; c < 4; c++) begin : g_order_check
    cq1_above_cq0: assert property (@(posedge clk) disable iff (rst || !checks_on)
      select1_valid[c] |-> select0_valid[c] & (select1[c] > select0[c]));
  end

endmodule
