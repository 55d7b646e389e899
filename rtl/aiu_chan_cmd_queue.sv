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
  output logic [SLOT_BITS-1:0] tail_after,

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

  typedef struct packed {
    logic write;
    logic partial;
    logic [36:0] addr;
    logic [3:0] mask;
    logic [12:0] ctx;
    logic [INDEX_BITS-1:0] index;
    logic [2:0] sectors;
  } entry_t;

  entry_t [QUEUE_DEPTH-1:0] entries;
  logic [QUEUE_DEPTH-1:0] staged;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] head_after;
  logic [SLOT_BITS:0] count;
  logic [SLOT_BITS:0] count_stay;
  logic [SLOT_BITS:0] count_pop;
  logic [1:0][SLOT_BITS-1:0] slot;
  logic [1:0] enter;
  logic [1:0] source;
  entry_t [1:0] incoming;

  entry_t out;
  logic out_staged;
  entry_t out_stay;
  entry_t out_advance;
  logic staged_stay;
  logic staged_advance;

  // a lone push[1] takes the first free slot
  assign enter[0] = push[0] | push[1];
  assign enter[1] = push[0] & push[1];
  assign source[0] = !push[0];
  assign source[1] = 1'b1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      incoming[k].write = push_write[source[k]];
      incoming[k].partial = push_partial[source[k]];
      incoming[k].addr = push_addr[source[k]];
      incoming[k].mask = push_mask[source[k]];
      incoming[k].ctx = push_ctx[source[k]];
      incoming[k].index = push_index[source[k]];
      if (push_write[source[k]]) begin
        incoming[k].sectors = 3'd1;
      end else begin
        incoming[k].sectors = 3'(push_mask[source[k]][0]) + 3'(push_mask[source[k]][1])
            + 3'(push_mask[source[k]][2]) + 3'(push_mask[source[k]][3]);
      end
    end
  end

  assign slot[0] = tail;
  assign slot[1] = tail_after;

  // entry storage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (enter[k]) begin
        entries[slot[k]] <= incoming[k];
        staged[slot[k]] <= push_staged[source[k]];
      end
    end
    if (mark_staged) begin
      staged[mark_slot] <= 1'b1;
    end
  end

  // Pointers wrap at the depth. A depth that is a power of two wraps by itself,
  // so the compare is only built for other depths.
  localparam bit WRAP_FREE = QUEUE_DEPTH == (1 << SLOT_BITS);

  function automatic logic [SLOT_BITS-1:0] plus_one(logic [SLOT_BITS-1:0] value);
    if (WRAP_FREE || value != SLOT_BITS'(QUEUE_DEPTH - 1)) begin
      return value + SLOT_BITS'(1);
    end
    return '0;
  endfunction

  function automatic logic [SLOT_BITS-1:0] plus_two(logic [SLOT_BITS-1:0] value);
    if (WRAP_FREE || value < SLOT_BITS'(QUEUE_DEPTH - 2)) begin
      return value + SLOT_BITS'(2);
    end
    return value - SLOT_BITS'(QUEUE_DEPTH - 2);
  endfunction

  // pointers
  always_comb begin
    if (enter[1]) begin
      count_stay = count + (SLOT_BITS + 1)'(2);
      count_pop = count + (SLOT_BITS + 1)'(1);
    end else if (enter[0]) begin
      count_stay = count + (SLOT_BITS + 1)'(1);
      count_pop = count;
    end else begin
      count_stay = count;
      count_pop = count - (SLOT_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_after <= SLOT_BITS'(1);
      tail <= '0;
      tail_after <= SLOT_BITS'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= head_after;
        head_after <= plus_one(head_after);
        count <= count_pop;
        head_valid <= count_pop != '0;
      end else begin
        count <= count_stay;
        head_valid <= count_stay != '0;
      end
      if (enter[1]) begin
        tail <= plus_one(tail_after);
        tail_after <= plus_two(tail_after);
      end else if (enter[0]) begin
        tail <= tail_after;
        tail_after <= plus_one(tail_after);
      end
    end
  end

  // The entry after the head. At a depth that is not a power of two the read
  // is written over the entries alone, so that no value of the pointer reads
  // past the end.
  entry_t entry_after;
  logic staged_after;

  if (WRAP_FREE) begin : g_after
    assign entry_after = entries[head_after];
    assign staged_after = staged[head_after];
  end else begin : g_after
    always_comb begin
      entry_after = '0;
      staged_after = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (head_after == SLOT_BITS'(i)) begin
          entry_after = entries[i];
          staged_after = staged[i];
        end
      end
    end
  end

  // The head entry is kept in its own register so that issue starts from flops.
  // Both candidates for the next head are formed ahead of pop, including an
  // entry being written this cycle.
  always_comb begin
    out_stay = out;
    out_advance = entry_after;
    staged_stay = out_staged;
    staged_advance = staged_after;
    for (int k = 0; k < 2; k++) begin
      if (enter[k] && slot[k] == head) begin
        out_stay = incoming[k];
        staged_stay = push_staged[source[k]];
      end
      if (enter[k] && slot[k] == head_after) begin
        out_advance = incoming[k];
        staged_advance = push_staged[source[k]];
      end
    end
    if (mark_staged && mark_slot == head) begin
      staged_stay = 1'b1;
    end
    if (mark_staged && mark_slot == head_after) begin
      staged_advance = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out <= out_advance;
      out_staged <= staged_advance;
    end else begin
      out <= out_stay;
      out_staged <= staged_stay;
    end
  end

  assign head_write = out.write;
  assign head_partial = out.partial;
  assign head_staged = out_staged;
  assign head_addr = out.addr;
  assign head_mask = out.mask;
  assign head_ctx = out.ctx;
  assign head_index = out.index;
  assign head_sectors = out.sectors;
  assign empty = !head_valid;

  // the top holds a credit for every entry
  assert property (@(posedge clk) disable iff (rst || !checks_on)
      count_stay - (SLOT_BITS + 1)'(pop) <= (SLOT_BITS + 1)'(QUEUE_DEPTH))
    else $error("command queue overflow");
  assert property (@(posedge clk) disable iff (rst || !checks_on) pop |-> head_valid)
    else $error("command queue popped while empty");
  assert property (@(posedge clk) disable iff (rst || !checks_on) mark_staged |-> !(enter[0] && slot[0] == mark_slot) && !(enter[1] && slot[1] == mark_slot))
    else $error("staged mark on an entering slot");

endmodule
