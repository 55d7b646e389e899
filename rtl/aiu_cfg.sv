// Configuration of the top: the ring node, the shadow hash and region registers, and the commit
// that moves them into the active copy in fclk. A COMMIT write raises a request that fclk
// synchronizes; fclk then captures every shadow, checks that the block is idle and that both
// hashes keep the dropped and sibling bits recoverable, loads the active copy if so, and answers
// with the result. This block also answers the fclk snapshot reads it owns and passes the rest on.
module aiu_cfg
  import aiu_pkg::*;
(
  input  logic fclk,
  input  logic rst,
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output cfg_t cfg,
  input  logic block_idle,
  input  logic [3:0] accepted,
  output logic commit_accept,
  output logic stat_req,
  output logic [8:0] stat_idx,
  input  logic stat_ack,
  input  logic [63:0] stat_data
);

  // Assertions wait for the first reset, because registers start at random.
  // Nothing reads this flag outside the checks, so synthesis drops it.
  // A reset counts once it has held for two edges: a synchronizer that starts at random
  // can give a single-cycle pulse before the real reset arrives.
  logic checks_on_ring_rst = 1'b0;
  logic checks_on_ring_rst_held = 1'b0;

  always_ff @(posedge ring_clk) begin
    checks_on_ring_rst_held <= ring_rst;
    if (ring_rst && checks_on_ring_rst_held) begin
      checks_on_ring_rst <= 1'b1;
    end
  end

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_SINGULAR = 2'd3;
  localparam logic [7:0] COMMIT = 8'h08;

  localparam cfg_t CFG_RESET = '{
    line_hash: '{LINE_ROW2_RESET, LINE_ROW1_RESET, LINE_ROW0_RESET},
    sector_hash: '{SECTOR_ROW2_RESET, SECTOR_ROW1_RESET, SECTOR_ROW0_RESET},
    boundary: 35'd0,
    limit: '1
  };

  // Ring node
  logic reg_write;
  logic [7:0] reg_addr;
  logic [63:0] reg_wdata;
  logic reg_claim;
  logic [63:0] reg_rdata;
  logic reg_refuse;
  logic snap_req;
  logic [8:0] snap_idx;
  logic snap_ack;
  logic [63:0] snap_data;

  aiu_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .node_id(3'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_read(),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_claim(reg_claim),
    .reg_rdata(reg_rdata),
    .reg_refuse(reg_refuse),
    .fclk(fclk),
    .fclk_rst(rst),
    .snap_req(snap_req),
    .snap_idx(snap_idx),
    .snap_ack(snap_ack),
    .snap_data(snap_data)
  );

  // Shadow registers and commit status, ring side
  cfg_t shadow;
  logic commit_request;
  logic commit_acknowledge;
  logic commit_acknowledge_ring;
  logic commit_pending;
  logic [1:0] commit_status;
  logic [1:0] commit_result;

  assign commit_pending = commit_request | commit_acknowledge_ring;
  assign reg_claim = reg_addr <= COMMIT;
  assign reg_refuse = commit_pending;

  always_comb begin
    case (reg_addr)
      8'h00:   reg_rdata = {24'd0, shadow.line_hash[0]};
      8'h01:   reg_rdata = {24'd0, shadow.line_hash[1]};
      8'h02:   reg_rdata = {24'd0, shadow.line_hash[2]};
      8'h03:   reg_rdata = {24'd0, shadow.sector_hash[0]};
      8'h04:   reg_rdata = {24'd0, shadow.sector_hash[1]};
      8'h05:   reg_rdata = {24'd0, shadow.sector_hash[2]};
      8'h06:   reg_rdata = {29'd0, shadow.boundary};
      8'h07:   reg_rdata = {29'd0, shadow.limit};
      default: reg_rdata = {61'd0, commit_pending, commit_status};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow <= CFG_RESET;
    end else if (reg_write) begin
      case (reg_addr)
        8'h00:   shadow.line_hash[0] <= reg_wdata[39:0];
        8'h01:   shadow.line_hash[1] <= reg_wdata[39:0];
        8'h02:   shadow.line_hash[2] <= reg_wdata[39:0];
        8'h03:   shadow.sector_hash[0] <= reg_wdata[39:0];
        8'h04:   shadow.sector_hash[1] <= reg_wdata[39:0];
        8'h05:   shadow.sector_hash[2] <= reg_wdata[39:0];
        8'h06:   shadow.boundary <= reg_wdata[34:0];
        8'h07:   shadow.limit <= reg_wdata[34:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_request <= 1'b0;
      commit_status <= STATUS_NONE;
    end else if (reg_write & (reg_addr == COMMIT)) begin
      commit_request <= 1'b1;
      commit_status <= STATUS_NONE;
    end else if (commit_request & commit_acknowledge_ring) begin
      commit_request <= 1'b0;
      commit_status <= commit_result;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(commit_acknowledge),
    .q(commit_acknowledge_ring)
  );

  // Commit, fclk side
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_CHECK,
    COMMIT_HOLD
  } commit_state_t;

  commit_state_t commit_state;
  logic commit_request_fclk;
  cfg_t captured;
  logic line_invertible;
  logic sector_invertible;
  logic sibling_invertible;
  logic commit_busy;
  logic commit_singular;

  function automatic logic invertible3(input logic [2:0][39:0] rows);
    logic [2:0][2:0] m;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        m[k][j] = rows[k][j + 2];
      end
    end
    return (m[0][0] & (m[1][1] & m[2][2] ^ m[1][2] & m[2][1]))
         ^ (m[0][1] & (m[1][0] & m[2][2] ^ m[1][2] & m[2][0]))
         ^ (m[0][2] & (m[1][0] & m[2][1] ^ m[1][1] & m[2][0]));
  endfunction

  sync_2ff u_request_sync (
    .clk(fclk),
    .rst(rst),
    .d(commit_request),
    .q(commit_request_fclk)
  );

  assign line_invertible = invertible3(captured.line_hash);
  assign sector_invertible = invertible3(captured.sector_hash);
  assign sibling_invertible = captured.sector_hash[0][0] & captured.sector_hash[1][1]
                            ^ captured.sector_hash[0][1] & captured.sector_hash[1][0];
  assign commit_busy = ~block_idle;
  assign commit_singular = ~(line_invertible & sector_invertible & sibling_invertible);

  // The shadows are stable while the request is high, because the ring side refuses their writes.
  always_ff @(posedge fclk) begin
    if ((commit_state == COMMIT_IDLE) & commit_request_fclk)
      captured <= shadow;
  end

  // The result has no reset. An fclk reset can cut the acknowledge while the ring side is still
  // sampling it, and the result must stay stable for that sample.
  always_ff @(posedge fclk) begin
    if (commit_state == COMMIT_CHECK) begin
      if (commit_busy)
        commit_result <= STATUS_BUSY;
      else if (commit_singular)
        commit_result <= STATUS_SINGULAR;
      else
        commit_result <= STATUS_ACCEPTED;
    end
  end

  always_ff @(posedge fclk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
      commit_acknowledge <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_request_fclk)
            commit_state <= COMMIT_CHECK;
        end
        COMMIT_CHECK: begin
          commit_acknowledge <= 1'b1;
          commit_state <= COMMIT_HOLD;
        end
        default: begin
          if (~commit_request_fclk) begin
            commit_acknowledge <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // Active configuration
  assign commit_accept = (commit_state == COMMIT_CHECK) & ~commit_busy & ~commit_singular;

  always_ff @(posedge fclk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (commit_accept) begin
      cfg <= captured;
    end
  end

  // Counters
  logic [3:0] accepted_seen;
  logic [3:0][31:0] accepted_count;
  logic [31:0] commits_accepted;
  logic [31:0] commits_refused;
  logic commit_refuse;

  assign commit_refuse = (commit_state == COMMIT_CHECK) & ~commit_accept;

  always_ff @(posedge fclk) begin
    if (rst) begin
      accepted_seen <= 4'b0000;
      accepted_count <= '0;
      commits_accepted <= 32'd0;
      commits_refused <= 32'd0;
    end else begin
      accepted_seen <= accepted;
      for (int p = 0; p < 4; p++) begin
        if (accepted_seen[p] & ~(&accepted_count[p]))
          accepted_count[p] <= accepted_count[p] + 32'd1;
      end
      if (commit_accept & ~(&commits_accepted))
        commits_accepted <= commits_accepted + 32'd1;
      if (commit_refuse & ~(&commits_refused))
        commits_refused <= commits_refused + 32'd1;
    end
  end

  // Snapshot reads
  logic forward;
  logic own_ack;
  logic [63:0] own_data;
  logic [63:0] own_value;

  assign forward = snap_idx[8] | ((snap_idx >= 9'h014) & (snap_idx <= 9'h01C));
  assign stat_req = snap_req & forward;
  assign stat_idx = snap_idx;

  always_comb begin
    case (snap_idx)
      9'h000:  own_value = {24'd0, cfg.line_hash[0]};
      9'h001:  own_value = {24'd0, cfg.line_hash[1]};
      9'h002:  own_value = {24'd0, cfg.line_hash[2]};
      9'h003:  own_value = {24'd0, cfg.sector_hash[0]};
      9'h004:  own_value = {24'd0, cfg.sector_hash[1]};
      9'h005:  own_value = {24'd0, cfg.sector_hash[2]};
      9'h006:  own_value = {29'd0, cfg.boundary};
      9'h007:  own_value = {29'd0, cfg.limit};
      9'h010:  own_value = {32'd0, accepted_count[0]};
      9'h011:  own_value = {32'd0, accepted_count[1]};
      9'h012:  own_value = {32'd0, accepted_count[2]};
      9'h013:  own_value = {32'd0, accepted_count[3]};
      9'h01D:  own_value = {32'd0, commits_accepted};
      9'h01E:  own_value = {32'd0, commits_refused};
      9'h01F:  own_value = {63'd0, block_idle};
      default: own_value = 64'd0;
    endcase
  end

  always_ff @(posedge fclk) begin
    if (rst)
      own_ack <= 1'b0;
    else
      own_ack <= snap_req & ~forward;
  end

  always_ff @(posedge fclk) begin
    if (snap_req)
      own_data <= own_value;
  end

  assign snap_ack = own_ack | stat_ack;
  assign snap_data = own_ack ? own_data : stat_data;

  // Checks
  shadows_held_while_pending: assert property (@(posedge ring_clk) disable iff (ring_rst || !checks_on_ring_rst)
    (reg_write & (reg_addr <= COMMIT)) |-> ~commit_request);

endmodule
