// Picks what each request flit slot carries. A command issues when the link is
// up, a link tag is free and the return buffer has room for its sectors, and we
// alternate between the pseudo-channel queues when both can go. A partial write
// keeps the next slot for its data flit, and skips fill empty slots once due or
// take a slot outright when forced.
module aiu_chan_flit_issue
  import aiu_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES),
  localparam int COUNT_BITS = $clog2(SKIP_FORCE + 1)
) (
  input  logic clk,
  input  logic rst,

  // queue heads, index = pseudo-channel
  input  logic [1:0] head_valid,
  input  logic [1:0] head_write,
  input  logic [1:0] head_partial,
  input  logic [1:0] head_staged,
  input  logic [1:0][36:0] head_addr,
  input  logic [1:0][3:0] head_mask,
  input  logic [1:0][12:0] head_ctx,
  input  logic [1:0][INDEX_BITS-1:0] head_index,
  input  logic [1:0][2:0] head_sectors,
  output logic [1:0] pop,
  output logic [1:0] cq_credit,

  // rx side
  input  logic tag_free,
  input  logic [5:0] tag_id,
  input  logic [6:0] credits,
  output logic issue_valid,
  output logic [5:0] issue_tag,
  output logic [12:0] issue_ctx,
  output logic issue_write,
  output logic [3:0] issue_mask,
  output logic [2:0] issue_sectors,

  // trainer
  input  logic link_up,
  input  logic rx_fault,
  input  logic slot_train,
  input  logic slot_marker,
  input  logic slot_locked,

  // staging read and release
  output logic stage_read,
  output logic [INDEX_BITS-1:0] stage_index,
  output logic release_valid,
  output logic [INDEX_BITS-1:0] release_index,

  // slot, one cycle after the pick
  output logic [2:0] slot_cmd,
  output logic slot_pc,
  output logic [5:0] slot_tag,
  output logic [36:0] slot_addr,
  output logic [3:0] slot_mask,
  output logic [1:0] slot_align,
  output logic slot_is_train,
  output logic slot_is_marker,
  output logic slot_is_locked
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

  logic second_half;
  logic [INDEX_BITS-1:0] second_index;
  logic last_pc;
  logic [COUNT_BITS-1:0] skip_count;
  logic [COUNT_BITS-1:0] count_next;
  logic parity;

  logic skip_due;
  logic skip_force;
  logic skip_near;
  logic [1:0] credit_ok;
  logic [1:0] can;
  logic open;
  logic issue;
  logic pick;
  logic skip_now;
  logic train_now;

  // candidates
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      credit_ok[k] = credits >= 7'(head_sectors[k]);
      can[k] = head_valid[k] & (!head_write[k] | head_staged[k]) & credit_ok[k] & !(head_partial[k] & skip_near);
    end
  end

  assign open = link_up & !rx_fault & !second_half & !skip_force;
  assign issue = open & tag_free & (can[0] | can[1]);
  assign pick = (can[0] & can[1]) ? !last_pc : can[1];

  // a pending data flit goes out even if the link has just gone down
  assign train_now = slot_train & !second_half;
  assign skip_now = !train_now & !second_half & !issue & skip_due;

  // to the rx side
  assign issue_valid = issue;
  assign issue_tag = tag_id;
  assign issue_ctx = head_ctx[pick];
  assign issue_write = head_write[pick];
  assign issue_mask = head_mask[pick];
  assign issue_sectors = head_sectors[pick];

  assign pop[0] = issue & !pick;
  assign pop[1] = issue & pick;

  // staging read, again for the data flit of a partial write
  assign stage_read = (issue & head_write[pick]) | second_half;
  assign stage_index = second_half ? second_index : head_index[pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      last_pc <= 1'b0;
      cq_credit <= '0;
      release_valid <= 1'b0;
    end else begin
      second_half <= issue & head_write[pick] & head_partial[pick];
      if (issue) begin
        last_pc <= pick;
      end
      cq_credit <= pop;
      release_valid <= second_half | (issue & head_write[pick] & !head_partial[pick]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      second_index <= head_index[pick];
    end
    release_index <= stage_index;
  end

  // alignment sequence and skip counter
  // The skip thresholds are registered beside the count to keep the compare
  // off the issue path.
  assign count_next = skip_count + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst || train_now) begin
      skip_count <= '0;
      parity <= 1'b0;
      skip_due <= 1'b0;
      skip_force <= 1'b0;
      skip_near <= 1'b0;
    end else if (skip_now) begin
      skip_count <= '0;
      skip_due <= 1'b0;
      skip_force <= 1'b0;
      skip_near <= 1'b0;
    end else begin
      skip_count <= count_next;
      parity <= !parity;
      skip_due <= count_next >= COUNT_BITS'(SKIP_INTERVAL);
      skip_force <= count_next >= COUNT_BITS'(SKIP_FORCE);
      skip_near <= count_next == COUNT_BITS'(SKIP_FORCE - 1);
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cmd <= CMD_IDLE;
      slot_align <= ALIGN_TRAIN_IDLE;
      slot_is_train <= 1'b1;
      slot_is_marker <= 1'b0;
      slot_is_locked <= 1'b0;
    end else begin
      if (issue) begin
        slot_cmd <= !head_write[pick] ? CMD_READ : head_partial[pick] ? CMD_WRITE_HEADER : CMD_WRITE;
      end else if (second_half) begin
        slot_cmd <= CMD_WRITE_DATA;
      end else begin
        slot_cmd <= CMD_IDLE;
      end
      if (train_now) begin
        slot_align <= slot_marker ? ALIGN_MARKER : ALIGN_TRAIN_IDLE;
      end else if (skip_now) begin
        slot_align <= {2{!parity}};
      end else begin
        slot_align <= {2{parity}};
      end
      slot_is_train <= train_now;
      slot_is_marker <= slot_marker;
      slot_is_locked <= slot_locked;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_pc <= pick;
      slot_tag <= tag_id;
      slot_addr <= head_addr[pick];
      slot_mask <= head_mask[pick];
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) !(skip_force && second_half))
    else $error("forced skip collides with a partial write");
  assert property (@(posedge clk) disable iff (rst || !checks_on) skip_count <= COUNT_BITS'(SKIP_FORCE))
    else $error("skip overdue");

endmodule
