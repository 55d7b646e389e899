// Command input registers and the one-entry hold buffer in front of write staging.
// Both inputs may carry a write, but staging takes one a cycle, so a second write
// waits in the hold buffer and goes in first on the next cycle. Every command
// enters its queue on arrival, in input order, and a held write's entry is marked
// staged once its data is in the store.
module aiu_chan_cmd_input
  import aiu_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH),
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic clk,
  input  logic rst,

  input  logic cq0_valid,
  input  cmd_t cq0_cmd,
  input  logic [255:0] cq0_wdata,
  input  logic [31:0] cq0_wstrb,
  input  logic cq1_valid,
  input  cmd_t cq1_cmd,
  input  logic [255:0] cq1_wdata,
  input  logic [31:0] cq1_wstrb,

  // staging allocation
  input  logic [INDEX_BITS-1:0] low_index,
  input  logic [INDEX_BITS-1:0] high_index,
  output logic take_low,
  output logic take_high,

  // staging write port
  output logic stage_write,
  output logic [INDEX_BITS-1:0] stage_index,
  output logic [255:0] stage_data,
  output logic [31:0] stage_strobe,

  // queue entries, index = input
  output logic [1:0][1:0] push,
  output logic [1:0] push_write,
  output logic [1:0] push_partial,
  output logic [1:0] push_staged,
  output logic [1:0][36:0] push_addr,
  output logic [1:0][3:0] push_mask,
  output logic [1:0][12:0] push_ctx,
  output logic [1:0][INDEX_BITS-1:0] push_index,
  input  logic [1:0][SLOT_BITS-1:0] tail,
  input  logic [1:0][SLOT_BITS-1:0] tail_after,
  output logic [1:0] mark_staged,
  output logic [SLOT_BITS-1:0] mark_slot,

  output logic empty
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

  logic [1:0] in_valid;
  cmd_t [1:0] in_cmd;
  logic [1:0][255:0] in_wdata;
  logic [1:0][31:0] in_wstrb;

  logic hold_valid;
  logic [255:0] hold_data;
  logic [31:0] hold_strobe;
  logic [INDEX_BITS-1:0] hold_index;
  logic hold_pc;
  logic [SLOT_BITS-1:0] hold_slot;

  logic [1:0] is_write;
  logic [1:0] to_hold;
  logic [1:0][SLOT_BITS-1:0] slot;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= {cq1_valid, cq0_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_cmd[0] <= cq0_cmd;
    in_cmd[1] <= cq1_cmd;
    in_wdata[0] <= cq0_wdata;
    in_wdata[1] <= cq1_wdata;
    in_wstrb[0] <= cq0_wstrb;
    in_wstrb[1] <= cq1_wstrb;
  end

  // staging allocation
  assign is_write[0] = in_valid[0] & in_cmd[0].write;
  assign is_write[1] = in_valid[1] & in_cmd[1].write;
  assign take_low = is_write[0] | is_write[1];
  assign take_high = is_write[0] & is_write[1];

  assign push_index[0] = low_index;
  assign push_index[1] = is_write[0] ? high_index : low_index;

  // the held write always goes first, so a new one waits if the port is taken
  assign to_hold[0] = hold_valid & is_write[0];
  assign to_hold[1] = is_write[1] & (hold_valid | is_write[0]);

  // queue entries
  assign slot[0] = tail[in_cmd[0].pc];
  assign slot[1] = (in_valid[0] && in_cmd[0].pc == in_cmd[1].pc) ? tail_after[in_cmd[1].pc] : tail[in_cmd[1].pc];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      push[0][j] = in_valid[j] & !in_cmd[j].pc;
      push[1][j] = in_valid[j] & in_cmd[j].pc;
      push_write[j] = in_cmd[j].write;
      push_partial[j] = in_cmd[j].write & !(&in_wstrb[j]);
      push_staged[j] = !to_hold[j];
      push_addr[j] = in_cmd[j].addr;
      push_mask[j] = in_cmd[j].mask;
      push_ctx[j] = in_cmd[j].ctx;
    end
  end

  // staging write port
  always_comb begin
    stage_write = hold_valid | is_write[0] | is_write[1];
    if (hold_valid) begin
      stage_index = hold_index;
      stage_data = hold_data;
      stage_strobe = hold_strobe;
    end else if (is_write[0]) begin
      stage_index = push_index[0];
      stage_data = in_wdata[0];
      stage_strobe = in_wstrb[0];
    end else begin
      stage_index = push_index[1];
      stage_data = in_wdata[1];
      stage_strobe = in_wstrb[1];
    end
  end

  // hold buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= to_hold[0] | to_hold[1];
    end
  end

  always_ff @(posedge clk) begin
    if (to_hold[0]) begin
      hold_data <= in_wdata[0];
      hold_strobe <= in_wstrb[0];
      hold_index <= push_index[0];
      hold_pc <= in_cmd[0].pc;
      hold_slot <= slot[0];
    end else if (to_hold[1]) begin
      hold_data <= in_wdata[1];
      hold_strobe <= in_wstrb[1];
      hold_index <= push_index[1];
      hold_pc <= in_cmd[1].pc;
      hold_slot <= slot[1];
    end
  end

  assign mark_staged[0] = hold_valid & !hold_pc;
  assign mark_staged[1] = hold_valid & hold_pc;
  assign mark_slot = hold_slot;

  assign empty = !in_valid[0] & !in_valid[1] & !hold_valid;

  // the top grants no more writes than staging and the hold buffer can take
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(hold_valid && is_write[0] && is_write[1]))
    else $error("hold buffer overflow");

endmodule
