// Command queue of one pseudo-channel: up to two entries in and one out a cycle
module aiu_chan_cmd_queue
  import aiu_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH),
  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES)
) (
  input  logic clk,
  input  logic rst,

  // entries in, push[0] ahead of push[1]
  input  logic [1:0] push,
  input  logic [1:0] push_write,
  input  logic [1:0] push_partial,
  input  logic [1:0] push_staged,
  input  logic [1:0][36:0] push_addr,
  input  logic [1:0][3:0] push_mask,
  input  logic [1:0][12:0] push_ctx,
  input  logic [1:0][INDEX_BITS-1:0] push_index,
  output logic [SLOT_BITS-1:0] tail,

  // late staging of a held write
  input  logic mark_staged,
  input  logic [SLOT_BITS-1:0] mark_slot,

  // head
  output logic head_valid,
  output logic head_write,
  output logic head_partial,
  output logic head_staged,
  output logic [36:0] head_addr,
  output logic [3:0] head_mask,
  output logic [12:0] head_ctx,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [2:0] head_sectors,
  input  logic pop,

  output logic empty
);

  logic [QUEUE_DEPTH-1:0] write;
  logic [QUEUE_DEPTH-1:0] partial;
  logic [QUEUE_DEPTH-1:0] staged;
  logic [QUEUE_DEPTH-1:0][36:0] addr;
  logic [QUEUE_DEPTH-1:0][3:0] mask;
  logic [QUEUE_DEPTH-1:0][12:0] ctx;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] index;
  logic [QUEUE_DEPTH-1:0][2:0] sectors;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS:0] count;
  logic [1:0][SLOT_BITS-1:0] slot;
  logic [1:0] enter;
  logic [1:0][2:0] push_sectors;

  // a lone push[1] takes the first free slot
  assign enter[0] = push[0] | push[1];
  assign enter[1] = push[0] & push[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      push_sectors[k] = push_write[k] ? 3'd1 : 3'(push_mask[k][0]) + 3'(push_mask[k][1]) + 3'(push_mask[k][2]) + 3'(push_mask[k][3]);
    end
  end

  assign slot[0] = tail;
  assign slot[1] = tail + SLOT_BITS'(1);

  // entry storage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (enter[k]) begin
        if (k == 0 && !push[0]) begin
          write[slot[k]] <= push_write[1];
          partial[slot[k]] <= push_partial[1];
          addr[slot[k]] <= push_addr[1];
          mask[slot[k]] <= push_mask[1];
          ctx[slot[k]] <= push_ctx[1];
          index[slot[k]] <= push_index[1];
          sectors[slot[k]] <= push_sectors[1];
        end else begin
          write[slot[k]] <= push_write[k];
          partial[slot[k]] <= push_partial[k];
          addr[slot[k]] <= push_addr[k];
          mask[slot[k]] <= push_mask[k];
          ctx[slot[k]] <= push_ctx[k];
          index[slot[k]] <= push_index[k];
          sectors[slot[k]] <= push_sectors[k];
        end
      end
    end
  end

  // staged flags
  always_ff @(posedge clk) begin
    if (mark_staged) begin
      staged[mark_slot] <= 1'b1;
    end
    if (enter[0]) begin
      staged[slot[0]] <= push[0] ? push_staged[0] : push_staged[1];
    end
    if (enter[1]) begin
      staged[slot[1]] <= push_staged[1];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + SLOT_BITS'(pop);
      tail <= tail + SLOT_BITS'(enter[0]) + SLOT_BITS'(enter[1]);
      count <= count + (SLOT_BITS + 1)'(enter[0]) + (SLOT_BITS + 1)'(enter[1]) - (SLOT_BITS + 1)'(pop);
    end
  end

  // head entry
  assign head_valid = count != '0;
  assign head_write = write[head];
  assign head_partial = partial[head];
  assign head_staged = staged[head];
  assign head_addr = addr[head];
  assign head_mask = mask[head];
  assign head_ctx = ctx[head];
  assign head_index = index[head];
  assign head_sectors = sectors[head];
  assign empty = count == '0;

  // the top holds a credit for every entry
  assert property (@(posedge clk) disable iff (rst)
      count + (SLOT_BITS + 1)'(enter[0]) + (SLOT_BITS + 1)'(enter[1]) - (SLOT_BITS + 1)'(pop) <= (SLOT_BITS + 1)'(QUEUE_DEPTH))
    else $error("command queue overflow");
  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid)
    else $error("command queue popped while empty");
  assert property (@(posedge clk) disable iff (rst) mark_staged |-> !(enter[0] && slot[0] == mark_slot) && !(enter[1] && slot[1] == mark_slot))
    else $error("staged mark on an entering slot");

endmodule
