// Link trainer of the request side. After reset, and after every channel down
// once the rx side has answered what was outstanding, we send training groups
// until our receiver is aligned, the peer reports lock and we have sent a whole
// locked group, then switch to normal flits at the next group boundary. The peer
// reports lock by a marker with locked = 1 on all lanes, or by its normal flit 0,
// which it sends only once it has ended training itself. The link
// counts as up once the receiver has also seen the peer's first normal flit.
// Until then we train again when the receiver loses its alignment, since the
// peer sends no more markers once it has ended training, or when it takes a
// marker with locked = 0, which means the peer has started training again.
module aiu_chan_train
  import aiu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic rx_aligned,
  input  logic rx_peer_locked,
  input  logic rx_peer_unlocked,
  input  logic rx_normal,
  input  logic rx_fault,
  input  logic [2:0] rx_fault_cause,
  input  logic flush_busy,

  // what the current flit slot carries while not in normal operation
  output logic slot_train,
  output logic slot_marker,
  output logic slot_locked,

  output logic rx_restart,
  output logic chan_down,
  output logic link_up,
  output logic [1:0] link_state,
  output logic [31:0] down_count,
  output logic [2:0] last_down_cause
);

  typedef enum logic [1:0] {
    DOWN = 2'd0,
    TRAIN = 2'd1,
    NORMAL = 2'd2
  } state_t;

  localparam int POSITION_BITS = $clog2(TRAIN_GROUP);
  localparam int GROUP_BITS = $clog2(TRAIN_MIN_GROUPS + 1);

  state_t state;
  state_t state_next;
  logic started;
  logic [POSITION_BITS-1:0] position;
  logic [GROUP_BITS-1:0] groups_sent;
  logic group_locked;
  logic locked_sent;
  logic [1:0] down_wait;

  logic group_end;
  logic enter_down;
  logic train_again;
  logic enter_train;
  logic end_train;

  assign group_end = position == POSITION_BITS'(TRAIN_GROUP - 1);

  // transitions
  assign enter_down = rx_fault & (state != DOWN);
  assign train_again = state == NORMAL && (rx_peer_unlocked || !rx_aligned);
  assign enter_train = !started | (state == DOWN && down_wait == '0 && !flush_busy) | train_again;
  assign end_train = state == TRAIN && group_end
      && groups_sent >= GROUP_BITS'(TRAIN_MIN_GROUPS - 1)
      && rx_aligned && (rx_peer_locked | rx_normal) && (locked_sent | group_locked);

  always_comb begin
    state_next = state;
    if (enter_down) begin
      state_next = DOWN;
    end else if (enter_train) begin
      state_next = TRAIN;
    end else if (end_train) begin
      state_next = NORMAL;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TRAIN;
      started <= 1'b0;
      link_up <= 1'b0;
      rx_restart <= 1'b0;
      chan_down <= 1'b0;
    end else begin
      state <= state_next;
      started <= 1'b1;
      link_up <= (state_next == NORMAL) & rx_normal;
      rx_restart <= enter_train & !enter_down;
      chan_down <= enter_down;
    end
  end

  // The rx side raises flush_busy a cycle or two after chan_down, so we ignore
  // it for the first three cycles down.
  always_ff @(posedge clk) begin
    if (rst) begin
      down_wait <= '0;
    end else if (enter_down) begin
      down_wait <= 2'd3;
    end else if (down_wait != '0) begin
      down_wait <= down_wait - 2'd1;
    end
  end

  // training groups
  always_ff @(posedge clk) begin
    if (rst || state != TRAIN) begin
      position <= '0;
      groups_sent <= '0;
      group_locked <= 1'b0;
      locked_sent <= 1'b0;
    end else begin
      position <= position + POSITION_BITS'(1);
      if (position == '0) begin
        group_locked <= rx_aligned;
      end
      if (group_end) begin
        if (groups_sent != GROUP_BITS'(TRAIN_MIN_GROUPS)) begin
          groups_sent <= groups_sent + GROUP_BITS'(1);
        end
        locked_sent <= locked_sent | group_locked;
      end
    end
  end

  assign slot_train = state != NORMAL;
  assign slot_marker = state == TRAIN && position == '0;
  assign slot_locked = state == TRAIN && (position == '0 ? rx_aligned : group_locked);

  // channel downs
  always_ff @(posedge clk) begin
    if (rst) begin
      down_count <= '0;
      last_down_cause <= '0;
    end else if (enter_down) begin
      if (down_count != '1) begin
        down_count <= down_count + 32'd1;
      end
      last_down_cause <= rx_fault_cause;
    end
  end

  always_comb begin
    if (state == DOWN) begin
      link_state = 2'd0;
    end else if (link_up) begin
      link_state = 2'd2;
    end else begin
      link_state = 2'd1;
    end
  end

endmodule
